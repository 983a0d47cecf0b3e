Clean build clean-4
===================

One ``make signoff`` from a fresh clone of commit 8502630, with an empty
build folder and the pinned thread counts (8 for every stage, 12 for the
top's detailed route and post-route repair; the sign-off command at 6 jobs
for the bank, beside the top's flow, and 12 for the top). This is the first
clean build with the base change for the halt (fc412f7). It started at
10:21 and ended at 14:06 with 3 steps passed and 8 failed: the top's
post-route repair stage crashed, so the top has no final database, no
sign-off verdict and no own checks.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - bank flow: synthesis to GDS, views, picture
     - 11:56
     - detailed route 0 violations; 75 minutes of detailed route, beside
       other runs on the machine
   * - bank sign-off (beside the top's flow)
     - 12:18
     - SIGNOFF PASS, 28 passed
   * - top: synthesis, floorplan
     - 11:59
     - 22,684 cells at synthesis
   * - top: power grid with its IR estimate
     - 12:03
     - VDD 1.24%, VSS 1.42% (9.9 mV at u_bank2)
   * - top: port buffers, global placement, spares, scan, detailed placement
     - 12:12
     - 864 port buffers, 12.0 um from their pins on average; setup
       +37.2 ps, 53%
   * - top: clock tree
     - 12:25
     - 6,357 hold buffers; setup +13.0 ps, hold +11.7 ps
   * - top: global route
     - 12:32
     - 0 overflow; setup +14.0 ps, hold +14.4 ps; no M7 guide over a bank
   * - top: detailed route
     - 14:00
     - 0 violations (8,353, 954, 569, 15, 1, 1, 0)
   * - top: extraction and post-route repair
     - 14:06
     - extracted setup -11.5 ps and hold -4.7 ps at SS; the repair crashed
       (signal 11 in ``sta::CheckFanouts::check``, reached from
       ``sta::max_fanout_violation_count``)
   * - top sign-off, own checks
     - 14:06
     - failed on the missing final database

The bank's figures equal bank-route-3's and clean-3's: setup +63.1 ps and
hold +6.5 ps at SS, 42.7 mW, 8,700.4 um2 against the outline goal of
8,790 um2.

Cause and fix
-------------

The repair stage counts the electrical violations before it decides what to
repair, and OpenSTA's fanout count crashed on the routed top. The stage now
counts slew and capacitance only (684693e). Fanout stays with the sign-off
command's electrical check.

The extracted timing is 25 ps worse in setup and 19 ps worse in hold than
the global route's estimate. The hold margin of 15 ps at the clock tree and
global route covered the earlier runs but not this one, so the repair stage
has real work here: 10 hold endpoints and 2 setup endpoints.

Continuation
------------

The post-route repair was run again at 684693e on clean-4's databases,
copied into a build folder whose stamps matched, so that only the repair
stage and what follows it reran. It counted 5 slew or capacitance
violations, 2 setup and 10 hold endpoints, and inserted 15 cells (one
buffer for the slews, one Vt swap, 14 hold buffers). It destroyed the wires
of the 29 nets they touch and routed them again. The router then reworked
the whole die instead of the 29 nets: its first pass took 29 minutes and
ended with 842 violations, and the second stood at 833 at 70% after 18
minutes, when the run was stopped.
Such a route does not converge in the time the session had left, so the
top's sign-off was not run.

The cause to remove next is the router's treatment of the routed database:
the repair should route only the touched nets with every other net's wiring
kept, as the B stepping's ECO route does, and the hold margin at the clock
tree and global route should grow to the 19 ps gap seen here, so that the
repair has less to do.

``runs/signoff.csv`` is kept as it stood. The bank's figures of clean-4
equal it, and the top's failed run recorded only its function figures.

What was not run
----------------

The top's final stage, the top's sign-off command, the own checks on the
top's final database (floorplan, scan shift, flat timing, four-state reset
on the netlist, reserves) and ``runs/signoff.csv`` for the top.
