Runs
====

Each run that decided something has a record in this folder. Area is the
placed standard-cell area, without macros and tiles. Timing is at the slow
corner with 5% derates and 0.225 ns setup uncertainty, hold at the fast
corner, with ideal clocks up to placement and the built tree after it;
the stage column says which parasitics.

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
   * - :doc:`bsc_top_clock_tree` (branches and delay chains)
     - ``bsc_top``
     - clock tree
     - +0.01 (placement parasitics)
     - 0
     - +0.05
     - 
     - 
     - 
   * - :doc:`bsc_top_congestion` (north feeder strip, seven ideas)
     - ``bsc_top``
     - congestion estimate
     - 
     - 
     - 
     - 193, 64, 18, then 0
     - 
     - 
   * - :doc:`bsc_top_grt` (repair on global routes)
     - ``bsc_top``
     - global route
     - -0.34
     - -0.94
     - +0.02
     - 0
     - 
     - 
   * - :doc:`bsc_top_route` (detailed route, GDS, sign-off run)
     - ``bsc_top``
     - routing, GDS and sign-off
     - -2.04 (sign-off, slow)
     - -87.2
     - -0.47 (slow), -0.25 (fast)
     - 0 (global route)
     - 0 (router); LVS clean
     - 
   * - :doc:`bsc_top_estimates` (fitted wire estimates, engine strip 200 um, row-crossing buffers)
     - ``bsc_top``
     - global route, third session
     - -0.34
     - -1.84
     - -0.50 (left to later stages)
     - 0
     - 
     - 
   * - :doc:`bsc_top_estimates` (detailed route of the same)
     - ``bsc_top``
     - routing, stopped with markers
     - -0.09 (flow extraction, slow)
     - -0.09
     - -0.47 (slow)
     - 0 (global route)
     - 3 shorts, 1 antenna violation
     - 

   * - :doc:`bsc_top_closure` (tile straps, clock buffers beside the SRAM row, best of the sessions)
     - ``bsc_top``
     - global route, session taken
     - +0.004
     -
     - -0.27 (left to the repair after routing)
     - 0
     -
     -
   * - :doc:`bsc_top_closure` (detailed route, repair after routing, sign-off run)
     - ``bsc_top``
     - routing, GDS and sign-off
     - +0.040 (sign-off, slow)
     - 0
     - +0.035 (fast)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS
     - 309,580 (cell area, sign-off)
   * - :doc:`bsc_top_clock_tuning` (tuning after routing; two layouts stopped at tile 2's pin row)
     - ``bsc_top``
     - routing, stopped with markers
     - 
     - 
     - 
     - 0 (global route)
     - 16 to 24 shorts on one net, growing through four rounds
     - 
   * - :doc:`bsc_top_clock_tuning` (SRAM pin buffers, Metal5 over two gcell rows, commit ``9bd8909``)
     - ``bsc_top``
     - routing, GDS and sign-off
     - +0.179 (sign-off, slow)
     - 0
     - +0.033 (sign-off)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF FAIL (one clock slew pin, recorded figures)
     - 320,520 (cell area, sign-off)
   * - :doc:`bsc_top_clock_tuning` (hand-built SRAM branch, commit ``12ce98e``)
     - ``bsc_top``
     - repair after routing, stopped
     - 
     - 
     - 
     - 0 (global route)
     - 460 markers at the repair stage's seventh iteration (1,852 tuning cells)
     - 
   * - :doc:`bsc_top_clock_tuning` (clock gate copies by strip, commit ``a901c86``)
     - ``bsc_top``
     - routing, GDS and sign-off
     - +0.052 (sign-off, slow)
     - 0
     - +0.017 (sign-off)
     - 0 (global route)
     - 0 (router, KLayout deck); SIGNOFF FAIL (one load, nine clock slew pins; lvs ran ahead of the tile's run)
     - 326,362 (cell area, sign-off)
   * - :doc:`bsc_top_clock_tuning` (a clock branch for each strip, commit ``61840cf``)
     - ``bsc_top``
     - routing and GDS
     - +0.13 (flow extraction, slow)
     - 0
     - -0.04 (flow extraction, fast)
     - 0 (global route)
     - 0 (router); clock skew check fails on two SRAM leads
     -
   * - :doc:`bsc_top_clock_tuning` (SRAM clock trim, flow of ``6dcb370``)
     - ``bsc_top``
     - routing, GDS and sign-off
     - +0.159 (sign-off, slow)
     - 0
     - +0.025 (sign-off)
     - 0 (global route)
     - 0 (router, KLayout deck); SIGNOFF PASS; flat timing fails hold by 0.012 ns at three modem inputs
     - 306,780 (cell area, sign-off)
   * - :doc:`bsc_top_clock_tuning` (port hold margin, commit ``1e4d95b``)
     - ``bsc_top``
     - routing, GDS and sign-off
     - +0.159 (sign-off, slow)
     - 0
     - +0.054 (sign-off, fast)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS; every check of the project's own passes
     - 306,906 (cell area, sign-off)
   * - :doc:`signoff_clean_0cbc577` (``make signoff`` from a fresh clone and an empty build folder)
     - both
     - routing, GDS, sign-off and the project's own checks
     - +0.159 (top, sign-off, slow)
     - 0
     - +0.054 (top, sign-off, fast)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS at both levels; 12 passed, 0 failed; databases identical to the signed-off builds
     - 306,906 (top cell area, sign-off)
   * - :doc:`bsc_top_grt_sessions` (four attempts on the north SRAM row's crossings)
     - ``bsc_top``
     - global route, three sessions each
     - -1.805 to +0.021 after repair; no attempt closed every session
     -
     -
     - 0
     -
     -
   * - :doc:`bsc_top_backpressure` (lane and swap counts, planted lane faults)
     - ``bsc_top``
     - RTL bench
     -
     -
     -
     -
     - backpressure run passes; drop, repeat and mix faults fail it
     -
   * - :doc:`bsc_top_grt_sessions` (north SRAM rows 130 um apart, six routing rounds)
     - ``bsc_top``
     - routing, GDS, sign-off and the project's own checks
     - +0.067 (sign-off, slow)
     - 0
     - +0.047 (sign-off, fast)
     - 0 (global route, every session closed after repair)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS at both levels
     - 306,674 (cell area, sign-off)
   * - :doc:`bsc_top_antenna_strict` (stricter antenna deck, two layouts)
     - ``bsc_top``
     - GDS
     -
     -
     -
     -
     - one gate at 205.9 (``0cbc577``); two at 201.1 and 202.6 (``8412107``); two at 245.9 and 200.2 (``90d38ba``, released); limit 200
     -
   * - :doc:`signoff_clean_8412107` (``make signoff`` from a fresh clone, north SRAM rows apart, hand-off views)
     - both
     - routing, GDS, sign-off, the project's own checks and the hand-off views
     - +0.067 (top, sign-off, slow)
     - 0
     - +0.047 (top, sign-off, fast)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS at both levels; 14 passed, 0 failed; databases identical to the earlier build of that flow
     - 306,674 (top cell area, sign-off)
   * - :doc:`bsc_top_grt_sessions` (east SRAMs rounded inside the core, commit ``90d38ba``, released layout)
     - ``bsc_top``
     - routing, GDS, sign-off and the project's own checks
     - +0.071 (sign-off, slow)
     - 0
     - +0.033 (sign-off, slow), +0.051 (fast)
     - 0 (global route; sessions -0.014, +0.000, +0.002 after repair)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS at both levels
     - 311,816 (cell area, sign-off)
   * - :doc:`release_1.0` (``make signoff`` of the tag ``v1.0`` from a fresh clone)
     - both
     - routing, GDS, sign-off, the project's own checks and the hand-off views
     - +0.071 (top, sign-off, slow)
     - 0
     - +0.033 (top, slow), +0.051 (top, fast)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS at both levels; 14 passed, 0 failed
     - 311,816 (top cell area, sign-off)
   * - :doc:`bsc_top_flat_timing` (stall and broadcast paths across both levels)
     - both
     - flat timing on the final netlists and sign-off parasitics
     - +0.071 (slow)
     - 0
     - +0.033 (slow), +0.051 (fast)
     -
     -
     -
   * - :doc:`bsc_top_corner_views` (tile views of each corner; first rebuild)
     - ``bsc_top``
     - routing, GDS, sign-off and the project's own checks
     - +0.011 (sign-off, slow)
     - 0
     - +0.038 (sign-off, fast)
     - 0 (global route; sessions -0.010, +0.005, +0.005 after repair)
     - 0 (router, KLayout deck); LVS clean; register spread 0.613 ns fails the clock skew check
     - 312,490 (cell area, sign-off, rounded)
   * - :doc:`bsc_top_corner_views` (launch paths sized ahead of the clock tuning, commit ``ea6792b``)
     - ``bsc_top``
     - routing, GDS, sign-off and the project's own checks
     - +0.212 (sign-off, slow)
     - 0
     - +0.090 (slow), +0.038 (fast)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; register spread 0.505 ns; sign-off fails only its record of excepted endpoints (2,462 against 2,454)
     - 312,639 (cell area, sign-off)
   * - :doc:`bsc_top_sram_antennas` (SRAM inputs' own metal in the antenna repair, 5% margin)
     - ``bsc_top``
     - routing and GDS
     -
     -
     -
     -
     - stricter antenna deck: no marker at either level (top was 245.9 and 200.2)
     -
   * - :doc:`handoff_antenna` (antenna areas in the hand-off abstracts)
     - both
     - hand-off views of release 1.0
     -
     -
     -
     -
     - every signal pin carries gate, diffusion and partial metal areas; the check fails on the 1.0 abstracts
     -
   * - :doc:`handoff_models` (timing models with on-chip variation)
     - both
     - hand-off views of release 1.0
     -
     -
     -
     -
     - model less netlist slack -0.002 ns at every port; the check fails on the 1.0 models (up to +2.74 ns at ``rst_n``)
     -
   * - :doc:`metal_fill` (fill of both levels on the release 1.0 layout, density with the kit's rules)
     - both
     - filled GDS, DRC, LVS and density
     -
     -
     -
     -
     - DRC and LVS clean with fill; density fails only on layers left to the level above (tile Metal5 and up, top TopMetal2)
     -
   * - :doc:`bsc_top_corner_views` (both levels filled, sign-off with ``--record``, commit ``8b04811``)
     - both
     - fill, sign-off, the project's own checks and the hand-off views
     - +0.212 (top, sign-off, slow)
     - 0
     - +0.090 (top, slow), +0.038 (top, fast)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS at both levels; hand-off read-back within 0.000001 ns
     - 312,639 (top cell area, sign-off)
   * - :doc:`release_1.1` (``make signoff`` of ``8b04811`` from a fresh clone)
     - both
     - routing, fill, GDS, sign-off, the project's own checks and the hand-off views
     - +0.212 (top, sign-off, slow)
     - 0
     - +0.090 (top, slow), +0.038 (top, fast)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS at both levels; 18 passed, 0 failed; databases identical to the recorded build
     - 312,639 (top cell area, sign-off)
   * - :doc:`tile_under_top` (the top's Metal5 and TopMetal1 over ``u_tile0``, grounded, with the tile's own fill)
     - ``bsc_tile``
     - extraction and timing of the release 1.1 tile under the top's metal
     - +0.387 (slow; +0.493 with its own fill alone)
     - 0
     - +0.058 (fast)
     -
     - ``make tile-under-top`` fails: ``scan_out[0]`` loses 0.069 ns, over a tenth of the tile's margin (0.049 ns)
     -
   * - :doc:`handoff_models_shift` (timing models margined in shift mode too)
     - both
     - hand-off views of release 1.1
     -
     -
     -
     -
     - model less netlist slack -0.0023 to -0.0019 ns at every port in both modes; the check fails on the 1.1 models in shift mode (up to +2.50 ns at ``rst_n``)
     -
   * - :doc:`fill_timing` (release 1.1 top, its stock fill grounded)
     - ``bsc_top``
     - sign-off timing on the flow's filled extraction
     - -0.181 (slow)
     - 
     - +0.0015 (fast)
     - 
     - three negative endpoints, the worst ``running_reg`` to the ``u_din_b_gate`` clock gate
     - 
   * - :doc:`fill_timing` (second filled build, fill held back on the wire's own layer)
     - ``bsc_top``
     - final, fill grounded
     - -0.067 (slow)
     - -0.07
     - +0.05 (fast, flow)
     - 0
     - fill check passes; not signed off
     - 
   * - :doc:`fill_timing` (third filled build, fill held back above and below too, repair margin 0.15 ns)
     - ``bsc_top``
     - final, fill grounded
     - +0.037 (slow; +0.166 in the sign-off run, no fill)
     - 0
     - +0.052 (fast; +0.016 in the sign-off run, no fill)
     - 0
     - 0 (router, KLayout deck); SIGNOFF PASS; flat timing, skew, hand-off and fill checks pass
     - 308,200 (top cell area, sign-off)
   * - :doc:`release_1.2` (``make signoff THREADS=8`` of ``3c01530`` from a fresh clone)
     - both
     - hand-off views
     - +0.004 (top, slow, fill grounded; +0.084 in the sign-off run)
     - 0
     - +0.044 (top, fast, fill grounded; +0.027 in the sign-off run)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS at both levels; 20 passed, 0 failed; the same build as the first clean run
     - 309,682 (top cell area, sign-off)
   * - :doc:`tile_under_top` (the third build, Metal5 fill kept off the tile's listed wires)
     - ``bsc_tile``
     - extraction and timing of ``u_tile0`` under the top's metal
     - +0.480 (slow; +0.558 with its own fill alone)
     - 0
     - +0.064 (fast)
     - 
     - ``make tile-under-top`` passes: worst port path change 0.037 ns (``stall``), bound 0.056 ns
     - 
   * - :doc:`clock_trees`, section "Tile" (the clock plan's budget and the tile's tree, four attempts)
     - ``bsc_tile``
     - tree stage for each attempt; routing, fill and sign-off for attempts 2 to 4
     - +0.757 (sign-off, slow)
     - 0
     - +0.075 (sign-off, fast; +0.024 in attempt 3)
     - 0 (global route)
     - insertion 1.649 to 0.937 ns (budget 0.99), 220 to 57 clock buffers; clock power 2.31 to 0.94 mW
     - 100,697 (tile cell area, sign-off)
   * - :doc:`clock_trees`, section "Top" (the top's tree, four attempts at the tree stage, the last routed three times)
     - ``bsc_top``
     - tree stage for each attempt; routing, fill and sign-off for builds 4a to 4c
     - +0.394 (flat, slow, fill grounded; +0.033 in build 4b); +0.488 (sign-off)
     - 0
     - +0.056 (fast, flat with the fill and sign-off)
     - 0 (global route)
     - registers 2.714 to 2.022 ns at the tree stage (budget 1.91 to 1.95 without the pin's wire), 1,967 to 488 delay cells; SRAM leads 0.976 to 1.059 ns; spread 0.372 ns
     - 264,470 (top cell area, sign-off)
   * - :doc:`release_1.3`, section "Aims" (margin and power of both levels against release 1.2)
     - both
     - sign-off runs and the project's own checks of the release build
     - +0.394 (top, filled); every clock gate enable +0.405
     - 0
     - +0.056 (top), +0.075 (tile), tile port hold under the top's metal -0.0008 against a bound of 0.0087
     -
     - clock power 2.31 to 0.94 mW (tile), 10.63 to 4.52 mW (top); total 4.36 to 2.97 mW and 34.9 to 23.2 mW
     -
   * - :doc:`release_1.3` (``make signoff THREADS=8`` of ``a09d877`` from a fresh clone)
     - both
     - hand-off views
     - +0.394 (top, slow, fill grounded; +0.488 in the sign-off run)
     - 0
     - +0.056 (top, fast, fill grounded and in the sign-off run)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS at both levels; 22 passed, 0 failed; the same build as the development build 4c
     - 264,470 (top cell area, sign-off)
   * - :doc:`release_1.4`, section "Defects and their tests" (development build of ``8681746``, the repaired RTL)
     - both
     - hand-off views
     - +0.126 (top, slow, fill grounded; +0.174 in the sign-off run)
     - 0
     - +0.045 (top, fast, fill grounded; +0.041 in the sign-off run)
     - 0 (global route)
     - 0 (router, KLayout deck); SIGNOFF FAIL: the tile's mutation check (12 of 20 control mutants) and recorded figures, the top's levels and recorded figures; Icarus could not read two assignment patterns of the RTL, so the reset X check failed
     - 261,978 (top cell area, sign-off)
   * - :doc:`release_1.4` (``make signoff THREADS=8`` of ``89345da`` from a fresh clone)
     - both
     - hand-off views
     - +0.126 (top, slow, fill grounded; +0.174 in the sign-off run)
     - 0
     - +0.045 (top, fast, fill grounded; +0.041 in the sign-off run)
     - 0 (global route)
     - 0 (router, KLayout deck); LVS clean; SIGNOFF PASS at both levels; 23 passed, 0 failed; the same build as the development build of ``8681746``
     - 261,978 (top cell area, sign-off)

RTL freeze
----------

The RTL was frozen at commit ``ed63f24`` (``stall_q`` takes the readies
combined ahead of the register, after the top's clock tree showed the stall
path to the SRAM enables 0.29 ns short). It changed again at ``8681746`` and
``71a2458`` for the defects R3-1 to R3-7 of the design review, each shown by
a bench run or by the reset skew simulation failing on the RTL of release
1.3 (run record "Release 1.4 sign-off run"). At ``89345da`` the bench, the
mutants and coverage pass (CI and the sign-off runs of both levels). A
later RTL change needs a reason from a report, a review or a failing test.
