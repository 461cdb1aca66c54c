Runs
====

Each run that decided something has a record in this folder. Area is the
placed standard-cell area, without macros and tiles. Timing is at the slow
corner with 5% derates and 0.225 ns setup uncertainty and ideal clocks, hold
at the fast corner.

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
   * - :doc:`bsc_top_place` (repair and scan)
     - ``bsc_top``
     - placement
     - +0.15
     - 0
     - -0.70 (SRAM inputs, ideal clocks)
     - not estimated
     -
     - 224,782
   * - :doc:`bsc_tile_route` (propagated clock, extracted, signoff)
     - ``bsc_tile``
     - routing and GDS
     - +0.750
     - 0
     - +0.067
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 103,787
   * - :doc:`bsc_top_place` (views of the finished tile)
     - ``bsc_top``
     - placement
     - +0.235
     - 0
     - -0.99 (SRAM inputs, ideal clocks)
     - not estimated
     -
     - 
   * - :doc:`bsc_top_cts_grt` (first pass, stopped)
     - ``bsc_top``
     - global route, not converged
     - -1.00 (after the tree)
     -
     - -1.19
     - not cleared after 1,368 s
     -
     -
