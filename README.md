# Ponoka-BSC

Ponoka-BSC is the dual-beam beam-steering controller of a low-orbit satellite
user terminal. It computes the phase and attenuation of both beams for the
1,024 dual-channel elements of the terminal's panel and streams them to the
RFIC link block on four 32-bit lanes. Beam A and beam B are fixed channels of
every element: one tracks the serving satellite, the other searches for the
next one along a spiral, and the roles swap at a handover without any element
holding a mix of old and new weights. The top level, `bsc_top`, holds four
instances of the hardened tile `bsc_tile`, one per 256-element quadrant, and six
256x64 SRAMs, on IHP SG13G2 at 133 MHz.

![Placed top level: beam SRAMs along the north edge, element SRAMs above and below the 2 x 2 tile array, control logic in the west strip](runs/bsc_top_place.png)

The design is **not signed off**. The tile `bsc_tile` passes a whole sign-off
run (SIGNOFF PASS) on its routed database and GDS. The top level is placed
at full size; its clock tree, routing, GDS and sign-off run are the next work.

## Targets and results

Tile figures come from the sign-off run of commit `d9adf6a` (recorded in
runs/signoff.csv), with extracted parasitics, propagated clocks and 5% OCV.
Top figures come from the placement run of commit `d9adf6a`, at the slow
corner (1.08 V, 125 C) with 5% derates and 0.225 ns setup uncertainty, on
placement parasitics with ideal clocks. The run records in runs/ give the
details.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 7.52 ns, met at the slow corner | tile: setup slack +0.750 ns signed off; top: placed WNS +0.24 ns | sign-off of the tile; run record "Top placement" |
| hold | met at the fast corner | tile: +0.067 ns signed off; top: placed -0.99 ns at the SRAM inputs, which wait for the early SRAM clock | sign-off of the tile; run record "Top placement" |
| fabric clock | 20 ns | no failing `hclk` path at the top's placement | run record "Top placement" |
| strobe to first word | at most 16 cycles | 11 | bench run `workload` |
| full regeneration | 256 cycles | 256 | bench run `workload` |
| weight lanes a tile | 1 to 2, planned 2 | 2 | run record "Tile synthesis" |
| cells | about 16,000 a tile, 13,000 at the top (estimates) | 8,414 a tile and 8,059 at the top after synthesis | run records "Tile synthesis" and "Top placement" |
| tile outline | 1.5:1, 58% starting utilization | 499.20 x 332.64 um, 58.0% | run record "Tile placement" |
| channels between tiles | at most 50 um | 50 um | floorplan check |
| die | about 2.1 x 1.85 mm (estimate) | 1829.28 x 1296.54 um | run record "Top placement" |
| routing layers | tile Metal1 to Metal4, top Metal1 to Metal5 | tile routed on Metal2 to Metal4; top not routed yet | sign-off of the tile |
| core clock skew | 0.6 ns across the hierarchy | tile alone: 0.115 ns, 1.65 ns insertion; across the hierarchy not run | sign-off of the tile |
| static IR drop | 1.5% a level, 3% in all | tile: 0.075% fed over its own Metal4 pins; top not run | sign-off of the tile |
| power | | tile: 4.36 mW in the workload run | sign-off of the tile |
| port budgets | lanes 4.9 ns, modem 3.4 ns, AHB 8 ns | in the top's SDC; `signoff run --early` passes at the top; the tile's own budgets pass at its sign-off | CI; sign-off of the tile |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF OPEN, every failing check listed in signoff/pending | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bsc_pkg.sv` holds `LANES` |
| `tb/` | the self-checking testbench `bsc_tb` and `run_bench.sh` |
| `model/` | the reference model of the specification and the generator of `tests/cases/` |
| `tests/cases/` | generated tables and command scripts of the bench runs |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stage scripts; `common/` is shared, `bsc_tile/` and `bsc_top/` hold each level's floorplan, pins, power grid and placement settings |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `scripts/` | the floorplan checks and the CI script |
| `doc/` | the specification, the interface, the design review and the verification plan (reStructuredText) |
| `runs/` | the table of runs, the record of each deciding run and the layout pictures |

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Python 3
and GNU make, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow
scripts' platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, which the flow
reads where they lie.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the tile, the bench built at one weight lane a
tile (`tb/run_bench.sh --lanes 1`), the flow of both levels through
placement with the floorplan checks (`make check`) and the stage check
(`make check-stage`: unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supply pins), and `signoff run --early` on each
placed database. It ends with a line `N passed, N failed`.

Other targets are listed by `make help`. The main ones:

    make bsc_tile-place          tile: synthesis, floorplan, placement
    make bsc_tile-finish         tile: clock tree, routing, fill and GDS
    make bsc_top-place           top: the same as bsc_tile-place, on the tile's views
    make check LEVEL=bsc_top     floorplan targets of a level
    tb/run_bench.sh              the bench runs outside signoff

Each stage saves a database under `build/LEVEL/` and is redone only when the
content of an input or a setting changes.

## State

- The RTL is complete and not frozen. All nine bench runs pass, at two lanes
  and at one, and the mutant and coverage bars pass.
- Both levels are placed with scan chains stitched (two in the tile, two at
  the top, the tiles' chains passed through the top's ports). The tile is
  routed, streamed to GDS and signed off (`make bsc_tile-finish`).
- Not run yet at the top: clock-tree synthesis with the early SRAM clock,
  routing, GDS and hand-off views. Not written yet: flat timing across the
  hierarchy, the scan flush simulation, the four-state reset simulation and
  the skew script. `signoff/pending` lists them.
