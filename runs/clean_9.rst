clean-9: make signoff from a clean clone of 08aadbd
===================================================

clean-9 is ``make signoff`` in a fresh clone of commit 08aadbd with an empty
build folder, started at 04:25 UTC on 2026-12-22, with the pinned thread
counts of that commit: 12 for the bank's flow, 8 for the top's stages and 11
for its detailed route and post-route repair, 4 for the bank's sign-off
track and for each ECO stage, 8 for the base top's sign-off and 12 for
revision B's. The clone and its build folder are kept, so that a stopped run
continues on the same commit, where the content stamps rerun only the
stages that had not finished. CI ran beside it from 04:28 to 04:41 (16 of
16 steps passed on d15935e).

Steps so far
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
     - Result
   * - bank_flow
     - 04:25:44
     - 05:33:47
     - 68.1
     - pass
   * - signoff_apc_bank
     - 05:33:47
     - 05:54:32
     - 20.8
     - SIGNOFF PASS, 28 passed
   * - bank_eco
     - 05:54:32
     - 06:05:58
     - 11.4
     - pass
   * - variant_b_tree
     - 06:05:58
     - 06:05:59
     - 0.0
     - pass
   * - signoff_apc_bank_b
     - 06:05:59
     - 06:24:41
     - 18.7
     - SIGNOFF PASS, 28 passed

The bank's flow
---------------

Global route estimated setup +64.2 ps and hold +10.2 ps, as in clean-6.
Detailed route took 5 passes (7,153, 885, 494, 8, 0 violations), the same
counts as clean-6's, in longer passes (12.0, 17.1 and 12.4 minutes for the
first three against 10.5, 13.2 and 8.6). The post-route repair read setup
+78.1 ps, hold +8.6 ps and 2 slew violations on the extracted wires, swapped
``_15897_`` from RVT to LVT for the slew and 34 cells on the worst setup
paths to a faster threshold voltage in 2 rounds, and routed no net again
(35 swaps in place, 0 new cells). The final stage read setup +90.3 ps and
hold +8.6 ps at SS.

The bank's sign-off
-------------------

SIGNOFF PASS, 28 passed; frozen, antenna, rebuilt, levels, faults and record
not applicable. Figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS
     - +81.9 ps (``rst_core_n`` to a counter's clock gate enable)
   * - hold at FF / SS
     - +8.6 ps / +22.9 ps
   * - slew at SS (limit 320 ps)
     - 265.6 ps worst, at ``result_reason[0]``
   * - clock pin slew at TT (limit 60 ps)
     - 39.9 ps
   * - static IR drop (limit 1%)
     - VDD 0.62%, VSS 0.62%
   * - power at TT, workload run
     - 42.75 mW
   * - cells, buffers and ties aside
     - 14,624 (15,720 at synthesis)
   * - die and cell area
     - 8,700.4 um\ :sup:`2` and 3,332 um\ :sup:`2`
   * - coverage
     - lines 100% (253), branches 100% (124)
   * - throughput, latency
     - 3.999 events a cycle (3.842 with random bank choice), 10 cycles

Change 1 in the bank
--------------------

``make bank-eco`` took 11.4 minutes at 4 threads. It reconnected two spares
of group spare_21 (an AND2 for "change within range" and an OR2 for the B
accept term) and tied four borrow pins low on that group's tie net: 2 gates
and 0 flops, no cell added, removed, resized or moved. The incremental route
changed 10 nets in one attempt with 0 violations, and the route check found
no marker around them (the held wiring stood as blockages). The route
comparison found 10 of 10 listed nets changed and no other, on M1 to M5 and
V1 to V4, and the layer comparison passed with 0 base layers and 0
placements different and 9 metal and via layers changed. The changed paths
met setup and hold at SS and FF; the booking select reserves of revision B
read 59.1 to 117.3 ps (the base's 90.3 to 109.7 ps), which revision B
spends by design.

Revision B's bank sign-off, run from the patched copy, ended in SIGNOFF
PASS, 28 passed (lock not applicable in the copy, whose locked files are
compared by the base's run). Frozen found 0 changes in ports, clock tree,
placement, base layers, pins, pin order and outline; the goals read 0 cells
added, removed, resized and moved; equivalence to the patched RTL's
synthesis proved all 69 outputs and 4,108 registers; setup +59.1 ps at SS
(``select_d3`` to ``result_record[3]``) and hold +8.6 ps at FF. The end time
of this step is read from its log, since the step line of ``times.txt`` is
written only when the bank's track ends.

The top's flow
--------------

The top's flow started at 05:33, beside the bank's track. Its global route
stage read setup -32.3 ps and hold -0.3 ps on the estimate before repair,
then inserted 12 buffers and resized 7 cells for 5 setup endpoints and 2,691
hold buffers (hold +17.9 ps on the estimate, no setup violation left); the
clock tree stage had inserted 6,135 hold buffers. At 06:50 its detailed
route had ended its first pass with 8,225 violations.

Where the run stands
--------------------

The session ended with the top's detailed route in progress. The run is to
continue in the same clone and build folder on the same commit; the top's
detailed route then starts again, and the top's repair, final stage,
sign-offs, change 2, the own checks and the hand-off follow.
