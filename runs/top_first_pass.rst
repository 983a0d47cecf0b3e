Top clock tree and routing, first pass
======================================

These are the first runs of ``apc_top`` past detailed placement, with the
new stages for the clock tree, global and detailed routing and the finish.
Flow scripts are those committed beside this record on top of commit
0b4cc07, at 6 threads. We made two runs:

* top-route-1 started from the placed database of top-place-1 with the
  provisional bank views made from the placed bank. It reached detailed
  routing, which we stopped in its first pass.
* top-route-2 rebuilt the top from synthesis once the bank's routed views
  existed, and reached global routing.

Neither run has a routed database, a GDS or a sign-off run yet.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Script
     - Database
     - Runtime (top-route-2)
   * - clock tree, repair, detailed placement
     - ``make top-cts``
     - ``flow/apc_top/cts.tcl``
     - ``4_cts.odb``
     - 3 min 52 s
   * - global route and repair
     - ``make top-route-global``
     - ``flow/apc_top/route_global.tcl``
     - ``5_route_global.odb``
     - 3 min 24 s
   * - detailed route
     - ``make top-route``
     - ``flow/apc_top/route_detail.tcl``
     - ``5_route.odb``
     - not reached
   * - fill, DEF, GDS, extracted timing
     - ``make top-final``
     - ``flow/apc_top/finish.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.gds``
     - not reached

From synthesis to global routing, top-route-2 took 17.5 minutes.

Clock tree
----------

The eight map SRAMs' clock pins are taken off ``clk_core`` before the tree is
built, and each joins the nearest leaf of the register tree afterwards. Each
bank's clock pin stays a sink, and the tree builder puts the banks on its
macro tree and balances it against the registers with the insertion delay
that the bank's view gives. Clock wires are estimated on M5, and the tree
uses BUFx4, BUFx8 and BUFx12 in LVT. After the tree, ``::clock_tree_built``
is set and the constraints are read again, so that the port budgets count
from the mean arrival at the registers. Setup is then repaired at SS with
10 ps of margin, hold at FF with 10 ps, and detailed placement legalizes the
result.

The provisional bank view gives the clock pin the whole bare clock net of the
placed bank (526 fF) and no insertion delay. With it, the tree drove the banks
with 3.6 ns of slew and balanced the registers to them at 2.1 ns of latency.
top-route-1 therefore read copies of that view with the clock pin at 5 fF,
named by ``TOP_BANK_SLOW_LIB`` and ``TOP_BANK_FAST_LIB``. No script refers to
them.

The bank's routed view has an 8.5 fF clock pin and an insertion delay of
195 to 276 ps at SS. With it, the macro tree reached the bank pins at 327 to
396 ps and the tree builder delayed the register tree to match, so the top's
registers came out at 691 ps against 404 ps with the stand-in view:

.. list-table::
   :header-rows: 1

   * - Figure, after global routing
     - top-route-1
     - top-route-2
   * - ``clk_core`` mean register arrival, SS and FF
     - 413.5 and 245.7 ps
     - 691.4 and 411.3 ps
   * - bank clock pins at SS
     - 395.7 to 399.8 ps
     - 327.3 to 396.1 ps
   * - ``clk_core`` latency at SS, least to most
     - 198.4 to 573.3 ps
     - 344.5 to 809.5 ps (clock tree stage)
   * - ``clk_cfg`` mean register arrival, SS and FF
     - 220.4 and 119.2 ps
     - 210.3 and 113.8 ps
   * - worst ``clk_core`` port register off the mean, SS (limit 58.8 ps)
     - 53.1 ps
     - 59.6 ps
   * - worst clock pin slew at SS
     - 126.8 ps, a spare flop
     - 317.2 ps, ``u_bank3/clk_core``
   * - hold buffers, clock tree and global route
     - 5,711 and 235
     - 8,561 and 182

The bank registers sit at the pin arrival plus the insertion, about 590 to
640 ps at SS, so they are clocked about 50 to 100 ps ahead of the top's
registers. Only flat timing can confirm that figure.

The ``clk_cfg`` tree is about 480 ps shorter than ``clk_core`` at SS and
300 ps shorter at FF. The crossings from the AXI slave into the bridge
therefore took chains of hold buffers at FF, which cost the same paths their
setup at SS (``u_axi.access_write`` to ``u_bridge.address[2]``, -44.9 ps after
the clock tree stage). Global-route repair brought them back to within 2 ps.

Timing by stage
---------------

The reserve column is the least setup slack at SS over the B stepping's 24
paths: each port's local reject (``reject_valid``), bank valids
(``rq_valid``) and reason (``reject_reason``) into the route register, each
of which must keep 80 ps. The least is a reason path at every stage.

.. list-table::
   :header-rows: 1

   * - Run and stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF)
     - Reserve
     - Design area
   * - 1, detailed placement (ideal clocks)
     - +124.1 ps
     - 0
     - -7.0 ps
     - +382.9 ps
     - 42,156 um\ :sup:`2`
   * - 1, clock tree, before repair
     - +20.4 ps
     - 
     - -207.6 ps
     - 
     - 
   * - 1, clock tree, repaired
     - +25.8 ps
     - 0
     - +5.2 ps
     - +354.0 ps
     - 42,789 um\ :sup:`2`
   * - 1, global route, repaired
     - +6.6 ps
     - 0
     - +6.8 ps
     - +337.6 ps
     - 42,806 um\ :sup:`2`
   * - 2, detailed placement (ideal clocks)
     - +105.0 ps
     - 0
     - -9.4 ps
     - +365.2 ps
     - 42,134 um\ :sup:`2`
   * - 2, clock tree, before repair
     - -119.4 ps
     - 
     - -468.6 ps
     - 
     - 
   * - 2, clock tree, repaired
     - -44.9 ps
     - -310.0 ps
     - +6.9 ps
     - +346.3 ps
     - 42,992 um\ :sup:`2`
   * - 2, global route, before repair
     - -72.1 ps
     - 
     - -0.7 ps
     - 
     - 
   * - 2, global route, repaired
     - -1.8 ps
     - -2.5 ps
     - -0.4 ps
     - +332.2 ps
     - 43,004 um\ :sup:`2`

After global routing in top-route-2, the two misses are scan inputs of
bank 0 (``u_bank0/scan_in[0]``, -1.8 ps, and ``scan_in[1]``, -0.7 ps), which
are constant in the functional mode. In top-route-1 the worst paths were the
bank credit returns into the ports' skid clock gates (+6.6 ps), because a
gate's enable is checked against the gate's own clock pin, which the tree
clocks early.

Routing
-------

Global routing used M2 to M7 with a 0.3 adjustment on each layer. The banks'
abstracts block M1 to M6 over them, which leaves M7 there, and the fuse
keep-out blocks M1 to M4. Both runs finished with no overflow. top-route-2
used 12.0% of the resources for 466 mm of wire::

  Total          5966072        715514           11.99%             0 /  0 /  0

In top-route-1, detailed routing took 29 minutes and 21 GB for 80% of its
first pass, with 4,371 violations at that point. We stopped it to rebuild
with the bank's views.

The finish stage was tried once on the globally routed database of
top-route-2, in a scratch folder, to test fill and streaming. Fill with LVT
fillers alone stopped on the RVT rows (``DPL-0050 No fillers found for
RVTN``), so the stage now fills with the fillers of every threshold. The
second try placed 1,080,296 fillers and streamed a GDS with the bank's layout
merged and no orphan cell, the map SRAMs left empty.

What failed or went unchecked
-----------------------------

* No detailed route, fill, GDS or sign-off run exists for either run.
  The routed picture was therefore not made.
* With the bank's views, the port register ``g_port[1].u_port.skid_order[29]``
  is 59.6 ps off the mean at SS, just over the 58.8 ps limit.
* The bank clock pins take 317 ps of slew at SS from the macro tree, and the
  tree delays the top's registers by about 280 ps to match the banks. Driving
  the bank pins from a buffer of their own, off the root and ahead of the
  register tree, should shorten both trees.
* The ``clk_cfg`` tree is not balanced against ``clk_core``, which costs hold
  buffers and setup on every crossing.
* The flow reports clock pin slew at SS only, since it loads no typical
  corner. A separate TT session on the globally routed database of
  top-route-2, with wires estimated from placement, found clock pins over the
  specification's 60 ps: the bank pins (up to 216 ps), spare flops in the
  west strip and above bank 0 (up to 93 ps) and the port 0 map SRAM
  (89 ps), which joined a leaf 36 um from its buffer.
* In top-route-1, two map SRAMs (ports 1 and 7) joined leaves that feed clock
  gates, which clocked them about 200 ps ahead of their flops. The leaf
  search now takes only nets that clock registers alone, and top-route-2 used
  that version.
