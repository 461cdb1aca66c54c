Runs
====

Each run that decided something has a record in this folder.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`synthesis`
     - ``bsc_tile``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 87,904
   * - :doc:`bsc_tile_place`
     - ``bsc_tile``
     - placement
     - +1.198
     - 0
     - +0.09
     - 0 (trial route)
     - 
     - 97,078
   * - :doc:`bsc_top_place`
     - ``bsc_top``
     - placement
     - -0.256
     - -0.26
     - -0.79 (SRAM inputs, ideal clocks)
     - 193 (global route)
     - 
     - 191,256
