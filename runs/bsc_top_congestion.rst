Top global routing: the north feeder strip
==========================================

Global routing of the top did not converge in two attempts: the first pass
ran for 23 minutes and the second, with the north feeder strip widened to
80 um, for 14 minutes, both in rounds of ``GRT-0101 Running extra
iterations to remove overflow``, and both were stopped. The congestion
estimate (``make bsc_top-congestion``, a global route that keeps its
overflow and reports where it is) took each idea in about two minutes.

Cause
-----

The overflow lay along tile 0's north edge, between the west pocket and the
channel. A count of the nets whose pins lie on both sides of a cut across
the north feeder strip found about 270 at x = 600 um: the host read data of
both north element SRAMs (``host_elem_rdata``), their write data
(``elem_din``), tile 0's lane words, and some 160 nets of unnamed logic,
part of it pointing-engine logic that the placer had pulled down out of the
engine strip. The strip is the only way along the tile row: over a tile
the top has Metal5 alone, which runs across and cannot reach a pin, and the
element SRAM row above it blocks Metal1 to Metal4. The routing heat map
showed the whole strip near capacity, and the channel mouth too.

Runs
----

.. list-table::
   :header-rows: 1

   * - change
     - estimate overflow
     - decision
   * - first floorplan: north strip 50 um; Metal2 0.65, Metal3 0.5, above 0.15
     - 193 (144 on Metal4)
     - 
   * - north strip 80 um; Metal2 0.45, Metal3 0.35
     - 64 (49 on Metal4)
     - global route still did not converge
   * - partial placement blockage over the strip, 30% and 70%
     - not routed
     - rejected: the placer treats it as full and moved the feeders out
   * - inclusive region holding the pointing engine's named cells in its strip
     - 29,580; setup slack -0.41 ns
     - rejected: the engine's flip-flops stayed north of the SRAM row and
       its logic went south of it
   * - inclusive region holding the engine's named cells and every unnamed
       gate whose labelled neighbours were all engine cells (4,150 cells),
       engine strip 140 um
     - not routed; placed setup slack -5.46 ns
     - rejected: the engine spread over the whole 1.8 mm strip and its own
       paths grew long
   * - north strip 100 um; Metal2 0.4, Metal3 0.3, Metal4 and Metal5 0.1
     - 0
     - estimate clean; global route after the clock tree did not converge
   * - the same, clock tree built without the double-spacing rule (205 nets)
     - 18 after 50 iterations (global route of the stage)
     - the router had spent most of its time disabling the rule net by
       net (``GRT-0273``); the rule stays off
   * - north strip 130 um, Metal3 0.25
     - 0 in the stage's global route
     - kept

The top is sparse (the standard cells fill under a quarter of the rows), so
the lower layer adjustments cost little pin access. The die grows from
1829.28 x 1296.54 um to 1829.28 x 1375.92 um.
