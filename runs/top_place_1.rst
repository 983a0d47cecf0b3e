Top placement, first full-size run
===================================

The first run of ``apc_top`` from synthesis to detailed placement, with the
four banks as macros. Flow scripts as of commit 45a7f82, 4 threads. The bank
view came from the placed bank database before its clock tree, and the map
SRAM view is typical only, so every figure here is an estimate.

Synthesis and outline
---------------------

Synthesis gave 22,813 cells of the top's own logic against the planned
18,000, with 5,378 scan flops, 4 flops with an asynchronous reset (the ready
enables) and 150 clock gates. The response FIFOs (2,208 flops), the skid
registers and the split multiply account for most of the growth.

With the banks counted at their outline, 52% utilization and a 1.6 to 1
outline gave a die of 225.1 x 360.7 um (aspect 1.61). The bank column stands
against the east edge at x = 112.08 um, bank 0 directly below the 30 x 30 um
keep-out, with 5.04 um channels. The eight map SRAMs are mirrored to face
east, one per 44.8 um port slice, port 0 at the north. Venue pins are on M6
over the SRAMs, and AXI, clock, reset and test pins on the south edge, west
of the bank column.

Placement
---------

Routability-driven global placement took 17 to 30 minutes and kept
inflating cells against a pessimistic congestion estimate. A global route of
the same placement showed no overflow at 10% usage, so global placement now
runs timing-driven only.

Before repair the only failing endpoint was the end of scan chain 3, in the
north, driving ``scan_out[3]`` on the south edge (-239.3 ps). Repair and
detailed placement closed it::

  timing: setup WNS 124.1 ps, TNS 0.0 ps, hold WNS -7.0 ps
  Design area 42156 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF)
     - Cells
     - Utilization
   * - global placement, spares and chains
     - -239.3 ps
     - -239.3 ps
     - -7.0 ps
     - 
     - 
   * - detailed placement
     - +124.1 ps
     - 0
     - -7.0 ps
     - 25,876
     - 52.6%

The worst paths after detailed placement:

* +124 ps, the bridge's read-back mux: one address flop fans out through a
  chain of five buffers to about 100 mux selects, and read data from eight
  maps and four banks converge in the southwest.
* +144 ps, ``ready_enable`` to ``ev_ready[1]``: one gate by the southwest
  synchronizer drives all eight ready outputs over about 330 um.
* +152 ps, the same address flop into ``u_bank3/cf_addr[8]``.
* +161 ps, ``u_bank0/cr_pop[7]`` to port 7's skid clock gate, about 290 um.

The crossbar lanes into the banks keep 609 ps. SLVT is 7.5% of the cells.
There are 47 spare groups (2.5% of the final cell area), each with a BUFx4,
and every logic cell is within 21.4 um of one.

What failed or went unchecked
-----------------------------

* ``rs_data[20]`` of each bank has no timing arc in the bank view, which left
  24 FIFO endpoints behind it unconstrained. The ports now leave that bit out
  (commit dcd35c3); this run predates the change, and its report counts those
  endpoints separately instead of stopping.
* Clocks are ideal. The tree, its balance against the banks' insertion delay,
  hold repair, routing, IR drop and the grid's via arrays are not done.
* The early sign-off run on this database passed lock, exceptions,
  constrained, sdc and placement, but could not judge paths into and out of
  the banks, because the bank's own Liberty views did not exist yet.
