Clean run clean-21
==================

Run clean-21 is ``make signoff`` in a fresh clone of commit 1dfd023 with an
empty build folder, started at 21:00:07 UTC on 2026-12-24 on a machine of
15 cores and 48 GB, alone on it but for a CI run of 4ee2901 (21:23 to
21:41, during the bank's detailed route). Its flow files equal clean-20's
(9bb043b); beccdcf adds the schedule that holds at most two top sign-off
runs at once, and the other commits since change documents only.

The run did not finish. This machine ran each step about twice as long as
clean-20's (the bank flow 67.5 minutes against 35.3, the top flow 135.0
against 69.1, a bank sign-off run 27.9 against 11.5, a top sign-off run
56.5 to 63.2 against 26.1 to 29.9), so the whole run would take about
seven and a half hours. It was stopped at 02:29 UTC, after 5 h 29 min,
with 25 steps passed, none failed, and the top's ECO (revision B's change
2) under way. The steps not reached are revision B's top checks and
sign-off runs, the four top release runs, revision B's hand-off and the
hold report. So clean-21 does not settle whether the two-slot schedule
keeps revision B's top record runs alive: they had not started.

Results
-------

Every figure of the steps that ran equals clean-20's, as the flow repeats
exactly at its pinned thread counts:

.. list-table::
   :header-rows: 1

   * - Configuration
     - 850 MHz
     - 900 MHz
   * - ``apc_bank`` base
     - SIGNOFF PASS (record and release); setup +156.0 ps, hold +10.4 ps,
       42.689 mW, IR drop 0.62%
     - SIGNOFF PASS (record and release); setup +91.0 ps, 44.179 mW,
       IR drop 0.65%
   * - ``apc_bank`` revision B
     - SIGNOFF PASS (record and release); setup +119.0 ps
     - SIGNOFF PASS (record and release); setup +54.0 ps
   * - ``apc_top`` base
     - SIGNOFF PASS (record); setup +77.4 ps, hold +6.6 ps at FF,
       212.637 mW at all levels, IR drop 1.42%, clock skew 65.9 ps, port
       skew 23.3 ps; release run not reached
     - SIGNOFF PASS (record); setup +12.4 ps, hold +6.6 ps, 220.024 mW,
       IR drop 1.47%; release run not reached
   * - ``apc_top`` revision B
     - not reached
     - not reached

Own checks on the base databases: floorplan targets, book selects, scan
shift, four-state reset on the netlists, reserves and their self-test,
macro clock pin slew and its self-test, the layer comparison's self-test
and the base's hand-off pass. Flat timing passes: ``func`` at SS as in
clean-20, ``900_func`` +4.4 ps at SS, hold +6.6 ps at FF, ``shift`` passes
(``build/signoff_steps/flat_timing.log``).

Memory
------

Sampled every 30 s, the run used at most 43.5 GB of 48 (02:10:47), while
the top's ECO and the record run of ``apc_top_900`` ran side by side. The
two-slot schedule bounds the top sign-off runs only; the ECO's share is not
bounded by it.

Steps
-----

``build/signoff_steps/times.txt`` at 02:29:

.. code-block:: text

   bank_flow                  21:00:07 22:07:39   67.5 min pass
   signoff_apc_bank           22:07:39 22:35:31   27.9 min pass
   signoff_apc_bank_900       22:35:31 23:05:09   29.6 min pass
   release_apc_bank           23:05:09 23:51:12   46.0 min pass
   release_apc_bank_900       23:05:09 23:51:49   46.7 min pass
   bank_eco                   23:51:49 00:06:19   14.5 min pass
   variant_b_tree             00:06:19 00:06:21    0.0 min pass
   top_flow                   22:07:39 00:22:41  135.0 min pass
   check_floorplan            00:22:41 00:24:46    2.1 min pass
   check_book_selects         00:24:46 00:24:51    0.1 min pass
   scan_shift                 00:24:51 00:28:39    3.8 min pass
   signoff_apc_bank_b         00:06:21 00:32:28   26.1 min pass
   flat_timing                00:28:39 00:33:30    4.8 min pass
   reset_xcheck_netlist       00:33:30 00:34:37    1.1 min pass
   reserves                   00:34:37 00:40:39    6.1 min pass
   reserves_selftest          00:40:40 00:45:48    5.1 min pass
   macro_clock_slew           00:45:48 00:47:21    1.5 min pass
   macro_clock_slew_selftest  00:47:21 00:48:58    1.6 min pass
   layer_compare_selftest     00:48:58 00:52:04    3.1 min pass
   signoff_apc_bank_900_b     00:32:28 00:56:07   23.6 min pass
   handoff_base               00:52:04 01:21:47   29.7 min pass
   signoff_apc_top            00:22:41 01:25:54   63.2 min pass
   release_apc_bank_b         00:56:07 01:46:52   50.8 min pass
   release_apc_bank_900_b     00:56:07 01:47:05   51.0 min pass
   signoff_apc_top_900        01:25:54 02:22:26   56.5 min pass
   top_eco                    01:47:22 -           under way when stopped (start from its log file)

The bank's detailed router used 7 h 02 min of processor time in 42.4
minutes (clean-20: 4 h 12 min for the same inputs).
