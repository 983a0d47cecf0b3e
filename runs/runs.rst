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
