Top clock tree and routing, second pass
=======================================

Run top-route-4 rebuilt ``apc_top`` from its floorplan with the views of the
bank's run bank-route-3 and a new clock tree stage. Scripts are those of
commit 6d050dd, at 4 threads up to global routing and 8 for detailed
routing. A trial run, top-route-3, tried the same stage on the placed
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
