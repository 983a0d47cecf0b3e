clean-10: make signoff from a clean clone of bc32270
====================================================

clean-10 is ``make signoff`` in a fresh clone of commit bc32270 (whose flow,
constraints and RTL are those of 08aadbd; the commits after it changed only
run records, the README and ``signoff/pending``) with an empty build folder,
started at 14:11:50 UTC on 2026-12-22 on a freshly set-up machine of the same
kind (15 cores, 48 GB), with the pinned thread counts of that commit. It ran
to the end without a stop or a resume: every counted step passed (26 of 26),
and the sign-off command gave SIGNOFF PASS on all four configurations. The
run took 128 minutes, from 14:11:50 to 16:20:01.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS apc_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS apc_bank-b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS apc_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS apc_top-b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   26 passed, 0 failed

The lock item reads N/A for revision B because its sign-off runs from the
patched copy of the tree; the base runs compare the lock and passed it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
     - Result
   * - bank_flow
     - 14:11:50
     - 14:34:34
     - 22.7
     - pass
   * - signoff_apc_bank
     - 14:34:34
     - 14:43:29
     - 8.9
     - pass
   * - bank_eco
     - 14:43:29
     - 14:48:28
     - 5.0
     - pass
   * - variant_b_tree
     - 14:48:28
     - 14:48:29
     - 0.0
     - pass
   * - signoff_apc_bank_b
     - 14:48:29
     - 14:57:50
     - 9.4
     - pass
   * - top_flow
     - 14:34:34
     - 15:23:09
     - 48.6
     - pass
   * - check_floorplan
     - 15:23:09
     - 15:23:49
     - 0.7
     - pass
   * - check_book_selects
     - 15:23:49
     - 15:23:51
     - 0.0
     - pass
   * - scan_shift
     - 15:23:51
     - 15:25:09
     - 1.3
     - pass
   * - flat_timing
     - 15:25:09
     - 15:26:58
     - 1.8
     - pass
   * - reset_xcheck_netlist
     - 15:26:58
     - 15:27:28
     - 0.5
     - pass
   * - reserves
     - 15:27:28
     - 15:28:25
     - 0.9
     - pass
   * - reserves_selftest
     - 15:28:25
     - 15:30:02
     - 1.6
     - pass
   * - layer_compare_selftest
     - 15:30:02
     - 15:31:04
     - 1.0
     - pass
   * - handoff_base
     - 15:31:04
     - 15:39:04
     - 8.0
     - pass
   * - top_eco
     - 15:23:09
     - 15:41:57
     - 18.8
     - pass
   * - b_check_floorplan
     - 15:41:57
     - 15:42:40
     - 0.7
     - pass
   * - b_check_book_selects
     - 15:42:40
     - 15:42:41
     - 0.0
     - pass
   * - b_scan_shift
     - 15:42:41
     - 15:44:07
     - 1.4
     - pass
   * - signoff_apc_top
     - 15:23:09
     - 15:45:51
     - 22.7
     - pass
   * - b_flat_timing
     - 15:44:07
     - 15:45:59
     - 1.9
     - pass
   * - b_reset_xcheck_netlist
     - 15:45:59
     - 15:46:29
     - 0.5
     - pass
   * - eco_selftests
     - 15:46:29
     - 15:48:00
     - 1.5
     - pass
   * - layer_compare_apc_top
     - 15:48:00
     - 15:50:11
     - 2.2
     - pass
   * - b_reserves_reading
     - 15:50:11
     - 15:51:06
     - 0.9
     - FAIL
   * - handoff_b
     - 15:51:06
     - 15:59:14
     - 8.1
     - pass
   * - signoff_apc_top_b
     - 15:51:06
     - 16:20:01
     - 28.9
     - pass

``b_reserves_reading`` is listed and not counted: revision B spends the
reserves that the base keeps for it. On revision B's databases it read the
bank's ``select_old_sell`` path (from ``select_d3`` through
``u_check.select_old_sell`` to ``result_record[3]``) at 59.1 ps against the
80 ps that the base must keep, and every path at the top passed. The base's
reading (``reserves``) passed at both levels, and the stall-path self-test
failed on its bad case as it must (``reserves_selftest``).

The run took 128 minutes against the five hours aimed at; clean-9 on the
same flow, on the earlier machine, took 68 minutes for the bank's flow alone
(22.7 here), so the gain is the machine's, not the flow's.

The bank
--------

The bank's flow, repair and sign-off repeated clean-9's figures: the
post-route repair read setup +78.1 ps, hold +8.6 ps and 2 slew violations,
swapped threshold voltages in place and routed no net again. Sign-off: setup
+81.9 ps at SS, hold +8.6 ps at FF (+22.9 ps at SS), IR drop 0.62%, 42.75 mW,
clock slew 39.9 ps, 14,624 logic cells. Change 1 (``make bank-eco``): 2 gates
and 0 flops of group ``spare_21``, layer comparison PASS. Revision B's bank:
setup +59.1 ps, hold +8.6 ps, goals cells added, removed, resized and moved 0.

The top
-------

Detailed route took 7 passes (8,271, 966, 585, 14, 4, 4 and 0 violations).
The post-route repair read setup +18.0 ps, hold -0.7 ps and 10 slew or
capacitance violations on the extracted wires; 8 INVx1 drivers went from RVT
to LVT, which left no slew violation, and hold repair added 9 buffers. The
incremental route listed 18 nets, routed them in 0.9 minutes in one attempt
with 0 violations, and its route check found 0 markers in 11 tiles around
them. The finished top read setup +18.0 ps and hold +6.0 ps.

Sign-off of the base: setup +18.0 ps at SS, hold +6.0 ps at FF (+16.5 ps at
SS), IR drop 1.42%, 213.0 mW, clock skew 81.7 ps, port register skew
30.5 ps, clock slew 46.6 ps, 21,450 logic cells of its own and 79,946 at all
levels.

Change 2 (``make top-eco``): 30 gates and 1 flop, 78 nets routed in one
attempt (8.3 minutes at 4 threads, 0 violations), 78 of 78 listed nets
changed and no other; metal layers M1 to M7 and vias V1 to V6 changed. The
halt net runs 230.0 of 294.6 um on M7. The top's layer comparison passed:
no base layer differs and no instance moved, was added or was removed.
Revision B's top sign-off: setup +18.0 ps, hold +5.9 ps, goals 0.

Hand-off
--------

``make handoff`` built both revisions (8.0 and 8.1 minutes at 3 threads).
``make handoff-notes NOTES_SOURCE="clean-10 (commit bc32270)"`` then wrote
``doc/handoff/`` from this build, which is committed with its generator.

Not done in this run
--------------------

* ``signoff run --release`` (the release bars) was run after the run on
  clean-10's databases, from the tree of commit 09cee0c (``signoff/pending``
  empty), with its own output folder: for the bank base it gave
  ``SIGNOFF PASS apc_bank-base: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, and for the top base ``SIGNOFF PASS
  apc_top-base: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults``. It was not run for revision B.
* The estimate-to-extraction gap at the top stays as in
  ``runs/rc_correlation.rst``: the repair still found a hold miss of 0.7 ps
  and 10 slews, mended by 9 buffers and 8 swaps.
