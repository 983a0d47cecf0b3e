Bank clock tree stage trials
============================

Run bank-cts-trials repeated the bank's clock tree stage on the placed bank
of a rebuild of release 1.0 (commit 880bd8f, ``3_place.odb``), once for each
change to the stage, and counted the hold repair's cells with
``scripts/hold_census.tcl``. Each trial ran the stage alone at 2 to 3
threads, with a probe before the repair that read the hold slack of every
scan input at FF on the placement estimate. The stage's hold margin is
15 ps.

Release 1.0's stage gave 6,153 hold cells, 4,401 of them on shift paths.
Only 478 scan inputs were driven from a flop on the same clock net; those
kept 13.6 ps of hold at worst and 18.5 ps at the median. The other 3,638
reached down to -60.6 ps, because the chains were stitched in a serpentine
over the core before the tree existed.

Trials
------

* tb1: each chain ordered along the tree after it is built
  (``flow/scan_order.tcl``). Shift paths between two clock nets fell from
  3,638 to 559 (chains 0 to 3: 909, 918, 891 and 920 before; 162, 149, 134
  and 114 after), and hold endpoints from 4,050 to 1,563.
* tb2: tb1, with every port input register moved up the tree until it was
  about 40 ps early at SS. The nine boundary gates moved two stages (24 ps at
  SS, 14 ps at FF). Single registers on shared leaves moved onto their clock
  gate's output net came out 138 ps late on the estimate (-131.2 ps hold at
  ``u_config.command_data[8]``).
* tb3: tb2, with the delay cells HB1 to HB4 (RVT) freed for the hold repair.
  The repair took only HB4, and setup fell to 5.9 ps, since the hold repair
  did not keep the 80 ps margin.
* tb5: tb1, with the delay cells and the hold repair held to the 80 ps setup
  margin.
* tb6: tb1, with the port input registers and every register that they feed
  through buffers and inverters only moved up together (2,717 registers
  under 13 gates, 4 steps at most, each kept only if the registers came out
  earlier and within 50 ps of the mean).

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells
     - Port inputs
     - Scan shift
     - Memory inputs
     - Other
     - Area, um2
     - Setup after repair
   * - release 1.0
     - 6,153
     - 1,513
     - 4,401
     - 28
     - 211
     - 448.6
     - 79.6 ps
   * - tb1
     - 2,461
     - 1,513
     - 586
     - 24
     - 338
     - 179.4
     - 79.1 ps
   * - tb2
     - 2,460
     - 1,172
     - 637
     - 24
     - 627
     - 179.3
     - 53.8 ps
   * - tb3
     - 1,233
     - 520
     - 397
     - 0
     - 316
     - 125.8
     - 5.9 ps
   * - tb5
     - 1,071
     - 479
     - 387
     - 0
     - 205
     - 109.3
     - 82.2 ps
   * - tb6
     - 3,123
     - 2,004
     - 791
     - 7
     - 321
     - 227.7
     - 55.8 ps

Moving the port input registers early cut their own hold cells but moved
the cost to the registers that they feed, which take their data with no
logic between (tb2: 341 fewer at the ports, 289 more elsewhere). Moving
those too broke the 80 ps setup reserve and the shift paths (tb6). The port
registers therefore stay at the mean (specification, clock tree, "Port
registers in the clock"), and the flow takes tb5's changes: the scan order
and the delay cells with the hold repair held to the setup margin.

Not checked here
----------------

* The trials stop at the clock tree stage. Global route, detailed routing
  and extraction of these changes are judged in the full trial of both
  levels.
* The trial script that moved the port registers is not kept in the flow.
* tb4 repeated tb2 up to the repair to print its worst paths, and is not in
  the table.
