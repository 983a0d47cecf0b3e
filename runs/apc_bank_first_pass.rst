Bank back end, first pass
=========================

Runs bank-route-1 and bank-route-2 took ``apc_bank`` from its placed database
(bank-place-1, setup +88.0 ps at SS with ideal clocks) through the clock
tree, global and detailed routing, fill, DEF, GDS and the views for the top.
Both used the stages ``flow/cts.tcl``, ``route_global.tcl``,
``route_detail.tcl``, ``finish.tcl`` and ``views.tcl`` at 8 threads, and each
ended in a whole sign-off run (``build/signoff/apc_bank-base``). Run
bank-route-2 was rebuilt from global placement with the fixes below. Its
sign-off verdict is OPEN: 27 checks pass, and only the record of its figures
is missing.

Clock tree
----------

The first tree hung each memory clock pin on the nearest leaf of the
register tree. Four 25 fF memory pins then landed on one BUFx8 leaf, which
reached 94 ps of slew at FF and clocked its sinks up to 45 ps after the
flops around them. Hold repair ran out of buffers::

      final |      17 |    3823 |            0 |    +5.9% | -86.689 | -2946.321 | spare_17_flop_1/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [ERROR RSZ-0060] Max buffer count reached.

Each memory clock pin now has a BUFx8 of its own, fed from the root net of
the register tree (``clk_core_regs``), so the memories are clocked ahead of
the flops. After extraction they are about 50 ps ahead at FF and 100 ps at
SS. This pays for most of the 50 ps of hold that every memory input needs,
and it gives time to the limit SRAM read, the tightest path of the bank. The
tree builder still balances the gated branches coarsely (145 to 179 ps at FF
on placement estimates), and with a hold margin of 8 ps the stage inserts
about 4,070 hold buffers, mostly on scan inputs and on the input ports with
their 0 ps minimum delay.

Parasitics after routing
------------------------

The first routed report showed hold at -20.1 ps (TNS -776.6 ps). The cause
was the report, not the layout: ``extract_parasitics`` alone leaves the timer
without wire loads::

  Net net448
   Pin capacitance: 2.95-4.01
   Wire capacitance: 0.00

Through a SPEF (``write_spef``, ``read_spef``) the same database read setup
+73.4 ps and hold +0.9 ps, and sign-off agreed within 1 ps on hold. A hold
repair on the routed database was tried before the cause was found. Its
incremental detailed route counted 583,735 violations in the first iteration
and was stopped, so the flow has no such step.

Hold at +0.9 ps leaves nothing for the 4 to 6 ps by which flat timing with
the top reads worse. Short paths read up to 7 ps faster after extraction than
on the global route estimate, so bank-route-2 repairs hold at global route
with a 12 ps margin (1,309 more buffers). Sign-off then read +5.1 ps at FF.

Sign-off of bank-route-1
------------------------

The verdict was FAIL. DRC, LVS, routing, slack and the function checks
passed, and these did not:

* The routed netlist did not read in Yosys, which stopped gatesim on the
  final netlist, equiv, rtl, structure, crossings, power and ir::

    ERROR: Cannot add cell `\spare_00_tie' because a signal with the same name was already created

  Each spare group's tie cell and its net were both named ``spare_NN_tie``,
  which also left the 28 tie nets without parasitics. The spare script now
  names the net ``spare_NN_low`` and joins the spares' supply pins itself,
  since ``global_connect`` skips dont_touch cells.
* Clock-pin slew at TT was 63.2 ps on ``check_long_term[20]`` and three
  other pins (limit 60 ps). Their leaf spanned 50 um with 14 sinks. The tree
  is built on M5 estimates, and such a leaf read 29 ps there and 68 ps at SS
  after extraction. The clock tree stage now splits every leaf wider than
  30 um in two (54 leaves), and the worst pin is 42.4 ps at TT.
* ``scan_out[3:0]`` hung straight on the chains' last flops. The clock tree
  stage gives each a buffer beside its pin.

Figures
-------

Setup at SS, hold at FF and the booking select path at SS (the B stepping's
reserve is 80 ps). Flow figures use placement estimates after the tree,
global route estimates after global route, and the SPEF after detailed
route.

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Setup WNS
     - Hold WNS
     - Select path
     - Hold buffers
   * - bank-place-1, detailed placement (ideal clocks)
     - +88.0 ps
     - -0.2 ps
     - +138.9 ps
     - 
   * - bank-route-1, clock tree
     - +82.7 ps
     - +6.2 ps
     - +108.4 ps
     - 4,076
   * - bank-route-1, global route
     - +48.7 ps
     - +3.1 ps
     - +101.4 ps
     - 311 more
   * - bank-route-1, routed, SPEF
     - +73.4 ps
     - +0.9 ps
     - +114.6 ps
     - 
   * - bank-route-1, sign-off
     - +62.3 ps
     - +1.4 ps
     - 
     - 
   * - bank-route-2, clock tree
     - +82.8 ps
     - +6.7 ps
     - +108.4 ps
     - 4,074
   * - bank-route-2, global route
     - +39.7 ps
     - +5.1 ps
     - +98.8 ps
     - 1,309 more
   * - bank-route-2, routed, SPEF
     - +66.2 ps
     - +6.0 ps
     - +106.7 ps
     - 
   * - bank-route-2, sign-off
     - +59.6 ps
     - +5.1 ps
     - 
     - 

TNS was 0 for setup and hold at every row after the tree. The detailed
router of bank-route-2 started at 7,359 violations and ended at zero after
59 minutes. Sign-off of bank-route-2 gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-1
     - bank-route-2
   * - clock-pin slew at TT
     - 63.2 ps
     - 42.4 ps
   * - clock latency, skew, port skew (SS)
     - 286, 67, 37 ps
     - 285, 64, 38 ps
   * - utilization, cells placed
     - 60.8%, 21,902
     - 61.9%, 22,951
   * - wire, vias
     - 145.8 mm, 217,412
     - 147.5 mm, 222,796
   * - DRC (stock markers not judged)
     - 0 (13,042)
     - 0 (13,081)
   * - power, static IR drop
     - not measured
     - 42.7 mW, 0.62% (4.4 mV)

Open and unchecked
------------------

* ``record`` stays open: ``runs/signoff.csv`` has no row for the bank yet.
* Flat timing with the top was not run on the routed bank, so the 5 ps of
  hold kept for it is not yet proved.
* The memory views are typical only, so every path that touches a memory is
  an estimate, as sign-off notes.
* The DRC deck ran on 36 of the die's 96 windows.
* The flow loads only SS and FF. Clock slew at TT is known only from sign-off.
* Spares are 1.94% of the standard-cell area of bank-route-2 (63.3 of
  3,258 um\ :sup:`2`), under the 2% target. They were 2.4% at placement, and
  the clock tree and the hold buffers grew the cell area by about a quarter.
  SLVT is 0.8% of the cells.
