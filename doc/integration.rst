Ponoka-BSC integration guide
============================

``bsc_top`` is delivered as a hardened block of 1829.28 x 1477.98 um on IHP
SG13G2. It holds four instances of the hardened tile ``bsc_tile``
(499.20 x 332.64 um) and six 256x64 SRAMs, runs from one 1.2 V supply
(``VDD``, ``VSS``) and two asynchronous clocks, routes its signals on Metal2
to Metal5 and brings its supply straps out on TopMetal1. TopMetal2 is left to
the chip. You place the top as one macro and connect only its own ports.

The tile is delivered with the top because the top's netlist and parasitics
stop at the tile boundary. You need the tile's netlist and parasitics to time
the block flat and for any check that looks inside a tile. Its pins are all
connected inside the top.

Both levels are signed off (SIGNOFF PASS). Every figure below names its
source. Most come from the top built by the flow of commit ``90d38ba``, its
sign-off run and the project's own checks on that build (run record "Top
global-route sessions and the north SRAM row", section "Blocks inside the
core"). That build uses the tile built at commit ``d9adf6a`` unchanged (its
database is byte for byte the same file), so the tile's figures come from
that tile and its sign-off run. Figures that rest on an abstract view or on
a typical-only model are marked as estimates.

Views
-----

``make signoff`` builds the tile from its sources to GDS, then the top on the
tile's views, runs ``signoff run`` on each level in both modes at every
corner, then the project's own checks, and last writes and checks the
hand-off views of both levels under ``build/handoff/LEVEL/``. ``make
handoff`` repeats that last step alone, and ``make bsc_tile-handoff`` or
``make bsc_top-handoff`` does it for one level. The file names are those
that ``flow/handoff.mk`` gives them. Each timing model is written in a
session of its own, with one corner loaded.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - corners and modes
   * - layout (GDS)
     - The whole layout. The top's GDS contains the tile's and the SRAMs'
       layouts.
     - 
   * - abstract (LEF)
     - Outline, pins and obstructions (below)
     - 
   * - timing model (Liberty)
     - Extracted timing model of the level against its built clock tree,
       from the functional constraints and that corner's SPEF, without port
       drivers. The top's model is built on the tile's timing models
       (estimate, see "Timing model margins" below).
     - slow, typ, fast
   * - netlist (Verilog)
     - Final gate-level netlist. The top instantiates ``bsc_tile`` as a
       module and the SRAM as the kit's macro.
     - 
   * - placed and routed design (DEF)
     - As routed
     - 
   * - parasitics (SPEF)
     - Extracted wires of the level alone, one file for each sign-off corner
     - slow, typ, fast
   * - constraints (SDC)
     - Stand-alone constraints, with the port reference resolved to numbers
       for the corner
     - ``func`` and ``shift``, each at slow, typ and fast

.. list-table:: Sign-off corners
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM view
     - wires
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal extraction, capacitance x 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal extraction
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit's fast SRAM view)
     - nominal extraction, capacitance x 0.88

Setup is signed off at the slow corner and hold at every corner, with
propagated clocks and 5% derates on cells and nets, early and late. The
kit's extraction rules are nominal only, so the slow and fast parasitics are
the nominal capacitance scaled as shown. Every slow and fast timing figure in
this guide rests on that scaling.

To time the block flat, read the tile's netlist and the top's, link
``bsc_top``, read the top's SPEF and then the tile's SPEF into each
``u_tileN`` by its path. Read the top's SPEF first. Read after the tiles', it
replaces the whole network of every net that crosses a tile pin.

Hand-off checks
~~~~~~~~~~~~~~~

``make handoff`` passes only if every view agrees with the level's sign-off
run:

* The GDS is the file that the sign-off run judged (the same SHA-256), and
  each SPEF matches the sign-off run's own extraction of its corner in every
  line but the date.
* Each SDC is written from the committed constraints on the final layout,
  with that corner's libraries and SPEF. Before the port reference is
  resolved to numbers, the constraints as the timer holds them must equal
  the sign-off run's ``effective.sdc`` of that mode and corner.
* Each mode and corner is read back in a clean OpenSTA session on the
  hand-off netlist, SPEF and SDC alone. Its worst setup and hold slack must
  lie within 0.001 ns of the sign-off run's for the tile and within
  0.010 ns for the top. The top's session times each tile on the tile's
  hand-off models.
* The abstract must carry every pin of the DEF, each signal pin with the
  DEF's shapes on one layer at one edge and each supply pin on the level's
  supply layer alone. Its pins and obstructions must cover all of the
  layout's metal, and the layers left to the level above must hold nothing.
* Each timing model is timed at the ports under its corner's functional SDC,
  and every port's slack must lie within 0.3 ns of the netlist's (section
  "Timing model margins").

Source: the hand-off checks of ``flow/handoff.mk`` on the tile built at
``d9adf6a``, and the same steps on the top built by the flow of commit
``90d38ba``, run for this guide on that build's files. Every check passed at
both levels.

.. list-table:: Readback against the sign-off runs, largest slack difference over the three corners (ns)
   :header-rows: 1

   * - level, mode
     - setup
     - hold
   * - tile, ``func``
     - 0.000000
     - 0.000001
   * - tile, ``shift``
     - 0.000001
     - 0.000001
   * - top, ``func``
     - 0.000000
     - 0.000000
   * - top, ``shift``
     - 0.007132 (slow), 0.003571 (fast)
     - 0.000000

Only the top's shift mode differs by more than rounding, by 7.1 ps at the
slow corner and 3.6 ps at the fast one. The tile's hand-off models are
written on each corner's own SPEF, whereas the top's own flow and its
sign-off run read tile views written on the nominal SPEF at every corner. At
the typical corner the two are the same file, and the readback matches.

Timing model margins
~~~~~~~~~~~~~~~~~~~~

The timing models leave the 5% on-chip variation out of their setup and
hold check arcs. ``write_timing_model`` drops the derates, and a cell delay
derate, such as the one in the hand-off SDC, scales the model's delay arcs
but not its check arcs. Timed on the model, the top's inputs therefore come
out optimistic, by up to 0.17 ns for setup and 0.22 ns for hold at the slow
corner (``lane0_ready`` +0.171 ns, ``modem_qual_valid`` +0.220 ns).
Clock-to-output arcs come out 0.03 to 0.06 ns pessimistic for setup over
the three corners, and 0.02 to 0.04 ns optimistic for hold. Time the top's
netlist with the hand-off SPEF and SDC of each corner wherever these
margins matter, or take them off the model's slack.

Source: the model check of the hand-off steps on the top built by the flow
of commit ``90d38ba`` and on the tile built at ``d9adf6a`` (section
"Hand-off checks"). A positive figure means that the model shows more slack
than the netlist.

.. list-table:: Model slack less netlist slack, slow corner (ns)
   :header-rows: 1

   * - ports
     - setup
     - hold
   * - ``modem_*`` (in)
     - +0.161 to +0.164
     - +0.217 to +0.220
   * - ``lane*_ready`` (in)
     - +0.149 to +0.171
     - +0.200 to +0.212
   * - ``scan_in`` (in)
     - +0.067 to +0.151
     - +0.093 to +0.201
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready`` (in)
     - +0.011 to +0.060
     - +0.070 to +0.101
   * - ``lane*_data``, ``lane*_valid`` (out)
     - -0.060 to -0.035
     - +0.032 to +0.043
   * - ``hreadyout``, ``hresp``, ``hrdata`` (out)
     - -0.058 to -0.052
     - +0.038 to +0.042
   * - ``scan_out`` (out)
     - -0.067 to -0.005
     - -0.003 to +0.047

At the typical and fast corners every input margin is smaller, at most
+0.107 and +0.075 ns for setup and +0.133 and +0.086 ns for hold. The
tile's models show the same pattern at the tile's inputs, by up to 0.093 ns
for setup and 0.158 ns for hold at the slow corner. Flat timing, which
times the tile's netlist, covers the paths into the tiles at the slow and
fast corners (section "What was checked").

Abstracts
~~~~~~~~~

Three abstracts exist, and only two are handed off.

.. list-table::
   :header-rows: 1

   * - abstract
     - obstructions
     - use
   * - tile, hand-off
     - Metal1 to Metal4, from x = 4.655 to 491.185 um over the full height
     - Any tool of yours that needs the tile as a block. It covers all the
       tile's metal.
   * - tile, the top's own variant (``build/bsc_top/tile/bsc_tile.lef``,
       written by ``flow/bsc_top/tile_views.tcl``)
     - Metal1 to Metal3 only
     - The top's flow alone. Its global router reads a block's Metal4
       obstruction as blocking Metal5 too, where the top's signals cross the
       tiles. The top's floorplan puts the Metal4 blockage back as an
       obstruction of its own over each tile (``flow/bsc_top.mk``,
       ``flow/bsc_top/floorplan.tcl``).
   * - top, hand-off
     - Metal1 to TopMetal1 over the whole outline
     - Your die. Only TopMetal2 is free over the block.

Neither hand-off abstract carries antenna areas (``ANTENNAGATEAREA``,
``ANTENNADIFFAREA``), so your router cannot check antennas at the block's
pins. Run the kit's antenna deck on the die's GDS.

Outline and pins
----------------

The tables of this section were read from the final databases (the tile
built at ``d9adf6a``, the top built by the flow of commit ``90d38ba``). They
give pin centres in um from the level's lower-left corner. Every signal pin
is 0.20 um wide along the edge and 0.72 um deep, at the edge.

.. list-table:: Outlines
   :header-rows: 1

   * - 
     - ``bsc_tile``
     - ``bsc_top``
   * - outline (um)
     - 499.20 x 332.64
     - 1829.28 x 1477.98
   * - core (um)
     - 11.04, 7.56 to 488.16, 325.08
     - 10.08, 11.34 to 1819.20, 1466.64
   * - ports
     - 192 signals, ``VDD``, ``VSS``
     - 264 signals, ``VDD``, ``VSS``
   * - pin edges
     - north and south only
     - all four
   * - signal pin layers
     - Metal2
     - Metal2 (north, south), Metal3 (east, west)

.. list-table:: Blocks inside ``bsc_top`` (um)
   :header-rows: 1

   * - instance
     - orientation
     - lower left
     - upper right
   * - ``u_beam_a.u_mem``, ``u_beam_b.u_mem``
     - R0
     - 120.48, 1347.86 and 1034.40, 1347.86
     - 904.96, 1466.64 and 1818.88, 1466.64
   * - ``u_elem0.u_mem``, ``u_elem1.u_mem``
     - R0
     - 120.48, 1025.40 and 1034.40, 1025.40
     - 904.96, 1144.18 and 1818.88, 1144.18
   * - ``u_tile0``, ``u_tile1``
     - R0
     - 445.44, 562.76 and 994.56, 562.76
     - 944.64, 895.40 and 1493.76, 895.40
   * - ``u_tile3``, ``u_tile2``
     - MX
     - 445.44, 180.12 and 994.56, 180.12
     - 944.64, 512.76 and 1493.76, 512.76
   * - ``u_elem3.u_mem``, ``u_elem2.u_mem``
     - MX
     - 160.32, 11.34 and 994.56, 11.34
     - 944.80, 130.12 and 1779.04, 130.12

The two north rows stand apart, with 129.44 um between ``u_elem0`` and
``u_elem1``, and their west SRAMs start 110.40 um from the core's west
edge. Every block lies inside the core.

Top pins
~~~~~~~~

Pins are listed in order along each edge, west to east on the north and
south edges and south to north on the east and west edges. Each bus is placed
in bit order, bit 0 at the lower coordinate.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - pins in order
     - centres (um)
   * - north, Metal2
     - ``modem_frame``, ``modem_qual_valid``, ``modem_qual_beam``,
       ``modem_qual_level[7:0]``, ``modem_handover_req``
     - x = 20.16, 27.36, 34.56, 41.76 to 93.12, 100.32
   * - west, Metal3
     - ``hrdata[31:0]``, ``hresp``, ``hreadyout``
     - y = 377.58 to 518.70, 523.32, 527.94
   * - west, Metal3
     - ``hclk``, ``hresetn``
     - y = 533.82, 541.80
   * - west, Metal3
     - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``,
       ``haddr[15:0]``, ``hwdata[31:0]``
     - y = 547.68, 552.30 to 556.50, 560.70, 565.32 to 574.14, 578.34,
       582.54 to 648.06, 652.68 to 787.92
   * - east, Metal3
     - lane 3: ``lane3_data[31:0]``, ``lane3_valid``, ``lane3_ready``
     - y = 133.98 to 173.46, 174.72, 175.98
   * - east, Metal3
     - lane 2, in the same order
     - y = 186.06 to 240.66, 242.34, 244.02
   * - east, Metal3
     - lane 1, in the same order
     - y = 831.60 to 885.78, 887.46, 889.56
   * - east, Metal3
     - lane 0, in the same order
     - y = 899.22 to 1013.88, 1017.66, 1021.44
   * - south, Metal2
     - ``scan_en``, ``test_mode``, ``scan_in[9:0]``
     - x = 949.92, 951.36, 952.80 to 965.76
   * - south, Metal2
     - ``clk``, ``rst_n``
     - x = 967.68, 971.52
   * - south, Metal2
     - ``scan_out[9:0]``
     - x = 973.44 to 989.76

Lane 0 is the northmost lane and lane 3 the southmost. Lanes 0 and 3 sit
between their tile and the SRAM row beyond it. Lanes 1 and 2 lie level with
the outer edges of tiles 1 and 2, where those tiles' lane words leave them.
The south pins lie in the 49.76 um gap between ``u_elem3`` and ``u_elem2``,
where the clock enters.

Tile pins
~~~~~~~~~

The tile has no pin on its east or west edge. Its positions are in the
tile's own (R0) frame. In the top, tiles 2 and 3 are mirrored (MX), so every
tile's south edge faces the channel between the tile rows.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - pins in order
     - centres, x (um)
   * - north, Metal2
     - ``rec_valid``, ``rec_data[63:0]``
     - 20.16, 24.48 to 299.52
   * - north, Metal2
     - ``wt_valid``, ``wt_data[31:0]``
     - 379.20, 383.04 to 489.12
   * - south, Metal2
     - ``bc_load``, ``bc_serving``, ``bc_tag[2:0]``, ``bc_gain_a[7:0]``,
       ``bc_gain_b[7:0]``, ``bc_u_a[15:0]``, ``bc_v_a[15:0]``,
       ``bc_u_b[15:0]``, ``bc_v_b[15:0]``
     - 20.16, 22.56, 24.96 to 29.76, 32.64 to 49.92, 52.32 to 70.08,
       72.48 to 109.92, 112.32 to 149.76, 152.16 to 189.60, 192.00 to 229.44
   * - south, Metal2
     - ``clk``
     - 249.60
   * - south, Metal2
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[1:0]``,
       ``scan_out[1:0]``
     - 264.48, 272.16, 279.36, 287.04 to 294.72, 301.92 to 309.60
   * - south, Metal2
     - ``stall``
     - 484.32

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - 
     - ``bsc_tile``
     - ``bsc_top``
   * - signal layers
     - Metal2 to Metal4
     - Metal2 to Metal5. Over a tile only Metal5, and not within two
       global-routing rows (14.4 um) of the tile's north and south edges.
   * - wire length by layer (um)
     - Metal2 76,886, Metal3 126,137, Metal4 31,789
     - Metal2 407,894, Metal3 689,279, Metal4 220,705, Metal5 458,962
   * - supply layers
     - Metal1, Metal4
     - Metal1, Metal5, TopMetal1
   * - free for the level above
     - Metal5 and up
     - TopMetal2

Wire lengths come from the sign-off runs. Metal1 carries no signal wire at
either level.

Supplies and power grid
-----------------------

Both levels have one supply domain, ``VDD`` at 1.2 V and ``VSS``. The tile's
supply pins are its Metal4 straps, which the top crosses with Metal5 straps
and stacks up to TopMetal1. The top's supply pins are its TopMetal1 straps,
which run north to south over the full height. You connect your grid to them
from TopMetal2 through TopVia2. The sign-off IR analysis fed each net at all
of its pin shapes as an ideal supply, so your grid is expected to hold every
strap at the supply. The pins and straps below were read from the final
databases.

.. list-table:: Supply pins (um)
   :header-rows: 1

   * - level
     - net
     - shapes
     - width, pitch
     - strap centres, x
   * - ``bsc_tile``
     - ``VDD``
     - 6 Metal4 straps, full height
     - 2.2, 75.6
     - 62.44 to 440.44
   * - ``bsc_tile``
     - ``VSS``
     - 7 Metal4 straps, full height
     - 2.2, 75.6
     - 24.64 to 478.24
   * - ``bsc_top``
     - ``VDD``
     - 24 TopMetal1 straps, full height
     - 2.2, 75.6
     - 61.48 to 1800.28
   * - ``bsc_top``
     - ``VSS``
     - 24 TopMetal1 straps, full height
     - 2.2, 75.6
     - 23.68 to 1762.48
   * - ``bsc_top``
     - ``VSS``
     - 4 shorter TopMetal1 segments, also pins
     - 2.2
     - 961.52 (three segments, level with the south SRAM row and each tile
       row) and 1793.72 (one segment, level with the south SRAM row)

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - ``bsc_tile``
     - ``bsc_top``
   * - Metal1
     - rails of 0.44 um along the rows
     - the same
   * - Metal4
     - vertical straps, 2.2 um wide at 75.6 um pitch, the supply pins
     - the SRAMs' own supply bars and the tiles' straps
   * - Metal5
     - 
     - horizontal straps of 2.0 um, at 20 um pitch over the SRAMs and 40 um
       pitch over the tiles
   * - TopMetal1
     - 
     - vertical straps, 2.2 um wide at 75.6 um pitch, the supply pins,
       reached from Metal1 by stacked vias
   * - TopMetal2
     - 
     - unused, left to the chip

Static IR drop
~~~~~~~~~~~~~~

The budget is 3% of 1.2 V (36 mV) on each rail for the whole die, and each
level's sign-off run holds its own level to 1.5%. The figures are static
drops at the typical corner's power from the workload run, with ideal
supplies at each level's pins (estimates). The top's run counts each tile as
one load of 4.358 mW (the tile's own run's power), seen through the tile's
abstract, so the drop inside a tile is only in the tile's figure. Adding the
two worst drops is conservative, because the top's worst points lie south of
the tiles.

Source: the sign-off runs of the tile built at ``d9adf6a`` and of the top
built by the flow of commit ``90d38ba``.

.. list-table::
   :header-rows: 1

   * - 
     - ``VDD`` (mV)
     - ``VDD`` (%)
     - ``VSS`` (mV)
     - ``VSS`` (%)
   * - ``bsc_tile``
     - 0.901
     - 0.075
     - 0.781
     - 0.065
   * - ``bsc_top``, to the tile pins
     - 2.39
     - 0.199
     - 3.62
     - 0.302
   * - both levels, added
     - 3.29
     - 0.274
     - 4.40
     - 0.367
   * - left for the die
     - 32.71
     - 2.73
     - 31.60
     - 2.63

The top's worst points are ``u_clk_srams`` (``VSS``, at 971.00, 162.84 um)
and ``u_clk_strip_west`` (``VDD``, at 964.76, 165.87 um), both buffers of
the clock tree just north of the south pins.

The power that this drop comes from is 35.8 mW for the top with its four
tiles (4.36 mW each), in the workload bench run at the typical corner,
without glitch power (estimate). Of this, 11.6 mW is in the clock network.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, ``func``
     - period, ``shift``
     - domain
   * - ``clk``
     - south, x = 967.68 um
     - 7.52 ns (133 MHz)
     - 40 ns
     - every unit except the bus side of the AHB-Lite slave, the tiles
       included
   * - ``hclk``
     - west, y = 533.82 um
     - 20 ns
     - 40 ns
     - the bus side of the AHB-Lite slave

The two clocks are asynchronous in both modes and need no phase relation.
Every crossing passes a two-stage synchronizer or is held stable until its
toggle has been seen (*Ponoka-BSC specification*, section "Clocks, resets
and modes"). The functional constraints bound each crossing to one ``clk``
period (7.52 ns), the shift constraints to 20 ns, and both leave out hold
between the clocks. Clock
uncertainty is 0.225 ns for setup and 0.05 ns for hold.

Insertion delay
~~~~~~~~~~~~~~~

The top's ``clk`` tree drives its own registers and clock gates by a branch
for each strip of the floorplan, each tile's clock pin at the end of a delay
chain, and each SRAM clock pin 1.0 ns ahead of the registers (section
"SRAMs"). The tile pins are driven early by the tile's own insertion, so the
tiles' registers land among the top's. All arrivals are in ns, counted from
the level's clock pin with the pin driven by ``sg13g2_buf_4`` as the
constraints drive it, and midway between the early and the late arrival.

Sources: the slow and fast figures of the registers of both levels, the
tiles and the SRAMs come from the clock skew check (``make clock-skew``) on
the top built by the flow of commit ``90d38ba``. The typical figures and the
tile clock roots were measured for this guide with the same script
(``scripts/clock_skew.tcl``) on the same netlists and the typical parasitics
of the two sign-off runs. The top's own registers and the tile alone come
from the sign-off runs.

.. list-table:: ``clk``
   :header-rows: 1

   * - arrival (ns)
     - slow
     - typ
     - fast
   * - top's own registers (2,175), mean
     - 2.849
     - 1.804
     - 1.222
   * - registers of both levels (3,587), earliest
     - 2.674
     - 1.654
     - 1.092
   * - registers of both levels, mean
     - 2.794
     - 1.764
     - 1.194
   * - registers of both levels, latest
     - 3.182
     - 2.002
     - 1.341
   * - spread (limit 0.6)
     - 0.508
     - 0.349
     - 0.249
   * - tiles' registers in the top (4 x 353)
     - 2.674 to 2.798
     - 1.677 to 1.758
     - 1.127 to 1.202
   * - tile clock roots in the top (input of ``u_tileN/clkbuf_0_clk``)
     - 1.147 to 1.153
     - 0.722 to 0.727
     - 0.486 to 0.490
   * - tile alone, its 353 registers from its own ``clk`` pin, mean
     - 1.649
     - 1.033
     - 0.696
   * - SRAM clock pins
     - 1.741 to 1.852
     - 1.028 to 1.140
     - 0.636 to 0.751

.. list-table:: ``hclk``, 91 registers
   :header-rows: 1

   * - arrival (ns)
     - slow
     - typ
     - fast
   * - mean
     - 0.896
     - 0.561
     - 0.377
   * - spread
     - 0.123
     - 0.077
     - 0.052

Clock slew at the register clock pins, at the typical corner, is at most
88.0 ps in the top and 47.8 ps in the tile (limit 150 ps, sign-off runs).

Port reference
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the level's own registers.
The constraints ask the sign-off command's procedure ``at_mean_arrival`` for
the register nearest that mean at every corner and set each port delay with
``-reference_pin`` on its clock pin. In the top's sign-off run the tiles and
SRAMs are macros, so the mean is that of the top's own registers. The table
gives the register that each corner's reference resolves to.

Source: the sign-off runs of the tile built at ``d9adf6a`` and of the top
built by the flow of commit ``90d38ba``, and the arrivals of the clock skew
script (section "Insertion delay").

.. list-table::
   :header-rows: 1

   * - level, clock
     - corner
     - reference register
     - arrival (ns)
   * - top, ``clk``
     - slow
     - ``u_pointing_engine.capture_a[36]_reg``
     - 2.849
   * - top, ``clk``
     - typ
     - ``u_pointing_engine.acc_high[17]_reg``
     - 1.804
   * - top, ``clk``
     - fast
     - ``u_pointing_engine.u_multiplier.a_q[3]_reg``
     - 1.222
   * - top, ``hclk``
     - slow, typ, fast
     - ``u_ahb_slave.req_wdata[9]_reg``
     - 0.915, 0.573, 0.385
   * - tile, ``clk``
     - slow
     - ``g_pack.word_pack[11]_reg``
     - 1.649
   * - tile, ``clk``
     - typ
     - ``g_lane[0].u_weight.level[0]_reg``
     - 1.033
   * - tile, ``clk``
     - fast
     - ``wt_data[21]_reg``
     - 0.696

The top's registers on port paths lie within 0.159 ns of the ``clk`` mean
and 0.089 ns of the ``hclk`` mean at the slow corner (limits 0.5 and 0.6 ns).

If you time the die against the top's Liberty model, the model carries the
insertion delay and you need no adjustment for it, but its check arcs need
the margins of section "Timing model margins". If you time a die register
against the budgets below, the budgets hold as written when that register's
clock arrives at the time ``clk`` reaches the top's pin plus the reference
arrival above (2.849 ns at the slow corner). Any difference comes out of the
budget or adds to it.

The project's flat timing reads the same constraints in one session with
both levels, so its reference is taken from the registers of both levels. On
the top built by the flow of commit ``90d38ba`` it resolves to
``u_pointing_engine.u_multiplier.partial[0][17]_reg`` at 2.793 ns at the
slow corner and ``u_feeder2.rec_data[32]_reg`` at 1.193 ns at the fast
corner, 0.056 and 0.029 ns earlier than the sign-off run's reference
(measured for this guide with the clock skew script).

Port budgets
------------

A budget is the part of the period that lies outside the block. For an input
it is the latest arrival after the reference edge, and for an output the time
before the next reference edge by which the output must be valid. The minimum
of every budget is 0 ns, so an input must not change before the reference edge
and an output changes no earlier than it. Every input is driven by
``sg13g2_buf_4`` and every output loaded with 20 fF, and each port that
switches meets a buffer inside the block. The locked limits of the
specification are in ``signoff/bsc_top.limits.toml``, and
``signoff/bsc_top.toml`` adds the scan ports.

Source: ``constraints/bsc_top/func.sdc`` and ``shift.sdc``. The slacks are
those of the top built by the flow of commit ``90d38ba``, timed port by port
for this guide on its hand-off netlist, SPEF and SDC with the tile views
that its sign-off run read, which give the sign-off run's worst slacks at
both corners.

.. list-table:: ``bsc_top``, functional mode
   :header-rows: 1

   * - ports
     - clock
     - budget (ns)
     - worst setup slack, slow (ns)
     - worst hold slack, fast (ns)
   * - ``lane*_data``, ``lane*_valid`` (out)
     - ``clk``
     - 4.9
     - +0.949
     - +0.116
   * - ``lane*_ready`` (in)
     - ``clk``
     - 4.9
     - +0.383
     - +0.247
   * - ``modem_*`` (in)
     - ``clk``
     - 3.4
     - +2.089
     - +0.280
   * - ``scan_in[9:1]`` (in)
     - ``clk``
     - 2.0
     - +3.005
     - +0.322
   * - ``scan_out[9:1]`` (out)
     - ``clk``
     - 2.0
     - +2.836
     - +0.374
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready`` (in)
     - ``hclk``
     - 8.0
     - +10.423
     - +0.094
   * - ``hreadyout``, ``hresp``, ``hrdata`` (out)
     - ``hclk``
     - 8.0
     - +10.824
     - +0.171
   * - ``scan_in[0]`` (in), ``scan_out[0]`` (out)
     - ``hclk``
     - 10.0
     - +8.225, +8.497
     - +0.338, +0.387
   * - ``rst_n``, ``hresetn``
     - none
     - ``set_max_delay`` 4.0 from the pin, no hold
     - +2.711 (recovery at ``u_core_reset``)
     - 

In shift mode every port has 20.0 ns, half the 40 ns period, against its own
clock, and the resets are bounded by 10.0 ns. ``scan_en`` and ``test_mode``
are constants in both modes (section "Scan").

The lane outputs come straight from flip-flops and ``lane*_ready`` goes
straight into one (``stall_q``). ``hrdata`` is defined only in the last cycle
of an OKAY read (*Ponoka-BSC interface*, sections "Lane port timing" and
"AHB-Lite access").

The tile's budgets were set so that a flat path between a register of the
top and one of the tile adds up to one period. The tile's sign-off run met
them, and flat timing passes on the paths that cross the tile pins. You meet
these pins only through the top.

Source: ``constraints/bsc_tile/func.sdc``.

.. list-table:: ``bsc_tile``, functional mode
   :header-rows: 1

   * - ports
     - budget (ns)
   * - ``rec_valid``, ``rec_data`` (in)
     - 3.8
   * - ``bc_*``, ``stall`` (in)
     - 4.0
   * - ``wt_valid``, ``wt_data`` (out)
     - 3.8
   * - ``scan_in``, ``scan_out``
     - 3.76
   * - ``rst_n``
     - ``set_max_delay`` 2.0 from the pin, no hold

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low and asserted asynchronously, so you can drive them from any
source. Each is released through a two-stage synchronizer in its own
domain, in the top and again in each tile for ``rst_n``, and a domain's
reset ends at the second edge of its own clock after its pin rises. Each
reset must stay low for at least 8 ``hclk`` periods (160 ns), which covers
the bus slave's detection of a core reset and the synchronizers behind it.
The minimum counts clock edges, so keep both clocks running while a reset is
low. The constraints give the reset pins no clocked budget and bound only
the wires inside the block (section "Port budgets").

Either reset can be asserted alone. A core reset alone abandons a running pass
and engine run and keeps the SRAM contents. The slave then answers every
access with ERROR until the second ``hclk`` edge after the core's reset ends.
A fabric reset alone returns the slave to idle and leaves the core, its passes
and tables untouched. The full effects are listed in *Ponoka-BSC
specification*, section "Clocks, resets and modes".

The bus master must start no transfer before the second ``hclk`` edge after
``hresetn`` rises. Until that edge the slave holds ``hreadyout`` high
without taking a transfer. An access while the core domain is in reset ends
with a two-cycle ERROR response and has no effect (*Ponoka-BSC interface*,
section "AHB-Lite access").

In ``test_mode`` the synchronizers are bypassed, and the reset pins drive
every flip-flop's clear directly. Hold both resets high while you shift.

Scan
----

Every flip-flop of both levels is a scan flip-flop on a chain, and no chain
mixes the clocks. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``.

Source: the scan flush check (``make scan-flush``) on the final netlists of
both levels, run on the top built by the flow of commit ``90d38ba`` and its
tile.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - path
   * - 0
     - ``hclk``
     - 91
     - the top's AHB-Lite slave
   * - 1
     - ``clk``
     - 2,175
     - the rest of the top
   * - 2, 3
     - ``clk``
     - 177, 176
     - tile 0's chains 0 and 1
   * - 4, 5
     - ``clk``
     - 177, 176
     - tile 1
   * - 6, 7
     - ``clk``
     - 177, 176
     - tile 2
   * - 8, 9
     - ``clk``
     - 177, 176
     - tile 3

The longest chain has 2,175 flip-flops, so a load or an unload at the
signed-off shift period of 40 ns (25 MHz) takes 87.0 us. The flush check
shifts a random pattern through all ten chains and sees each output repeat
its input after exactly the traced length.

.. list-table::
   :header-rows: 1

   * - pin
     - functional mode
     - shift mode
     - effect at 1
   * - ``scan_en``
     - 0
     - 1
     - selects the scan input of every flip-flop and enables every clock
       gate (the test input of each ``sg13g2_slgcp_1``)
   * - ``test_mode``
     - 0
     - 1
     - bypasses the reset synchronizers

Both pins are held as constants in each signed-off mode, so nothing times
their transitions. ``scan_en`` reaches every flip-flop of both clocks through
a buffer tree of about 2 ns (``constraints/bsc_top/flow.sdc``), so let it
settle before a capture cycle. ``scan_out`` is defined only in shift mode.

In shift mode the sign-off runs give setup slack of +6.324 ns (top) and
+8.907 ns (tile) at the slow corner, and hold slack of +0.051 ns and
+0.067 ns at the fast corner. The top's worst hold slack in shift mode is
+0.033 ns, at the slow corner.

SRAMs
-----

All six SRAMs are the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist``
(784.48 x 118.78 um), reached through the wrapper ``sram_256x64``, which ties
off every BIST input.

.. list-table::
   :header-rows: 1

   * - pin
     - tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR[7:0]``, ``A_BIST_DIN[63:0]``, ``A_BIST_BM[63:0]``
     - 0
   * - ``A_DLY``
     - 1
   * - ``A_BM[63:0]``
     - all ones

No memory test reaches the arrays. The scan chains cover the flip-flops
around each SRAM but not its bit cells or periphery, and no BIST pin leaves
the block. The only way in is the bus. Every entry of the six SRAMs can be
written and read as two 32-bit halves at the table addresses (*Ponoka-BSC
interface*, sections "Register map" and "Table access"). No memory test of
that kind was written or run.

Each SRAM clock is built 1.0 ns ahead of the mean arrival at the registers of
both levels, because the SRAM inputs need up to 1.02 ns of hold at the slow
corner. The window of 0.85 to 1.15 ns is judged at the slow corner. At the
faster corners the offset shrinks with the cell delays, and hold at the SRAM
pins is judged by timing there.

Source: the clock skew check on the top built by the flow of commit
``90d38ba`` (slow, fast) and the same script at the typical corner for this
guide.

.. list-table:: SRAM clock ahead of the register mean (ns)
   :header-rows: 1

   * - instance
     - slow
     - typ
     - fast
   * - ``u_beam_a.u_mem``
     - 0.942
     - 0.624
     - 0.453
   * - ``u_beam_b.u_mem``
     - 0.985
     - 0.639
     - 0.448
   * - ``u_elem0.u_mem``
     - 0.978
     - 0.634
     - 0.443
   * - ``u_elem1.u_mem``
     - 1.035
     - 0.672
     - 0.468
   * - ``u_elem2.u_mem``
     - 1.039
     - 0.711
     - 0.524
   * - ``u_elem3.u_mem``
     - 1.053
     - 0.737
     - 0.558

What was checked
----------------

Source: the sign-off runs of the tile built at ``d9adf6a`` (29 checks
passed) and of the top built by the flow of commit ``90d38ba`` (30 checks
passed), and the project's own checks on that build, except the four-state
reset simulation of the RTL, which is from ``make signoff`` at ``f189e62``
on the same RTL. The kit's antenna deck was run on the top's GDS for this
guide, and on the tile's GDS it is from the run record "Top clock tuning
after routing, and the tiles' pin rows".

.. list-table::
   :header-rows: 1

   * - check
     - ``bsc_tile``
     - ``bsc_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, ``func``, slow
     - +0.750 ns
     - +0.071 ns, tiles by their timing models (estimate)
   * - hold, ``func``
     - +0.067 ns (fast)
     - +0.033 ns (slow) and +0.051 ns (fast), tiles by their timing models
       (estimate)
   * - flat timing of both levels (``make flat-timing``)
     - 
     - setup +0.071 ns and hold +0.033 ns (slow), setup +1.639 ns and hold
       +0.051 ns (fast)
   * - clock skew of both levels (``make clock-skew``)
     - 
     - passes at slow and fast (above)
   * - DRC, KLayout deck of the kit (862 rules)
     - 0 markers
     - 0 markers, tiles and SRAMs as black boxes
   * - LVS
     - clean (16,313 instances, 9,480 nets, 194 ports)
     - clean with tiles and SRAMs as black boxes (89,797 instances, 16,858
       nets, 266 ports)
   * - antennas, ``check_antennas`` on the database
     - 0 nets
     - 0 nets. The tile inputs were not checked, for want of antenna areas
       in the tile's abstract.
   * - antennas, the kit's deck on the GDS (``run_drc.py --antenna_only``)
     - no violation
     - no violation
   * - supply grid (nets, pins, connection, feed)
     - passes
     - passes
   * - static IR drop
     - 0.075% (estimate)
     - 0.302% (estimate)
   * - equivalence and gate-level simulation
     - pass, with ``scan_en`` = 0
     - pass, with ``scan_en`` = 0 and ``test_mode`` = 0
   * - scan flush (``make scan-flush``)
     - passes, 2 chains
     - passes, 10 chains
   * - four-state reset simulation (``make reset-x``)
     - 
     - passes on the routed netlist and on the RTL
   * - floorplan checks
     - pass
     - pass

These were not checked, or not in full:

* Metal fill. The flow places standard-cell filler (``sg13g2_fill_1`` to
  ``sg13g2_fill_8``) but inserts no metal fill at either level, and neither
  GDS holds fill shapes. The DRC runs did not check density. Fill that you
  add inside the block's outline changes its parasitics, which none of the
  timing figures here include.
* Inside the tiles and SRAMs at the top. The top's DRC and LVS treat the
  tiles and the SRAMs as black boxes. The tile passed both in its own run,
  and the SRAM is the kit's macro, checked by neither run.
* Antennas under a stricter deck. A copy of the kit's antenna deck that
  credits only an antenna diode joining the gate's net at the layer being
  checked was run on the top's GDS outside the sign-off run (run record
  "Stricter antenna deck on the top's GDS", section "Released layout"). It
  gives 20 markers on two gates, all of rule Ant.b on Metal3, Metal4,
  Metal5, TopMetal1 and TopMetal2. The gate inside ``u_elem2`` behind
  ``A_ADDR[6]`` (``net3339``) reaches a cumulative ratio of 245.9 after
  Metal3 and 247.5 from Metal4 up, against 200. The gate of ``_09996_`` on
  ``host_elem_rdata[105]``, in the channel between tiles 0 and 1, reaches
  200.2. Neither was repaired. OpenROAD's checker, and with it the flow's
  antenna repair, leaves out the SRAM pins' internal partial metal area
  (``ANTENNAPARTIALMETALAREA`` in the kit's LEF), so the flow does not see
  the first gate. No run of the stricter deck on the tile's GDS is
  recorded.
* The top's timing models against flat timing. The hand-off checks hold each
  model to the top's netlist at its ports, with the tiles on their models
  (section "Hand-off checks"). The top's sign-off run times each tile by the
  timing models of the top's own flow, which were written from the tile's
  nominal extraction at every corner. Flat timing, with both levels' corner
  parasitics, covers the paths inside the tiles at the slow and fast corners
  only.
* Power integrity beyond static drop. Dynamic drop was not analysed, and
  electromigration was not judged.
* Crosstalk. No timing run analyses it.
* Test. No ATPG was run and no fault coverage is known. Capture cycles and
  the transitions of ``scan_en`` and ``test_mode`` were not timed. The SRAM
  arrays have no test.
