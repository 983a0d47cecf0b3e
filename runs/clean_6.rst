clean-6: make signoff from a clean clone of 3761042, stopped at the bank's sign-off
====================================================================================

clean-6 was ``make signoff`` in a fresh clone of commit 3761042 with an empty
build folder, started at 23:28 UTC on 2026-12-21, with the pinned thread
counts of that commit (12 for the bank's flow, 8 for the top's stages and 11
for its detailed route and post-route repair, 4 for the bank's sign-off
track beside them).

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
     - Result
   * - bank_flow
     - 23:28:01
     - 00:23:44
     - 55.7
     - pass: detailed route 0 violations; setup +78.1 ps and hold +8.6 ps
       at SS on the extracted wires
   * - signoff_apc_bank
     - 00:23:44
     - 00:45:35
     - 21.9
     - SIGNOFF FAIL, 27 passed, failed electrical

The bank's sign-off failed on two slews at SS in both modes:
``result_reason[0]$_DFF_P_/D`` at 329.7 ps and ``_15897_/Y`` at 325.0 ps,
against 320 ps. The bank's route stage had reported both on its extracted
wires, and the global route stage's repair had seen the net within its
limit on the estimate. Unlike the top, the bank had no post-route repair,
so nothing acted on them. The run was stopped at 00:47, with the top's flow
in its clock tree stage, since a bank changed to fix them makes every top
result of this run stale.

The same bank also kept only 79.3 ps of setup at SS on the path through
``u_check.select_new_buy``, under the 80 ps that ``make check-reserves``
requires for change 1 (read afterwards on clean-6's final bank): the
estimate's 80 ps margin at the clock tree and global route did not hold on
every path once extracted (the bank's worst setup slack was 78.1 ps).

Fixes (the next commits): the top's post-route repair is now shared by
both levels (``flow/post_route_repair.tcl``), and the bank gets the stage
between its detailed route and its final stage, with setup repaired below
80 ps. A first version repaired as the top's did: on a copy of clean-6's
routed bank it inserted one buffer on ``reason[0]`` and swapped two cells,
and rerouted 9 nets with 0 router violations; the router's DRC run around
those nets afterwards in a fresh session (``flow/route_check_run.tcl``)
found 4 corner spacing markers on M2 and M3 between rerouted and held wires,
the kind that failed revision B's routing check on the top (below). The
repair therefore now swaps threshold voltages first, which keeps every
cell's footprint and pins and needs no new wiring: the slow driver
``_15897_`` went from RVT to LVT, and the worst setup paths took faster
cells (35 swaps in 2 rounds). On the same copy that left 0 slew violations,
setup +90.3 ps and hold +8.6 ps at SS, and 0 nets to route again, in 2.0
minutes for repair and final stage.

Change 1's script looked for reason bit 0's OAI21 as the direct driver of
its register, and stopped on the first version's buffer between them; it
now looks through buffers. On the bank of that version, ``make bank-eco``
then passed: 2 gates, 0 flops, 10 nets changed and rerouted, layer
comparison PASS, changed paths met at SS and FF.

Revision B's routing on the top
-------------------------------

Revision B's top sign-off was run from a patched copy (commit 69fa2d7) on
the databases of trial-top-6 and its change 2, with ``-j 3``, and stopped
after its routing check. It failed routing on 15 corner spacing markers (5
on M2, 10 on M3), each between a net that change 2 rerouted and a held net,
for example ``_00149_`` and ``eco_halt``. The incremental route holds
unchanged wiring as fixed shapes, and the router does not check that rule
against them. The route check, run on the same database with the 79
rerouted nets, found the same 15 markers, and found none around the 68 nets
of trial-top-6's post-route repair, whose base sign-off passed routing.
Frozen, equiv, lvs, slack, gatesim, rtl and the other checks that had
finished passed; electrical failed on the base's known slew of trial-top-6,
which the repair has fixed since.

Revision B from the base tree
-----------------------------

Before this run, revision B's bank sign-off was run once from the base tree
(commit 69fa2d7) on the B bank of an earlier ECO trial, with ``--only
gatesim``: 14 of its 24 items failed, on the synthesized and on the final
netlist, because the base bench expects the base's rejects (for example
"sell fill without open sell ... got accepted"). ``make signoff`` runs
revision B's sign-off from the patched copy instead; its gatesim runs the
patched bench.
