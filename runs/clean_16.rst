Clean run clean-16
==================

Run clean-16 is ``make signoff`` in a fresh clone of commit 545f239 with an
empty build folder, started at 12:14:21 UTC on 2026-12-23 on a machine of
15 cores and 48 GB, with no other run beside it (a CI run of the same commit
shared the machine for its first six minutes). Against clean-15 it adds two
flow changes:

* In the top's clock tree stage, each register clock pin over 50 ps of slew
  at SS on the placement estimate gets a BUFx4 leaf of its own beside it,
  fed from the net that feeds its leaf buffer (specification, clock tree).
* An incremental route whose route check finds a marker between a routed
  and a held net routes that held net with the listed nets in its next
  attempt (``flow/reroute.sh``).

It is release 1.1's sign-off run: ``make signoff`` ended with 31 steps
passed and 0 failed, and SIGNOFF PASS in the record and release runs of the
base and revision B at both levels.

Trials before the run
---------------------

Both changes were first run on clean-15's databases:

* The top's clock tree stage, from clean-15's ``3_place.odb``, moved port
  0's ``reject_reason[0]`` to ``[2]`` (54.4 to 56.6 ps at SS on the
  placement estimate, 60.827 ps at TT in clean-15's sign-off) and the spare
  flop ``spare_43_flop_0`` (97.3 ps) to two new leaves, ``clock_slew_0`` and
  ``clock_slew_1``. The worst register clock pin then read 46.3 ps at SS on
  the placement estimate. The stage's hold repair placed 1,674 cells
  against 1,667, and its setup WNS was +7.3 ps against +7.1 ps.
* The reroute of clean-15's revision B top: attempt 1 left the four M2
  end-of-line markers between ``_16378_`` and ``_19527_``; attempt 2 routed
  ``_16378_`` with the 78 listed nets, and its route check found 0 markers.
  The route difference check (79 of 79 listed nets changed, no other net)
  and the halt net's M7 share (224.4 of 297.2 um) passed on it.

Clean-16 repeated the first trial exactly (same four pins, same two
leaves). Its own revision B top routed clean in the first attempt, so the
second attempt was not needed there.

Steps
-----

``build/signoff_steps/times.txt``:

.. code-block:: text

   bank_flow                  12:14:21 12:42:21   28.0 min pass
   signoff_apc_bank           12:42:21 12:51:52    9.5 min pass
   release_apc_bank           12:51:52 13:02:50   11.0 min pass
   bank_eco                   13:02:50 13:09:35    6.8 min pass
   variant_b_tree             13:09:35 13:09:36    0.0 min pass
   signoff_apc_bank_b         13:09:36 13:21:36   12.0 min pass
   release_apc_bank_b         13:21:36 13:32:37   11.0 min pass
   top_flow                   12:42:21 13:37:24   55.0 min pass
   check_floorplan            13:37:24 13:38:20    0.9 min pass
   check_book_selects         13:38:20 13:38:22    0.0 min pass
   scan_shift                 13:38:22 13:40:05    1.7 min pass
   flat_timing                13:40:05 13:42:17    2.2 min pass
   reset_xcheck_netlist       13:42:17 13:42:51    0.6 min pass
   reserves                   13:42:51 13:43:59    1.1 min pass
   reserves_selftest          13:43:59 13:46:02    2.0 min pass
   layer_compare_selftest     13:46:02 13:47:25    1.4 min pass
   handoff_base               13:47:25 13:56:47    9.4 min pass
   top_eco                    13:37:24 14:00:33   23.1 min pass
   b_check_floorplan          14:00:33 14:01:34    1.0 min pass
   b_check_book_selects       14:01:34 14:01:36    0.0 min pass
   b_scan_shift               14:01:36 14:03:34    2.0 min pass
   b_flat_timing              14:03:34 14:05:43    2.2 min pass
   b_reset_xcheck_netlist     14:05:43 14:06:14    0.5 min pass
   signoff_apc_top            13:37:24 14:06:47   29.4 min pass
   eco_selftests              14:06:14 14:07:54    1.7 min pass
   layer_compare_apc_top      14:07:54 14:10:50    2.9 min pass
   b_reserves_reading         14:10:50 14:11:55    1.1 min FAIL
   handoff_b                  14:11:55 14:22:38   10.7 min pass
   signoff_apc_top_b          14:11:55 14:47:35   35.7 min pass
   release_apc_top            14:11:55 14:51:31   39.6 min pass
   release_apc_top_b          14:51:31 15:16:30   25.0 min pass
   hold_report                15:16:30 15:16:55    0.4 min pass
   b_reserves_reading: FAIL (not counted)
   31 passed, 0 failed

The run took 3 h 03 min. The bank's flow took 28.0 minutes and the top's
55.0.

Sign-off results
----------------

The last lines of the eight sign-off runs (``build/signoff_steps/*.out``):

.. code-block:: text

   SIGNOFF PASS apc_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS apc_bank-b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS apc_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS apc_top-b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS apc_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS apc_bank-b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS apc_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS apc_top-b: 30 passed; not applicable: lock, antenna, rebuilt, faults

The first four are the record runs, the last four the release runs
(``--release``). ``runs/signoff.csv`` is ``build/signoff_steps/signoff.csv``
of this run, and ``doc/handoff/`` was written from it by ``make
handoff-notes NOTES_SOURCE="clean-16, commit 545f239"``.

Figures
-------

* Setup at SS (sign-off): bank +81.6 ps, revision B +60.2 ps; top +19.0 ps
  with 76.0 ps of clock skew, revision B +21.7 ps. Flat timing across both
  levels: +11.9 ps at SS, hold +14.0 ps at SS and +6.8 ps at FF, base and
  revision B both passed.
* Hold at FF (sign-off): bank +10.5 ps, top +6.8 ps, the same in revision B.
* Clock pin slew at TT: bank 42.1 ps, top 44.5 ps (clean-15: 60.8 ps).
  Port register skew at SS: top 28.1 ps, bank 38.6 ps, against 58.8 ps.
* Hold cells (``make hold-report``): bank 1,186 (121.0 um2), top 2,110
  (215.3 um2; 1,674 placed in the clock tree stage, 415 at global route, 21
  in the post-route repair), 6,854 at all levels, 20.7% of release 1.0's
  33,135.
* Power at the workload activity (``make hold-report``): bank 42.646 mW
  (clock 1.263, hold cells 0.031, other cells 1.679, memories 39.673); all
  levels 212.505 mW (clock 7.756, hold cells 0.179, other cells 10.500,
  memories 194.070), against release 1.0's 213.068 mW.
* The post-route clock balance left the banks -14.2 to +0.3 ps from the
  ``clk_core`` register mean at SS and -3.2 to +13.7 ps at FF, ``clk_cfg``
  +10.9 ps at SS and -13.2 ps at FF.
* Static IR drop: bank 0.62%, top 1.42%. Cell area (sign-off): bank 3,003.7
  um2, top 5,035.2 um2. Outlines unchanged.
* ``make check-reserves`` on the base: the bank's ``select_old_sell`` keeps
  89.4 ps, the least of its four selects; every top group passed.
  ``b_reserves_reading`` reads the same check on revision B, which spends
  that reserve (``select_old_sell`` 60.2 ps); it is listed and not counted.

Weaknesses seen in this run
---------------------------

* The route check of the bank's revision B reroute found four end-of-line
  markers on M4 on the net ``spare_21_low`` alone, at (88.01, 23.95) um
  (``build/eco/apc_bank/reports/route/route_check.txt``), as in clean-15.
  They touch no other net, so the reroute does not route another net for
  them; the sign-off's routing check of revision B passed.
* The top's map SRAM clock pins read about 64 ps of slew at SS on their own
  BUFx4 feeds (clean-15's routed top, read with its SPEF). The sign-off's
  slew check counted 5,380 of the 5,392 clock pins of the tree; the 12 left
  out match the 8 SRAM and 4 bank clock pins. The SRAM pins' slew at TT
  was not read, and the flow does not hold them to 60 ps.
