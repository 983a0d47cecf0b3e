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
(before the slew fix) passed lock, design, structure, equiv, placement,
bench, coverage, gatesim, crossings, parasitics, slack (42 of 42),
corners, grid, power, lvs, exceptions, clocks, constrained, sdc, macros and
ir, and failed electrical on the slew violation above. The remaining checks
had not ended when this was written.

ECO stage of change 2
---------------------

The change script connected 30 gates and one flop on the new structure (each
port's disabled reject now has three or four loads), and the count passed:

.. code-block:: text

   ECO GATES 30
   ECO FLOPS 1
   COUNT PASS: 30 gates and 1 flops, within 30 and 1

The incremental route of its 78 nets (the halt net on its M7 guides) left
one violation with a held net after the first attempt at 4 threads, which
joined the second attempt.

Not done
--------

* The repaired top was not extracted and timed again after the slew fix.
* The ECO stage's route, GDS, extraction and timing had not ended when
  this was written, so the halt net's share of M7 and the changed paths'
  slack are not known from this run.
* The bank was clean-4's, not a bank of the stages of this commit.
