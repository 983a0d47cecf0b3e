Clean run clean-17
==================

Run clean-17 is ``make signoff`` in a fresh clone of commit 767a368 with an
empty build folder, started at 16:51:12 UTC on 2026-12-23, the first run of
the 900 MHz grade: the flow closes both levels at 1111 ps, and the sign-off
command judges the same databases under the 850 MHz configurations
(``apc_bank``, ``apc_top``) and the 900 MHz ones (``apc_bank_900``,
``apc_top_900``). It ended at 20:27 with 19 steps passed and 23 failed or
not run. It is not a release run. Other work shared the machine during it
(a CI run, trial-900-2's clock tree and global route stages, a reserve
check self-test and a sign-off run of revision B's bank at 900 MHz), and
that load ended the top's revision B reroute by the kernel's out-of-memory
killer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz
     - 900 MHz
   * - ``apc_bank`` base
     - SIGNOFF PASS (record and release); setup +156.0 ps, hold +10.4 ps,
       42.689 mW
     - SIGNOFF PASS (record and release); setup +91.0 ps, hold +10.4 ps,
       44.179 mW
   * - ``apc_bank`` revision B
     - SIGNOFF PASS (record and release); setup +119.0 ps
     - failed in clean-17: revision B's tree gave the 900 MHz design file
       the base's bench (fixed in fde4a03). The same run in a tree made by
       the fixed rule, on clean-17's databases, passed 28 checks and failed
       only ``lock``, which compares a patched tree placed beside the
       locked folder: setup +54.0 ps, hold +10.4 ps
   * - ``apc_top`` base
     - SIGNOFF FAIL on ``electrical`` alone: ``scan_out[0]`` hangs on its
       last flop's net beside a functional inverter, with no port buffer
       (fixed in bf266cd). Setup +63.8 ps with 66.6 ps of clock skew
       (release 1.1: 76.0 ps), hold +5.2 ps at FF, port skew 25.7 ps, clock
       pin slew 37.1 ps, IR 1.47%, 218.601 mW
     - SIGNOFF FAIL on ``electrical`` (the same port) and ``slack``: setup
       -1.2 ps at SS on one endpoint, ``scan_in[5]`` to
       ``u_bank0/scan_in[1]``; hold +5.2 ps; 220.028 mW
   * - ``apc_top`` revision B
     - not run: the top's B stepping stopped in its incremental route
       (killed for memory at 19.5 GB with two top sign-off runs and
       trial-900-2 beside it)
     - not run, as at 850 MHz

Own checks on the base:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - ``func`` (850 MHz) passes: +35.9 ps at SS, hold +7.5 ps at SS and
       +5.2 ps at FF. ``900_func`` fails: -29.1 ps at SS on ``scan_in[5]``
       into bank 0's first scan flop (the bank's HB4 at its pin takes
       116 ps) and -4.4 ps from the bridge's address register into bank 0's
       configuration registers; hold passes. Both are paths into a bank that
       the top's own timing passes through the bank's view (review G1);
       d4d3413 gives them 40 ps more in the top's repairs.
   * - reserves
     - pass at both grades: bank 156.3 ps (850 MHz) and 91.3 ps (900 MHz)
       least, top 160.5 ps and 95.5 ps least, against 80 ps
   * - reserve self-test
     - failed: the stall case's 400 ps also pushed port 2's bank-valid path
       (62.0 ps) under 80, and the self-test counted 41 passing groups. The
       count was fixed (827c9ad) and the self-test then passed on clean-17's
       databases, its new grade case included.
   * - floorplan, book selects, scan shift, four-state reset on the netlists
     - pass (SLVT 306 of 18,864 cells in the bank, 1.6%, and 2,752 of
       30,597 at the top, 9.0%, against 32%)
   * - macro clock pin slew and its self-test
     - pass: SRAMs 42.9 to 43.5 ps, banks 16.9 to 37.5 ps at TT
   * - hand-off of the base
     - pass (both grades' constraints written and read back)
   * - hold report
     - not run by ``make signoff`` (it follows the top's sign-off). Run by
       hand afterwards: the census passed; the bank's power split passed at
       both grades; the top's split at 850 MHz failed, since the top's run
       reports 218.601 mW and its instances with the bank's own split add
       up to 212.641 mW, 4 x 1.49 mW apart, the difference between the
       bank's power at 900 and 850 MHz. The top's split at 900 MHz passed.
       The cause in the top's 850 MHz power was not found in this session.

Hold cells and power against release 1.1
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (clean-16)
     - clean-17, 850 MHz
     - clean-17, 900 MHz
   * - hold cells, bank
     - 1,186
     - 1,127 (same layout)
     - 1,127
   * - hold cells, top
     - 2,110
     - 2,471 (same layout)
     - 2,471
   * - hold cells, all levels
     - 6,854
     - 6,979
     - 6,979
   * - power, bank
     - 42.646 mW
     - 42.689 mW
     - 44.179 mW (clock 1.335, hold 0.036, other 1.817, memories 40.991)
   * - power, all levels
     - 212.505 mW
     - 218.601 mW reported, not split (above)
     - 220.028 mW (clock 8.155, hold 0.216, other 11.260, memories
       200.397)

The top has 361 more hold cells than in release 1.1. Its census puts 773
of them at the global route stage (369 on port inputs, 327 on other paths,
76 on shift paths); a comparison with clean-16 stage by stage was not made,
so their cause is not established. The bank needed 59 fewer. At 900 MHz the
memories and the clock tree draw more with the frequency.

Steps
-----

``build/signoff_steps/times.txt``:

.. code-block:: text

   bank_flow                  16:51:12 17:20:55   29.7 min pass
   signoff_apc_bank           17:20:55 17:32:18   11.4 min pass
   signoff_apc_bank_900       17:32:18 17:45:34   13.3 min pass
   release_apc_bank           17:45:34 18:15:12   29.6 min pass
   release_apc_bank_900       17:45:34 18:16:09   30.6 min pass
   bank_eco                   18:16:09 18:26:51   10.7 min pass
   top_flow                   17:20:55 18:39:22   78.4 min pass
   signoff_apc_bank_b         18:26:52 18:40:59   14.1 min pass
   signoff_apc_bank_900_b     18:40:59 18:53:21   12.4 min FAIL
   release_apc_bank_b         18:53:21 19:18:02   24.7 min pass
   flat_timing                19:21:43 19:25:13    3.5 min FAIL
   reserves_selftest          19:28:56 19:31:57    3.0 min FAIL
   top_eco                    19:18:02 19:37:09   19.1 min FAIL
   handoff_base               19:36:25 19:51:27   15.0 min pass
   signoff_apc_top            19:18:02 19:55:01   37.0 min FAIL
   signoff_apc_top_900        19:55:01 20:27:31   32.5 min FAIL

The top's phase waited for the bank's track, whose release runs at two
threads each took 25 to 31 minutes, so the top's sign-off started 39
minutes after its flow ended. A run with every step passing would have
needed about five hours at this layout of the steps.

Fixes after the run
-------------------

* fde4a03: revision B's tree gives every design file revision B's bench.
* 827c9ad: the reserve self-test's count.
* d4d3413: 40 ps more setup on paths into the banks in the top's repairs
  (trial-900-2 at global route: +10.3 ps worst, bank paths +10.6 and
  +12.8 ps over the 40 ps).
* bf266cd: a port buffer for a scan chain whose port hangs on its last
  flop's net. The bank's clock tree stage uses the same scan order, and on
  trial-900-1's placed bank all four of its chains took that case, so the
  bank now gets its scan output buffers at that stage (in clean-17 its
  later repair had buffered them, and its sign-off passed the check).

None of them has been through a full ``make signoff``.
