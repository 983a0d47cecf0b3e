Bank spares and sign-off, run bank-route-3
==========================================

Run bank-route-3 rebuilt ``apc_bank`` from global placement with the scripts
of commit 364e357 at 8 threads. Its whole sign-off run, on the committed
files of commit 0d3ae8a, ends in SIGNOFF PASS.

Spares
------

In bank-route-2 the spare groups were sized at 2.3% of the cell area after
global placement. The clock tree, hold repair (about 4,100 buffers) and
setup repair then grew the cells by 18.6%, and the spares ended at 1.94% of
the routed cell area, under the 2% target. The share at placement is now
2.8%, which made 34 groups instead of 28.

The floorplan check on the final database first found every scan chain
broken, because hold repair had put buffers between QN and SI on the shift
paths. The trace now passes through buffers and inverters::

  pass 4 scan chains reach their scan_out, broken: {}
  pass 0 scan flops on no chain
  pass SLVT 204 of 23110 cells (0.9%), at most 32%
  pass spares 2.35% of standard-cell area, at least 2%
  pass 0 logic cells beyond 25.0 um of a spare group
  14 passed, 0 failed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-2
     - bank-route-3
   * - setup WNS at SS
     - +59.6 ps
     - +63.1 ps
   * - hold WNS at FF
     - +5.1 ps
     - +6.5 ps
   * - spares, share of routed cell area
     - 1.94%
     - 2.35%
   * - placed cells with fill and taps
     - 
     - 23,110
   * - utilization
     - 61.9%
     - 62.1%
   * - power on the workload, TT
     - 42.7 mW
     - 42.7 mW
   * - static IR drop
     - 0.62%
     - 0.62%
   * - clock pin slew at TT
     - 42.4 ps
     - 39.3 ps
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The bank's clock insertion in its slow view is 196.0 to 278.8 ps (195.0 to
271.5 ps before), which the top's clock tree reads.

Sign-off
--------

The first run with ``--record`` wrote ``runs/signoff.csv`` and failed only
because the pending row for the record was still listed. With the row
removed, the second run passed every check::

  PASS  routing      6 of 6 items passed, 346 s
  PASS  slack        36 of 36 items passed, 399 s
  PASS  ir           2 of 2 items passed, 673 s
  PASS  gatesim      24 of 24 items passed, 1026 s
  PASS  drc          3 of 3 items passed, 1046 s
  PASS  mutants      2 of 2 items passed, 1093 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS apc_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The least setup path at SS runs from the credit input ``rs_credit[4]`` to a
verdict entry's clock gate enable (+63.1 ps). The least hold path at FF is
+6.5 ps, which leaves the 4 to 6 ps by which flat timing reads worse.

What is not covered
-------------------

* The bank's own DRC deck reports 13,211 stock markers, which the sign-off
  tool sets apart from violations.
* The memories are black boxes with typical views only, so their power, IR
  drop and timing are estimates.
