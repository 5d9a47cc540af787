Runs
====

Each row is one run that decided something, with its record beside this file.
Slack is setup at SS on placement estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - kva_slice 01
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 78,713
     - 11,899 um2 of cells
   * - kva_slice 02
     - placement
     - -91.7 (clk_eng), -14.3 (clk_mc)
     - -10,652
     - not run
     - 0.098
     - not run
     - 95,436
     - 200.016 x 187.920 um, 57.0% of the free core
   * - kva_slice 03
     - floorplan check on a spoiled slice
     - 
     - 
     - 
     - 
     - 
     - 
     - 
