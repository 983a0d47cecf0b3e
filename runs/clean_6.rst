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

Fix (next commit): the top's post-route repair is now shared by both levels
(``flow/post_route_repair.tcl``), and the bank gets the stage between its
detailed route and its final stage, with setup repaired below 80 ps to
80 ps. Run on a copy of clean-6's routed bank, it inserted one buffer on
``reason[0]`` and swapped the threshold voltage of two cells, left 0 slew
violations on the extracted wires, and rerouted the 9 changed nets with 0
violations while holding the other 23,815. The final stage then read setup
+83.3 ps (from +78.1) and hold +8.6 ps at SS, and ``check-reserves`` on the
bank passed with 83.3 ps or more on all four select paths. Repair, reroute
and final stage took 4.8 minutes.

Change 1's script looked for reason bit 0's OAI21 as the direct driver of
its register, and stopped on the repair's buffer between them; it now looks
through buffers. On the bank of the first version of the repair (one
buffer, no setup repair), ``make bank-eco`` then passed: 2 gates, 0 flops,
10 nets changed and rerouted, layer comparison PASS, changed paths met at
SS and FF.

Revision B from the base tree
-----------------------------

Before this run, revision B's bank sign-off was run once from the base tree
(commit 69fa2d7) on the B bank of an earlier ECO trial, with ``--only
gatesim``: 14 of its 24 items failed, on the synthesized and on the final
netlist, because the base bench expects the base's rejects (for example
"sell fill without open sell ... got accepted"). ``make signoff`` runs
revision B's sign-off from the patched copy instead; its gatesim runs the
patched bench.
