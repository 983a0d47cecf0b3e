trial-top-6: the changed port RTL, routed, repaired, signed off
===============================================================

trial-top-6 is the top of commit 8786123, where each port's credit request
reads the enable bit itself, built with clean-4's routed bank (a clean clone
of 8502630). It was run to see the changed RTL through the whole top flow,
the post-route repair with the incremental route, the reserve check and its
self-tests, and the top's ECO stage, before a clean run of ``make signoff``.
The top's stages were those of 8786123, with the hold margins of 15 ps at
the clock tree and global route that stood then. The repair, finish, reserve
check and ECO were run by hand with the scripts of 566840f and 3115db4, and
the sign-off command with the configuration of 3115db4. It is not a clean
run.

Flow
----

Synthesis to global route took 38.6 min at 8 threads, detailed route and
extraction 101.5 min at 11 threads, beside other work on the machine.

.. code-block:: text

   route_global: timing: setup WNS 26.2 ps, TNS 0.0 ps, hold WNS 15.0 ps
   route_detail: [INFO DRT-0199]   Number of violations = 0.
   repair:       setup WNS 55.6 ps, hold WNS -19.5 ps, 10 slew or capacitance violations
   repair:       33 new cells, 66 nets to route again
   reroute:      66 nets listed, 2 violations
   reroute:      held nets met in a violation: clknet_leaf_8_clk_core_regs net6759
   reroute:      68 nets listed, 0 violations
   finish:       timing: setup WNS 55.6 ps, TNS 0.0 ps, hold WNS 6.2 ps

The extracted hold miss was at ``u_bank1/rs_credit[2]``, on a path into a
bank, as the estimate-to-extraction comparison predicts
(``runs/rc_correlation.rst``). Counted on these extracted wires, 2 bank
input pins miss hold with the constraints' 8 ps of uncertainty, 29 with
38 ps and 207 with 68 ps. From 566840f the clock tree and global route
stages repair hold into the banks with 60 ps more uncertainty at the banks'
clock pins.

The finished top read one slew violation that every stage had left:

.. code-block:: text

   _20355_/Y                             320.00  343.67  -23.67 (VIOLATED)

``_20355_`` is an INVx1 driving ``u_bank0/rs_credit[2]``. The repair's
``repair_design`` works on wire-load estimates in a routed session
(``EST-0027``), so it did not see the miss. From 3115db4 the repair upsizes
each driver that the extracted wires still show over its limit; on this
database that took ``_20355_`` to INVx2 and left no slew violation.

B-stepping reserves
-------------------

``scripts/check_reserves.tcl`` passed on the routed top (5_route.odb and
its SPEF). With the credit request off the disabled reject, the worst path
through each port's disabled reject ends at a route register input, for
example 580.8 ps in port 2 and 624.4 ps in port 3. The stall-path self-test
case moved the credit request's first logic gate on that path back onto the
disabled reject with 400 ps of wire delay, and the check failed as it must:

.. code-block:: text

   self-test: moved _33308_/A onto g_port[2].u_port.disabled_reject
   reserve: apc_top port2/disabled-net -87.0 ps FAIL from u_bridge.enable$_SDFFE_PN0P_/QN to g_port[2].u_port.u_gate_skid.u_icg/ENA

The other self-test case (port 3 reason nets slowed, port 5 register
renamed) gave 40 passing groups and 2 failures on this netlist.

Sign-off
--------

``signoff run signoff/apc_top.toml -j 8 --record`` on the finished top
(before the slew fix) took 73 min, most of it in drc, beside the ECO stage's
route on 4 threads:

.. code-block:: text

   SIGNOFF FAIL apc_top-base (not signed off): 27 passed; failed: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 1 pins over; worst _20355_/Y 0.3437 ns (at most 0.32)
   fail apc_bank: no run of its own has judged this GDS; see 'signoff help levels'

Slack (42 of 42), drc, lvs, routing, ir, equiv, gatesim and mutants passed.
The slew is the one above, which the repair now fixes. The levels item fails
because the bank's GDS came from clean-4's build and no sign-off run of the
bank was made in this build folder; ``make signoff`` runs the bank's
sign-off first.

ECO stage of change 2
---------------------

The change script connected 30 gates and one flop on the new structure (each
port's disabled reject now has three or four loads). The incremental route
of its 78 nets, the halt net on its M7 guides, left one violation with a
held net (``_15264_``) after the first attempt and none after the second,
23.3 min of routing at 4 threads in all. The route comparison first failed,
because it was given the change's list without the held net that joined the
second attempt; it now takes the route's final list:

.. code-block:: text

   reroute: 79 nets listed, 0 violations
   route_diff: metal layers M1:78 M2:79 M3:79 M4:61 M5:29 M6:14 M7:2
   route_diff: via layers V1:78 V2:79 V3:61 V4:29 V5:14 V6:2
   route_diff: 79 of 79 listed nets changed, 0 other nets changed
   eco_halt: 196.3 of 292.5 um on M7; M2 0.7, M3 0.6, M4 0.8, M5 33.3, M6 60.7, M7 196.3
   COUNT PASS: 30 gates and 1 flops, within 30 and 1

On the extracted change, with clean-4's bank B views, every changed path met
setup and hold at SS and FF, and the halt's paths into each port kept far
more than the 80 ps reserve (clean-4's base, before the credit request
change, had left 68.0 ps on port 3):

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst changed-path setup
     - Worst changed-path hold
     - Halt reserve, worst port
     - Whole top
   * - SS
     - 145.7 ps (control register)
     - 71.2 ps (port 4)
     - 463.0 ps (port 7)
     - setup 54.8 ps, hold 6.1 ps
   * - FF
     - 537.6 ps (control register)
     - 29.0 ps (port 4)
     -
     - setup 288.9 ps, hold 5.1 ps

Not done
--------

* The repaired top was not extracted and timed again after the slew fix.
* The ECO stage ran by hand with clean-4's B bank; its synthesis of the
  patched RTL and revision B's sign-off were not run on this top.
* The bank was clean-4's, not a bank of the stages of this commit.
