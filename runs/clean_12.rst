Clean run clean-12
==================

Run clean-12 was ``make signoff`` in a fresh clone of commit b61bb5d with an
empty build folder, started at 02:30:41 UTC on 2026-12-23, on a machine of
15 cores and 48 GB. It is the first clean run of release 1.1's flow: scan
chains ordered along the built clock tree, delay cells for hold, and the
top's bank feeds balanced on the extracted wires in place of the 60 ps of
extra hold uncertainty at the bank pins. Two earlier starts, clean-11 at
20b09d5 and at 1871a32, were stopped in the bank's flow after commits that
they lacked (the power split's treatment of the banks, and the release runs,
which the sign-off command refuses to combine with ``--record``).

The run found three faults of the new scan order, which later commits fix,
and it was stopped before its end, so it signs nothing off. What it
measured is below.

Steps
-----

.. code-block:: text

   bank_flow                  02:30:41 02:58:40   28.0 min pass
   signoff_apc_bank           02:58:40 03:09:01   10.4 min pass
   release_apc_bank           03:09:01 03:19:29   10.5 min pass
   bank_eco                   03:19:29 03:25:26    5.9 min pass
   variant_b_tree             03:25:26 03:25:26    0.0 min pass
   signoff_apc_bank_b         03:25:26 03:37:24   12.0 min pass
   release_apc_bank_b         03:37:24 03:49:26   12.0 min pass
   top_flow                   02:58:40 04:07:36   68.9 min pass
   check_floorplan            04:07:36 04:08:30    0.9 min pass
   check_book_selects         04:08:30 04:08:31    0.0 min pass
   scan_shift                 04:08:31 04:09:58    1.5 min FAIL
   flat_timing                04:09:58 04:12:06    2.1 min FAIL
   reset_xcheck_netlist       04:12:06 04:12:26    0.3 min FAIL
   reserves                   04:12:26 04:13:41    1.2 min pass
   reserves_selftest          04:13:41 04:15:41    2.0 min pass
   layer_compare_selftest     04:15:41 04:17:46    2.1 min pass
   handoff_base               04:17:46 04:33:51   16.1 min pass
   signoff_apc_top            04:07:36 04:49:31   41.9 min FAIL

The bank signed off for the base and revision B, each in a record run and a
release run: ``SIGNOFF PASS apc_bank-base: 29 passed`` and ``SIGNOFF PASS
apc_bank-b: 29 passed`` with the release bars. The top's record run ended
``SIGNOFF FAIL apc_top-base (not signed off): 23 passed; failed: gatesim,
equiv, rtl, structure, power, ir``. Routing, DRC, LVS, slack, clocks and
the electrical checks passed; the failures all follow from the joined scan
output nets below (``fail drivers: 2 nets with drivers that can fight ...:
scan_out[0], scan_out[1]``; ``1 of 313 outputs differ from the synthesised
netlist: s_axi_rdata[22]``), and power and IR drop had no workload
activity, since the gate-level workload failed.

Hold cells
----------

Counted by ``scripts/hold_census.tcl`` on the stage databases.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Port inputs
     - Scan shift
     - Memory inputs
     - Other
     - All, area
   * - ``apc_bank``, clock tree
     - 479
     - 478
     - 0
     - 202
     - 1,159, 118.3 um2
   * - ``apc_bank``, global route
     - 24
     - 1
     - 0
     - 9
     - 34, 3.5 um2
   * - ``apc_bank``, final
     - 503
     - 479
     - 0
     - 211
     - 1,193, 121.7 um2
   * - ``apc_top``, clock tree
     - 502
     - 407
     - 39
     - 598
     - 1,546, 157.7 um2
   * - ``apc_top``, global route
     - 373
     - 2,714
     - 1
     - 156
     - 3,244, 331.1 um2
   * - ``apc_top``, post-route repair
     - 0
     - 4
     - 0
     - 19
     - 23, 2.4 um2
   * - ``apc_top``, final
     - 875
     - 3,125
     - 40
     - 773
     - 4,813, 491.2 um2

No hold cell of release 1.1 serves a bank input at the top (release 1.0:
4). Against release 1.0 (run rel10-rebuild: bank 6,172, top 8,447) the bank
keeps 19% and the top 57%; with four banks, 9,585 against 33,135. Every
hold cell but a few of the post-route repair is an HB4xp67 (RVT). The top
misses its target of half: its global route stage repaired every shift path
to the common 18 ps, which took 2,714 cells on shift paths within one clock
net whose extracted hold then read 16.1 ps or more (run shift-spread).
Commit aad49c4 repairs those paths to 9 ps; a trial of the stage at 6 ps
(run tt2) left the top at 2,212 hold cells after global route.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Clock network
     - Hold cells
     - Other cells
     - Memories
     - All
   * - ``apc_bank``, release 1.0
     - 1.263 mW
     - 0.160 mW
     - 1.654 mW
     - 39.673 mW
     - 42.750 mW
   * - ``apc_bank``, clean-12
     - 1.262 mW
     - 0.031 mW
     - 1.679 mW
     - 39.673 mW
     - 42.645 mW

The top's power was not measured (see above), so there is no figure at all
levels.

Clock balance at the top
------------------------

The post-route repair's balance (``flow/apc_top/clock_balance.tcl``) read
the routed top's extracted wires at SS and FF::

  clock_balance: before u_bank0 +57.3 ps at SS, +53.7 ps at FF against the clk_core mean
  clock_balance: before u_bank1 +59.7 ps at SS, +44.3 ps at FF against the clk_core mean
  clock_balance: before u_bank2 +35.9 ps at SS, +23.6 ps at FF against the clk_core mean
  clock_balance: before u_bank3 +12.5 ps at SS, +6.9 ps at FF against the clk_core mean
  clock_balance: before clk_cfg -0.0 ps at SS, -16.3 ps at FF against the clk_core mean
  clock_balance: clock_balance_core 6 stages inserted, 1 stages of its chain one threshold voltage slower
  clock_balance: clock_balance_cfg 6 stages inserted, 2 stages of its chain one threshold voltage slower
  clock_balance: clock_balance_u_bank0 0 stages inserted, 3 stages of its chain one threshold voltage slower
  clock_balance: clock_balance_u_bank1 0 stages inserted, 5 stages of its chain one threshold voltage slower
  clock_balance: clock_balance_u_bank2 3 stages inserted, 1 stages of its chain one threshold voltage slower
  clock_balance: clock_balance_u_bank3 4 stages inserted, 2 stages of its chain one threshold voltage slower
  clock_balance: after u_bank0 -10.9 ps at SS, +12.2 ps at FF against the clk_core mean
  clock_balance: after u_bank1 -2.5 ps at SS, +1.3 ps at FF against the clk_core mean
  clock_balance: after u_bank2 +1.1 ps at SS, +2.1 ps at FF against the clk_core mean
  clock_balance: after u_bank3 +1.7 ps at SS, -3.2 ps at FF against the clk_core mean
  clock_balance: after clk_cfg +11.7 ps at SS, -12.8 ps at FF against the clk_core mean

Every bank and the ``clk_cfg`` mean then lay within 15 ps of the
``clk_core`` register mean at both corners, with 19 inserted stages and 14
threshold-voltage steps. The repair then read setup +24.6 ps and hold
-12.9 ps with 12 slew or capacitance violations, added 42 cells, swapped 22
in place and routed 69 nets again. Flat timing across both levels read hold
+7.5 ps at SS and +9.9 ps at FF in functional mode. The top's sign-off read setup
+19.5 ps with 69.2 ps of clock skew (release 1.0: +18.0 ps and 81.7 ps),
hold +7.5 ps at FF, clock slew 47.4 ps and port skew 30.9 ps.

Faults found
------------

* ``scan_shift``: where repair had hung other loads on the buffers between
  a chain's old last flop and its scan output, the scan order gave the port
  a buffer of its own on a new net, and the old net kept the port's name.
  The written netlist joined both nets under ``scan_out[0]`` and
  ``scan_out[1]``, so the check traced 102 of chain 0's 110 flops and lost
  chain 1's new last flop. Fixed in 45435af, whose scan order on clean-12's
  placed top passes the check.
* ``reset_xcheck_netlist``: the same joined nets gave ``scan_out`` three
  drivers in Icarus. Same fix. On clean-12's placed top with the fixed scan
  order, the four-state reset check passes as well.
* The sign-off command's structure, equivalence, RTL and gate-level checks
  of the top failed on the same joined nets; this is reasoned from their
  reports (the two fighting nets, ``s_axi_rdata[22]`` which the old
  ``scan_out[0]`` path also drives) and was not checked by a run of those
  checks on a fixed database.
* ``flat_timing``: the bank's chain 0 began at a flop far from its scan
  input, and the hold repair's delay cell drove that wire in 260.8 ps, so
  flat timing read -15.1 ps in functional mode from the top's
  ``scan_in[4]``. Commit 98c6bf4, which keeps each chain's first and last
  clock nets at its ends, was meant to fix it and did not: clean-13 read
  -14.0 ps on the same kind of path, whose cause is the slew at the delay
  cell from outside the bank (``runs/clean_13.rst``, "The flat timing
  miss"), fixed in e720dbc.

``make check-reserves`` passed at both levels: the bank's booking selects
kept 87.0 to 107.5 ps, the top's worst group 231.2 ps.

Not done in this run
--------------------

* The run was stopped during revision B's top steps, after the base's top
  record run, so revision B's top was not signed off, the release runs of
  the top and the hand-off were not made, and ``make hold-report`` did not
  run (the census above was run by hand with the same script).
* Commits aad49c4, 45435af and 98c6bf4 have not had a full clean run of
  their own. See clean-13 below.

Clean-13
--------

Run clean-13 is ``make signoff`` in a fresh clone of 98c6bf4 (all the fixes
above) with an empty build folder, started at 04:14:41 UTC beside other
runs, and stopped with the session during the top's detailed route. It is
to be continued with ``make signoff`` in the same clone and build folder.
Where it stood:

.. code-block:: text

   bank_flow                  04:14:41 05:00:32   45.8 min pass
   signoff_apc_bank           05:00:32 05:10:44   10.2 min pass
   release_apc_bank           05:10:44 05:21:10   10.4 min pass

The bank kept its hold cells (1,186, 121.0 um2) and the post-route repair
took setup from +19.2 ps on the extracted wires to +81.7 ps by 16
threshold-voltage swaps, hold +8.5 ps. The top's global route, with shift
paths within one clock net repaired apart to 9 ps, ended at 2,112 hold
cells (clock tree 1,552; global route 560, of which 62 on shift paths),
against 4,790 at the same stage of clean-12 and 8,443 in release 1.0, and
hold +14.2 ps on the estimate. The chain order now keeps the first and last
clock nets at the chain ends (577 shift paths between clock nets at the top,
against 581 in clean-12).

The run was continued in the next session and is recorded in
``runs/clean_13.rst``.
