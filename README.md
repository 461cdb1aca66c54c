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

![Top level as signed off: beam SRAMs along the north edge, the pointing engine in the strip below them, element SRAMs above and below the 2 x 2 tile array, control logic in the west strip](runs/bsc_top_final.png)

Both levels pass their sign-off runs (SIGNOFF PASS): the tile as built at
commit `d9adf6a` (and rebuilt by the current scripts into the same
layout), the top as built at commit `1e4d95b`. Every check of the project's
own passes on that top too: the scan flush, the four-state reset
simulation, flat timing across the hierarchy, the clock skew check at both
corners and the floorplan checks (`make signoff` at commit `f189e62`:
12 passed, 0 failed).

The RTL is frozen at commit `ed63f24`. A later RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

Tile figures come from the sign-off run of the tile built at commit
`d9adf6a` (recorded in runs/signoff.csv). The tile was rebuilt from an
empty build folder by the flow of commit `74c99d3` (8 threads), whose tile
scripts are those of the current commit, and its sign-off run passed again
with its record check (every figure within 2% of the recorded ones). Top
figures come from the sign-off run and the project's own checks on the top
built by the flow at commit `1e4d95b` (`make bsc_top-finish THREADS=8`),
run record "Top clock tuning after routing, and the tiles' pin rows".
Timing is with extracted parasitics, propagated clocks and 5% OCV, setup
at the slow corner (1.08 V, 125 C, maximum RC) and hold at every corner.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 7.52 ns, met at the slow corner | tile: setup slack +0.750 ns; top: +0.159 ns | sign-off runs |
| hold | met at every corner | tile: +0.067 ns; top: +0.054 ns (fast), +0.133 ns (slow) | sign-off runs |
| fabric clock | 20 ns | top: endpoints in the bus slave (`hclk`) setup +4.95 ns (slow), hold +0.070 ns (fast) | the top's sign-off timing reports |
| flat timing across the hierarchy | met | passes: setup +0.159 ns (slow), hold +0.054 ns (fast); stall paths at the slow corner +2.74 ns to the tiles' clock gates, +2.13 ns to the element SRAM `A_MEN`, +1.11 ns into the feeders, +0.39 ns to the top's own clock gates; epoch broadcast +3.87 ns setup, +1.45 ns hold (slow) | `make flat-timing` |
| core clock skew | 0.6 ns across both levels | passes: 0.497 ns at the slow corner, 0.232 ns at the fast corner | `make clock-skew` |
| SRAM clock offset | 1.0 ns ahead of the registers | 1.009 to 1.073 ns at the slow corner (window 0.85 to 1.15 ns) | `make clock-skew` |
| strobe to first word | at most 16 cycles | 11 | bench run `workload` |
| full regeneration | 256 cycles | 256 | bench run `workload` |
| weight lanes a tile | 1 to 2, planned 2 | 2 | run record "Tile synthesis" |
| cells | limits 17,000 a tile and 16,500 at the top, twice the trial synthesis; the requirements estimate 16,000 and 13,000 | synthesized 8,414 a tile and 8,050 at the top (sign-off runs); placed without fill 9,323 a tile (`d9adf6a`) and 16,820 at the top (`1e4d95b`), 54,112 on the die. The function is complete at about half the estimate, and the placed count adds the clock tree, buffers, tie cells and the top's antenna diodes | sign-off runs (size); final databases |
| tile outline | 1.5:1, 58% starting utilization | 499.20 x 332.64 um (166,054 um2), 58.0% | run record "Tile placement"; floorplan check |
| channels between tiles | at most 50 um | 50 um | floorplan check on the routed top |
| die | about 2.1 x 1.85 mm (estimate) | 1829.28 x 1477.98 um (2,703,639 um2) | floorplan log; sign-off run (size) |
| routing layers | tile Metal1 to Metal4, top Metal1 to Metal5 | tile on Metal2 to Metal4, top on Metal2 to Metal5; the router reports no violation at either level | sign-off runs |
| layout rules and LVS | clean | DRC and LVS clean at both levels (the top with the tiles and SRAMs as black boxes) | sign-off runs |
| static IR drop | 1.5% a level, 3% in all | tile: 0.075%; top: 0.31% (3.8 mV, VSS), fed over its TopMetal1 pins | sign-off runs |
| power | | tile: 4.36 mW in the workload run; top: 34.9 mW with the four tiles, in the same run, without glitch power | sign-off runs |
| scan | full scan, chains within one clock | top: 2 chains (91 `hclk`, 2,175 `clk` flip-flops), tiles 177 and 176; the flush passes through all chains of both levels | `make scan-flush` |
| reset | no control output unknown after reset | passes on the RTL and on the routed top netlist | `make reset-x` |
| coverage | 90% of lines and branches | 99.7% and 98.9% | CI |
| port budgets | lanes 4.9 ns, modem 3.4 ns, AHB 8 ns | in the top's SDC; the tile's own budgets pass at its sign-off | sign-off runs |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (`d9adf6a`); top: SIGNOFF PASS (`1e4d95b`) | sign-off runs |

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
| `scripts/` | the floorplan checks, the scan flush, reset, flat timing and skew checks, and the CI and sign-off scripts |
| `doc/` | the specification, the interface, the design review and the verification plan (reStructuredText) |
| `doc/integration.rst` | the integration guide for the die: views, outline and pins, supplies, clocks and port budgets, resets, scan, SRAMs and what was checked |
| `runs/` | the table of runs, the record of each deciding run and the layout pictures |

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator 5,
Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow scripts' platform files and utilities in
`$FLOW_HOME`, which the flow reads where they lie.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top
and `--only lock,design,bench,coverage` on the tile, the four-state reset
simulation of the RTL (`make reset-x`), the bench built at one weight lane a
tile (`tb/run_bench.sh --lanes 1`), the flow of both levels through
placement with the floorplan checks (`make check`) and the stage check
(`make check-stage`: unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supply pins), and `signoff run --early` on each
placed database. It ends with a line `N passed, N failed`.

The sign-off of the block is:

    make signoff

It builds both levels from the sources to GDS (the tile first, since the
top reads its views), runs `signoff run` on `signoff/bsc_tile.toml` and then
on `signoff/bsc_top.toml`, each in both modes at every corner, and then the
project's own checks: the scan flush through every chain of both levels, the
four-state reset simulation of the RTL and of the routed top netlist, flat
timing and clock skew across the hierarchy, and the floorplan checks of both
routed levels (tile outline and utilization, channels between the tiles, lane
pin order on the east edge). Only SIGNOFF PASS from the `signoff` command
signs a level off; the own checks stand beside it. The top's detailed
routing alone takes about 21 minutes on 8 threads.

Other targets are listed by `make help`. The main ones:

    make bsc_tile-place          tile: synthesis, floorplan, placement
    make bsc_tile-finish         tile: clock tree, routing, fill and GDS
    make bsc_top-finish          top: the same on the tile's views
    make bsc_top-handoff         GDS, netlist, DEF, SPEF, SDC, abstract and a timing model a corner
    make check LEVEL=bsc_top     floorplan targets of a level (DATABASE=file for another stage)
    make scan-flush LEVEL=...    scan flush of a level's final netlist
    make flat-timing             flat timing of both levels, each corner in its own session
    make clock-skew              register skew and SRAM clock offset across both levels
    tb/run_bench.sh              the bench runs outside signoff

Each stage saves a database under `build/LEVEL/` and is redone only when the
content of an input or a setting changes. The top estimates its wires with
per-layer values fitted to its own extraction (`flow/bsc_top/rc.tcl`), and
routes globally in three sessions, each of which routes every net afresh
and repairs once; the best session goes on to detailed routing
(`flow/common/pick_session.tcl`). Detailed routing repairs antennas and
reroutes the nets of the router's markers in up to four rounds. The flow's
extraction writes a copy of the SPEF for each corner, scaled as the
sign-off run scales its own. The top then has a repair stage on its
extracted wires (`make bsc_top-eco`: drivers sized up for slew and load,
the clock tree tuned, sizing for setup and hold buffers, then incremental
routing) and a clock trim stage on the repaired layout's extracted wires
(`make bsc_top-trim`: delay cells taken out of or added to each SRAM's
clock, repair, incremental routing). The top's run to GDS took 32 minutes
on 8 threads, 21 of them in detailed routing.

## State

- The RTL is frozen at `ed63f24`. All nine bench runs pass, at two lanes and
  at one; mutants and coverage pass.
- Both levels are signed off (SIGNOFF PASS): the tile built at `d9adf6a`,
  the top built at `1e4d95b`. Every check of the project's own passes on
  both.
- The top's clock tree has a branch for each strip of the floorplan, and
  each clock gate a copy in every further strip that holds some of its
  registers, so that no tree spans an SRAM row or a tile. After routing it
  is tuned on the extracted wires, and the SRAM clocks are trimmed on the
  repaired layout's wires (run record "Top clock tuning after routing, and
  the tiles' pin rows"). The register spread at the slow corner, 0.497 ns,
  leaves 0.10 ns to its limit.
- The top's global routes differ widely from session to session (setup
  from -6.5 to +0.01 ns after repair on the last three layouts), because
  the channel between the two north element SRAMs is full; the flow takes
  the best of three sessions.
