Own checks on the final databases
=================================

These are the project's own checks on the final databases of bank-route-3
and top-route-4 (after its eco and grid stages), with the scripts of the
commit that adds this record. Each has been seen to fail on a bad input by
its self-test.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Flat timing, top with four bank netlists and their SPEF, both modes at SS and FF
     - ``make check-flat-timing FLAT_SPEF=required`` with the final databases
     - PASS in 239 s. func SS setup +55.2 ps, hold +2.8 ps; func FF setup +324.6 ps, hold +5.6 ps; shift SS hold +2.8 ps, shift FF hold +5.6 ps
   * - Floorplan and targets, both levels
     - ``make check-floorplan-final``
     - bank 14 passed, top 22 passed
   * - Four-state reset on the layout netlists
     - ``make check-reset-xcheck-netlist``
     - X-CHECK PASS, no control output unknown in 64 cycles after reset
   * - Scan shift through every chain
     - ``make check-scan-shift`` with the final databases
     - SCAN SHIFT PASS, bank 4 chains of 1,030 flops, top chain 0 of 110 (``clk_cfg``), chains 1 to 3 of 1,754 to 1,756 and chains 4 to 19 of 1,030 through the banks
   * - Booking selects
     - ``make check-book-selects CHECK_SELECTS_DB=6_final.odb``
     - both booking muxes keep their two select nets

Findings on the way
-------------------

* Flat timing on the first final database of top-route-4 read hold at -5.3 ps
  at SS, as sign-off did, on the core to cfg read data paths. After the eco
  stage it found 201 combinational loops and 804 unconstrained endpoints:
  the buffered output ports had been assigned to themselves in the written
  netlist. The grid stage now swaps those net names and the check passes.
* The floorplan check on the routed bank found every scan chain broken,
  because hold buffers sit on the shift paths. The trace now passes through
  buffers and inverters.
* The floorplan check on the routed top counted the four ready-enable flops
  of the reset synchronizers as flops without scan. They are the only flops
  with an asynchronous reset, as the specification plans, and the check now
  names them by their ``enable_chain`` registers; it matched a
  ``ready_enable`` name before, which the netlist does not carry.

Key figures from the floorplan check of the top::

  pass outline 224.6 x 360.7 um, 1.61 tall to 1 wide
  pass channels between banks 5.04 5.04 5.04 um, at most 10.0
  pass 0 cells in the keep-out
  pass 20 scan chains reach their scan_out, broken: {}
  pass SLVT 1732 of 33550 cells (5.2%), at most 32%
  pass spares 2.18% of standard-cell area, at least 2%
  pass 0 logic cells beyond 25.0 um of a spare group
