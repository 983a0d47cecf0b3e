Shift paths within one clock net: estimate against extraction
=============================================================

Run shift-spread read the hold slack of the top's shift paths between two
flops on one clock net (``scripts/shift_spread.tcl``) twice: on a fresh
global route of clean-12's ``5_route_global.odb`` with the stage's layer
settings, and on clean-12's routed ``5_route.odb`` with its extracted
``5_route.spef``. Both sessions loaded both corners, and each path's worst
hold over them was taken. Hold cells that the repair put between the two
flops were passed, so the 4,789 paths are the same on both sides.

In clean-12 the global route stage repaired every hold endpoint of the top
to 18 ps, and took 3,244 hold cells, of which 2,714 on shift paths, against
1,546 at the clock tree stage. Extraction then read every such path at
16.1 ps or more.

.. list-table::
   :header-rows: 1

   * - Paths, estimate minus extraction
     - Mean
     - 99th percentile
     - Worst
   * - all 4,789
     - +1.6 ps
     - +13.1 ps
     - +18.4 ps
   * - the 300 with the least extracted slack
     - +0.9 ps
     - +2.7 ps
     - +3.6 ps

The estimate's larger errors lie on paths with tens of picoseconds to spare.
On the paths that a hold repair meets, the estimate is within a few
picoseconds, because the two flops share their clock up to the net. The
global route stage of the top now repairs these paths apart, to 9 ps
(specification, repair margins).

A trial of that stage on the clock tree database of run tt (the same flow as
clean-12, at 3 threads) held the shift paths within one clock net out of
the 18 ps repair and then repaired them to 6 ps. The stage took 666 hold
cells instead of 3,230, and the top stood at 2,212 hold cells after global
route against 4,776 (run tt2). That trial used 6 ps, before the spread was
measured; the flow uses 9 ps. Neither has been routed.

Not checked
-----------

* The spread was measured on one routed top. The flow's 9 ps margin has not
  run through detailed routing; the next clean run is its test.
