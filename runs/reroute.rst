Rerouting changed nets on a routed database
===========================================

The top's post-route repair and both B-stepping ECOs change a few nets on a
routed database and must route only those nets. ``flow/reroute.sh`` (with
``flow/reroute.tcl``) does this in a session of its own for all three
stages, and ``flow/route_diff.py`` compares the routed base DEF with the
rerouted DEF. The causes were found on clean-4's databases (a clean clone of
commit 8502630): the bank's ``6_final.odb`` and the top's ``5_route.odb``,
at 4 threads. The fix was then run on clean-4's bank and on trial-top-6, a
top of the changed RTL.

Cause
-----

We found three faults. The first one alone reworks the whole die.

* ``detailed_route`` always starts with a pass that rips up and routes again
  every net that has wiring, whatever its guides. With the guides of every
  unchanged net removed, the bank's first pass still reached 10% after 5:00,
  the pace of a full route. Its counts then match a full route, as in the
  top's repair (``Completing 100% with 842 violations``, ``elapsed time =
  00:26:42``, peak 28.7 GB at 12 threads) and the bank's plain attempt
  (624 violations after 32:23 at 4 threads).
* ``global_route -start_incremental`` and ``-end_incremental`` in a fresh
  session change no guide, because the connections were changed in an
  earlier session. After it the bank's two new nets still had 0 guides, and
  the router stopped with ``[ERROR DRT-0222] Pin place5217/Y is not visited
  by any guide`` on a net left with one pin. In the top's repair the
  incremental route ran in the repair's own session, so its guides were
  right (302,096 against the base's 302,024).
* The router reads the wiring of nets with a non-default rule (the 190 clock
  nets of the bank, CTS_NDR_*) without its TAPER flags, and then counts the
  rule's double spacing at their pins. It writes them back without the flag
  too. The geometry is unchanged, because the rule's widths equal the
  layers' defaults.

Fill cells and ``detailed_placement`` are not a cause. The repair's
legalization moved only its 15 new cells (at most 0.6 um), and the bank's
first pass counted 293 violations at 30% both with the fill cells in place
and without them.

These did not help: ``-no_pin_access`` (the base has no access points on the
spares' open outputs, ``[ERROR DRT-0218] Guide is not connected to design
for net eco_accepted``), ``pin_access`` ahead of ``detailed_route``, and a
second ``detailed_route`` after the step mode had loaded the design in the
same session. In both of the last two the router reads the design again and
repeats the full pin access.

Fix
---

One incremental pass in the router's ripup mode 3 (``drt::step_dr`` after
``detailed_route -single_step_dr``) keeps every unchanged net, but still
visits every worker: on the bank it took 39:33 and left 34 violations on the
listed nets and 591 within kept wiring (the clock nets above), so it was
dropped. ``flow/reroute.tcl`` instead holds every net that keeps its wiring,
as the top's B-stepping trial first did: the wiring is copied to special
wires, with the router's patches taken from a DEF of the same database
(``flow/def_patches.py``), and the wire is detached for the route. The
listed nets lose their wiring and get new guides from a global route of
those nets alone (``grt::add_net_to_route``), unless the calling stage laid
their guides (the halt net's M7 guides). The detailed router then routes the
listed nets alone, in up to 10 iterations, and every held wire returns to
its net.

The router takes held wiring as fixed and checks some rules only between the
nets that it routes, so a violation between a routed and a held net can
stay. ``flow/reroute.sh`` therefore runs up to five attempts: the held nets
that met a routed net in a violation are routed with the listed nets in the
next attempt, and so is the net of a pin that the router named as having no
access point (DRT-1231). ``flow/route_diff.py`` compares the base DEF with
the rerouted one and fails on any net that changed outside the list. The
top's post-route repair, the bank's ECO stage and the top's ECO stage all
run ``flow/reroute.sh``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Router violations
     - Nets whose wiring differs
     - Layers that differ
   * - bank, plain ``detailed_route``, change 1 (earlier attempt)
     - 32:23 for pass 1, stopped
     - 624 after pass 1
     - whole die rerouted
     - not compared
   * - top, repair's ``detailed_route`` (clean-4 continuation)
     - 26:42 for pass 1 at 12 threads, stopped in pass 2
     - 842, then 833
     - whole die rerouted
     - not compared
   * - bank, one pass in ripup mode 3, change 1 (10 nets, 9 routed)
     - 45.5 min (pin access 5:35, one pass 39:33), 4 threads
     - 625: 34 on listed nets, 591 within kept wiring
     - 10, all listed
     - M1 to M5, V1 to V4
   * - bank, ``flow/reroute.sh``, change 1 (``make bank-eco``)
     - one attempt, 2.5 min of routing, 4 threads
     - 0
     - 10, all listed
     - M1 to M6, V1 to V5
   * - top, ``flow/reroute.sh``, repair of trial-top-6 (33 cells, 66 nets)
     - two attempts, 13:56 in all at 11 threads
     - 2 after the first attempt, 0 after the second
     - not compared (no DEF of the routed base was written)
     - not compared

The bank run is ``make bank-eco`` on clean-4's routed bank (commit 8502630)
with the stage of this commit::

  reroute: 10 nets listed, 9 to route, 9 of them routed globally
  reroute: 23048 nets held with 28418 patches
  reroute: 10 nets listed, 0 violations
  route_diff: 10 nets with changed wiring, 0 special nets
  route_diff: metal layers M1:10 M2:10 M3:10 M4:8 M5:3 M6:1
  route_diff: via layers V1:10 V2:10 V3:8 V4:3 V5:1
  route_diff: 10 of 10 listed nets changed, 0 other nets changed
  route_diff: PASS

Its layer comparison passed, and its count, timing and views followed in
the same run (10 min 10 s in all).

The top run is the repair of trial-top-6, the top of commit 8786123 with
clean-4's bank, routed with 0 violations. Its extracted timing read setup
+55.6 ps and hold -19.5 ps (worst at ``u_bank1/rs_credit[2]``) with 10 slew
or capacitance violations, and the repair inserted 33 cells::

  reroute: 66 nets listed, 66 to route, 66 of them routed globally
  reroute: 34430 nets held with 42234 patches
  reroute: 66 nets listed, 2 violations
  reroute: held nets met in a violation: clknet_leaf_8_clk_core_regs net6759
  reroute: 68 nets listed, 0 violations

The comparison was seen to fail on ``tests/cases/route_diff_unlisted_*``,
where a net outside the list moved::

  route_diff: FAIL nets outside the list changed: moved_net

Not done
--------

* The top's repair reroute was not compared with its base by DEF, and the
  repaired top was not extracted and timed again here.
* The top's ECO stage has not run with this route.
* A held clock net routed again in a second attempt loses its place in the
  tree's balance only as far as its new wiring differs; its skew was not
  measured.
* The loss of TAPER flags on read (above) no longer matters to the held
  route, whose special wires take the rules' widths, but was not fixed.

Corner spacing against held wiring
----------------------------------

Revision B's top sign-off on trial-top-6's change 2 failed routing on 15
corner spacing markers on M2 and M3, each between a rerouted net and a held
one: the router does not check that rule (``CORNERSPACING CONVEXCORNER ...
SPACING 0.02`` on M2 and M3) against special wiring. The router's DRC
(``drt::check_drc``), run in a session of its own around the rerouted nets
(``flow/route_check.tcl``, ``flow/route_check_run.tcl``), finds the same 15
markers; run in the routing session, it finds none, since the router's own
model still holds the held wiring as special. The same check found 5 such
markers around change 1's 10 nets on a copy of clean-6's bank, 4 around the
9 nets of a first version of the bank's post-route repair, and none around
the 68 nets of trial-top-6's post-route repair.

Rerouting the nets of each marker in a further round, from the clean
attempt's database, did not converge on the bank's repair (4, 4, then 7
markers in three rounds). ``flow/reroute.tcl`` instead lays every held
shape on a routing layer also as a blockage (``dbObstruction``) while the
router runs, and removes the blockages before the held wiring returns to its
nets. On change 1 of the same bank the check then found no marker between a
rerouted and a held net (from 5), in one attempt of 5.0 minutes at 3
threads; it listed one end-of-line spacing marker of a rerouted net on M4
(``Lef58SpacingEndOfLine``, ``net5686``), a rule that the base's own route
also leaves in places.

The top's post-route repair with the swaps and the blockages
------------------------------------------------------------

The post-route repair of 08aadbd was run on trial-top-6's routed top
(``5_route.odb`` and its SPEF; not a clean run) at 4 threads in a scratch
folder. It read setup +55.6 ps, hold -19.5 ps (at ``u_bank1/rs_credit[2]``)
and 10 slew or capacitance violations; 8 drivers (7 INVx1, one OR3x1) went
from RVT to LVT and left no slew violation, and the hold repair took hold to
+6.2 ps with 5 buffers, so 8 cells were swapped in place and 47 nets were
listed for the incremental route (the repair of trial-top-6 itself had
listed 66). The route's first attempt, with the held wiring as blockages,
ended with 4 violations against two held nets (``clknet_leaf_8_clk_core_regs``
and ``net6809``), which joined the second attempt; that attempt had not
ended when the session closed, so its result and route check are not known.
