Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - bank-synth-1
     - apc_bank
     - synthesis, depth 4
     - 
     - 
     - 
     - 
     - 
     - 14,043 cells
     - bank_place_1
   * - bank-place-1
     - apc_bank
     - detailed placement
     - +88.0 ps
     - 0
     - -0.2 ps (ideal clocks)
     - not routed
     - not routed
     - 16,659 cells, 8,295 um\ :sup:`2` core, 54.5%
     - bank_place_1
   * - bank-synth-2
     - apc_bank
     - synthesis, depth 6
     - 
     - 
     - 
     - 
     - 
     - 15,678 cells
     - bank_place_1
   * - top-place-1
     - apc_top
     - detailed placement
     - +124.1 ps
     - 0
     - -7.0 ps (ideal clocks)
     - not routed
     - not routed
     - 25,876 cells, 225.1 x 360.7 um die, 52.6%
     - top_place_1
