Aldan-APC specification
=======================

Aldan-APC is the aggregate position checker of the broker risk gateway. It
checks every order event from eight exchange venues against per-account,
per-underlying position limits and books the event in the same step, so that
no mix of orders on different venues can take an account past its limit on
any underlying.

The design is one hardened top level, ``apc_top``, holding four instances of
one hardened partition, ``apc_bank``. Each bank owns 32 of the 128
underlyings for all 16 accounts. We close it in ASAP7 at 900 MHz at the SS
corner, with spare cells, sign the same layout off as two speed grades
(850 MHz and 900 MHz), and then make two changes as a metal-only B
stepping. Synthesis runs in ORFS, and our own OpenROAD Tcl stages take the
design from floorplan to the metal ECO.

What is seen at the ports and registers is given in the Aldan-APC interface.
This note covers how we build it, lay it out and check it.

Data flow
---------

An event passes through four parts of the design:

* The venue port (``apc_port``, eight instances at the top) takes the event,
  looks up its instrument in the port's 256x32 map SRAM, scales the quantity
  by the contract multiplier and makes the port checks.
* The request crossbar is the fan-out of each port's route register to all
  four banks, with one valid per bank. Underlying [6:5] selects the bank.
* The bank (``apc_bank``, four instances) queues the event per port,
  arbitrates among the eight ports, checks the event against the record and
  limits of its (account, underlying) pair and books it.
* The response crossbar is each bank's verdict bus, with a port number,
  fanned out to all eight ports. Each port keeps a response FIFO per bank and
  merges them with its own rejects into its verdict register.

Configuration takes a separate path. The AXI4-Lite slave (``apc_axi_slave``)
runs on ``clk_cfg`` and hands each access over a level handshake to the
configuration bridge (``apc_cfg_bridge``) on ``clk_core``. The bridge holds
the control and status registers and drives a config bus to the map SRAMs in
the ports and to the config slave in each bank.

The event, verdict and position record formats are those of the Aldan-APC
interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, 850 MHz grade
     - Period, 900 MHz grade
     - Source
     - Logic
   * - ``clk_core``
     - 1176 ps (850 MHz)
     - 1111 ps (900 MHz)
     - input port
     - ports, crossbars, banks, configuration bridge, control and status
       registers
   * - ``clk_cfg``
     - 2352 ps (425 MHz)
     - 2222 ps (450 MHz)
     - input port, ``clk_core`` divided by two in the chip's clock
       controller
     - AXI4-Lite slave and the ``clk_cfg`` half of the bridge

Both grades come from one layout. The flow closes at the 900 MHz grade, and
sign-off times the same databases under each grade's constraints
(configurations ``apc_bank`` and ``apc_top`` at 850 MHz, ``apc_bank_900`` and
``apc_top_900`` at 900 MHz). The constraints of the two grades differ only in
the two periods. Port delays, uncertainty, corners, derates and every other
limit are the same.

Both clocks reach our pins with rising edges aligned. Our constraints create
each clock on its own port with aligned waveforms, so STA times every path
between the domains as synchronous. The tightest edge pair is one
``clk_core`` period apart, which gives a crossing path the same time as a
core path: the period less 35 ps of setup uncertainty, 1141 ps at 850 MHz
and 1076 ps at 900 MHz.

No signal between the domains has a synchronizer. A one-cycle ``clk_core``
pulse can fall between two ``clk_cfg`` edges and be lost, so every signal in
either direction is a level that is held for at least one full ``clk_cfg``
cycle. The bridge uses a four-phase handshake:

#. The slave holds the address, write data and direction stable and raises
   the request at a ``clk_cfg`` edge.
#. The core side captures the request and raises busy.
#. The core side performs the access and raises the acknowledge, with the
   response and read data held stable behind it.
#. The slave gives the AXI response and drops the request.
#. The core side drops the acknowledge once it sees the request low, and
   drops busy when its side of the handshake is idle.

Clock gating is used throughout. Every gate is an ICG cell behind the
``apc_clock_gate`` wrapper, with its test enable tied to ``scan_en`` so that
every gate is open during shift.

Units
-----

Venue port
~~~~~~~~~~

Each port contains:

* the input register with a registered ``ev_ready``, backed by a skid
  register so that a registered ready still takes one event a cycle,
* the map lookup in the port's 256x32 SRAM (valid, underlying [6:0],
  multiplier [11:0]) and the map data register, which also holds three
  partial products of quantity and multiplier (multiplier bits [11:8], [7:4]
  and [3:0]),
* the sum of the partial products and the port checks into the route
  register, which also selects the bank by underlying [6:5],
* a request credit counter per bank,
* a three-entry response FIFO per bank, merged round-robin with the port's
  own rejects into the verdict register.

The port rejects an event itself, with the first reason that applies in this
order: disabled (control bit 0 is 0), malformed (reserved opcode or a nonzero
bit in [63:47]), unmapped instrument, oversize (a scaled quantity of
2\ :sup:`20` or more, that is, any of product bits [27:20] set). A port
reject leaves the route register straight for the merge, with bank field 0.
No bank sees it and no counter counts it.

Bank
~~~~

Each bank contains:

* eight ingress queues of ``QUEUE_DEPTH`` entries, one per port, each
  returning a credit per pop,
* an 8-way round-robin arbiter that keeps each port's order,
* the check-and-book pipeline with its forwarding registers,
* a verdict output queue,
* 16 reject counters of 32 bits, one per account, saturating, read over AXI
  and cleared by a write,
* the config slave, the position staging register and the position clear.

``QUEUE_DEPTH`` was planned at 4, and any depth from 2 to 6 is allowed. The
first synthesis gave 14,043 bank cells at depth 4 and 15,678 at depth 6,
both well under the planned 24,000, so we take depth 6, the nearest to the
planned size. The depth changes only how large a burst a bank absorbs. The
throughput of one event per bank and cycle holds at every depth for traffic
that is spread evenly over the banks.

Traffic whose bank is drawn at random for each event is bursty per bank. A
port whose map data register waits for a credit of one bank also stops its
events to the other banks, so banks can run dry. The workload run measures
3.84 events a cycle at depth 6 with random bank choice, against 4.0 with
evenly spread traffic; no figure is given for other depths. The
specification's figure of 3.96 is for evenly spread traffic, in which each
venue sends its events to the four banks in turn.

.. list-table:: Bank ports (all on the west edge)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk_core``
     - 1
     - in
     - Core clock.
   * - ``rst_core_n``
     - 1
     - in
     - ``reset_n`` of the top's core synchronizer, synchronous.
   * - ``rq_valid[7:0]``
     - 8
     - in
     - Request valid, one per port.
   * - ``rq_data[7:0][47:0]``
     - 384
     - in
     - Request: tag [15:0], scaled quantity [35:16], account [39:36],
       underlying [44:40] (bank-local), side [45], opcode [47:46].
   * - ``cr_pop[7:0]``
     - 8
     - out
     - Request credit return, one pulse per pop of that port's queue.
   * - ``rs_valid``
     - 1
     - out
     - Verdict valid.
   * - ``rs_data[25:0]``
     - 26
     - out
     - Verdict: tag [15:0], accepted [16], reason [20:17], opcode [22:21],
       port [25:23].
   * - ``rs_credit[7:0]``
     - 8
     - in
     - Response credit return, one pulse per pop of that port's FIFO.
   * - ``cf_*``
     - 81
     - in, out
     - Config request, write, word address [11:0], write data [31:0],
       acknowledge, read data [31:0], clear start and clear busy.
   * - ``scan_en``, ``test_mode``
     - 2
     - in
     - Test controls.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 8
     - in, out
     - Scan chains of the bank.

The bank has 528 signal pins. Scan ports are declared in the RTL at both
levels.

Pipeline
--------

Every stage boundary is a register. The edges count from the edge at which
the port takes the event.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - 0
     - input register (event taken)
     - port
   * - 1
     - map SRAM address latched
     - port
   * - 2
     - map data register
     - port
   * - 3
     - route register, drives all four banks
     - port
   * - 4
     - ingress queue entry
     - bank
   * - 5
     - issue register, position and limit SRAM reads latched
     - bank
   * - 6
     - read data registers
     - bank
   * - 7
     - result register (forward, add, compare, book)
     - bank
   * - 8
     - bank verdict register, SRAM write of the result
     - bank
   * - 9
     - port response FIFO
     - port
   * - 10
     - verdict register, ``vd_valid``
     - port

The uncontended latency is 10 cycles against the limit of 13. The three
spare cycles are kept for repeater stages or a split stage if layout needs
them. A port reject goes from the route register straight to the merge.

No combinational path crosses the bank boundary. Both sides register every
signal, and flow control uses credits.

Bank loop and forwarding
------------------------

A bank must check and update a record in one cycle so that back-to-back
events on one record see each other. The loop runs from the forwarding mux
over the read data register, through both three-input adds and both limit
compares and the booking mux, and back into the result register:

* long: position + open buy + buy quantity, against 128 times the long limit,
* short: open sell + sell quantity - position, against 128 times the short
  limit.

The new open quantity is computed once, on one 20-bit bus selected by side.
The same subtraction gives the borrow that flags an open-quantity underflow,
and the carry of the addition flags an open-quantity overflow. The carry
settles ahead of the compares, so the overflow check does not lengthen the
loop. The open field is booked through an AND-OR mux with one-hot selects
(new value, old value). With both selects low the field is written as zero,
which is the hook for the B stepping's clamp.

To shorten the loop, the limit and the event's quantity are folded into one
term before the loop. The read data register holds ``qb - 128 * LL - 1`` and
``qs - 128 * LS``, formed as the limit SRAM data arrives, so the loop adds
the position, the open quantity and that term and takes the sign of the sum.

The booking mux sits in its own module, ``apc_book_mux``. Its hierarchy is
kept through synthesis and repair so that its two select inputs stay two
separate nets in the routed netlist. A merged select would make the clamp
impossible without new cells.

A result is written to the SRAM at the edge after it is registered. An event
issued one, two or three cycles after another on the same record therefore
reads stale data:

.. list-table::
   :header-rows: 1

   * - Distance
     - Why the SRAM is stale
     - Source
   * - 1
     - the read came before the older result was computed
     - d1 (result register)
   * - 2
     - the read came before the older result was written
     - d2
   * - 3
     - the read met the older result's write on one address, and the 1R1W
       macro returns the old word
     - d3
   * - 4 or more
     - none
     - SRAM

The forwarding priority is d1, then d2, then d3, then the SRAM. The address
matches are registered a cycle ahead, and the d2 and d3 cases are resolved
as the read data register loads. Only the d1 path is inside the loop.

Credits
-------

A credit pulse (``cr_pop``, ``rs_credit``) comes straight from the sending
side's register, and a credit may be spent in the cycle in which it arrives.
A credit spent at edge t can then be spent again at edge t + 3, so each
credit loop is three cycles long, and three credits are enough for one
event a cycle.

* Request side. The bank's boundary register counts as a slot that the
  arbiter can issue from, so a port holds ``QUEUE_DEPTH`` + 1 credits for
  each bank (5 at the planned depth). At the smallest depth of 2 this is
  still three.
* Response side. Each port has a three-entry response FIFO per bank, and the
  bank holds three credits per port for it. The bank keeps a verdict in its
  output queue until a credit for that port is free, and the arbiter stops
  issuing when the output queue cannot take the events already in flight.

One port streaming into one bank therefore runs at one event a cycle at
every depth, and four venues each on a bank of their own give four events a
cycle. With two response credits, or with a credit used a cycle late, the
same stream would run at two events in three cycles.

Configuration path
------------------

Every access to a map, limit, counter or position record goes from the
bridge over the config bus. The bridge answers control and status itself.

* A map access steals one lookup cycle of its port.
* A limit access steals one issue slot of its bank.
* A counter is read in the bank's config slave. A write clears it. When a
  clearing write and a reject of that account meet in one cycle, the counter
  is zero afterwards and the reject is not counted.
* A position record is read and written through a stolen issue slot, so the
  access passes the forwarding logic and sees every event issued before it.
  A write to word 0 only loads the bank's staging register. The write to
  word 1 commits the whole record, with its low half from the staging
  register. The staging register is zeroed by a core reset.
* A write with ``s_axi_wstrb`` other than 1111 ends with SLVERR and changes
  nothing.
* A write completes after the SRAM write, so an event taken after the write
  response uses the new value.

During a position clear, control and status accesses complete with OKAY,
which lets software poll the busy bit. Map, limit, counter and position
accesses end with SLVERR. During a core reset every access ends with SLVERR,
because the control and status registers are in reset as well.

Position clear
~~~~~~~~~~~~~~

Writing 1 to control bit 2 starts the clear. It runs in this order:

#. Status bit 0 reads 1 from the write response on, and the top stops
   taking events (``ev_ready`` low at every port).
#. It waits until the front stages of every port (input, map and route
   registers) are empty.
#. Each bank drains its queued events through the pipeline and returns their
   verdicts as usual.
#. Each bank sweeps its records to zero. The four position SRAMs of a bank
   are written in parallel, so the sweep takes 128 cycles.
#. Status bit 0 falls and the ports take events again.

Events taken before the command are thus booked before the sweep. A second
command during a clear is ignored.

Resets
------

Each domain has one reset pin (``rst_core_n``, ``rst_cfg_n``) and one
synchronizer wrapper with two outputs.

.. list-table::
   :header-rows: 1

   * - Output
     - Assertion
     - Release
     - Used by
   * - ``reset_n``
     - synchronous
     - synchronous
     - every register of the domain
   * - ``ready_enable``
     - asynchronous
     - synchronous
     - the ready outputs of the domain only

``reset_n`` comes from two flops that sample the pin, with no asynchronous
reset. Every register takes it as a synchronous reset. An asynchronous
assertion therefore never reaches the registers of the bank loop at
different edges. The SRAM write enable, address and data all come from
registers that are reset at one edge, so a record is written whole or not at
all.

``ready_enable`` comes from a two-flop chain with asynchronous assertion and
synchronous release, ANDed with ``reset_n``. It gates ``ev_ready`` and every
``s_axi_*ready``, so ready falls as soon as the pin falls and no handshake
completes at an edge where the reset pin is low. The path from the pin to the
ready outputs is timed as a reset path. The chain uses the kit's
asynchronous-reset flop (DFFASRHQNx1), because ASAP7 has no scan flop with
an asynchronous reset.

The logic enters reset two to three edges after the pin falls. Events in
flight until then are booked normally or dropped whole. In ``test_mode``
both outputs are bypassed by the pin, so the tester controls reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone drops the events in flight without verdicts and clears
the control register, so checking is disabled until software enables it
again. The SRAMs keep their contents. A result already in the result
register is still written at the edge where the reset takes hold. Software
reads the records back and reconciles them with the venues before it enables
checking. Zeroing the records is the separate position clear command.

A cfg reset alone drops the AXI access in progress. The core side of the
bridge exports busy from capture until its handshake is idle. After its
reset the slave keeps every AXI ready low until busy and acknowledge are
both low, so a late completion of the dropped access is never taken for a
new one.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_core``
     - ``clk_cfg``
   * - ``func``
     - 0
     - 0
     - 1176 or 1111 ps
     - 2352 or 2222 ps
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

Both modes are signed off at every level. The case analysis sets
``scan_en`` and ``test_mode`` as listed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per level
     - Size (um)
     - Address
     - Shared with configuration
   * - instrument map, one per port
     - ``fakeram7_256x32`` (1RW)
     - 8 in the top
     - 8.36 x 42.0
     - instrument
     - a config access steals a lookup cycle
   * - position records
     - ``fakeregfile_128x64`` (1R1W)
     - 4 per bank
     - 8.36 x 33.6
     - {account [1:0], underlying [4:0]}, macro by account [3:2]
     - a config access steals an issue slot
   * - long and short limits
     - ``fakeram7_256x32`` (1RW)
     - 2 per bank
     - 8.36 x 42.0
     - {account, underlying [4:1]}, half word by underlying [0]
     - a config access steals an issue slot

Every macro is clocked by ``clk_core``, the register file on both ``rclk``
and ``wclk``.

The kit's register file model has the wrong ports and its SRAM model ORs a
write into the word, so we use our own simulation models behind the
``apc_sram_256x32`` and ``apc_regfile_128x64`` wrappers. Every macro pin is
on the macro's west edge on M4. The macro Liberty files are typical-only,
so sign-off adds a 10% derate and the 218 ps clock-to-output becomes about
240 ps. Figures that rest on these models are estimates.

Floorplan
---------

Utilization at a level is its standard cells and macros over its core area.
The top counts each bank's outline as a macro, as the ORFS floorplan does.
The targets are 54% in the bank and 52% at the top, with a 1.6 tall to 1
wide outline. All figures below are first estimates at 0.125 um\ :sup:`2` a
cell with scan. We redo them from the first synthesis and the first
placement.

Bank outline
~~~~~~~~~~~~

* Standard cells: 24,000 x 0.125 = 3,000 um\ :sup:`2` (the plan's figure;
  synthesis gave 15,678 cells and 2,171 um\ :sup:`2` with scan flops, see
  below).
* Macros: 4 x 280.9 + 2 x 351.1 = 1,826 um\ :sup:`2`.
* Core at 54%: (3,000 + 1,826) / 0.54 = 8,940 um\ :sup:`2`.
* Height: the banks stack in one column in the top, below the 30 um
  keep-out and with three 5 um channels, so a bank may be at most
  (357 - 30 - 15) / 4 = 78 um tall. Two 42 um limit SRAMs cannot stack in
  that height.
* Outline: 118 um wide by 76 um tall (8,968 um\ :sup:`2`, 53.8%).

The four macro columns take 4 x 8.36 = 33.4 um of the width. The remaining
84.6 um holds the ingress logic in the west half and the two pin channels
between the facing macro pairs. The split between them is set from the first
placement.

Top outline
~~~~~~~~~~~

* Standard cells: 18,000 x 0.125 = 2,250 um\ :sup:`2`.
* Map SRAMs: 8 x 351.1 = 2,809 um\ :sup:`2`.
* Banks: 4 x 9,000 um\ :sup:`2` (the bank outline, rounded up).
* Core at 52%: (2,250 + 2,809 + 36,000) / 0.52 = 79,000 um\ :sup:`2`.
* At 1.6 to 1 this is 222 x 355 um. We take 223 um wide by 357 um tall, which
  gives eight port slices of 44.6 um and the 78 um bank height. The
  utilization is then 51.4%.

The bank height and the top height depend on each other through the bank
column. They agree at these outlines. The bank column is
30 + 4 x 76 + 3 x 5 = 349 um tall, which leaves 8 um at
its south end. West of it, 223 - 118 = 105 um carries the port slices and the
spine.

Note that the banks dominate the top's figure. The top's own cells and map
SRAMs fill only about 13% of the area west of the bank column, so the west
strip is limited by wiring and pins and not by cell area.

As built
~~~~~~~~

The first placements (runs bank-place-1 and top-place-1) replace the
estimates above:

* Bank: 15,678 cells at synthesis, 2,584 um\ :sup:`2` with scan flops. At
  54% with 2% spares the core is 109.7 x 75.6 um and the die 111.9 x 77.8 um.
  After placement the bank holds 16,659 cells at 54.5%.
* Top: 22,813 cells of its own at synthesis. With the banks counted at their
  outline the die is 225.1 x 360.7 um (1.61 to 1), with 52.6% after
  placement. The bank column starts at x = 112.1 um, and the channels
  between banks are 5.04 um.

Placement
~~~~~~~~~

We place the macros from the data flow:

* The banks stack in one column against the east edge, bank 0 at the north,
  starting below the fuse keep-out. Plain channels of 5 um separate them,
  within the limit of 10 um. Every bank's pin edge faces west, toward the
  spine.
* The west strip holds eight port slices of 44.6 um, port 0 at the north.
  Each slice holds that port's pins, its map SRAM (flipped so that its pins
  face east, toward the port logic) and its logic.
* The lanes of the request and response crossbars run north-south in a spine
  between the slices and the bank column. About 590 event and credit wires
  run in it: 8 x (48 + 4) request, 4 x 27 response and 2 x 32 credit wires,
  plus the config bus.
* The configuration logic sits in the southwest, by the AXI pins.
* The 30 x 30 um keep-out in the northeast corner holds the chip's fuse
  bank. It has no rows, no cells and a routing blockage on M1 to M4.

Inside a bank:

* The four position SRAMs form two facing columns at the east end. The west
  column is flipped so that its pins face east, and the loop datapath, read
  data registers and result register sit in the channel between the columns.
* The two limit SRAMs form a second facing pair west of that, with their read
  data registers between them.
* The ingress queues and the arbiter fill the west half, by the pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Order
   * - ``apc_top``
     - west
     - 792 (venue events and verdicts)
     - port 0 at the north, each port's event and verdict pins together in
       its 44.6 um slice
   * - ``apc_top``
     - south
     - 160 (AXI, clocks, resets, test)
     - AXI by the configuration logic in the southwest
   * - ``apc_bank``
     - west
     - 528
     - north to south: the request and credit pins of ports 0 to 3, clock,
       reset and scan, ports 4 to 7, the verdict bus, the config bus

The top's west edge needs one pin every 0.45 um, and its venue pins sit on
M6 so that they pass over the mirrored map SRAMs. The bank's west edge takes
all 528 pins on M4 at a pitch of 0.144 um (three M4 tracks), which leaves M6
free for the bank's supply pins.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Power
   * - ``apc_bank``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``apc_top``
     - M1 to M7, M7 alone over the banks
     - M1 and M2 rails and M5 and M6 straps in its own rows, M8 and M9 over
       the whole die

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Constraint
     - Left for our logic at 850 MHz
     - Left for our logic at 900 MHz
   * - venue input to input register
     - 530 ps input delay
     - 1176 - 530 - 35 = 611 ps
     - 1111 - 530 - 35 = 546 ps
   * - verdict and ready register to pin
     - 470 ps output delay
     - 1176 - 470 - 35 = 671 ps
     - 1111 - 470 - 35 = 606 ps
   * - AXI input and output
     - 1.15 ns each way on ``clk_cfg``
     - 2352 - 1150 - 35 = 1167 ps
     - 2222 - 1150 - 35 = 1037 ps
   * - route register to bank ingress
     - one ``clk_core`` cycle
     - 1141 ps, of which the longest lane takes about 250 ps
     - 1076 ps
   * - SRAM read to read data register
     - one ``clk_core`` cycle
     - 1141 ps, of which the derated read takes 240 ps
     - 1076 ps
   * - bank input and output pins
     - 400 ps outside the bank
     - 741 ps inside the bank
     - 676 ps inside the bank

The longest lane runs from port 0 at the north to bank 3 at the south, about
400 um. With repeaters it takes about 250 ps at SS, so it needs no pipeline
stage.

The bank has no port limits of its own, so its budgets come from the top's
lanes. Every bank port is registered on both sides of the boundary, and the
budgets count from the mean clock arrival at the bank's registers:

* a top register (SDFHx1, LVT) switches about 65 ps after its clock at SS
  with the 5% derate,
* the longest lane takes 250 to 300 ps at SS with repeaters,
* a top register needs about 30 ps of setup at SS,
* registers on port paths sit within 30 ps of the mean clock arrival.

An input then needs 65 + 300 + 30 = 395 ps outside the bank and an output
300 + 30 + 30 = 360 ps. We budget 400 ps both ways at both grades, which leaves the bank
1176 - 400 - 35 = 741 ps at 850 MHz and 676 ps at 900 MHz between its pins
and its first or last register.
Minimum delays are 0 ps. The bank's ``rst_core_n`` comes from the top's
synchronizer and takes the same budget. In shift mode every bank port has 40%
of the 10 ns period, as at the top. Flat timing checks the boundary paths
with both levels' parasitics. Flat timing charges the 5% derate on the
top's whole insertion (about 49 ps at SS on a mean of 491 ps) where the
bank's own sign-off charges it on the bank's (about 24 ps), and the clock
balance leaves a bank up to 15 ps off the top's mean, so a boundary path
has about 40 ps less than the 400 ps split suggests. On the placed top the
crossbar lanes into the banks kept 609 ps of slack (run top-place-1), so the
split is not tight.

The B stepping needs slack that the base reserves:

* 80 ps at SS on the bank's booking select path, for one gate and 25 um of
  wire.
* 80 ps at SS on each port's local-reject, bank-valid and reason paths, for
  the halt gates, and on every path through the nets that those gates join:
  the disabled reject, the stage 2 opcode bits, and in the bridge the
  control register's write terms and read data bit 1.

Each port's credit request reads the enable bit itself, not the disabled
reject, so the halt gates stay off the stall path into the port's clock
gates. A script checks every reserve on the routed timing, clock gate enable
paths included.

900 MHz grade
~~~~~~~~~~~~~

The 900 MHz grade takes 65 ps from every core path and 130 ps from every
``clk_cfg`` path. The port delays are absolute, so the whole 65 ps comes out
of our side of each port path. We derived the budgets below from the worst
paths of release 1.1 (clean-16) at 850 MHz, timed at SS with the 5% derate.

Bank loop. The worst loop path runs from ``select_d1`` to
``result_record[3]`` through the forwarding mux, the adds, the compare and
the booking mux. It takes 1002 ps from the launching clock pin, clock to
output included, and the capturing register is clocked 46 ps ahead of the
launching one. It kept 89.4 ps at 1176 ps, so at 1111 ps it keeps 24.4 ps,
56 ps short of the B stepping's 80 ps reserve. Twelve of its seventeen cells
are RVT and take 710 ps between them. LVT takes about 22% off such a cell at
SS (NAND2x1 34.5 to 27.9 ps, AO22x1 48.9 to 37.4 ps, XOR2x2 52.6 to 39.8 ps
at the middle of their tables) and SLVT about 36%. LVT on the loop's RVT
cells is worth about 155 ps, so the loop closes with LVT where it is RVT
today and SLVT only where LVT is not enough. Threshold voltage is changed
on the paths that need it, never wholesale, and the hold repair then sees
the faster cells. The loop's registers stay beside the limit and position
macros that feed it.

Port paths. A venue input leaves 546 ps for our logic at 900 MHz. In
clean-16 the worst input path, ``ev_data[301]`` to port 4's
``main_order[39]``, took 462 ps from the pin, 214 ps of it in two HB4 hold
cells, and its register was clocked 110 ps ahead of the mean arrival that
the budget counts from. It kept 19.0 ps and would miss by 46 ps at 900 MHz.
The budget closes when every register that a venue input reaches is clocked
within 30 ps of the mean, as the port registers are. A register clocked early
loses setup, and a late one needs hold cells on the input, which cost setup
on every other register that the input reaches. Outputs leave 606 ps, and the
verdict and ready registers drive their pins through a buffer or two.

Crossbars. A request leaves its route register and crosses the top to the
farthest bank, about 400 um from port 0 to bank 3, in 250 to 300 ps with
repeaters. The top register's clock to output (65 ps) and setup (30 ps) come
on top, which is the 400 ps that the bank's input budget gives the outside.
The response goes the other way, from the bank's output register through
the bank's 676 ps and the same lane to the port's verdict register. The
lanes do not change with the grade, but the logic at both ends loses the
65 ps. In clean-16 the bank's worst input path (``rst_core_n`` to a
counter's clock gate) kept 81.6 ps, and the top's worst path from a bank
output (bank 3's ``cr_pop[0]`` through port 0's credit logic to its skid
clock gate) kept 34.0 ps, so at 900 MHz the first falls under the bank's
80 ps margin and the second misses by 31 ps. Both are repaired on the
logic at their ends, by threshold voltage and sizing, and not on the lane.
Flat timing charges the derate on the top's whole insertion and the bank
balance leaves up to 15 ps, so each crossing has about 40 ps less than the
split suggests.

The top's own timing reads a path into a bank through the bank's view, so
it does not see those 40 ps. Clean-17's flat timing at 900 MHz found two
such paths under 0 (``scan_in[5]`` into bank 0's first scan flop at
-29.1 ps, and the bridge's address register into bank 0's configuration
registers at -4.4 ps), while the top's own repair had closed them. From
then on the top's repairs (clock tree, global route and post-route) see
40 ps more setup uncertainty at the banks' clock pins, so every path into a
bank keeps that much for flat timing. Sign-off's constraints do not carry
it. At global route (trial-900-2) the paths into the banks then kept
+10.6 ps and +12.8 ps over the 40 ps, and the top's worst setup stayed at
+10.3 ps on the estimate.

Configuration path. The AXI4-Lite paths keep 1037 ps on ``clk_cfg``, and
the bridge's crossings into ``clk_core`` keep 1076 ps. The worst of them in
clean-16, ``core_busy`` to the AXI ready registers, kept 622 ps at 850 MHz
and keeps about 557 ps at 900 MHz.

B stepping. Revision B's clamp cost 29.2 ps on the bank's booking select
path in clean-16 (``select_old_sell`` 89.4 ps in the base, 60.2 ps in
revision B). The base keeps the same 80 ps reserve at SS at 1111 ps, so the
clamp leaves about 50 ps at 900 MHz and about 115 ps at 850 MHz. The halt
gates at the top cost up to 113 ps of setup on their ports' paths, which
kept 470 to 590 ps at 850 MHz. The reserve check runs at each grade.

Hold. Hold at FF does not depend on the period, so the hold margins below
stand. Hold cells that a setup repair makes faster, or that sit on an input
reached by a register clocked off the mean, are what the grade changes.

SLVT share. At most 32% of cells at each level may be SLVT. Release 1.1 had
0.9% in the bank and 5.2% at the top (bank-route-3, top-route-4). The
threshold-voltage changes above touch the loop and the port paths only, so
we expect the share to stay far below the limit. The floorplan check
measures it on the final databases.

Repair margins
~~~~~~~~~~~~~~

The clock tree and global route stages repair timing on estimated wires, and
sign-off times the extracted ones. We set each hold margin from the spread
between the two, measured endpoint by endpoint on the routed databases of the
clean-4 build (run rc-correlation), one corner a session:

* the margin is the 99th percentile of the estimate's slack minus the
  extracted slack over the 300 worst hold endpoints at FF, rounded up,
* the bank adds 6 ps, because hold inside the bank reads 4 to 6 ps worse in
  flat timing with the top than in the bank alone,
* at the top only paths between two top registers count. Paths to and from
  the banks follow the balance between the bank clock feeds and the register
  tree, which no margin at these stages covers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Spread, 99th percentile
     - Hold margin
     - Setup margin
   * - clock tree (placement estimate)
     - ``apc_bank``
     - 8.2 ps
     - 9 + 6 = 15 ps
     - 80 ps
   * - global route
     - ``apc_bank``
     - 5.3 ps
     - 6 + 6 = 12 ps
     - 80 ps
   * - clock tree (placement estimate)
     - ``apc_top``
     - 13.8 ps
     - 14 ps
     - 10 ps
   * - global route
     - ``apc_top``
     - 17.5 ps
     - 18 ps
     - 10 ps
   * - global route, shift paths within one clock net
     - ``apc_top``
     - 2.7 ps
     - 3 + 6 = 9 ps
     - 10 ps

Shift paths between two flops on one clock net share their clock up to
that net, so the estimate's clock error cancels on them. On the routed top
of clean-12 (run shift-spread), over the 300 of the 4,789 such paths with
the least extracted hold slack, the estimate read 0.9 ps more than
extraction on average, 2.7 ps at the 99th percentile and 3.6 ps at worst.
The top's global route stage therefore repairs them apart, to 3 ps for that
spread plus the post-route repair's 6 ps floor, so that the post-route
repair does not meet them again; in clean-12 the common 18 ps margin gave
2,714 of the stage's 3,244 hold cells to shift paths. The measurement was taken
where the stage had already repaired these paths to 18 ps, with their delay
cells in place; a path's spread follows its wires and its clock net, which
the repair does not change.

The bank's setup margin is the B stepping's reserve. Both levels keep the
platform's layer values. Fitted to the bank's extraction, they would move
the bank's global route estimate of setup at SS from pessimistic (mean
-32.8 ps) to optimistic by up to 28.5 ps (99th percentile), so a booking
select path left at 80 ps on the estimate could read about 52 ps extracted,
under the reserve. At the top no layer value fits both the M5 signals
(0.19 fF/um extracted) and the M5 clock trunks (0.10 to 0.14 fF/um). The
top's own setup paths read worse on the global route estimate than
extracted, and up to 7.3 ps better on the placement estimate, so 10 ps
serves both stages.

Paths between the top's registers and the banks are the exception at the
top. The estimated register tree arrives 44 ps (placement) to 60 ps (global
route) later than extracted at SS, while the bank clock pins estimate within
10 ps of extraction at global route and 20 to 27 ps early on the placement
estimate. After extraction, the banks are therefore clocked about 60 ps
later against the top's registers than the clock tree stage fitted them. No
margin at the clock tree and global route stages covers that without cost:
release 1.0 raised the hold uncertainty at the banks' clock pins by 60 ps
while those stages repaired hold, which bought hold cells on every bank
input and left the top's setup at +18.0 ps with 81.7 ps of clock skew
(clean-10). From release 1.1 the balance is restored where it is measured,
on the extracted wires of the routed top (clock tree, "Bank feeds"). The
clock tree and global route stages repair paths into the banks with the
common margins, since the balance that they see is the one that the routed
top is brought back to.

Hold is repaired with delay cells. HB4xp67 (RVT) adds 34 ps at FF in
0.102 um\ :sup:`2`, against 12.8 ps in 0.073 um\ :sup:`2` for BUFx2 (RVT),
the stock choice, so a hold path needs about a third of the cells and half
of the area for the same delay. HB1xp67 to HB4xp67 in RVT are freed for the
hold repair alone; every other repair keeps the platform's list, which bars
them. An HB4 costs 67 ps at SS, so every hold repair keeps the level's setup
margin (80 ps in the bank, 10 ps at the top). Per picosecond of hold at FF
an HB4 costs about the same setup at SS as a BUFx2 (1.97 ps against
1.91 ps), so the B stepping's reserves at the top, which its hold repair
does not protect, run no new risk beyond the coarser step, and
``make check-reserves`` judges them on the final databases. The delay cells are placed and
routed like any other cell, and the routed databases of each release show
that they route (run record of release 1.1).

Both levels end their flow with the same post-route repair. It reads the
extracted wires of the routed database at SS and FF and repairs only what
they still show: setup below the level's floor (80 ps in the bank, the B
stepping's reserve; 10 ps at the top), hold below 6 ps (the gap to flat
timing across the levels), and slew over the limit. Slew and setup are repaired
first by threshold-voltage swaps, which keep each cell's footprint and pins
and so need no new wiring; only what the swaps leave is resized or buffered.
The nets of such cells alone are routed again, with every other net's wiring
held, and the router's DRC is then run around them in a session of its own.

The post-route repair, the reserve check and the ECO timing read the
extracted wires before the constraints, as sign-off does. The port budgets
count from the register nearest the mean clock arrival, chosen when the
constraints are read; chosen without wires, that register sat 13.4 ps
earlier than sign-off's on the routed top of clean-18, and the repair read
every venue input 13 ps better than sign-off (``ev_data[494]`` into port
7's skid register at +1.9 ps, against -11.5 ps in sign-off at 900 MHz). The
top's floor of 10 ps covers flat timing's reference: flat timing reads the
top's constraints over both levels, whose registers' mean clock arrival is
set mostly by the banks' 16,504 registers, 6.6 ps later at SS than the
top's own 5,276 in clean-18 (bank 0 8.1 ps earlier, banks 1 to 3 9.6 to
17.7 ps later). A venue input therefore keeps about 4 to 7 ps less in flat
timing than in the top's sign-off (clean-18: -15.8 ps flat, -11.5 ps
sign-off). The bank clock balance measures a bank's insertion as the middle
of its view's clock tree paths, which sat 9 to 17 ps earlier than the
mean of the bank's registers in flat timing; the balance was not changed
for that in release 1.2. In clean-20 the top's repair ended at +11.2 ps,
the top's sign-off at 900 MHz read +12.4 ps and flat timing +4.4 ps on the
same venue input, with flat timing's reference launch 7.9 ps later.

Power
-----

The static IR drop limit of 3% per rail is split between the levels, because
their drops add. The top takes 2%, and the bank takes 1% measured from its
M6 pins.

* The bank has M1 and M2 rails and M5 and M6 straps. The macros' power pins
  are M4 stripes, reached from the M5 straps. The bank's power pins are its
  M6 straps.
* The top has M1 and M2 rails and M5 and M6 straps in its own rows, M7
  straps at a 5.4 um pitch, and M8 and M9 at 7.2 um over the whole die. The
  M7 straps cross the bank pins and carry the banks' current up to M8.
* Each bank's current enters through the M7 crossings over its M6 pins, so
  the drop at a bank follows the spacing of those crossings: with M7 at
  10.8 um the top read 1.52% on VDD and 2.04% on VSS (top-route-4), and the
  rail that read worse changed when the M7 straps were shifted by half a
  pitch. The top's power grid stage estimates both rails on the grid it has
  just built, loaded with the macros' power, and stops above 1.6%.
* Each 128x64 macro counts 3 mW and each 256x32 macro 2 mW. A bank's macros
  take 4 x 3 + 2 x 2 = 16 mW, and the top's map SRAMs another 16 mW.

The two drops add on each rail, against 3%:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bank, from its M6 pins (sign-off, bank-route-3)
     - Top, to the bank pins (power grid stage estimate, M7 at 5.4 um)
     - Sum, against 3%
   * - VDD
     - 0.62%
     - 1.24%
     - 1.86%
   * - VSS
     - 0.62%
     - 1.42%
     - 2.04%

The top's IR-drop analysis loads each bank instance with its own measured
power from the bank's sign-off run, which is what the sign-off tool does for
a hardened block. The 16 mW of each bank's SRAMs and its cells are thus
counted at the top. A bank without a power figure leaves the top's drop
check failing. The cell power comes from the activity of the sustained
workload run.

Clock tree
----------

* The tree builder builds only the register trees. Macro clock pins are
  held back and fed afterwards.
* Once the tree is built, each scan chain is ordered along the clock tree
  (Test).
* Each map SRAM gets a buffer of its own beside its clock pin, fed from the
  net above its nearest leaf, so that it is clocked with the port's flops
  without loading a leaf.
* The sign-off holds register clock pins to 60 ps of slew at TT. The tree
  builder leaves a few registers on a leaf whose buffer stands far off (run
  clean-15: three registers of port 0, 72 um from their leaf buffers, 60.8 ps
  at TT after extraction, 54 to 56 ps at SS on the placement estimate; a
  spare flop at 97 ps). Each register clock pin over 50 ps at SS on the
  placement estimate gets a BUFx4 leaf of its own beside it, fed from the net
  that feeds its leaf buffer, so that it keeps its clock gate and its depth
  in the tree; a nearby slow pin of the same feed shares it.
* The SRAM and bank clock pins are held to the same 60 ps at TT as the
  register pins. The sign-off's slew check leaves them out, so our own check
  reads them on the extracted top.
* Each bank's clock pin gets a buffer chain of its own from the clk_core pin.
  Its length is fitted so that the pin's arrival plus the bank's insertion
  delay (the middle of the clock tree paths in the bank's slow view) meets
  the mean arrival at the top's registers. Where the farthest bank cannot be
  reached that early, the register tree is delayed at its root to match.
* ``clk_cfg`` has far fewer registers than ``clk_core``, so its tree is
  delayed at its root until its mean arrival meets that of ``clk_core``.
  Every cfg and core path is timed as synchronous.
* Flat timing across both levels checks the balance, because the top's
  sign-off sees only its own registers.

Bank feeds
~~~~~~~~~~

The clock tree stage fits the bank feeds on the placement estimate, which
puts the top's register tree 44 ps late and banks 0 and 1 20 to 27 ps early
at SS against extraction (repair margins). Two corrections were weighed:

* Fit on clock estimates that agree with extraction. ``set_wire_rc -clock``
  acts on the placement estimate only. A clock wire of 0.145 fF/um brought
  the register tree to 25 ps late but banks 0 and 1 to 34 to 37 ps early,
  an offset of 59 ps instead of 64 ps (run rc-correlation), since the bank
  feeds are long BUFx12 chains whose error is not the register tree's. The
  global route estimate, on which the next repair runs, has no clock wire
  value at all. This cannot bring the routed banks within the hold spread.
* Fit each bank's feed at the clock tree stage to a target offset by the
  offset that an earlier routed run measured. That ties the layout to a
  figure of another run, whose feeds and routes differ, and still needs a
  routed trim.
* Measure the offset on the routed and extracted top and correct the feeds
  there. This is what the release uses: the top's post-route repair
  (``flow/apc_top/clock_balance.tcl``) reads both corners' extracted wires,
  measures each bank's pin arrival plus its insertion delay (the middle of
  the clock tree paths of its slow and fast views) against the mean arrival
  at the top's ``clk_core`` registers, and
  (1) delays the ``clk_core`` register tree by a chain of BUFx2 stages
  between the first two stages of its delay chain, of the length that brings
  every bank nearest the mean at SS and FF; (2) delays the ``clk_cfg`` tree
  by a chain of its own, so that its mean follows; and (3) gives any bank
  that is then still more than 8 ps early a chain beside its clock pin. Each
  chain sits on a net a few microns long, so that the fit reads the other
  nets' extracted wires. The core chain's length is the one whose
  worst distance from the mean, over the banks at SS and FF, is least; the
  ``clk_cfg`` chain is fitted on the extracted wires to the ``clk_core``
  mean at both corners, which a BUFx2 stage's granularity leaves within
  about 9 ps at SS.

The costs are new cells at the clock root after routing, and a shift of
every top register, so that the port budgets, which follow the mean, lose
a tenth of the shift to the derate (about 6 ps at SS and 4 ps at FF for a
60 ps shift). The order on the routed top is therefore fixed: the balance,
then the post-route repair of what the extracted wires with the chains in
place still show, ports and the ``clk_cfg`` crossings included, then the
incremental route of the chains' and the repair's nets, and the final
stage's extraction, which sign-off, ``make check-reserves`` and flat timing
read. The chains' own short nets are timed without wire in the repair.

The global route stage's estimate puts the banks about -6 to +21 ps from
the register mean at SS, not at the balance that the clock tree stage fits
and the routed top is brought back to, so hold into the banks may move by
up to about 20 ps at FF between that stage and the routed top. That is left
to the post-route repair, and its cells are counted with the bank inputs.

Target: after extraction, every bank's clock pin arrival plus its insertion
lies within 15 ps of the top's register mean at SS and FF, the spread from
which the top's global route hold margin is derived (18 ps, repair
margins). The shift moves all the top's registers alike, so paths between
two top registers and the port budgets, which count from the mean, do not
change. The balance is checked once more by flat timing across both levels.

Port registers in the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input delays count from the mean register arrival M, with a minimum of
0 ps, and the 5% derates act on the whole clock insertion, on the launch
side through the reference register and on the capture side at the port
register. A port input register clocked e before the mean (arrival M - e)
has, at FF,

    hold slack = -0.1 M + 1.05 e + d - t_hold - u_hold

and, at SS,

    setup slack = (T - u_setup - d_in) - 0.1 M - 0.95 e - d - t_setup,

with d the port-to-register delay, T the period, d_in the budgeted input
delay and u the clock uncertainty. With M at 142 ps at FF in the bank and
294 ps at the top, the derate alone costs 14 and 29 ps of hold, and the
0 ps minimum, the 7 ps hold time, the 8 ps uncertainty and the repair margin
add the rest. Each picosecond of e buys 1.05 ps of hold and costs 0.95 ps of
setup, of which port paths have hundreds to spare. The window of the port
register skew is 58.8 ps (5% of the period) at every corner, and the delays
of the tree's stages at SS are about 1.8 times those at FF, so the most
that e can be is about 50 ps at SS and 28 ps at FF, leaving about 9 ps for
the estimate's spread.

That gain is real only if the port input registers can move alone. In the
bank every port input register sits behind one of nine boundary clock gates
(420 registers), and each boundary register feeds entry registers with no
logic between them. A trial on the bank's clock tree stage (run
bank-cts-trials) moved the boundary gates up the tree by two stages,
24 ps at SS and 14 ps at FF: the port inputs' hold cells fell by 341, and
the paths from the boundary registers to the entry registers took 289 more.
Moving every register that the port registers feed directly as well
(2,717 registers under 13 gates) left setup at 55.8 ps after repair,
against the 80 ps reserve, and shift paths at -114.6 ps. The port
registers therefore stay at the mean at both levels (e = 0), and the
derate's cost at the ports is paid by delay cells (repair margins). At the
top the venue inputs enter each port's main and skid registers, and the
main register drives stage 1 and the map SRAM's address, which needs 50 ps
of hold at every corner, so moving those registers earlier would move the
same cost to the SRAM's inputs. This was reasoned from the RTL and not tried
at the top. Output registers stay at the mean:
with a 0 ps minimum output delay their hold costs -0.1 M + clock-to-output
+ d - u_hold. In the bank the clock-to-output (about 33 ps at FF) covers
that, and no bank output needed a hold cell in release 1.0's clock tree
stage. At the top, with M at 294 ps at FF, an output needs d of about 19 ps
with the stage's 14 ps margin, which its port buffer and the delay cells
give.

Test
----

The design is full scan. Flops are swapped to SDFH after floorplan and
stitched by location after global placement. No chain crosses a clock
domain, and no chain ends on a synchronizer's first stage.

Once the clock tree is built, each chain keeps its flops, spare flops
included, its scan input and its scan output, and is ordered again along
the tree: the flops of one clock net follow each other in their placement
order, and the nets follow each other in the order of their flops' mean
place in the chain, each net's flops run forward or backward, whichever
starts nearer the flop before. A shift path between two flops on one clock
net has no skew beyond the net's own wire, and kept 13.2 ps of hold or more
at FF on the bank's placement estimate (run bank-cts-trials). Of 3,557 such
paths, 90 were under the stage's 15 ps margin and took a hold cell. The
other hold cells on shift paths are where one net's flops end and the next
net's begin, and into flops behind another clock gate. The chain keeps the
clock nets of its first and last flops at its ends, beside its ports; the
first net's flops run from the end nearer the scan input. Where the chain's
first flop hangs on the scan input's own net, as the stitch leaves it, the
port gets a buffer of its own beside it, so that no wire inside the block
is driven from outside it: the block's timing view has arcs that do not
depend on the input slew, and in clean-13 a bank scan input reached the
delay cell on its wire at 180.6 ps of slew, which read -14.0 ps in flat
timing at the top against +75.4 ps through the view. The hold repair then
puts its delay cell ahead of that buffer, at the port, so the cell still
sees the top's edge (up to 174.6 ps on a bank scan input in clean-13, and
its delay at SS grows from 161 to 219 ps between a sharp edge and 172 ps).
The bank's timing view therefore gives each scan input a max_transition of
60 ps, which the top's electrical repair meets like any other slew limit,
and which bounds the view's error to that cell's delay at 60 ps. The other
bank inputs have no such limit: the top drives them at up to 337 ps of slew
(clean-13), which the view does not model, and only flat timing sees it. The
rule on chain ends is applied again after the order: a synchronizer's first
stage that would end a chain changes place with the flop before it. Spare flops stay on their chains and
on the clock leaves that the tree gave them, which belong to the domain
that their chain was stitched in, since the tree builder and the leaf moves
of the clock tree stage stay within one clock's tree. A chain's length and
its inversion (SDFH has only QN) do not change.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Clock
     - Flops
   * - 0 to 3
     - ``apc_bank``
     - ``clk_core``
     - the bank's flops
   * - 0
     - ``apc_top``
     - ``clk_cfg``
     - the top's ``clk_cfg`` flops
   * - 1 to 3
     - ``apc_top``
     - ``clk_core``
     - the top's ``clk_core`` flops
   * - 4 to 19
     - ``apc_top``
     - ``clk_core``
     - bank b chain c as top chain 4 + 4b + c

The four flops of the two ``ready_enable`` chains are the only flops
outside the chains. They are bypassed in ``test_mode``.

Spare cells
-----------

A spare group holds two scan flops and about 16 gates (NAND2, NOR2, NOR3,
AOI21, OAI21, AND2, OR2, INV, BUF), with tied inputs, in about
1.8 um\ :sup:`2`. Spare flops hang on existing clock leaves and scan
chains.

* Coverage: groups on a grid of at most 35 um put every logic cell within
  35 / sqrt(2) = 24.7 um of a group, inside the 25 um rule.
* Area: spares take at least 2% of the standard-cell area at each level.
* In the bank, 2% of 3,000 um\ :sup:`2` is about 33 groups, while the grid
  needs only 12. We put the rest in a denser cluster around the bank loop.
* At the top, the grid over the west strip and the strip above bank 0 needs
  about 36 groups, about 2.9% of the top's cell area. Every west-strip group
  also holds a BUFx4 for the halt net.

B stepping
----------

The B stepping makes two changes after tape-out of the base. Each change is
at most 30 gates and one flop, built only from spare cells already placed.
No instance is added, moved, resized or removed, and only metal and via
layers change.

Change 1, open-quantity clamp (bank loop):

* A cancel or fill whose quantity exceeds the open quantity of its side is
  accepted. A fill books its position change, and the open quantity is
  clamped at zero.
* The change drives both booking selects low and alters the accept and
  reason terms, in about six to eight gates. The 20-bit open bus and the
  borrow net are left alone.
* The change is made once in the bank master and applies to all four
  instances.
* A trial of change 1 on the routed base netlist, showing that both selects
  low write zero, is planned before the base is frozen.

Change 2, new-order halt (top):

* A spare flop becomes control bit 1 (halt, reset 0).
* Each port's local-reject term gains ``halt`` AND new order, and for such an
  order the reason gains bit 0. The halt code 13 is the disabled code 12
  with bit 0 set, so the change reuses the disabled reject path.
* A halted new order gets code 13 ahead of every other port reason,
  disabled included. Cancels and fills pass as before.
* At most three gates a port, with the register's write and read-back, make
  29 or 30 gates. The base keeps the port logic at two gates where it can.
* The halt net runs from the control register in the southwest to all eight
  slices, about 300 um north-south and more than 50 fF with its branches. It
  is routed on M7 from a BUFx4 spare beside the flop.

Each change is an ECO script on the routed database. The changed RTL and any
testbench change are a patch that the build applies to a copy. The ECO
netlist is proved equivalent to the patched RTL and signed off again as
variant b of its level.

Verification
------------

The self-checking top-level testbench is written from the Aldan-APC
interface by an engineer other than the RTL's author. It tests each bank
where it stands, inside the top. It runs on the RTL and on the netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checked
   * - ``+test=checks``
     - every reason code, limits 0, middle and maximum, repeated large buys
       and sells up to and past the 20-bit open range
     - verdicts, counters and records against the model
   * - ``+test=workload``
     - all eight ports offering every cycle, uniform over the banks
     - ``FIGURE events_per_cycle``, activity for power
   * - ``+test=latency``
     - single events without contention
     - ``FIGURE latency_cycles``
   * - ``+test=banked``
     - one venue per bank, at ``QUEUE_DEPTH`` 2 and 4
     - one event a cycle per bank, latency
   * - ``+test=core_reset``
     - core reset asserted between edges in mid-traffic, an event in the
       first cycle after it
     - no handshake after assertion, records whole, SLVERR during reset
   * - ``+test=cfg_reset``
     - cfg reset during a limit write, then a write and a read in the first
       cycle after it
     - no late completion, read-back
   * - ``+test=forwarding``
     - events on one record at distances 1 to 4, from one and from several
       ports
     - each event sees every earlier one
   * - ``+test=config_race``
     - map, limit, counter and record accesses under traffic
     - the rules of the Aldan-APC interface, section "Configuration
       accesses and events"
   * - ``+test=clear``
     - position clear under traffic, status polled during it
     - events before the command booked, SLVERR and OKAY as specified
   * - ``+test=axi``
     - address and data in either order, write and read waiting together,
       strobes, unmapped addresses
     - responses and read data
   * - ``+test=random``
     - random events and accesses on all ports
     - everything against the model

The reference model predicts every verdict, counter and record from the
Aldan-APC interface alone. Where the interface leaves an order free, the
model accepts any order that it allows and checks that one such order
explains the verdicts and the records read back.

* Mutants are run from the first landing at which the testbench passes. A
  mutant that survives gets a better test.
* Coverage is collected from RTL freeze on.
* Each counterexample of the protocol models becomes a testbench case.
* The B stepping's patch also patches the testbench for the halt and the
  clamp.

.. include:: models.rst

Sign-off
--------

Sign-off is the ``signoff`` command, run on two levels:

* ``apc_bank``, tested where it stands by the top's testbench, with the power
  of the workload run on one instance,
* ``apc_top``, with the bank as a hardened macro.

Each level has a configuration for each speed grade (``apc_bank`` and
``apc_top`` at 850 MHz, ``apc_bank_900`` and ``apc_top_900`` at 900 MHz)
that includes the grade's locked limits file and adds the grade's modes, and
a common file with the files, macros, the related clocks ``clk_core`` and
``clk_cfg``, the inserted scan ports and its variant file. Variant b of each level adds a
frozen table for the B stepping. The outline joins the limits at RTL freeze.

Our own scripts cover what the command does not measure:

* a scan shift simulation through every chain,
* a short four-state reset simulation in Icarus, in which no control output
  is unknown after reset,
* flat timing across both levels at both grades,
* floorplan checks for utilization, keep-out, channels, pin sides and order,
  macro orientation, chains, SLVT share (at most 32% of cells), spare
  coverage and layer use,
* the check of the B stepping's 80 ps reserves at both speed grades,
* the clock pin slew of the top's map SRAMs and banks at TT after
  extraction, at most 60 ps, which the command's slew check leaves out
  (release 1.1's routed top: 42.7 ps at the SRAMs and 35.4 ps at the banks).

CI runs the lock, design and bench checks, the early sign-off of every level,
the floorplan checks on the placed bank, and the top's floorplan targets
(utilization, outline, pin sides and order, macro orientation, channels,
keep-out and routing layers) on the top's floorplan stage, run on an abstract
of the bank's floorplan. ``make signoff`` rebuilds every
level from a clean checkout to GDS, the ECOs included, and runs the command
and our scripts. The design is signed off when one such run gives SIGNOFF
PASS at every level for both revisions, our scripts pass, and the layer
comparison shows the base layers untouched. Until then every miss is listed
with its figure in the pending list.
