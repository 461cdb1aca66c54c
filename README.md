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

![Top level of release 1.4 with its metal fill (blue): beam SRAMs along the north edge, the pointing engine in the strip below them, element SRAMs above and below the 2 x 2 tile array with a 129 um channel between the north ones, control logic in the west strip](runs/bsc_top_release_1.4.png)

Both levels are signed off (SIGNOFF PASS) on their filled databases and
GDS, and every check of the project's own passes: the fill check, the scan
flush, the four-state reset simulation, the reset skew simulation, the
stage and floorplan checks, flat
timing and clock skew across the hierarchy on the filled parasitics, flat
timing on the sign-off runs' parasitics without fill, the tile under the
top's metal, and the read-back of the hand-off views. The figures below
come from the clean build of both levels in the release 1.4 sign-off run
of commit `89345da` and its sign-off runs (run record "Release 1.4 sign-off
run"), unless a row names another run. The releases, each named by its
commit, are listed under "Releases".

The RTL was last changed at commits `8681746` and `71a2458`, which repair
the defects R3-1 to R3-7 of the design review. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Timing is with extracted parasitics, propagated clocks and 5% OCV. Setup is
at the slow corner (1.08 V, 125 C, extracted capacitance x 1.12) and hold at
every corner. The sign-off runs extract the databases without their fill
(see "Releases"), so each timing row gives the flow's extraction with the
fill grounded beside them. Power and IR drop are at the typical corner from the workload
bench run, and rest on the tiles' abstracts and the kit's SRAM models, so
they are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 7.52 ns, met at the slow corner | with the fill: tile +0.578 ns, top +0.126 ns; sign-off runs without it: tile +0.757 ns, top +0.174 ns | hand-off read-back; sign-off runs |
| hold | met at every corner | with the fill: tile +0.087 ns (fast); top +0.193 ns (slow), +0.105 ns (typical), +0.045 ns (fast). Without it: tile +0.075 ns; top +0.175, +0.104 and +0.041 ns | hand-off read-back; sign-off runs |
| fabric clock | 20 ns | top: the worst path of group `hclk` in the functional mode, setup +8.32 ns (slow), hold +0.045 ns (fast), both at bus slave registers | the top's sign-off timing reports (`setup.rpt`, `hold.rpt`) |
| flat timing across the hierarchy | met | with the fill: setup +0.126 ns (slow), hold +0.193 ns (slow) and +0.045 ns (fast); every clock gate enable of both levels +0.691 ns (slow). Stall paths at the slow corner: +3.28 ns to the tiles' clock gates, +1.43 ns into the feeders, +2.25 ns to the element SRAM `A_MEN`, +1.38 ns to the top's own clock gates, +0.553 ns to any endpoint. Epoch broadcast +4.06 ns setup (slow), +0.46 ns hold (fast). Without the fill: setup +0.174 ns, hold +0.041 ns (fast) | `make flat-timing`, `make flat-timing-unfilled` |
| backpressure | no word lost, duplicated or mixed across a swap | passes: 12,288 words checked a lane, 966 to 1,593 cycles with ready low a lane, longest 200; 2 swaps, both with a stalled pass beside them; fails on a planted dropped, repeated or mixed word | bench run `backpressure`, run record "Backpressure run with lane and swap counts" |
| core clock skew | 0.6 ns across both levels | 0.319 ns at the slow corner, 0.140 ns at the fast corner, with the fill | `make clock-skew` |
| SRAM clock offset | 1.0 ns ahead of the registers | 0.986 to 1.049 ns at the slow corner (window 0.85 to 1.15 ns), with the fill | `make clock-skew` |
| clock insertion | from the clock plan (specification, section "Clock plan"; picture of the top's clock nets in runs/bsc_top_clock_1.4.png) | tile 0.937 ns (slow), 0.387 ns (fast), with 57 clock buffers and 11 delay cells; the top's own registers 2.039 ns (slow), 0.851 ns (fast), with 532 delay cells at the tree stage and 1,045 cells in its `clk` network | sign-off runs; run records "Clock trees from a latency budget" and "Release 1.4 sign-off run" |
| strobe to first word | at most 16 cycles | 11 | bench run `workload` |
| full regeneration | 256 cycles | 256 | bench run `workload` |
| weight lanes a tile | 1 to 2, planned 2 | 2 | run record "Tile synthesis" |
| cells | limits 17,000 a tile and 16,500 at the top, twice the trial synthesis; the requirements estimate 16,000 and 13,000 | synthesized 8,414 a tile and 7,918 at the top; placed without fill 9,181 a tile and 14,704 at the top, 51,428 on the die. The function is complete at about half the estimate, and the placed count adds the clock tree, buffers, tie cells and the top's antenna diodes (specification, section "Size") | sign-off runs (size) |
| tile outline | 1.5:1, 58% starting utilization | 499.20 x 332.64 um (166,054 um2, goal 166,100), 58.0% | floorplan check; sign-off run (goals) |
| die | at most 2,704,000 um2 at RTL freeze | 1829.28 x 1477.98 um (2,703,639 um2) | sign-off run (goals) |
| channels between tiles | at most 50 um | 50 um | floorplan check on the routed top |
| routing layers | tile Metal1 to Metal4, top Metal1 to Metal5 | tile on Metal2 to Metal4, top on Metal2 to Metal5; the router reports no violation at either level | sign-off runs |
| layout rules and LVS | clean | DRC and LVS clean at both levels with the fill in (the top with the tiles and SRAMs as black boxes) | sign-off runs |
| antennas | the kit's rule | the kit's deck and the sign-off run pass at both levels; a stricter copy of the deck, which credits a diffusion only where it joins at the layer being checked, gives no marker on the tile and 16 markers on four gates of the top, at ratios of 200.7 and 201.0 against 200 | sign-off runs; both decks run by hand on the top's GDS of release 1.4 and on the tile's of release 1.3, which release 1.4 repeats byte for byte |
| density | the kit's rules | met on every layer that a level owns (tile Metal1 to Metal4 36.3 to 48.4%, top Metal1 to Metal5 41.0 to 48.8% with windows from 35.6%, TopMetal1 32%, Activ 36.7 to 38.4%); TopMetal2 is left to the chip | `make NAME-density` |
| fill | in the timing | one fill list in the database and the GDS alike, checked by `make NAME-fill-check`; kept back from the clock tree and the worst paths; the final SPEFs take it as grounded metal (tile +11.2%, top +10.4% capacitance) | run record "Fill in the timing" |
| metal above the tiles | | the top's metal over `u_tile0` costs it 0.092 ns of setup and at most 0.030 ns on a port path (`stall`), under a tenth of its margin; port hold changes by at most 0.0044 ns (slow) and 0.0009 ns (fast) | `make tile-under-top`, run record "Tile timing under the top's metal" |
| static IR drop | 1.5% a level, 3% in all | tile: 0.050%; top: 0.14% (1.67 mV), fed over its TopMetal1 pins (estimates) | sign-off runs |
| power | | tile: 2.95 mW, of which the clock network 0.94 mW; top: 23.2 mW with the four tiles and SRAMs, of which its own clock network 4.80 mW; in the workload run, without glitch power (estimates) | sign-off runs, `make clock-power` |
| scan | full scan, chains within one clock | top: 2 chains (91 `hclk`, 2,138 `clk` flip-flops), tiles 177 and 176; the flush passes through all chains of both levels | `make scan-flush` |
| reset | no control output unknown after reset | passes on the RTL and on the routed top netlist | `make reset-x` |
| reset skew | no access lost, duplicated or performed without a request, and SRAM contents kept, whichever cycle a reset falls in | passes: a fabric reset with each handshake flip-flop's clear 300 ps late, a core reset 0.3 or 1.0 ns late at the bus slave, and `rst_n` 1.0 ns before every `clk` edge of an element write, a beam write and a pass move no SRAM input between edges; the RTL of release 1.3 fails all three | `make reset-skew` (RTL only) |
| coverage | 90% of lines and branches | 99.7% and 99.0% | sign-off run (coverage) |
| port budgets | lanes 4.9 ns, modem 3.4 ns, AHB 8 ns | in the top's SDC, timed by its sign-off run; the tile's own budgets pass at its sign-off | sign-off runs |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make signoff`, with the fill in the GDS, DEF and SPEF; read back on the hand-off files alone, no slack is negative, and read back on the sign-off runs' extraction, each gives the sign-off slack to 0.000001 ns at both levels; the abstracts carry antenna areas on every signal pin; each timing model is 0.002 ns pessimistic against the filled netlist at every port, in both modes at each corner | `make handoff`, run records "Hand-off timing models with on-chip variation" and "Hand-off timing models in shift mode" |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | sign-off runs |

Both levels' sign-off figures are those of runs/signoff.csv, which the
sign-off runs record with `--record` and then compare every run against.

## Releases

Each release is named by its commit. A release is the commit whose own
`make signoff THREADS=8`, from a fresh clone and an empty build folder,
passes at both levels with every check of the project's own and builds and
checks the hand-off views. It contains the RTL of both levels, the
testbench and its reference model, the constraints by mode, the flow from
synthesis to GDS with its repair, clock tuning, fill and hand-off stages,
the sign-off configuration and locked limits, the documents and the run
records. No view, database or log is committed. An older release is rebuilt
by checking out its commit.

| release | commit | sign-off run | what changed | open |
|---|---|---|---|---|
| 1.0 | `09467cc` | run record "Release 1.0 sign-off run": SIGNOFF PASS at both levels, 14 passed, 0 failed, 48 minutes | first release | as listed in that commit's README |
| 1.1 | `8b04811` | run record "Release 1.1 sign-off run": SIGNOFF PASS at both levels, 18 passed, 0 failed, 47 minutes | the top signed off on the tile views of each corner; the top's antenna repair counts the SRAM inputs' own metal; antenna areas in both abstracts; timing models with on-chip variation margins, checked port by port; metal and Activ fill of both levels with a density table; the clock tuning sizes launch paths; `make signoff` runs the stage check on the final databases | as listed in that commit's README |
| 1.2 | `3c01530` | run record "Release 1.2 sign-off run": SIGNOFF PASS at both levels, 20 passed, 0 failed, 72 minutes | the fill in the final databases and the final SPEFs, kept back from the clock tree and the worst paths; both levels closed with it; the top's Metal5 fill kept off the tiles' sensitive wires (`make tile-under-top`); hand-off views from the filled layouts, with timing models margined in shift mode too; fill check and flat timing without fill | as listed in that commit's README |
| 1.3 | `a09d877` | run record "Release 1.3 sign-off run": SIGNOFF PASS at both levels, 22 passed, 0 failed, 63 minutes | both clock trees built from a latency budget (specification, section "Clock plan"): tile insertion 1.649 to 0.937 ns, the top's registers 2.714 to 2.022 ns at the tree stage with 1,967 to 488 delay cells; the top's setup with the fill +0.004 to +0.394 ns; clock power 2.31 to 0.94 mW (tile) and 10.63 to 4.52 mW (top), total 34.9 to 23.2 mW; the repair stages' extraction annotates every clock pin; `make clock-power` and `make clock-picture` | as listed in that commit's README |
| 1.4 | `89345da` | run record "Release 1.4 sign-off run": SIGNOFF PASS at both levels, 23 passed, 0 failed, 68 minutes | the RTL repairs R3-1 to R3-7 of the design review: the bus handshake's reset crossings, the SRAM controls' reset, the beam SRAM wait under frequent strobes, the order of same-cycle handover events, the search-number wrap and the `STATUS` ready and busy bits; the top laid out again by the same flow (setup with the fill +0.394 to +0.126 ns), the tile unchanged; the reset skew simulation (`make reset-skew`) and the bench runs `beam_status` and `event_order` | below |

These stay open:

- The sign-off runs do not see the fill. Their extraction (OpenRCX on
  `final.odb`) passes over the database's fill shapes, and reads fill only
  as special wiring of a supply net, a form that fails their own placement
  check (DPL-0010, cells under Metal2 fill) and their check of the GDS
  against the database. This stands in `signoff/pending` as
  `fill-extraction`, a fault of the command. The flow's extraction with the
  fill grounded stands in for the timing figures: the hand-off read-back
  holds every mode and corner of both levels to a non-negative slack on it,
  and flat timing and the skew check read it. Grounded fill bounds setup,
  and the sign-off runs' extraction without fill bounds hold from the other
  side. Floating fill was not extracted. The row was tried again at
  releases 1.3 and 1.4: the tile's sign-off extraction still gives 36.67 pF
  at the typical corner against 40.77 pF with the fill grounded.
- The clock trees are balanced at the tree stage on placement estimates,
  and the tuning after routing only adds delay, so a leaf that routing makes
  late stays late. The top's register spread is 0.319 ns at the slow
  corner. The clock pin was not moved. The top's tree took 532 delay cells
  at the tree stage, against 488 at release 1.3.
- The top has +0.126 ns of setup with the fill (release 1.3: +0.394 ns), on
  the host read path from `read_select` into `u_core_regs.ack_rdata`. Its
  repair on global routes aims at +0.3 ns, and the repair after routing
  only sizes cells, so the path loses its margin between the global routes
  and the filled wires.
- The top's metal over the tiles was measured on `u_tile0` only. The tile
  views leave that metal out.
- `decks.density` is left out of both sign-off configurations, because the
  kit's density rules fail on the layers left to the level above (the
  tile's Metal5 to TopMetal2, the top's TopMetal2). The project's density
  report covers every layer, but it does not gate. The tile's Metal2 is 1.3
  points over its minimum.
- The tile views that the top's flow and sign-off run read carry no
  on-chip variation in their check arcs, as the raw timing models do, and
  the top times them in shift mode too. Flat timing, which times the tiles'
  netlists, covers the paths into the tiles at the slow and fast corners.
- The margined models need a timer that honours `when` conditions on the
  reset pins' arcs, and were margined at the hand-off SDC's loads.
- The top's global-route sessions end at +0.08 to +0.31 ns after their
  repair to +0.3 ns, and the flow takes the best of three.
- The tile's hold repair aims at 0.10 ns, which took 122 hold buffers more
  than 0.05 ns, for its input paths to the epoch registers.
- The antenna margin of 5% was chosen from one measured difference between
  the kit's deck and OpenROAD's checker (0.25%), not from a survey of nets.
- The stricter copy of the antenna deck flags four gates of the release
  1.4 top at two places, at ratios of 200.7 and 201.0 against 200 (release
  1.3: four gates at 200.2 to 206.8; release 1.2: none). The kit's own deck
  and the sign-off run pass, and no repair was made.
- The top's DRC and LVS treat the tiles and SRAMs as black boxes. No ATPG
  was run, and the SRAM arrays have no test.
- The reset skew simulation runs on the RTL without delays. It skews one
  handshake flip-flop's clear at a time and the core reset against the
  acknowledge at the bus slave, and checks that SRAM inputs change only at
  `clk` edges. It models no metastability, and the repaired RTL clears no
  handshake flip-flop asynchronously, so its fabric scenario has nothing to
  skew there. The timing of the SRAM inputs after a reset edge rests on
  the static timing of their registers. Two margins rest on reasoning
  alone: the fall of the request toggle at a fabric reset reaches the
  sequencer one `clk` edge after the link synchronizer stops it, which
  covers wire skew but not skew together with a late-resolving first
  stage; and `ack_toggle` and the SRAM control registers sample flip-flops
  that `rst_n` clears at once, where either outcome of a metastable edge
  was judged valid.
- Two mutants survive without a test: a carry-save majority bit of the
  tile's phase tree (lane 1, level 7), which no boundary record reaches, and
  the output stage of the fabric reset synchronizer without its reset,
  which changes only `hreadyout` while `hresetn` is low. A few other
  survivors are judged equivalent by reasoning, not by proof (verification
  plan, section "Mutation check").
- A host access now takes one `clk` cycle more, because the core toggles
  its acknowledge one edge after it holds the response.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bsc_pkg.sv` holds `LANES` |
| `tb/` | the self-checking testbench `bsc_tb` and `run_bench.sh` |
| `model/` | the reference model of the specification and the generator of `tests/cases/` |
| `tests/cases/` | generated tables and command scripts of the bench runs |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stage scripts; `common/` is shared, `bsc_tile/` and `bsc_top/` hold each level's floorplan, pins, power grid and placement settings, `handoff.mk` the hand-off views |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `scripts/` | the floorplan checks, the scan flush, reset, flat timing and skew checks, the hand-off read-back, and the CI and sign-off scripts |
| `doc/` | the specification with its floorplan and clocking, the interface, the verification plan, the design review and the integration guide (reStructuredText) |
| `runs/` | the table of runs, the record of each deciding run, the recorded sign-off figures (`signoff.csv`) and the layout pictures |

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
tile (`tb/run_bench.sh --lanes 1`), the reset skew simulation of the RTL
(`make reset-skew`), the backpressure run with a planted
dropped word, which must fail, the flow of both levels through placement
with the floorplan checks (`make check`) and the stage check (`make
check-stage`: unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supply pins), and `signoff run --early` on each
placed database. It ends with a line `N passed, N failed`. On a clean
checkout with an empty home folder, `.ci/run` took 602 s (10 minutes) at
commit `949c5c8`, 672 s at the release commit `09467cc` and 508 s at the
release commit `8b04811`, each beside a sign-off run, 519 s at the release commit `3c01530` and 435 s at the release commit `a09d877`: 13 passed, 0 failed. At the release commit `89345da` it took 629 s, beside a sign-off run: 14 passed, 0 failed.

The sign-off of the block is:

    make signoff

It builds both levels from the sources to GDS (the tile first, since the
top reads its views), runs `signoff run` on `signoff/bsc_tile.toml` and then
on `signoff/bsc_top.toml`, each in both modes at every corner, then the
project's own checks: the scan flush through every chain of both levels, the
four-state reset simulation of the RTL and of the routed top netlist, the
reset skew simulation of the RTL, flat
timing and clock skew across the hierarchy, the clock networks' power and
a picture of each level's clock nets, and the floorplan checks of both
routed levels (tile outline and utilization, channels between the tiles,
SRAM rows, lane pin order on the east edge). It ends with the hand-off views
of both levels. Only SIGNOFF PASS from the `signoff` command signs a level
off. The own checks stand beside it. From an empty build folder on 8
threads it took 49 minutes at commit `8412107`, 19 of them in the top's
detailed routing and 11 in the top's sign-off run, and 72 minutes at the
release commit `3c01530`, with the fill stages of each level,
63 minutes at the release commit `a09d877` and 68 minutes at the release
commit `89345da`.

Other targets are listed by `make help`. The main ones:

    make bsc_tile-place          tile: synthesis, floorplan, placement
    make bsc_tile-finish         tile: clock tree, routing, fill, final database and GDS
    make bsc_top-finish          top: the same on the tile's views
    make handoff                 hand-off views of both levels, read back beside the sign-off runs
    make NAME-fill-check         the final database and GDS against the level's fill list
    make flat-timing-unfilled    flat timing on the sign-off runs' extraction, without the fill
    make tile-under-top          one tile extracted and timed under the top's metal
    make check LEVEL=bsc_top     floorplan targets of a level (DATABASE=file for another stage)
    make scan-flush LEVEL=...    scan flush of a level's final netlist
    make flat-timing             flat timing of both levels, each corner in its own session
    make clock-skew              register skew and SRAM clock offset across both levels
    make clock-power             clock network power of both levels from their sign-off runs
    make clock-picture           the clock nets of each level over its floorplan
    tb/run_bench.sh              the bench runs outside signoff (--fault drop|repeat|mix plants a lane fault)

Each stage saves a database under `build/LEVEL/` and is redone only when the
content of an input or a setting changes. Runs repeat exactly at a fixed
thread count. The top estimates its wires with per-layer values fitted to
its own extraction (`flow/bsc_top/rc.tcl`), buffers every net that crosses
the north element SRAM row at the gap it is routed through, and routes
globally in three sessions, each of which routes every net afresh and
repairs setup to +0.3 ns; the best session goes on to detailed routing
(`flow/common/pick_session.tcl`). Both clock trees are built by hand from
the specification's clock plan (`flow/common/clock_build.tcl`,
`flow/bsc_tile/cts.tcl`, `flow/bsc_top/clock_tree.tcl`), with the tree
builder left only the top's tile branch and `hclk`. Detailed routing repairs antennas and
reroutes the nets of the router's markers in up to six rounds. The flow's
extraction writes a copy of the SPEF for each corner, scaled as the
sign-off run scales its own. The top then has a repair stage on its
extracted wires (`make bsc_top-eco`: drivers sized up for slew and load,
the clock tree tuned, sizing for setup and hold buffers, then incremental
routing) and a clock trim stage on the repaired layout's extracted wires
(`make bsc_top-trim`: delay cells taken out of or added to each SRAM's
clock, repair, incremental routing). Both stages extract their layout with the fill that
it would get. Each level's fill stage fills its routed GDS once at the
rules' spacing, extracts and times it, and fills again with the fill kept
back from the clock tree and the worst paths. The final stage writes that
fill list into the database and the GDS alike and extracts with the fill
taken as grounded metal.

## Hand-off

`make handoff` (and the last steps of `make signoff`) writes, for each
level, under `build/handoff/LEVEL/`: the GDS, the LEF abstract, Liberty at
the slow, typical and fast corners, the final netlist and DEF, the SPEF of
each sign-off corner and a stand-alone SDC for each mode at each corner,
with the port reference resolved to numbers. The tile's abstract covers all
of its metal, Metal1 to Metal4. The top's abstract has its signal pins on
their edges and layers, its supply pins on TopMetal1 and nothing on
TopMetal2. Both abstracts carry the antenna areas of every signal pin,
each timing model carries margins for on-chip variation, and the GDS is
the filled one. The views are built from the finished databases and are not
committed. The integration guide (doc/integration.rst) describes them, the
pins, supplies, clocks, port budgets, resets, scan and SRAMs, and what was
and was not checked.
