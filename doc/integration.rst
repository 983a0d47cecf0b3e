Aldan-APC integration notes
===========================

Aldan-APC is delivered as one hard block, ``apc_top``, that contains four
instances of the hardened bank ``apc_bank`` and eight map SRAMs. It is a
rectangle about 1.6 tall to 1 wide, planned at 223 um by 357 um until the
first placement fixes it. What the block does at its ports and registers is
given in the Aldan-APC interface. These notes give what the chip must
provide around it and what we hand over.

Both revisions are delivered, the base and the metal-only B stepping. They
share the outline, pins and every base layer.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge
   * - venue events
     - ``ev_valid[7:0]``, ``ev_ready[7:0]``, ``ev_data[7:0][63:0]``
     - 528
     - west
   * - verdicts
     - ``vd_valid[7:0]``, ``vd_data[7:0][31:0]``
     - 264
     - west
   * - AXI4-Lite
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
       ``s_axi_r*``
     - 114
     - south
   * - clocks and resets
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - 4
     - south
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 42
     - south

The west edge is divided into eight slices of equal height (44.6 um at the
planned outline), port 0 at the north and port 7 at the south. Each port's
event and verdict pins lie together in its own slice, so that the venue
parsers abut the block in port order. The AXI pins sit at the west end of
the south edge, next to the configuration logic. The exact positions and
layers are in the LEF and in the pin order file of each level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``, 850 MHz grade
     - ``func``, 900 MHz grade
     - ``shift``
     - Delivery
   * - ``clk_core``
     - 1176 ps (850 MHz)
     - 1111 ps (900 MHz)
     - 10 ns
     - from the chip's clock controller
   * - ``clk_cfg``
     - 2352 ps (425 MHz)
     - 2222 ps (450 MHz)
     - 10 ns
     - ``clk_core`` divided by two, rising edges aligned with ``clk_core``

* One layout serves both speed grades. The hand-off views carry a
  stand-alone SDC of each grade's functional mode (``func`` at 850 MHz,
  ``func_900`` at 900 MHz) and one of ``shift``. The Liberty views do not
  depend on the grade.
* Our constraints create both clocks on their own ports with aligned
  waveforms and time every path between them as synchronous. There is no
  synchronizer between the domains.
* The rising edges of the two clocks must therefore arrive together at our
  pins. Any skew between them is taken from the 35 ps setup and 8 ps hold
  uncertainty that our constraints apply to every path, and the chip's clock
  plan must keep it inside that.
* In shift both clocks run at 10 ns with rising edges aligned, so the clock
  controller must bypass its divider in test.
* Every register has a synchronous reset, so both clocks must run while a
  reset is asserted.
* The insertion delay of each clock from its pin is given in the Liberty
  views. It is planned until the first clock tree is built.

Resets
------

``rst_core_n`` resets the ``clk_core`` domain and ``rst_cfg_n`` the
``clk_cfg`` domain. Both are active low.

* Assertion and release may both be asynchronous. Each pin is synchronized
  inside the block. The ready outputs of its domain fall as soon as the pin
  falls, and the logic enters reset two to three edges later.
* Each domain may be reset alone, in mid-traffic. What each reset alone does
  at the ports is given in the Aldan-APC interface, section "Reset of one
  domain alone".
* At power-up both resets must be asserted. A reset must stay low for at
  least three rising edges of its own clock with that clock running. A
  shorter pulse can drop the ready outputs without resetting the logic.
* In ``test_mode`` the synchronizers are bypassed and the pins drive the
  reset nets directly, so the tester controls reset during capture.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Driver
     - Load
   * - venue and other inputs, AXI aside
     - ``func``
     - 0 to 530 ps
     - 
     - BUFx2
     - 
   * - venue and other outputs, AXI aside
     - ``func``
     - 
     - 0 to 470 ps
     - 
     - 4 fF
   * - ``s_axi_*``
     - ``func``
     - 0 to 1.15 ns on ``clk_cfg``
     - 0 to 1.15 ns on ``clk_cfg``
     - BUFx2
     - 10 fF
   * - every port
     - ``shift``
     - 0 to 40% of the period
     - 0 to 40% of the period
     - BUFx2
     - 10 fF

The venue budgets assume that the venue parsers abut the west edge. The AXI
budget allows for a control fabric across the die. Inside the block these
leave 611 ps from a venue pin to its input register, 671 ps from the verdict
and ready registers to the pins, and 1167 ps for an AXI path.

The ready outputs also have a path from the reset pins, through the
``ready_enable`` flops, which is timed as a reset path.

Fuse keep-out
-------------

The northeast corner of the block is a 30 um by 30 um keep-out for the chip's
fuse bank, which the die floorplan fixes there.

* The block has no rows, no cells and no routing on M1 to M4 inside it.
* The block's M5 and higher layers, including its M8 and M9 power, may cross
  it.
* The fuse bank and its wiring must stay on M1 to M4 inside the corner, and
  leave it through the north and east edges of our outline.

The LEF shows the corner free on M1 to M4.

Routing layers
--------------

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid
over the whole area. The chip routes no signal across the block. Inside,
the banks route on M1 to M6 and the top crosses them on M7.

Power
-----

* The power pins are ``VDD`` and ``VSS``, on the M9 straps that cover the
  block.
* The static IR drop limit is 3% per rail inside the block, measured from
  the M9 pins. It is split into 2% for the top level and 1% for each bank,
  because their drops add. The chip's own drop up to our pins is outside
  this budget.
* The SRAM macros count 3 mW for each 128x64 register file and 2 mW for each
  256x32 SRAM, which is 16 mW in each bank and 16 mW in the top's maps, or
  80 mW in all.
* The cell power comes from the sustained workload run. It is planned until
  the first sign-off run measures it.

Scan
----

The block is full scan with 20 chains. No chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_cfg``
     - the top's ``clk_cfg`` flops
   * - 1 to 3
     - ``clk_core``
     - the top's ``clk_core`` flops
   * - 4 to 19
     - ``clk_core``
     - chain c of bank b as chain 4 + 4b + c

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths come
from scan insertion and are given with the views. They are planned until the
first placed netlist. Four flops of the reset synchronizers have no scan form
and are on no chain.

To shift:

#. Set ``test_mode`` and ``scan_en`` to 1 and hold both reset pins high.
#. Run both clocks at 10 ns with rising edges aligned.
#. Apply ``scan_in`` and sample ``scan_out`` within the shift budgets above.
   Every chain moves one bit at each rising edge of its clock.
#. For capture, set ``scan_en`` to 0 with ``test_mode`` still 1.

In functional operation ``scan_en`` and ``test_mode`` must be 0.

Hand-off views
--------------

``make handoff HANDOFF_REVISIONS="base b"`` builds the views of both
revisions from their signed-off databases, and ``make signoff`` ends with
it. They land in ``build/handoff/base/`` and ``build/handoff/b/``, one folder
for each level.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``apc_top`` with the banks merged, and ``apc_bank`` alone
   * - LEF
     - outline, pins, keep-out and obstructions of each level
   * - Liberty
     - one timing model of each level for each corner (SS, TT, FF)
   * - netlist
     - the routed netlists of ``apc_top`` and ``apc_bank``
   * - SPEF
     - the parasitics of both levels for each corner
   * - SDC
     - the constraints of each level for ``func`` and ``shift`` at each
       corner, standing alone, with clock latencies as numbers

With them come the sign-off reports of both revisions, the pin order of each
level and the spare-cell map of each level. ``make handoff-notes`` copies the
pin orders and spare maps of both revisions into ``doc/handoff/`` and writes
the respin note, ``doc/handoff/respin.rst``: which spares each change used, by
group and type, what remains in each group, and how many tied spares lie
within 25 um of the bank loop and of each port's verdict logic.

Note these limits of the views:

* The kit provides no layout for its SRAM macros, so the GDS holds each
  SRAM as an empty cell of its name.
* The SRAM Liberty files are typical-only. Our timing adds a 10% derate to
  them, and figures that rest on them are estimates.
* The Liberty views model the block at its boundary. For a flat analysis,
  use the netlists of both levels with their SPEF, each bank's read at its
  instance path.

What the chip provides
----------------------

* Both clocks as described above, in functional and in test operation, and
  running during reset.
* Both resets, low together at power-up.
* Venue parsers and the control fabric that meet the port timing.
* The fuse bank inside the keep-out, on M1 to M4 only.
* Power to the M9 pins, with the chip's drop budgeted apart from ours.
* Layouts for the SRAM cells that the GDS leaves empty, for the final
  stream-out.
* ``scan_en`` and ``test_mode`` held at 0 outside test.

Software must write every map entry and limit it uses and run a position
clear before it enables checking, as given in the Aldan-APC interface.

B stepping
----------

The B stepping changes metal and via layers only. The outline, pins, power
pins, keep-out and every base layer stay as they are, and a layer-by-layer
comparison of the two GDS files confirms it at both levels. The netlist,
SPEF and Liberty change with the new connections. Change 1 is made once in
the bank's layout and appears in all four instances, change 2 is made in the
top.

What changes at the ports and registers:

.. list-table::
   :header-rows: 1

   * - Change
     - Base
     - B stepping
   * - open-quantity clamp
     - a cancel or fill larger than the open quantity of its side is
       rejected with code 4
     - it is accepted, a fill books its position change, and the open
       quantity is clamped at zero, so code 4 is no longer given
   * - new-order halt
     - control bit 1 reads 0, writes to it are ignored, and code 13 is
       never given
     - control bit 1 is a read/write halt bit, reset to 0 by ``rst_core_n``
       and kept through a ``rst_cfg_n`` reset alone. While it is 1 every new
       order is rejected with code 13, ahead of every other port reason,
       disabled included, and cancels and fills pass as before

Code 13 is the disabled code 12 with bit 0 set, and like every port reject
it reports bank 0 and is counted by no bank. A halted new order waits for a
bank credit like an accepted one when checking is enabled and the order is
well formed and mapped, and for no bank otherwise, so its verdict takes the
same time as a port reject behind a held bank, within the latency bounds of
the Aldan-APC interface.

For the chip, revision B differs only in these points:

* The block's Liberty, netlists and SPEF are those of revision B. Chip
  timing must be rerun with them, since the changed nets change some
  arrival times inside the block.
* Software that uses the halt sets control bit 1 and reads it back, and
  must write bit 1 as 0 on the base, where it reads 0. Software must no
  longer expect code 4 for an oversized cancel or fill.
* Clocks, resets, port budgets, power pins, the IR budget and the fuse
  keep-out are unchanged.
