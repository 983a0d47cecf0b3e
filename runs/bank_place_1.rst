Bank placement, first full-size run
===================================

The first run of ``apc_bank`` from synthesis to detailed placement, with
queue depth 6, scan flops swapped in, spares placed and chains stitched.
Flow scripts as of commit e2ed836, RTL as of a123db9, 8 threads.

Synthesis
---------

ORFS synthesis at the WC corner with LVT first, an empty adder map and
``-noabc`` gave 15,678 cells (14,043 at depth 4) and 3,715 um\ :sup:`2`
before scan. The planned size was 24,000, so the bank is about two thirds of
the plan. The kept booking muxes (``u_check.u_book_buy`` and
``u_book_sell``) came through as their own modules of 24 cells each.

Floorplan
---------

The core is sized from 54% utilization with flops counted at their scan
area, and the height is held at 75.6 um for the top's bank column::

  area: cells with scan 2171 um2, spares 43 um2, macros 1826 um2, core 7482 um2
  [INFO IFP-0103] Total instances area:              3758.767 um^2

The die came out 111.9 x 77.8 um. East to west: the regfile column facing
west, the 18 um loop channel, the mirrored regfile column, the limit SRAM
pair with its 12 um channel, and the ingress logic in the west 43 um.

Timing
------

The first global placement with repair only after placement strung
``scan_en`` (about 3,300 loads) into a chain of 35 buffers and missed setup by
about 950 ps. Buffering before placement (``repair_design
-pre_placement``) gave the net a tree, and the miss went away.

After global placement the worst path was the booking select path into the
result register at +59.8 ps, below the 80 ps reserve for change 1. The
detailed-placement stage therefore repairs setup with an 80 ps margin, which
swapped 48 cells to a faster threshold and took the select path to +110 ps.
The worst path is now the short-limit SRAM read into the folded limit term::

  check_short_term[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1112.7 1024.7   88.0 (MET)
  g_record[3].u_record.u_macro/ren_in (fakeregfile_128x64) 1091.0 1000.6   90.4 (MET)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF)
     - Cells
     - Utilization
   * - global placement, repaired
     - +59.8 ps
     - 0
     - -0.4 ps
     - 
     - 
   * - detailed placement
     - +88.0 ps
     - 0
     - -0.2 ps
     - 16,659
     - 54.5%

Clocks are ideal, and the SRAM views are typical only with a 10% derate, so
these figures are estimates until the clock tree and extraction. Hold is not
repaired before the clock tree; its misses are input ports with a 0 ps
minimum delay. SLVT is 0.4% of the cells.

Checks
------

The floorplan check (``make check-floorplan``) passed 14 of 14 targets on
this database, and failed as expected on the deliberately broken copy. The
early sign-off run passed lock, placement (taps), exceptions, constrained and
sdc once the shift-mode port budgets were added to the configuration.
