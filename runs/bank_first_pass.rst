Bank clock tree, routing and first whole sign-off run
=====================================================

Run bank-route-1 took ``apc_bank`` from the placed database of bank-place-1
through the clock tree, global and detailed routing, fill, GDS and the
views for the top (LEF and Liberty at the slow, fast and typical corners,
each written in its own session), with the new stages ``flow/cts.tcl``,
``flow/route_global.tcl``, ``flow/route_detail.tcl``, ``flow/finish.tcl``
and ``flow/views.tcl`` at 8 threads. A whole ``signoff run`` followed
(``build/signoff/apc_bank-base``).

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
   * - detailed placement (ideal clocks)
     - +88.0 ps
     - -0.2 ps
   * - clock tree, repaired
     - +82.8 ps
     - +6.7 ps
   * - sign-off, extracted
     - +62.3 ps
     - +1.4 ps

Sign-off gave a clock latency of 286 ps, 67 ps of skew and 37 ps of port
skew. The first detailed route started at 3,585 violations and ended at
zero, and the router's checker found none at sign-off (145.8 mm of wire,
217,412 vias). Utilization after fill is 60.8% of the core.

Sign-off result
---------------

These checks passed: lock, design, bench, coverage, mutants, size,
placement, macros, grid, routing, drc (no marker beyond a stock block's;
13,042 stock markers counted), lvs, corners, slack, sdc, constrained and
exceptions. The verdict was FAIL, for these items:

* The routed netlist did not read in Yosys: each spare group's tie cell and
  its net were both named ``spare_NN_tie``. That stopped gatesim on the final
  netlist, equiv, rtl, structure, crossings, power and ir, and left the 28
  tie nets without parasitics. The tie net is now named ``spare_NN_low``, and
  the spare script also joins the spares' supply pins itself, since
  ``global_connect`` skips dont_touch cells. The layout has to be rebuilt
  from global placement for the fix to reach sign-off.
* Clock-pin slew at TT was 63.2 ps on ``check_long_term[20]`` and three
  other pins, over the 60 ps limit.
* ``scan_out[3:0]`` are driven straight by the chains' last flops, with no
  port buffer.
* ``runs/signoff.csv`` has no recorded row yet.

These stand in ``signoff/pending`` with their figures.
