Hold cells and power of release 1.0
===================================

Run rel10-rebuild built release 1.0's flow again (commit 880bd8f, whose flow,
constraints and RTL are those of bc32270) from a fresh clone with an empty
build folder: ``make bank-views bank-picture`` at 12 threads, then
``make top-final`` at 8 and 11, as ``make signoff`` orders them. The bank's
sign-off power was run alone (``signoff run --only power``) on its final
database, and the top's likewise; the top's run found no power figure for
the banks, so the split below adds the bank's own, as a full sign-off run
does. ``scripts/hold_census.tcl`` counted the hold repair's cells on the
stage databases, and ``scripts/power_split.py`` split the power.

The bank's figures equal clean-10's (6,172 hold cells, 42.75 mW). The top's
setup on the extracted wires read +35.7 ps before the post-route repair,
against clean-10's run, whose router result differed.

Hold cells
----------

A hold cell is counted by the stage that added it and the class of endpoint
that its chain drives. Area is the cells' footprint.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Port inputs
     - Scan shift
     - Bank inputs
     - Memory inputs
     - Other
     - All, area
   * - ``apc_bank``, clock tree
     - 1,513
     - 4,401
     - 
     - 28
     - 211
     - 6,153, 448.6 um2
   * - ``apc_bank``, global route
     - 7
     - 11
     - 
     - 0
     - 1
     - 19, 1.4 um2
   * - ``apc_bank``, final
     - 1,520
     - 4,412
     - 
     - 28
     - 212
     - 6,172, 449.9 um2
   * - ``apc_top``, clock tree
     - 1,977
     - 2,781
     - 2
     - 141
     - 1,115
     - 6,016, 438.6 um2
   * - ``apc_top``, global route
     - 77
     - 2,137
     - 2
     - 3
     - 208
     - 2,427, 176.9 um2
   * - ``apc_top``, post-route repair
     - 0
     - 4
     - 0
     - 0
     - 0
     - 4, 0.3 um2
   * - ``apc_top``, final
     - 2,054
     - 4,922
     - 4
     - 144
     - 1,323
     - 8,447, 615.8 um2

With four banks, release 1.0 holds 33,135 hold cells. Beside them the bank
has 16,727 other standard cells (logic, repair and port buffers, spares;
2,711.7 um2) and the top 26,962 (4,590.5 um2). Every hold cell is a BUFx2
(RVT).

Shift paths are the largest class at both levels. The chains were
stitched in a serpentine over the core before the clock tree existed, so
consecutive flops sit on different clock nets (3,638 of the bank's 4,116
shift paths), and the global route estimate of the top's clock tree found
2,137 more of them short. Port inputs follow: their 0 ps minimum delay
counts from the mean register arrival, and the derate acts on the whole
insertion. The bank inputs at the top took only 4 cells, although the
clock tree and global route stages carried 60 ps of extra hold uncertainty
at the bank pins: the lanes into the banks are long enough to cover it.

Power
-----

Sign-off power at the workload's activity, split by
``scripts/power_split.py``. The clock network is the cells that drive clock
nets (tree buffers and clock gates); the flops' own clock pins count with
the other cells. Each memory's fixed power from the limits file is counted
with the memories.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock network
     - Hold cells
     - Other cells
     - Memories
     - All
   * - ``apc_bank``
     - 1.263 mW
     - 0.160 mW
     - 1.654 mW
     - 39.673 mW
     - 42.750 mW
   * - ``apc_top``, own cells
     - 2.694 mW
     - 0.252 mW
     - 3.745 mW
     - 35.378 mW
     - 42.069 mW
   * - all levels
     - 7.745 mW
     - 0.892 mW
     - 10.360 mW
     - 194.071 mW
     - 213.068 mW

The memories take 91% of the power, and the hold cells 0.4%. Recovering
the hold cells therefore saves area and a little leakage and switching
power, and the clock network, at 3.6%, is the larger share of what the
layout can change.

Not checked
-----------

* Only the power check of the sign-off command ran on these databases. The
  rebuild was not signed off again; clean-10 signed off the same commit's
  flow.
* The census's classes follow each hold chain's loads and its driving port
  through buffers only, so a port input behind logic counts as other.
