RC correlation on clean-4
=========================

On clean-4 the top read setup +14.0 ps and hold +14.4 ps on the global route
estimate and setup -11.5 ps and hold -4.7 ps on the extracted wires, so the
post-route repair had 2 setup and 10 hold endpoints. We compared the
estimates with extraction endpoint by endpoint on clean-4's databases, fitted
the estimate's wire values, and derived the repair margins from what is left.

Method
------

Every session loads one corner only. The estimate is a fresh global route of
``5_route_global.odb`` with the stage's layer settings, timed with
``estimate_parasitics -global_routing`` (and ``-placement`` for the clock tree
stage). The same netlist is then timed on the extracted SPEF of the routed
database (top ``5_route.spef``, bank ``6_final.spef``). The guides written by
the stages cannot be used, because ``read_guides`` gives no parasitics
(GRT-0008). The constraints are those of the flow, with scan free. We compare
the 300 worst endpoints of each side (estimate and extraction, joined by
name) and every register clock pin. The figures are estimate minus
extraction, so a positive difference means that the estimate was too
optimistic.

Net by net, the extracted wires were set against the global route's layer
lengths, as ORFS's layer correlation does, and against the detailed route's
lengths.

Cause
-----

* The global route counts 49% (top) to 84% (bank) more M2 than the
  detailed route does (bank 63,272 um against 34,358 um), so signal
  capacitance is estimated 11% (top) to 19% (bank) high.
* Clock nets extract far lighter than the platform's values. The tree roots
  with the double-spacing rule read 0.11 to 0.12 fF/um and the other clock
  nets 0.15 to 0.17 fF/um, against the platform's 0.15 to 0.19 fF/um on the
  same layers, and the global route's lengths are longer. The estimated
  register tree arrives 31 ps (bank) and 60 ps (top) late at SS.
* In the bank that lateness is common to both ends of almost every path, so
  it only shifts the clock. At the top the bank clock feeds estimate within
  10 ps at global route, but the register tree is 60 ps late at SS and 35 ps
  late at FF. Paths into the banks read 53 ps too optimistic for hold at FF
  on average, and paths out of the banks 22 ps too optimistic for setup at SS.
  clean-4's extracted misses are exactly these paths: hold at
  ``u_bank0/rq_data[12]`` (48.7 ps on the estimate, -4.7 ps extracted), and
  setup at ``g_port[4].u_port.u_gate_main.u_icg/ENA`` from ``u_bank0``.
* On the placement estimate, which the clock tree stage uses to fit the bank
  feeds, the top registers arrive 44 ps late and banks 0 and 1 arrive 20 to
  27 ps early (SS). After extraction, banks 0 and 1 are therefore clocked
  about 60 ps later against the top registers than the stage intended.

A layer value cannot separate clock from signal wires in the global route
estimate, since ``set_wire_rc -clock`` only acts on the placement estimate.
At the top, M5 signals extract at 0.19 fF/um and M5 clock trunks at 0.10 to
0.14 fF/um.

Fix
---

* Bank: the layer values of M2 to M6 fitted to the bank's extraction
  against its global-route lengths, with a clock wire of 0.159 fF/um for the
  placement estimate, bring the mean of the setup spread from -32.8 to
  -7.4 ps, but its tail to +28.5 ps (99th percentile) and +50.8 ps (worst).
  A booking select path repaired to the 80 ps reserve on the estimate could
  then read about 52 ps extracted. The fit was therefore not adopted, and the
  bank keeps the platform's values, whose setup estimate stays pessimistic.
* Top: unchanged. The top's own fit (M4 0.138, M5 0.185, M7 0.220 fF/um)
  brought internal hold closer but made setup out of the banks 33 ps more
  optimistic on average. A clock wire of 0.145 fF/um moved the placement
  estimate of the register tree to 25 ps late but banks 0 and 1 to 34 to
  37 ps early, which leaves the offset at 59 ps instead of 64 ps. Neither
  was adopted.
* Hold margins are set from the remaining spread (specification, timing
  budgets, repair margins): bank 15 ps at the clock tree and 12 ps at global
  route, top 14 ps and 18 ps. Setup margins stay 80 ps in the bank and
  10 ps at the top.

Spread before and after
-----------------------

Estimate minus extraction over the 300 worst endpoints of each side, at
global route. "After" is with the bank's fitted values, which were not
adopted (see Fix). The top keeps the platform's values, so its rows are the
same before and after. At the top, internal is the paths between two top
registers.

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - Before: mean, 99th percentile, worst
     - After: mean, 99th percentile, worst
   * - bank, SS, setup
     - -32.8, +1.2, +34.8 ps
     - -7.4, +28.5, +50.8 ps
   * - bank, SS, hold
     - +1.4, +10.5, +11.4 ps
     - +1.0, +9.5, +10.9 ps
   * - bank, FF, setup
     - -2.3, +19.5, +35.7 ps
     - +14.9, +34.2, +44.6 ps
   * - bank, FF, hold
     - +0.4, +5.5, +8.0 ps
     - +0.2, +5.3, +6.8 ps
   * - bank, register clock arrival, SS and FF
     - +30.6 and +15.0 ps
     - +18.9 and +9.1 ps
   * - top, SS, setup, all
     - -19.6, +104.2, +111.8 ps
     - same
   * - top, SS, setup, internal
     - -28.3, -7.0, -4.2 ps
     - same
   * - top, FF, hold, all
     - +3.7, +53.3, +77.8 ps
     - same
   * - top, FF, hold, internal
     - +1.9, +17.5, +21.8 ps
     - same
   * - top, register clock arrival, SS and FF
     - +59.7 and +35.0 ps
     - same

Worst slacks of the same sessions (estimate, extracted):

.. code-block:: text

   bank SS setup  before 34.2 / 62.7   after 55.5 / 62.6
   bank FF hold   before  7.5 /  6.5   after  7.6 /  6.5
   top  SS setup  -3.2 / -11.5
   top  FF hold    4.7 /  -4.7

The bank's estimate now follows extraction on average, with a wider tail in
setup. The worst of it is ``result_reason[0]`` (153.5 ps estimated, 102.7 ps
extracted), which the 80 ps setup margin covers.

Still open
----------

The top's paths to and from the banks need the bank feeds and the register
tree balanced on what extraction gives, at the clock tree stage. That is a
change to the clock feed script and was not made here. Until then the
post-route repair will keep finding hold endpoints on ``u_bank0`` and
``u_bank1`` inputs and setup endpoints out of them.

Not checked
-----------

* No stage was rerun with the new values or margins. The figures come from
  re-estimating clean-4's databases, so the effect on the repair, the hold
  buffer count and the routed result is not measured.
* The estimate is a fresh global route of the stage's final database, not
  the stage's own incremental routes. On the bank it reads 15.6 ps lower in
  setup than the stage's log (49.8 ps), which loaded both corners in one
  session, so part of that is the corners.
* The flow loads both corners in one session. Its SS setup read about 13 ps
  better than the single-corner sessions here and sign-off (bank: 75.0 ps in
  the final stage against 62.7 ps here and 63.1 ps at sign-off). This was
  not traced.
* Resistance was fitted but not checked on its own. Via resistance keeps the
  platform's values, which agree with the fit (about 17 ohm a cut).
* The flat timing across the levels was not run.
