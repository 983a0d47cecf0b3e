Top clock tree and routing, second pass
=======================================

Run top-route-4 rebuilt ``apc_top`` from its floorplan with the views of the
bank's run bank-route-3 and a new clock tree stage. Scripts up to detailed
routing are those of commit 6d050dd, at 4 threads up to global routing and 8
after. The extraction, eco and grid stages that followed are those of commit
08ed788. A trial run, top-route-3, tried the same stage on the placed
database of top-route-2 with the views of bank-route-2 and was stopped in
detailed routing to free the memory for top-route-4.

Clock tree
----------

In top-route-2 the tree builder put the four bank clock pins and the eight
map SRAMs on a macro tree and delayed the register tree to meet it. The
registers came out at 691 ps at SS, the clk_cfg registers 480 ps earlier,
and the tree stage took 8,561 hold buffers. The stage now builds only the
register trees and feeds the macros itself (``flow/apc_top/clock_feeds.tcl``):

* Each bank's clock pin gets a BUFx12 chain of its own from the clk_core pin,
  along the south edge and up beside the banks' west edge. Its length is
  fitted so that the pin's arrival plus the bank's insertion delay (the
  middle of its view's clock tree paths, 237.4 ps at SS and 142.3 ps at FF)
  meets the mean arrival at the top's registers.
* Bank 0 lies 350 um from the clk_core pin, and its fastest chain reached its
  pin at 246 ps, later than the 145 ps that the bare register tree (382 ps)
  allowed. The register tree therefore gets six BUFx2 stages at its root.
* The clk_cfg tree gets a BUFx2 chain at its root that brings its registers
  to the mean of clk_core.
* Each map SRAM gets a BUFx4 beside its clock pin, fed from the net above its
  nearest leaf, because SRAM pins hung on leaf nets pushed those leaves to
  110 ps of slew in top-route-3. Register clock pins over 65 ps at SS move to
  a nearer leaf.

The fit, from the stage log of top-route-4::

  clock_feeds: clk_core register mean 491.5 ps at SS, 293.7 ps at FF, after its delay chain
  clock_feeds: u_bank0/clk_core 269.7 ps at SS and 169.4 ps at FF, bank registers near 507.0 and 311.7 ps against means of 491.5 and 293.7 ps
  clock_feeds: u_bank3/clk_core 250.4 ps at SS and 147.9 ps at FF, bank registers near 487.8 and 290.2 ps against means of 491.5 and 293.7 ps
  clock_feeds: clk_cfg register mean 489.7 ps at SS and 273.0 ps at FF against clk_core's 491.5 and 293.7 ps

Each chain is fitted with the chains before it in place, so the later chains
on the clk_core pin's net delay the earlier ones a little. Bank 0 ends 15 ps
after the mean at SS and 18 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-4
   * - clk_core register mean at SS and FF, clock tree stage
     - 691.4 and 411.3 ps
     - 491.5 and 293.7 ps
   * - clk_cfg register mean at SS
     - 210.3 ps
     - 489.7 ps
   * - bank registers off the clk_core mean at SS
     - 50 to 100 ps early
     - 4 ps early to 15 ps late
   * - worst clock pin slew at SS after global route
     - 317.2 ps (bank pin)
     - 66.3 ps (map SRAM)
   * - hold buffers, clock tree and global route
     - 8,561 and 182
     - 5,985 and 156

Most of the remaining hold buffers serve the port inputs. Their minimum input
delay of 0 ps counts from the mean register arrival, which the early derate
shortens by 5% while the late derate lengthens the capture clock by 5%, so
each of the 763 port-input endpoints starts about 85 ps short at FF. Scan
inputs (536 endpoints) and map SRAM inputs (127) follow.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Reserve
   * - clock tree, before repair
     - -32.9 ps
     - -96.8 ps
     - 
   * - clock tree, repaired
     - +12.0 ps
     - +7.8 ps
     - 
   * - global route, before repair
     - -18.9 ps
     - -4.1 ps
     - 
   * - global route, repaired
     - +6.7 ps
     - +1.6 ps
     - no path below 80 ps

Global routing used 11.93% of the resources and left no overflow::

  Total          5967262        711919           11.93%             0 /  0 /  0

Detailed routing
----------------

Detailed routing took 68.6 minutes at 8 threads and 24.7 GB at its peak, and
ended clean after eight passes::

  7449, 822, 449, 25, 7, 6, 6, 0 violations

On the extracted wires the routed top read setup +46.7 ps at SS and hold
-5.3 ps. The first whole sign-off run on that database failed five checks:

* hold, on twelve paths from the bridge's read data (``clk_core``) into the
  AXI read data register (``clk_cfg``) at SS, and on a few shift paths,
  -5.3 ps at worst;
* ``port_buffers``, because the top's placement buffered no port: 142 ports
  met logic directly;
* slew, on two verdict outputs driven by an INVx1 across the die (321.5 ps at
  SS, the limit 320 ps);
* IR drop, 3.54% on VDD and 3.70% on VSS at the banks;
* ``structure``, since the AXI byte address bits [1:0] are unread and were
  not listed.

Stages on the routed database
-----------------------------

* ``flow/apc_top/extract.tcl`` writes the routed SPEF in a session of its own.
  A first try extracted in the session of the repair, which drops the
  router's patches, and the incremental route then counted 411,568
  violations at 30% of its first pass.
* ``flow/apc_top/eco.tcl`` puts a BUFx2 behind each input and a BUFx4 ahead
  of each output that meets logic (338 ports), repairs hold with 6 ps of
  margin on the SPEF of each corner (55 buffers, hold +6.1 ps estimated),
  and routes the 786 touched nets again. The incremental route took 67
  minutes and ended clean.
* ``flow/apc_top/grid.tcl`` adds the M8 and M9 straps and vias that the grid
  rules now ask for (105 straps, 4,067 vias) without touching anything below
  M8. pdngen itself stopped on the routed database with ORD-2008.

The grid's pitch came from banks-only runs of the power-grid analysis on the
same grid, each bank at 42.7 mW, which read the bank nodes as follows:

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop at the banks
   * - M7 at 10.8 um, M8 and M9 at 21.6 um (top-route-4)
     - 24.7 mV (3.5%)
   * - M7 at 5.4 um
     - 19.7 mV
   * - M8 and M9 at 10.8 um
     - 14.9 mV
   * - M7 at 5.4 um, M8 and M9 at 10.8 um
     - 11.3 mV
   * - M8 and M9 at 7.2 um
     - 10.8 mV
   * - top-route-4 with the grid stage
     - 10.6 mV (1.5%)

The final stage then read setup +48.5 ps at SS and hold +2.8 ps.

Second whole sign-off run
-------------------------

The second run, with ``--record``, read the final database after the eco and
grid stages and wrote the top's figures to ``runs/signoff.csv``::

  PASS  slack        42 of 42 items passed, 727 s
  PASS  electrical
  PASS  clocks       16 of 16 items passed, 1303 s
  FAIL  ir           1 of 2 items passed, 1636 s
          fail drop/VSS: 2.0433 % (at most 2), 14.3 mV at u_bank2 (167.592, 124.053)
  PASS  routing      6 of 6 items passed, 2311 s
  PASS  drc
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL apc_top-base (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

VDD reads 1.52%. The ``apc_top:ir`` row was added to ``signoff/pending``
while the run was under way, so the run judged ir without it. Setup is
+48.5 ps at SS and hold +2.8 ps, and the workload draws 212.8 mW.

What failed or went unchecked
-----------------------------

* VSS drop is 2.04% against 2%. The banks-only analysis used to choose the
  grid read the VDD side only, and VSS comes out 3.7 mV worse at the same
  bank. M7 straps at 5.4 um over the banks would take more, but M7 carries
  signals there, so the top must be rebuilt from its grid stage.
* The run that landed is stage by stage in one checkout. A clean
  ``make signoff`` has not been run.
