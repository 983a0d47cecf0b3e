Clean run clean-18
==================

Run clean-18 is ``make signoff`` in a fresh clone of commit 1712794 with an
empty build folder, started at 22:01:50 UTC on 2026-12-23 on a newly set up
machine of 15 cores and 48 GB, alone on it but for one CI run during the
bank's flow and, from 23:35, the diagnostic sessions and trial t-ref named
below. It ended at 01:51 on 2026-12-24 (229.6 minutes) with 35 steps passed
and 7 failed or not run. It is not a release run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - 850 MHz
     - 900 MHz
   * - ``apc_bank`` base
     - SIGNOFF PASS (record and release); setup +156.0 ps, hold +10.4 ps,
       42.689 mW
     - SIGNOFF PASS (record and release); setup +91.0 ps, hold +10.4 ps,
       44.179 mW
   * - ``apc_bank`` revision B
     - SIGNOFF PASS (record and release); setup +119.0 ps
     - SIGNOFF PASS (record and release); setup +54.0 ps
   * - ``apc_top`` base
     - SIGNOFF PASS (record and release); setup +53.5 ps, hold +5.9 ps at
       FF, 212.63 mW with each bank at its own 850 MHz run's 42.69 mW
     - SIGNOFF FAIL on ``slack`` alone: setup -11.5 ps at SS on one of
       12,956 endpoints, ``ev_data[494]`` to port 7's
       ``skid_order[39]`` (path class: venue inputs); hold +5.9 ps;
       220.02 mW. The release run was not started.
   * - ``apc_top`` revision B
     - SIGNOFF PASS (record and release); setup +53.6 ps, hold +6.1 ps
     - SIGNOFF FAIL on ``slack`` alone: -11.4 ps on the same endpoint

The electrical miss of clean-17 (``scan_out[0]`` without a port buffer) is
gone: ``electrical`` passes at both levels, both grades and both revisions
(bf266cd). Each 850 MHz top run now counts the banks with the bank's own
850 MHz run (071d608); clean-17's counted them with the 900 MHz run.

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, base
     - ``func`` (850 MHz) passes: +49.2 ps at SS, hold +9.3 ps at SS and
       +5.9 ps at FF; ``shift`` passes. ``900_func`` fails: -15.8 ps at SS
       on the same venue input path, one endpoint; hold passes.
   * - flat timing, revision B
     - ``func`` +46.3 ps; ``900_func`` -18.7 ps on the same path
   * - reserves and their self-test
     - pass at both grades (bank: ``select_new_buy`` least; top:
       ``bridge/read-data-1`` least)
   * - floorplan, book selects, scan shift, four-state reset on the
       netlists, both revisions
     - pass; SLVT 306 of 18,864 cells in the bank (1.6%) and 2,757 of
       30,554 at the top (9.0%), against 32%
   * - macro clock pin slew and its self-test, both revisions
     - pass (bank pins up to 37.3 ps at TT, against 60 ps)
   * - ECO self-tests, layer comparison of the top, layer comparison
       self-test
     - pass
   * - hand-off of the base and of revision B
     - pass
   * - hold report
     - not run by ``make signoff``, which starts it only after all four
       base sign-off runs pass. Run by hand in the same tree afterwards: the
       census and every power split pass, the top's at 850 MHz included
       (212.634 mW; clean-17's did not split).
   * - revision B's reserve reading (listed, not counted)
     - below 80 ps, as revision B spends the reserves

Hold cells and power against release 1.1
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (clean-16)
     - clean-18, 850 MHz
     - clean-18, 900 MHz
   * - hold cells, bank
     - 1,186
     - 1,127 (one layout for both grades)
     - 1,127
   * - hold cells, top
     - 2,110
     - 2,425
     - 2,425
   * - hold cells, all levels
     - 6,854
     - 6,933
     - 6,933
   * - power, bank
     - 42.646 mW
     - 42.689 mW (clock 1.263, hold 0.034, other 1.719, memories 39.673)
     - 44.179 mW (clock 1.335, hold 0.036, other 1.817, memories 40.991)
   * - power, all levels
     - 212.505 mW
     - 212.634 mW (clock 7.708, hold 0.203, other 10.654, memories
       194.069)
     - 220.021 mW (clock 8.151, hold 0.215, other 11.259, memories
       200.396)

At 850 MHz the layout closed at 1111 ps draws 0.129 mW more than release
1.1's, in its clock network and other cells; the memories are unchanged. At
900 MHz the memories (+6.327 mW) and the clock network follow the
frequency. The top's hold census puts the 315 extra hold cells on the port
inputs: 706 at the clock tree stage and 373 at global route, against 502
and 256 in clean-13's census (the last one kept in the records: 2,137 top
hold cells, against release 1.1's 2,110; clean-16's split was not kept), while the
other classes stayed level or fell (scan shift 375 and 71, other 568 and
278, against 391 and 62, 619 and 242). Both stages choose the port
budgets' reference register when the constraints are read, before the
wires exist (below), and a port input's hold moves with that register's
offset from the mean; whether that explains the increase was not measured.

Steps
-----

``build/signoff_steps/times.txt``:

.. code-block:: text

   bank_flow                  22:01:50 22:28:24   26.6 min pass
   signoff_apc_bank           22:28:24 22:37:02    8.6 min pass
   signoff_apc_bank_900       22:37:02 22:45:54    8.9 min pass
   release_apc_bank           22:45:54 23:03:32   17.6 min pass
   release_apc_bank_900       22:45:54 23:03:51   18.0 min pass
   bank_eco                   23:03:51 23:10:01    6.2 min pass
   signoff_apc_bank_b         23:10:01 23:19:07    9.1 min pass
   top_flow                   22:28:24 23:20:21   52.0 min pass
   flat_timing                23:22:37 23:24:32    1.9 min FAIL
   signoff_apc_bank_900_b     23:19:07 23:28:40    9.6 min pass
   handoff_base               23:31:03 23:41:23   10.3 min pass
   signoff_apc_top            23:20:21 23:44:33   24.2 min pass
   release_apc_bank_b         23:28:40 23:46:47   18.1 min pass
   release_apc_bank_900_b     23:28:40 23:47:24   18.7 min pass
   signoff_apc_top_900        23:44:33 00:07:03   22.5 min FAIL
   top_eco                    23:47:42 00:07:44   20.0 min pass
   b_flat_timing              00:09:53 00:11:40    1.8 min FAIL
   handoff_b                  00:17:41 00:30:05   12.4 min pass
   signoff_apc_top_b          00:17:41 00:46:17   28.6 min pass
   release_apc_top            00:17:41 01:08:10   50.5 min pass
   signoff_apc_top_900_b      00:46:17 01:22:13   35.9 min FAIL
   release_apc_top_b          01:22:13 01:51:26   29.2 min pass

The top's sign-off started when its flow ended (1712794); in clean-17 it
waited 39 minutes for the bank's release runs. The other own checks took
0.0 to 2.1 minutes each. With all runs passing, the two top release runs at
900 MHz would have added about 30 to 50 minutes.

Cause of the setup miss
-----------------------

The port budgets count from the register nearest the mean clock arrival,
which the sign-off's ``at_mean_arrival`` chooses when the constraints are
read. Sign-off reads the extracted wires first. The flow's post-route repair
read the constraints when it loaded the routed database and the extracted
wires only afterwards, so its reference register was chosen without wires:
on clean-18's routed top it picked
``g_port[2].u_port.u_verdict.g_bank[3].u_fifo.entry[45]`` (launch 581.5 ps
at SS), where sign-off picked ``g_port[1].u_port.skid_order[16]``
(594.9 ps). Read in the flow's order, the routed top keeps +1.9 ps on the
venue input path; read with the wires first, -11.2 ps, as sign-off reads it.
The repair therefore saw nothing to mend on the venue inputs. The path spends
275 ps of its 437 ps in three HB4xp67 hold cells (112, 87 and 76 ps at SS).

Flat timing reads the top's constraints over both levels, so its mean clock
arrival is set mostly by the banks' 16,504 registers: 559.6 ps at SS, against
553.0 ps over the top's 5,276 (banks 0 to 3 at 544.9, 562.6, 568.5 and
570.7 ps). A venue input keeps 4 to 7 ps less there than in the top's own
sign-off (-15.8 ps against -11.5 ps). The bank clock balance measures each
bank as the middle of its view's clock tree paths, which sat 9 to 17 ps
earlier than the mean of the bank's registers in this reading.

Trial t-ref
-----------

Commit 6f66f4a reads the extracted wires before the constraints in the
post-route repair of both levels, the reserve check and the ECO timing, and
raises the top's repair floor and margin to 10 ps to cover flat timing's
reference. Trial t-ref ran the top's repair, incremental route and final
stage of 6f66f4a on a copy of clean-18's routed top, at four threads beside
clean-18's last runs:

* the repair started from -29.3 ps (with the 40 ps kept on paths into the
  banks), made 104 threshold-voltage swaps and added 22 hold cells, and
  routed 65 nets again;
* flat timing: ``900_func`` +29.8 ps at SS (clean-18: -15.8 ps), ``func``
  +94.8 ps (clean-18: +49.2 ps), hold +6.7 ps at FF; ``make
  check-reserves`` and its self-test pass;
* sign-off of ``apc_top_900`` base on the trial's database (``signoff run``
  at six threads, alone after clean-18 ended, own output folder): setup
  +36.8 ps at SS (clean-18: -11.5 ps), hold +6.7 ps at FF, and every check
  passed (timing, electrical, DRC, LVS, IR, bench, equivalence, mutants)
  but ``levels``, which failed because the bank's run in the trial's
  folder was copied from clean-18's and names that folder's GDS ("no run
  of its own has judged this GDS"); for the same reason the run counted no
  bank power (43.305 mW). That is the trial's set-up, not a fault of the
  layout, and it is not a sign-off.

The bank and revision B were not run again in the trial; the next ``make
signoff`` builds both levels and both revisions with the fix.

Weaknesses found
----------------

* The post-route repair's threshold-voltage loop stops on OpenSTA's worst
  slack (``sta::worst_slack_cmd``), which in the repair's session is a
  check at ``u_bank0/clk_core``, the bank's clock pin: -42.6 ps on
  clean-18's routed database (5_route.odb) with the 40 ps bank margin, found by
  reading every input pin's slack. ``find_timing_paths`` does not list it,
  and no swap changes it; the figure does follow a swap elsewhere (a probe
  on clean-18's final top moved it from +1.9 to +32.7 ps with one swap when
  read in the old order). The loop therefore always runs its 20 rounds and
  swaps the listed worst path each round, even above its margin, which
  adds SLVT cells and leakage. Not changed in this run.
* The clock tree and global route stages also read the constraints before
  their wires exist, so their port budgets count from a register chosen
  without wires. Not changed; the post-route repair reads them right.
* The finish stage's report reads the constraints before its extraction,
  and its slack figure (-42.4 ps in clean-18) is not sign-off's.
