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

![Top level routed by the current flow, three shorts short of clean: beam SRAMs along the north edge, the pointing engine in the strip below them, element SRAMs above and below the 2 x 2 tile array, control logic in the west strip](runs/bsc_top_route_estimates.png)

The design is **not signed off**. The tile `bsc_tile` passes a whole sign-off
run (SIGNOFF PASS). The top level's last sign-off run, on the layout built at
commit `4a4f4d9`, is SIGNOFF OPEN: clock skew, the SRAMs' early clock,
setup, hold, slew and capacitance miss after routing, and the layout deck
finds Metal4 spacing misses. The current flow builds a different top (a
200 um engine strip, wire estimates fitted to the top's extraction, buffers
at the gaps of the north SRAM row, a grid via stack without the Metal4
misses); its detailed route leaves three shorts and an antenna violation and so gives no
final database yet. Every miss stands in `signoff/pending` with its figure
and cause.

The RTL is frozen at commit `ed63f24`. A later RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

Tile figures come from the sign-off run of the tile built at commit
`d9adf6a` (recorded in runs/signoff.csv). The tile was not rebuilt since:
its RTL is unchanged, and the later changes to the shared flow scripts add
reports and settings that only the top uses, which was read but not run on
the tile. Top sign-off figures come from the sign-off run and the project's
own checks on the top built at commit `4a4f4d9`. Figures marked "current
flow" come from the top routed by the flow at commit `7c19780`, extracted
by the flow and scaled per corner as the sign-off run scales its SPEFs (on
the layout of `4a4f4d9` that reading gave the sign-off run's slack
exactly); no sign-off run was made on it. Timing is with extracted
parasitics, propagated clocks and 5% OCV, setup at the slow corner (1.08 V,
125 C, maximum RC) and hold at every corner. The run records in runs/ give
the details.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 7.52 ns, met at the slow corner | tile: setup slack +0.750 ns; top: -2.04 ns (140 endpoints); current flow: -0.09 ns | sign-off runs; run records "Top detailed route, GDS and first sign-off run" and "Top wire estimates and the north SRAM row" |
| hold | met at every corner | tile: +0.067 ns; top: -0.47 ns slow, -0.25 ns fast; current flow: -0.47 ns slow, no repair after routing | sign-off runs; flow extraction |
| fabric clock | 20 ns | top: `hclk` group setup +8.22 ns (slow), hold +0.06 ns (fast) | OpenSTA in OpenROAD on the top's sign-off parasitics |
| flat timing across the hierarchy | met | fails: setup -2.04 ns, hold -0.47 ns; stall paths +1.60 ns to the tiles' clock gates, -0.16 ns to the element SRAM `A_MEN`, -1.40 ns to the top's own clock gates; epoch broadcast +3.75 ns setup, +0.39 ns hold | `make flat-timing` |
| core clock skew | 0.6 ns across both levels | 1.274 ns slow, 0.669 ns fast; tile alone 0.115 ns; current flow: the top's own registers 1.147 ns slow, 0.543 ns fast | `make clock-skew`; flow extraction |
| SRAM clock offset | 1.0 ns ahead of the registers | 0.47 to 1.18 ns at the slow corner | `make clock-skew` |
| strobe to first word | at most 16 cycles | 11 | bench run `workload` |
| full regeneration | 256 cycles | 256 | bench run `workload` |
| weight lanes a tile | 1 to 2, planned 2 | 2 | run record "Tile synthesis" |
| cells | about 16,000 a tile, 13,000 at the top (estimates) | 8,414 a tile and 8,050 at the top after synthesis | sign-off runs (size) |
| tile outline | 1.5:1, 58% starting utilization | 499.20 x 332.64 um (166,054 um2), 58.0% | run record "Tile placement"; floorplan check |
| channels between tiles | at most 50 um | 50 um | floorplan check on the routed top |
| die | about 2.1 x 1.85 mm (estimate) | layout of `4a4f4d9`: 1829.28 x 1375.92 um (2,516,943 um2); current flow: 1829.28 x 1477.98 um (2,703,639 um2), with the engine strip at 200 um | floorplan log; run record "Top wire estimates and the north SRAM row" |
| routing layers | tile Metal1 to Metal4, top Metal1 to Metal5 | tile on Metal2 to Metal4, top on Metal2 to Metal5; the router reports no violation at either level | sign-off runs |
| layout rules and LVS | clean | tile: DRC and LVS clean; top (`4a4f4d9`): LVS clean, the kit's deck finds 553 Metal4 spacing misses (M4.b), whose cause the grid now avoids; current flow: the router leaves three shorts on one net and one antenna violation | sign-off runs; route log |
| static IR drop | 1.5% a level, 3% in all | tile: 0.075%; top: 0.13% (VDD), fed over its TopMetal1 pins | sign-off runs |
| power | | tile: 4.36 mW in the workload run; top: 32.6 mW with the four tiles, in the same run, without glitch power | sign-off runs |
| scan | full scan, chains within one clock | top: 2 chains (91 `hclk`, 2,178 `clk` flip-flops), tiles 177 and 176; the flush passes through all chains of both levels | `make scan-flush` |
| reset | no control output unknown after reset | passes on the RTL and on the routed top netlist | `make reset-x` |
| coverage | 90% of lines and branches | 99.7% and 98.9% | CI |
| port budgets | lanes 4.9 ns, modem 3.4 ns, AHB 8 ns | in the top's SDC; the tile's own budgets pass at its sign-off | sign-off runs |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF OPEN (`4a4f4d9`), no final database in the current flow | sign-off runs; signoff/pending |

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
routes globally in three sessions, each of which routes every net afresh:
two that repair and a last one that reports. The flow's extraction writes a
copy of the SPEF for each corner, scaled as the sign-off run scales its
own. A repair stage after detailed routing (`make LEVEL-eco`, sizing and
hold buffers on the extracted wires, then incremental routing) runs for a
level that has a `flow/LEVEL/eco.tcl`; no level has one at present (run
record "Top wire estimates and the north SRAM row").

## State

- The RTL is frozen at `ed63f24`. All nine bench runs pass, at two lanes and
  at one; mutants and coverage pass.
- The tile is signed off.
- The top's last sign-off run (layout of `4a4f4d9`) fails on timing, the
  clock tree, electrical limits and the layout deck, as listed above and in
  `signoff/pending`. The current flow removes the causes found in that run
  for the layout deck (via names shared with the tile) and for most of the
  setup miss (wire estimates, the engine split across the north SRAM row),
  and routes the top to -0.09 ns of setup, but its detailed route ends with
  three shorts between `host_elem_rdata[102]` and a VSS Metal5 strap over
  tile 1 and one antenna violation, so `make bsc_top-finish` stops at the
  route stage.
- Not done yet: a clean detailed route of the current top, clock balance on
  routed wires (the registers lie 1.15 ns apart), hold repair after routing
  (`make LEVEL-eco` is written and was run once, run record "Top wire
  estimates and the north SRAM row"), and a sign-off run of that top. The
  top's hand-off views (`make bsc_top-handoff`) describe a design that is
  not signed off.
