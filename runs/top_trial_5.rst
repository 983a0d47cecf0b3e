Top grid, port buffers and hold margin, trial top-trial-5
=========================================================

This record covers the choice of the top's power grid and a trial of the
top's new stages from its power grid stage to global route, run before the
clean build. The trial started from the floorplan database of top-route-4
(``build/flow/apc_top/2_floorplan.odb``) with the bank views of bank-route-3,
and ran the stage scripts of commit ca8807f (grid, ports, tree), then the
global-route stage of e4b7a21, at 8 threads, in a folder of its own.

The drop at the banks
---------------------

The sign-off run of top-route-4 read 1.52% on VDD and 2.04% on VSS, against
the top's 2%. Its worst nodes were the banks' current nodes::

  VSS  u_bank2  (167.592, 124.053)  14.3 mV    u_bank0 14.3, u_bank3 14.0, u_bank1 14.0
  VDD  u_bank3  (167.592,  41.637)  10.6 mV    u_bank1, u_bank2, u_bank0 at 10.4 to 10.6

The banks draw 171 of the top's 213 mW (42.7 mW each, from the bank's own
sign-off run), the map SRAMs 35 mW and the top's own cells 6.4 mW. The
earlier grid studies loaded the banks alone and read VDD only, which is how
VSS ended 0.04% over.

The power grid stage now ends with its own static estimate of both rails
(``flow/apc_top/grid_ir.tcl``): the macros' power on the grid just built, fed
from the M9 pins, with the process's sheet and via resistances. On the grid
of top-route-4 it read the same figures as sign-off, 1.52% on VDD at
u_bank3 and 2.04% on VSS at u_bank2, so the estimate is what the grid was
chosen from. Each variant changed one rule of that grid:

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
     - Worst node
   * - top-route-4: M7 0.544 um at 10.8 um, offset 2.0; M8 and M9 at 7.2 um
     - 1.52%
     - 2.04%
     - VSS u_bank2
   * - M7 shifted by half a pitch (offset 7.4)
     - 2.45%
     - 2.11%
     - VDD u_bank3
   * - M8 and M9 shifted (offset 7.6)
     - 1.64%
     - 2.04%
     - VSS u_bank3
   * - M7 0.288 um at 5.4 um
     - 1.77%
     - 1.76%
     - VDD u_bank3
   * - M7 0.544 um at 5.4 um (chosen)
     - 1.24%
     - 1.42%
     - VSS u_bank2

Shifting the M7 straps by half a pitch moved the worst rail from VSS to VDD
and took it to 2.45%: the drop at a bank is set by how far the bank's current
runs along its M6 pins to the next M7 crossing of its own net, not by the M8
and M9 mesh. Halving the M7 pitch halves that run on both rails. Narrow M7
straps at the same pitch lose most of the gain, because each crossing then
holds fewer vias. The chosen grid keeps M8 and M9 at 7.2 um and lays M7 at
5.4 um from the start; the power grid stage stops if either rail's estimate
passes 1.6%.

M7 over the banks
-----------------

Signals cross the banks on M7 alone. At 5.4 um the M7 straps and their
spacing take 396 of the 1,748 M7 tracks over each bank, leaving 1,352. The
global route of the trial had no overflow on any layer (M7 at 4.21% of its
resource over the whole die), and the router's guides put no net on M7 over
any bank (``m7:`` lines of the global-route stage, read from its guides). The
crossbars run in the channel west of the banks and in the west strip.

Port buffers before global placement
------------------------------------

864 port buffers (BUFx2 behind each input, BUFx4 ahead of each output that
meets logic) are placed on the free sites nearest their pins and locked
through global placement: 12.0 um from their pins on average, 17.5 um at
most. Left to the placer they ended 154.5 um away on average, and with
dont_touch set the placer's own repair stopped (RSZ-3006). No output port
net needed a new name.

Hold margin
-----------

In top-route-4 the tree and global-route stages repaired hold to 10 ps over
the estimated wires. The worst hold read +1.6 ps at global route, after
legalization, and -5.3 ps on the extracted routed wires, so the estimate ran
about 7 ps early; flat timing across the levels has read 4 to 6 ps worse
than each level alone. The margin is now 15 ps at both stages, and the
global-route stage repairs hold twice, each time after legalization, and then
setup once more:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-4
     - top-trial-5
   * - placement, setup WNS at SS
     - +64.2 ps
     - +15.0 ps
   * - tree, hold buffers
     - 5,985
     - 6,510
   * - tree, hold WNS at FF (after legalization)
     - not recorded
     - +7.1 ps
   * - global route, hold buffers
     - 156
     - 450 and 76
   * - global route, setup WNS at SS
     - +6.7 ps
     - -11.1 ps (ca8807f), +13.5 ps (e4b7a21)
   * - global route, hold WNS at FF
     - +1.6 ps
     - +15.0 ps
   * - design area, utilization
     - not recorded
     - 43,073 um2, 54%

With ca8807f the hold passes left one bank output to a port's clock gate
enable (``u_bank0/cr_pop[7]`` to ``g_port[7].u_port.u_gate_skid.u_icg/ENA``)
at -11.1 ps; the setup repair after the hold passes (e4b7a21) took the stage
to +13.5 ps. The B-stepping reserves all stayed above 80 ps (worst: port 7
bank-valid, 110.8 ps at placement). The port registers sat within 51.8 ps
of the mean clock arrival at SS after the tree (limit 58.8 ps), closer than
top-route-4's 37.7 ps.

Not run
-------

The trial stopped at global route. Detailed routing, extraction and sign-off
are those of the clean build of e4b7a21, recorded on its own.
