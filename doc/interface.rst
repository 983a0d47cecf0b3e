Aldan-APC interface
===================

Aldan-APC checks order events from eight exchange venues against per-account,
per-underlying position limits and books each accepted event in the same step.
This note gives what is seen at the ports and registers of ``apc_top``. It is
the reference for the testbench and for the drivers above the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 850 MHz (1176 ps), or 900 MHz (1111 ps) in the 900 MHz grade. Venue
       ports, crossbars, banks, control registers.
   * - ``clk_cfg``
     - in
     - ``clk_core`` divided by two (2352 ps, or 2222 ps), rising edges aligned with
       ``clk_core``. AXI4-Lite slave only.
   * - ``rst_core_n``
     - in
     - Core reset, active low, may be asserted at any time.
   * - ``rst_cfg_n``
     - in
     - Configuration reset, active low, may be asserted at any time.

Both resets are sampled by synchronizers. A domain's logic enters reset two
to three edges of its clock after the reset input falls and leaves it three
edges after the input rises. The ready outputs of a domain (``ev_ready`` for
the core, every ``s_axi_*ready`` for the configuration side) fall as soon as
its reset input falls, so no handshake completes at a clock edge at which that
reset input is low. Power-up needs both resets.

Venue event ports
-----------------

There are eight venue ports, numbered 0 to 7. Each has an event stream and a
verdict stream.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ev_valid[p]``
     - in
     - Event offered by venue ``p``.
   * - ``ev_ready[p]``
     - out
     - Event taken at a rising edge of ``clk_core`` with ``ev_valid[p]``.
   * - ``ev_data[p][63:0]``
     - in
     - Event, see the table below.
   * - ``vd_valid[p]``
     - out
     - Verdict present for one cycle. There is no back pressure, and the
       venue must take every verdict.
   * - ``vd_data[p][31:0]``
     - out
     - Verdict, see the table below. Keeps the last verdict while
       ``vd_valid[p]`` is low, and is undefined before the first verdict.
       It may change once while the core enters reset, and then holds
       until the next verdict.

The event stream follows the usual valid/ready rules. Once ``ev_valid[p]`` is
high, the venue keeps it and ``ev_data[p]`` unchanged until the handshake.
``ev_ready[p]`` may be low in any cycle and does not wait for ``ev_valid``.

Event format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - tag
     - Returned in the verdict, not interpreted.
   * - [31:16]
     - quantity
     - Contracts, unsigned.
   * - [39:32]
     - instrument
     - Venue instrument ID, index into the venue's map.
   * - [43:40]
     - account
     - Account, 0 to 15.
   * - [44]
     - side
     - 0 buy, 1 sell.
   * - [46:45]
     - opcode
     - 00 new order, 01 cancel, 10 fill, 11 reserved.
   * - [63:47]
     - reserved
     - Must be zero.

Verdict format
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - tag
     - The event's tag.
   * - [16]
     - accepted
     - 1 when the event was accepted and booked.
   * - [20:17]
     - reason
     - 0 when accepted, else a code from the reason table.
   * - [22:21]
     - opcode
     - The event's opcode.
   * - [24:23]
     - bank
     - Bank that checked the event (underlying [6:5]); 0 for a port reject.
   * - [31:25]
     - reserved
     - Zero.

Reason codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Raised by
     - Condition
   * - 0
     - none
     - 
     - Accepted.
   * - 1
     - long limit
     - bank
     - New order whose worst-case long exceeds the long limit.
   * - 2
     - short limit
     - bank
     - New order whose worst-case short exceeds the short limit.
   * - 3
     - open-quantity overflow
     - bank
     - New order whose open quantity plus quantity reaches 2\ :sup:`20`.
   * - 4
     - open-quantity underflow
     - bank
     - Cancel or fill larger than the open quantity of its side. Base only:
       revision B accepts it and clamps (see Bank checks).
   * - 5
     - position overflow
     - bank
     - Fill whose new position leaves the 24-bit signed range.
   * - 8
     - unmapped instrument
     - port
     - The venue's map entry for the instrument is not valid.
   * - 9
     - oversize
     - port
     - Scaled quantity of 2\ :sup:`20` or more.
   * - 10
     - malformed
     - port
     - Reserved opcode, or a nonzero reserved bit.
   * - 12
     - disabled
     - port
     - Checking is disabled (control bit 0 is 0).
   * - 13
     - halted
     - port
     - Revision B only: new order while the halt (control bit 1) is set.
       Never given by the base.

Codes 6, 7, 11, 14 and 15 are never given. Code 13 differs from the disabled
code in bit 0 only, so that the B stepping can reuse the disabled reject path.

Checks
------

Port checks
~~~~~~~~~~~

Each venue port looks up the event's instrument in its own map (256 entries,
see the register map). A valid entry gives the underlying (0 to 127) and a
multiplier (0 to 4095). The scaled quantity is quantity times multiplier, an
unsigned product. The port rejects an event itself, in this order of
priority:

#. halted, in revision B only, for a new order while control bit 1 is 1,
   ahead of every other port reason (cancels and fills pass);
#. disabled, when control bit 0 is 0;
#. malformed;
#. unmapped instrument;
#. oversize, when the scaled quantity is 2\ :sup:`20` or more.

A port reject has bank field 0, is not seen by any bank and is not counted.
Every other event goes to bank underlying [6:5], which checks it against the
record and limits of (account, underlying).

Position records and limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record holds the position ``P`` (24-bit signed), the open buy quantity
``B`` and the open sell quantity ``S`` (20-bit unsigned each). Each
(account, underlying) pair has a long limit ``LL`` and a short limit ``LS``,
16 bits each in units of 128 contracts. A limit ``L`` allows a worst case of
at most ``128 * L``, so a limit of zero stops every new order on its side.

Bank checks
~~~~~~~~~~~

Let ``q`` be the scaled quantity. For a buy, ``qb = q`` and ``qs = 0``; for a
sell, ``qb = 0`` and ``qs = q``. All sums below are exact (no wrap).

.. list-table::
   :header-rows: 1

   * - Opcode
     - Rejected when (first match gives the reason)
     - Booked when accepted
   * - new order
     - #. ``B + qb >= 2^20`` or ``S + qs >= 2^20``: open-quantity overflow
       #. ``P + B + qb > 128 * LL``: long limit
       #. ``S + qs - P > 128 * LS``: short limit
     - ``B += qb``, ``S += qs``
   * - cancel
     - #. ``qb > B`` or ``qs > S``: open-quantity underflow
     - ``B -= qb``, ``S -= qs``
   * - fill
     - #. ``qb > B`` or ``qs > S``: open-quantity underflow
       #. ``P + qb - qs`` outside ``-2^23 .. 2^23 - 1``: position overflow
     - ``B -= qb``, ``S -= qs``, ``P += qb - qs``

In revision B, a cancel or fill is never rejected for underflow. Where its
quantity exceeds the open quantity of its side, it is accepted, that open
quantity is clamped at zero (``B = max(B - qb, 0)``, ``S = max(S - qs, 0)``),
and a fill books its full position change ``P += qb - qs``, still subject to
the position overflow check.

Both limit checks apply to every new order, whatever its side, so a new
order is refused while a lowered limit is already exceeded. A rejected event
changes nothing. Every bank reject adds one to the reject counter of the
event's account in that bank.

Ordering
--------

* Events of one venue on one bank are checked in the order in which they
  were accepted, and their verdicts leave that venue's port in the same order.
* Events of different venues on one record are checked one at a time in an
  order that the block chooses, and each sees the result of every event
  checked before it. Their verdicts may come back in any order.
* Verdicts of one venue for different banks may overtake each other, and a
  port reject and a bank's verdict may overtake each other. Port rejects of
  one venue leave in the order of their events. The tag identifies the
  event.
* Events of one venue leave its port's front stages in order. An event that
  waits for room in its bank holds back the later events of its venue, port
  rejects included, until it moves on.

Throughput and latency
----------------------

* Each venue port takes at most one event per cycle and gives at most one
  verdict per cycle.
* Each bank checks one event per cycle. One venue streaming to one bank
  runs at one event per cycle, and four venues each streaming to a bank of
  its own give four events per cycle.
* A bank serves the venues that have events waiting for it in turn (round
  robin). With ``n`` venues streaming into one bank, each venue gets one
  event checked every ``n`` cycles on average, and no venue waits for more
  than seven events of other venues between two of its own.
* With every venue offering an event in every cycle and the events spread
  evenly over the banks (each venue sends its events to the four banks in
  turn), the block sustains at least 3.96 events per cycle.
* A venue whose events mix port rejects with events for a bank can get less
  than one event a cycle. A port reject reaches the verdict register in 4
  cycles and a bank's verdict in 10, and the two then take turns there. A
  stream of either kind alone runs at one event a cycle.
* Latency counts from the clock edge at which the event is taken (edge 0)
  to the edge that drives ``vd_valid`` high. Without contention it is 10
  cycles for an event checked by a bank, against the specification's limit
  of 13. A port reject takes at most 10 cycles unless earlier events of its
  venue are queued in a bank or wait for room in one. An oversize event, and
  in revision B a halted new order, may wait for room in the bank that its
  underlying names, as an event that a bank checks does. A halted new order
  waits for room only when checking is enabled and the order is well formed
  and mapped. Under contention, queueing adds to these figures, and only the
  round-robin rule above bounds the wait; no bound in cycles is given.

AXI4-Lite slave
---------------

The configuration port is an AXI4-Lite slave on ``clk_cfg`` with a 16-bit
byte address and 32-bit data. There is no ``PROT``. Address bits [1:0] are
ignored.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - write address
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
   * - write data
     - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
   * - write response
     - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
   * - read address
     - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
   * - read data
     - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``

The slave serves one access at a time. A write needs both its address and
its data, which may come in either order or together. While the slave is
idle, a read address and a complete write may be taken at the same edge, and
the write is then served first. A read address is never taken while a
complete write waits untaken. A read address may be taken while only the
address or only the data of a write has been taken, and the read is then
served first; AXI4-Lite allows this, since its read and write channels are
independent. A response stays valid until its handshake,
and no address or data is taken between the start of an access and that
handshake.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Given when
   * - 00
     - OKAY
     - The access was performed.
   * - 10
     - SLVERR
     - A write with ``s_axi_wstrb`` other than 1111; any access while the
       core is in reset; an access to a map, limit, counter or position
       record while a position clear is under way.
   * - 11
     - DECERR
     - The address holds no register.

An access that ends with SLVERR or DECERR changes nothing, and its read data
is zero. SLVERR takes priority over DECERR.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - control
     - read/write
     - Bit 0 enable (reset 0). Bit 1 halt: in revision B, new orders are
       rejected with code 13 while it is 1 (reset 0, read/write); in the base
       it reads 0 and writes are ignored. Bit 2 clear: writing 1 starts the
       position clear, reads 0. Other bits read 0.
   * - 0x0004
     - status
     - read only
     - Bit 0 clear busy. Other bits read 0. Writes are ignored with OKAY.
   * - 0x1000 + 0x400 p + 4 i
     - map entry i of venue p
     - read/write
     - Bit 31 valid, bits [18:12] underlying, bits [11:0] multiplier. Bits
       [30:19] are stored and read back without effect.
   * - 0x4000 + 0x800 b + 0x400 s + 4 (16 a + u/2)
     - limit word of bank b
     - read/write
     - Side ``s`` (0 long, 1 short), account ``a``, underlyings ``u`` and
       ``u + 1`` of the bank (``u`` even, 0 to 30). Bits [15:0] limit of
       ``u``, bits [31:16] limit of ``u + 1``.
   * - 0x6000 + 0x40 b + 4 a
     - reject counter
     - read, write clears
     - Rejects of account ``a`` in bank ``b``, saturating at 2\ :sup:`32` - 1.
       A write of any value sets it to zero.
   * - 0x8000 + 0x1000 b + 8 (32 a + u) + 4 w
     - position record word
     - read/write
     - Record of account ``a`` and bank-local underlying ``u`` (0 to 31) in
       bank ``b``. Word ``w = 0`` holds record bits [31:0], ``w = 1`` bits
       [63:32]. Record bits: [63:40] position, [39:20] open buy, [19:0]
       open sell.

Every other address gives DECERR. Underlying ``n`` (0 to 127) is owned by
bank ``n[6:5]`` as bank-local underlying ``n[4:0]``.

A write to word 0 of a position record only loads a staging register of that
bank. A write to word 1 writes the whole record, with word 0 taken from the
staging register, which holds zero after a core reset. The staging register
keeps its value until the next word-0 write or a core reset; a word-1 write
and a position clear leave it as it is. A read returns the
current record, with every event checked before it included. The two words
are read by two accesses, so an event checked between them can change the
record. Software that needs a consistent record reads it while no event of
that account and underlying is in flight, for example with checking
disabled.

The SRAMs that hold the maps, limits and records are not initialised at
power-up. Software must write every map entry and every limit it uses, and
run a position clear, before it enables checking.

Configuration accesses and events
---------------------------------

An access is presented at the first ``clk_cfg`` edge at which its valid is
high (for a write, the earlier of its address and data valids). Its response
is given at the first edge at which ``s_axi_bvalid`` or ``s_axi_rvalid`` is
high, and a verdict is seen at the ``clk_core`` edge that drives
``vd_valid`` high. Only a strictly earlier edge counts as before.

* A write to a map entry, limit, counter or position record completes (its
  response is given) only after the stored value has changed. An event taken
  after that response uses the new value. An event whose verdict was seen
  before the access was presented used the old value. For a counter, a
  reject whose verdict was seen before the write was presented is cleared,
  and the rejects of events taken after the response count from zero. For
  events in between, the order is free.
* A read of a counter or record includes every event whose verdict was seen
  before the read was presented, and no event taken after the read response.
  For events in between, the order is free.
* A counter write and a reject of the same account may meet in one cycle.
  The counter then reads zero afterwards, and that reject is not counted.
* Map and limit accesses share the SRAMs with events by taking one lookup or
  issue cycle each. Events keep flowing, and no verdict changes because of
  the access.

Position clear
--------------

Writing 1 to control bit 2 starts a clear of every position record in every
bank. From the write response on, status bit 0 reads 1 and ``ev_ready`` is
low at every port. Events taken before the command are checked and booked
first, and their verdicts are returned as usual. Then every record (position
and both open quantities) is set to zero, which takes 128 ``clk_core`` cycles.
Status bit 0 then falls, and the ports take events again one cycle later.
With no event queued, the ports take events again 132 ``clk_core`` cycles
after the command's response: the 128 cycles of the sweep and the handshakes
around it. Queued events add the time that they take to drain. During the
clear, control and status accesses complete normally, and map, limit,
counter and position accesses end with SLVERR. Such an access under way
when status bit 0 falls may end with SLVERR or complete normally, since an
access is judged when it reaches the core, some cycles after it is
presented; one presented after status bit 0 has been read as 0 completes
normally. A second command during a clear is ignored.

Reset of one domain alone
-------------------------

Core reset (``rst_core_n`` low, ``rst_cfg_n`` high):

* ``ev_ready`` falls at once. Verdicts of events already taken may still
  appear for three cycles after ``rst_core_n`` falls. Then ``vd_valid`` stays
  low, and the verdicts of the remaining events are dropped.
* Every event taken before the reset is either booked in full or not at all.
  An event whose verdict was seen was booked. An event without a verdict may
  have been booked, so software reads the records back and reconciles them
  with the venues before it enables checking again.
* The control register returns to zero, so checking is disabled and every
  event is rejected with reason 12 until software sets bit 0. The reject
  counters and the position staging registers are zeroed. The maps, limits
  and records keep their contents.
* A core reset ends a position clear under way. Records not yet swept keep
  their contents and status bit 0 reads 0, so software runs the clear
  again.
* Every AXI access that reaches the core while it is in reset ends with
  SLVERR. An access under way when the reset is asserted may end with SLVERR
  or OKAY. After it ends with SLVERR, a write may or may not have taken
  effect.
* After ``rst_core_n`` rises, ``ev_ready`` rises within 8 cycles, and an
  event offered in the first cycle in which ``ev_ready`` is high is taken and
  checked normally. An AXI access presented 4 ``clk_core`` cycles or more
  after ``rst_core_n`` rises completes normally.

Configuration reset (``rst_cfg_n`` low, ``rst_core_n`` high):

* Every ``s_axi_*ready`` falls at once and ``s_axi_bvalid`` and
  ``s_axi_rvalid`` are low while the configuration logic is in reset. The
  access under way is dropped without a response. If it was a write, it may
  or may not take effect.
* Events, verdicts, the control register and every stored value are not
  affected.
* After ``rst_cfg_n`` rises, the slave takes no access until the dropped one
  has finished in the core, so a late completion is never given to a new
  access. An access presented in the first cycle after the reset ends waits
  for ``s_axi_*ready`` and then completes normally.

Test ports
----------

``scan_en``, ``test_mode``, ``scan_in[19:0]`` and ``scan_out[19:0]`` are for
manufacturing test. In functional operation ``scan_en`` and ``test_mode``
must be 0, ``scan_in`` is ignored and ``scan_out`` has no meaning.
