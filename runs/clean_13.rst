Clean run clean-13
==================

Run clean-13 was ``make signoff`` in a fresh clone of commit 98c6bf4 with an
empty build folder, on a machine of 15 cores and 48 GB. It was started at
04:14:41 UTC on 2026-12-23, stopped with its session during the top's
detailed route, and continued at 05:31:58 UTC by ``make signoff`` in the
same clone and build folder, on the same commit. It ended at 08:09:13 with
29 steps passed and 2 failed (``flat_timing`` and ``b_flat_timing``), so
it signs nothing off. Every sign-off run passed: record and release runs
of the base and of revision B, at both levels.

Steps and the resume
--------------------

``build/signoff_steps/times.txt`` of the run, both sessions:

.. code-block:: text

   make signoff at 98c6bf49c9a46ceb564b0e34c6a2fb8418c0ce42, 2026-12-23T04:14:41Z
   bank_flow                  04:14:41 05:00:32   45.8 min pass
   signoff_apc_bank           05:00:32 05:10:44   10.2 min pass
   release_apc_bank           05:10:44 05:21:10   10.4 min pass
   make signoff at 98c6bf49c9a46ceb564b0e34c6a2fb8418c0ce42, 2026-12-23T05:31:58Z
   bank_flow                  05:31:58 05:31:59    0.0 min pass
   signoff_apc_bank           05:31:59 05:31:59    0.0 min pass
   release_apc_bank           05:31:59 05:31:59    0.0 min pass
   bank_eco                   05:31:59 05:37:19    5.3 min pass
   variant_b_tree             05:37:19 05:37:20    0.0 min pass
   signoff_apc_bank_b         05:37:20 05:48:52   11.5 min pass
   release_apc_bank_b         05:48:52 05:59:59   11.1 min pass
   top_flow                   05:31:59 06:12:07   40.1 min pass
   check_floorplan            06:12:07 06:13:13    1.1 min pass
   check_book_selects         06:13:13 06:13:14    0.0 min pass
   scan_shift                 06:13:14 06:15:05    1.9 min pass
   flat_timing                06:15:05 06:17:35    2.5 min FAIL
   reset_xcheck_netlist       06:17:35 06:18:14    0.6 min pass
   reserves                   06:18:14 06:19:38    1.4 min pass
   reserves_selftest          06:19:38 06:21:52    2.2 min pass
   layer_compare_selftest     06:21:52 06:24:00    2.1 min pass
   handoff_base               06:24:00 06:35:20   11.3 min pass
   top_eco                    06:12:07 06:39:32   27.4 min pass
   b_check_floorplan          06:39:32 06:40:38    1.1 min pass
   b_check_book_selects       06:40:38 06:40:40    0.0 min pass
   b_scan_shift               06:40:40 06:42:38    2.0 min pass
   b_flat_timing              06:42:38 06:45:01    2.4 min FAIL
   signoff_apc_top            06:12:07 06:45:18   33.2 min pass
   b_reset_xcheck_netlist     06:45:01 06:45:38    0.6 min pass
   eco_selftests              06:45:38 06:47:51    2.2 min pass
   layer_compare_apc_top      06:47:51 06:51:11    3.3 min pass
   b_reserves_reading         06:51:11 06:52:35    1.4 min FAIL
   handoff_b                  06:52:35 07:08:36   16.0 min pass
   signoff_apc_top_b          06:52:35 07:42:50   50.2 min pass
   release_apc_top            06:52:35 07:45:13   52.6 min pass
   release_apc_top_b          07:45:13 08:08:51   23.6 min pass
   hold_report                08:08:51 08:09:13    0.4 min pass
   29 passed, 2 failed

The first session ran the bank's flow, its sign-off and its release run;
the top's flow, started beside them at 05:00:32, had reached detailed
routing when the session ended. In the second session the steps already
passed took no time (their stamps hash the content of their inputs, so
nothing was redone), and the top's flow went on from its last saved
database, ``5_route_global.odb`` of 05:17, with detailed routing, which
it redid in full. The top's flow took 40.1 minutes in the second session,
for detailed routing, the post-route repair and the final stage. The
whole run took 75 minutes in the first session and 157 in the second.
``b_reserves_reading`` is revision B's reading of the reserves, which
``make signoff`` lists and does not count (see the README).

Sign-off figures
----------------

From each sign-off run's ``report.json``. Setup and hold are the worst of
the functional and shift modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (SS)
     - Hold (FF)
     - Power
     - IR drop
     - Clock slew
     - Port skew
     - Clock skew
   * - ``apc_bank`` base
     - +75.9 ps
     - +10.2 ps
     - 42.646 mW
     - 0.62%
     - 39.1 ps
     - 38.3 ps
     - 68.4 ps
   * - ``apc_bank`` B
     - +51.5 ps
     - +10.1 ps
     - 42.645 mW
     - 0.62%
     - 39.1 ps
     - 38.3 ps
     - 68.4 ps
   * - ``apc_top`` base
     - +18.6 ps
     - +6.4 ps
     - 212.415 mW
     - 1.42%
     - 40.1 ps
     - 29.2 ps
     - 69.3 ps
   * - ``apc_top`` B
     - +18.3 ps
     - +6.9 ps
     - 212.418 mW
     - 1.42%
     - 40.1 ps
     - 29.3 ps
     - 69.4 ps

Each ended ``SIGNOFF PASS``: the record runs with 28 (bank) and 29 (top)
passed, the release runs with 29 and 30, the release bars included.

Hold cells and power
--------------------

``make hold-report`` (the step ``hold_report``): the bank kept 1,186 hold
cells (121.0 um2), the top 2,137 (218.0 um2), 6,881 at all levels, against
release 1.0's 6,172, 8,447 and 33,135 (run rel10-rebuild): 19%, 25% and
21%. The top's count by stage and class of endpoint:

.. code-block:: text

   hold_census: apc_top cts            port inputs      502 cells    51.23 um2
   hold_census: apc_top cts            scan shift       391 cells    39.91 um2
   hold_census: apc_top cts            macro inputs      39 cells     3.92 um2
   hold_census: apc_top cts            other            619 cells    63.18 um2
   hold_census: apc_top route_global   port inputs      256 cells    26.13 um2
   hold_census: apc_top route_global   scan shift        62 cells     6.33 um2
   hold_census: apc_top route_global   macro inputs       1 cells     0.10 um2
   hold_census: apc_top route_global   other            242 cells    24.70 um2
   hold_census: apc_top repair         port inputs        2 cells     0.20 um2
   hold_census: apc_top repair         scan shift         1 cells     0.10 um2
   hold_census: apc_top repair         other             22 cells     2.25 um2
   hold_census: apc_top 2137 hold cells, 218.04 um2; 26979 other cells outside the clock tree, 4591.42 um2

The power split of the sign-off power at the workload activity, with each
bank counted by its own split:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock network
     - Hold cells
     - Other cells
     - Memories
     - All
   * - ``apc_bank``, release 1.0 (rel10-rebuild)
     - 1.263 mW
     - 0.160 mW
     - 1.654 mW
     - 39.673 mW
     - 42.750 mW
   * - ``apc_bank``, clean-13
     - 1.264 mW
     - 0.030 mW
     - 1.678 mW
     - 39.673 mW
     - 42.646 mW
   * - all levels, release 1.0 (rel10-rebuild)
     - 7.745 mW
     - 0.892 mW
     - 10.360 mW
     - 194.071 mW
     - 213.068 mW
   * - all levels, clean-13
     - 7.693 mW
     - 0.181 mW
     - 10.470 mW
     - 194.071 mW
     - 212.415 mW

Clock balance at the top
------------------------

.. code-block:: text

   clock_balance: before u_bank0 +63.8 ps at SS, +57.3 ps at FF against the clk_core mean
   clock_balance: before u_bank1 +72.1 ps at SS, +52.6 ps at FF against the clk_core mean
   clock_balance: before u_bank2 +40.2 ps at SS, +25.9 ps at FF against the clk_core mean
   clock_balance: before u_bank3 +14.2 ps at SS, +7.5 ps at FF against the clk_core mean
   clock_balance: before clk_cfg +2.0 ps at SS, -15.2 ps at FF against the clk_core mean
   clock_balance: after u_bank0 -11.4 ps at SS, +11.8 ps at FF against the clk_core mean
   clock_balance: after u_bank1 -1.8 ps at SS, +5.9 ps at FF against the clk_core mean
   clock_balance: after u_bank2 +1.1 ps at SS, -1.2 ps at FF against the clk_core mean
   clock_balance: after u_bank3 +1.9 ps at SS, -2.8 ps at FF against the clk_core mean
   clock_balance: after clk_cfg +14.2 ps at SS, -11.5 ps at FF against the clk_core mean
   clock_balance: 27 cells inserted or swapped

The repair after the balance read setup +23.2 ps and hold -19.6 ps, added
25 hold cells and ended at setup +23.0 ps and hold +6.0 ps.

``make check-reserves`` passed at both levels: the bank's booking selects
kept 81.7 ps (``select_old_sell``) to 101.6 ps.

The flat timing miss
--------------------

``make check-flat-timing`` (both netlists, both parasitics) read setup
-14.0 ps in functional mode at SS, on one path, for the base and for
revision B::

   scan_in[5] (top port, 530 ps budget) -> port_buffer_642 -> wire8544 ->
   wire8543 -> wire8542 (BUFx16f) -> u_bank0/scan_in[1] ->
   u_bank0/hold6368 (HB4xp67, 279.3 ps) -> first flop of the bank's chain 1 (SI)

The bank's scan inputs had no port buffer: the RTL leaves them unread, so
the port buffering of the bank's global placement found no load, and the
scan stitch hung the chain's first flop on the port's own net. The hold
repair then put a delay cell on that net, 20 um inside the bank and 32 um
from the flop. At the top, the wire from the last top buffer through the
bank's edge to that cell reached it at 180.6 ps of slew, and the cell took
279.3 ps, against 161.2 ps in the bank's own timing with an ideal input.
The bank's timing view gives each input a setup value that does not depend
on the input slew, so the top's sign-off read the same path at +75.4 ps,
and the top's flow never saw it. The next worst such path, through
``u_bank0/scan_in[2]``, read +2.2 ps; the other fourteen bank scan inputs
kept 49.6 ps or more.

Commit 98c6bf4, which kept each chain's first clock net at its start, was
meant to fix this path as it showed in clean-12 (-15.1 ps from
``scan_in[4]``); it did not, because the first flop of that net was still
far from the port. Commit e720dbc gives each scan input whose net reaches
the first flop directly a buffer of its own at the port, and runs the
first clock net's flops from the end nearer the scan input, so that the
wire inside the bank is driven from inside it.

The path is a scan input timed at the functional clock: in functional mode
``scan_en`` is low and the scan inputs are ignored (Aldan-APC interface, "Test
ports"). It is still a flat timing miss of the project's own check, and it
stays one; it is not waived.
