Top detailed route, GDS and first sign-off run
==============================================

Run of commit ``4a4f4d9`` (``make bsc_top-route THREADS=8``, 1,233 s, then
``make bsc_top-finish``), from the global route of record "Top global route
and repair". The GDS stream-out then needed the SRAM LEF's unplaced bit-cell
kit cells allowed empty (``GDS_ALLOW_EMPTY``); the layout is unchanged.

.. image:: bsc_top_route.png

Routing
-------

Detailed routing converged to no violation in 11 iterations, and the
antenna repair after it found 8 violations and cleared them in one round:

.. code-block:: text

   route: 0 DRC markers and 0 antenna violations after detailed routing
   Design area 1508354 um^2 62% utilization.

Extracted timing
----------------

The flow's extraction (one nominal rule set) and the sign-off run
(``signoff run signoff/bsc_top.toml``, slow corner with maximum RC) give:

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - extracted, flow
     - sign-off run
   * - setup slack, slow (ns)
     - -0.34
     - -1.34
     - -2.04 (140 endpoints)
   * - hold slack (ns)
     - +0.02
     - -0.43
     - -0.47 slow, -0.25 fast
   * - register clock spread, slow (ns)
     - 0.47 (tree estimate)
     - 1.18
     - 1.27 across both levels (skew script)
   * - SRAM clock ahead of the register mean, slow (ns)
     - 1.00 to 1.04 (tree estimate)
     - 
     - 0.47 to 1.18 (skew script)

The clock tree was balanced on placement estimates. Routed, its wires
run longer wherever a branch reaches the north strips or the north SRAMs,
so the engine strip's registers arrive up to 0.9 ns late and the north
SRAMs' clocks lead by half the planned 1.0 ns. Hold then fails at the beam
SRAM inputs, and setup fails on host read paths in ``core_regs`` and on
the stall paths to the top's own clock gates, where nets routed round the
SRAM rows were not repaired after routing (63 pins over the slew limit at
the slow corner).

What passed and what did not
----------------------------

The whole run, repeated with the configuration and pending list committed
with this record, and with ``--record``:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 740 s
   SIGNOFF OPEN bsc_top (not signed off): 26 passed; open: drc, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=8050 die_area_um2=2.5169e+06 cell_area_um2=2.8505e+05 wire_length_um=1.8989e+06
            power_mw=32.551 setup_slack_ns=-2.0405 hold_slack_ns=-0.46886

The sign-off run passes lock, size, design, bench, coverage, mutants,
equivalence with the RTL, gate simulation, placement, macros, grid, routing,
antenna (the tiles' inputs not checked, for want of antenna values in the
tile's abstract), parasitics, corners, constraints, exceptions, IR drop
(0.13% static, fed over the TopMetal1 pins), power (32.6 mW) and LVS (the
tiles and the SRAMs as black boxes, each tile passed at its own level).
It fails on electrical, slack, clocks and the layout deck, all listed in
signoff/pending. The deck finds 553 Metal4 spacing misses (M4.b: 0.195 um
against 0.21 um, each about 0.3 um long, over the whole die), which the
detailed router reports clean; signoff notes that the router's checker
skips some of the LEF's LEF58 enclosure rules. A look at two of them in the
GDS found the same pattern: in the power grid's via stack from a Metal1 rail
to a Metal5 strap, the Metal4 pad of the Via3 (x 1421.18 to 1423.38 um at
the first) reaches 0.18 um beyond the Via4's above it, and a signal Via4 pad
sits 0.195 um from it. The other 551 were not inspected.
The structure check missed ``htrans[0]``, which the slave does not read,
and the crossings check the raw ``rst_n`` into the tiles, which
synchronize it themselves; both are now listed in the configuration with
their reasons, and both pass in the repeated run.

The project's own checks on the routed netlists: the scan flush passes
through all 10 chains of the top and both of the tile, the four-state reset
simulation passes on the RTL and on the routed top netlist, and both
floorplan checks pass on the final databases. Flat timing and the skew
script fail with the figures above.

What follows
------------

A post-route stage on the routed database: balance the clock on the
extracted parasitics (delay cells at early leaves and at the south SRAMs,
fewer at the north SRAMs and the engine strip's late leaves), end each
delay chain with a stronger buffer, repair slew, capacitance, setup and
hold, and route the changed nets incrementally.
