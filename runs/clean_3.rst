Clean build clean-3
===================

One ``make signoff`` from a fresh clone of commit 963a729, with an empty
build folder and the pinned thread counts (8 for every stage, 12 for the
top's detailed route and post-route repair; the sign-off command at 6 jobs
for the bank, beside the top's flow, and 12 for the top). It built both
levels from the committed files to GDS, ran the sign-off command on each
with ``--record``, and ran the project's own checks on the final
databases. It started at 07:48 and was cut off at about 10:15, during the top's
detailed route, when the machine it ran on was shut down. It gave no
verdict for the top and ran none of the own checks; the figures below stop
at the top's global route.

Two earlier starts of the same command were stopped by hand: clean-1
(ca8807f), once a trial showed a setup miss at the top's global route that
e4b7a21 repaired, and clean-2 (e4b7a21), because ``signoff/pending`` still
held the row ``apc_top:ir``, which fails the top's verdict once nothing
fails under it.

This build does not carry the base change for the halt (fc412f7), which
came after it; see "Open" below.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - bank flow: synthesis to GDS, views, picture
     - 09:30
     - detailed route 0 violations (6,925, 947, 517, 4 over the first
       iterations, as in bank-route-3)
   * - bank sign-off (beside the top's flow)
     - 09:51
     - SIGNOFF PASS, 28 passed
   * - top: synthesis, floorplan
     - 09:34
     -
   * - top: power grid with its IR estimate
     - 09:38
     - VDD 1.24% (8.7 mV at u_bank3), VSS 1.42% (9.9 mV at u_bank2)
   * - top: port buffers and global placement
     - 09:45
     - 864 port buffers, 12.0 um from their pins on average, 17.5 at most
   * - top: spares, scan, detailed placement
     - 09:47
     - 47 spare groups, 2.9% at insertion; setup +15.0 ps; 53%
   * - top: clock tree
     - 09:59
     - 6,510 hold buffers; setup +14.4 ps, hold +7.1 ps
   * - top: global route
     - 10:05
     - 0 overflow; setup +18.3 ps, hold +15.0 ps; no M7 guide over a bank
   * - top: detailed route
     - not reached
     - started at 10:08 on 12 threads (about 21 GB); cut off
   * - top: extraction, post-route repair, finish
     - not run
     -
   * - top sign-off
     - not run
     -
   * - own checks
     - not run
     -

Bank
----

The bank's figures equal bank-route-3's: setup +63.1 ps and hold +6.5 ps at
SS, 42.7 mW, IR 0.62% on each rail, 8,700.4 um2 against the outline goal of
8,790 um2 (``runs/signoff.csv``).

Top
---

The top was not routed. Its last figures are those of global route: no
overflow, setup +18.3 ps and hold +15.0 ps at the flow's estimate, and no
M7 guide over a bank, with 1,352 of the 1,748 M7 tracks there free.

IR drop per rail
----------------

.. list-table::
   :header-rows: 1

   * - Rail
     - top-route-4 (M7 at 10.8 um)
     - clean-3 (M7 at 5.4 um)
   * - VDD
     - 1.52%, 10.6 mV at u_bank3 (167.592, 41.637)
     - 1.24%, 8.7 mV at u_bank3 (estimate of the power grid stage)
   * - VSS
     - 2.04%, 14.3 mV at u_bank2 (167.592, 124.053)
     - 1.42%, 9.9 mV at u_bank2 (estimate of the power grid stage)

The clean-3 figures are the power grid stage's two-rail estimate on the
placed grid; the sign-off command's drop on the routed top was not reached.
The bank's own drop, 0.62% on each rail from its M6 pins, adds to the top's
on the same rail, against 3% (``doc/specification.rst``, section Power).

Hold margin kept for the B stepping
-----------------------------------

Not measured: the routed database that the margin is read from was not
built.

Open
----

Everything after the top's global route: the top's sign-off verdict, the
own checks, and ``runs/signoff.csv`` from a clean run. The next clean run
starts from a commit that carries the base change for the halt.
