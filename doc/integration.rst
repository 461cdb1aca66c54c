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

Both levels are signed off (SIGNOFF PASS) on their filled databases and
GDS. Every figure below names its source. Most figures of the top, and
those of both levels together, come from the release 1.4 build of commit
``89345da``, its sign-off runs and the project's own checks on that build.
The tile's sources and flow are those of release 1.3, and its build is
byte-identical to that of the release 1.3 sign-off run of commit
``a09d877``, from which its figures come (run records "Release 1.3 sign-off
run" and "Clock trees from a latency budget"). Figures of earlier builds say
so.
Figures that rest on an abstract view or on a timing model of the tile are
marked as estimates.

Views
-----

``make signoff`` builds the tile from its sources to its filled database and
GDS, then builds the top on the tile's views the same way. It runs ``signoff
run`` on each level's filled database and GDS in both modes at every corner,
then the project's own checks, and last writes and checks the hand-off views
of both levels under ``build/handoff/LEVEL/``. ``make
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
     - The whole layout with its metal and Activ fill (section "Fill and
       density"). The top's GDS contains the filled tile's and the SRAMs'
       layouts.
     - 
   * - abstract (LEF)
     - Outline, pins with their antenna data, and obstructions (below)
     - 
   * - timing model (Liberty)
     - Extracted timing model of the level against its built clock tree,
       from the functional constraints and that corner's SPEF, without port
       drivers, with margins for on-chip variation (see "Timing model
       margins" below). The top's model is built on the flow's tile views.
     - slow, typ, fast
   * - netlist (Verilog)
     - Final gate-level netlist. The top instantiates ``bsc_tile`` as a
       module and the SRAM as the kit's macro.
     - 
   * - placed and routed design (DEF)
     - As routed, with the metal fill in its ``FILLS`` section
     - 
   * - parasitics (SPEF)
     - Extracted wires of the level alone, with its metal fill taken as
       grounded metal, one file for each sign-off corner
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
this guide rests on that scaling. The top's flow and its sign-off run time
each tile on a timing view written on the tile's SPEF of the same corner
(``build/bsc_top/tile/bsc_tile_CORNER.lib``). These views equal the tile's
hand-off models before margins.

To time the block flat, read the tile's netlist and the top's, link
``bsc_top``, read the top's SPEF and then the tile's SPEF into each
``u_tileN`` by its path. Read the top's SPEF first. Read after the tiles', it
replaces the whole network of every net that crosses a tile pin.

Hand-off checks
~~~~~~~~~~~~~~~

``make handoff`` passes only if every view agrees with the level's sign-off
run:

* The GDS is the filled GDS that the sign-off run judged (the same
  SHA-256). Each SPEF holds the same nets as the sign-off run's own
  extraction of its corner and more capacitance, since the sign-off run does
  not see the fill (section "Fill in the timing").
* Each SDC is written from the committed constraints on the final layout,
  with that corner's libraries and SPEF. Written on the sign-off run's
  extraction, before the port reference is resolved to numbers, the
  constraints as the timer holds them must equal the sign-off run's
  ``effective.sdc`` of that mode and corner. With the fill, the register
  nearest the mean clock arrival, which the reference names, can be another.
* Each mode and corner is read back in a clean OpenSTA session on the
  hand-off netlist, SPEF and SDC alone, and its worst setup and hold slack
  must not be negative. It is read back once more on the sign-off run's own
  extraction, with an SDC written on that extraction, and there its worst
  setup and hold slack must lie within 0.001 ns of the sign-off run's. The top's
  session times each tile on the flow's tile views, which must equal the
  tile's timing models before margins.
* The abstract must carry every pin of the DEF, each signal pin with the
  DEF's shapes on one layer at one edge and each supply pin on the level's
  supply layer alone. Its pins and obstructions must cover all of the
  filled layout's metal, and the layers left to the level above must hold
  nothing.
* Every signal pin of the abstract must carry ``ANTENNAMODEL OXIDE1``,
  ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on its own layer and partial
  metal at least as large as its pin shape. OpenROAD must read the abstract
  after the technology LEF with no warning or error and keep every antenna
  figure as written.
* Each timing model is timed at the ports under its corner's SDC of each
  mode.
  At every timed port, the model's setup and hold slack must lie between
  0.10 ns below the netlist's and the netlist's own.

Source: ``make handoff`` at the end of ``make signoff`` on the release 1.4
build, after the sign-off runs of both levels
(``build/handoff/LEVEL_timing.txt``, ``LEVEL_lef.txt`` and
``LEVEL_ports.txt``). Every check passed at both
levels. The filled read-back gives the figures of section "Fill in the
timing".

.. list-table:: Readback on the sign-off runs' extraction against the sign-off runs, largest slack difference over the three corners (ns)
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
     - 0.000001
   * - top, ``shift``
     - 0.000000
     - 0.000001

Source: ``build/handoff/bsc_tile_timing.txt`` and ``bsc_top_timing.txt``.
Every difference is rounding. The top's sign-off run and its read-back time
the tiles on the same views, written on each corner's own SPEF.

Timing model margins
~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` leaves the 5% on-chip variation out of the tables it
writes. The hand-off flow therefore times each model and the netlist at
every port under the hand-off SDC of each mode and corner, and moves the
model's tables until every port's worst setup and hold slack on the model is
0.002 ns below the netlist's. Inputs take the margin on their setup and hold
constraints. Outputs take it on their clock-to-output delays. The edge that
sets an output's setup slack is moved for setup, and the other edge for
hold. A table that serves both modes takes the larger of the two modes'
moves. The comment at the head of each model lists what was added to every
port.

One model of each corner serves both modes. It is written under the
functional and the shift SDC, and the two are joined. In test mode the
reset inputs (``rst_n`` at both levels, ``hresetn`` at the top) bypass their
synchronizers, so their arcs differ between the modes by 0.29 to 1.64 ns.
These pins carry an arc for each mode under a ``when`` condition. Every
other pin has one set of arcs for both modes.

.. list-table:: Conditions of the reset arcs
   :header-rows: 1

   * - arcs
     - ``when``
     - disabled where
   * - functional
     - ``!scan_en | !test_mode``
     - ``scan_en`` and ``test_mode`` are both 1
   * - shift
     - ``scan_en | test_mode``
     - ``scan_en`` and ``test_mode`` are both 0

Hold ``scan_en`` and ``test_mode`` by case analysis in each mode, as the
hand-off SDCs do. If you leave them open, or your timer ignores ``when``
conditions, both arcs apply. Shift mode is then unchanged, but the reset
inputs become pessimistic in the functional mode. On the models of
release 1.2 this was 0.634 ns at the tile's ``rst_n`` and 2.507 ns at the
top's, at the slow corner; it was not measured again.

.. list-table:: Margins added at the slow corner (ns)
   :header-rows: 1

   * - tables
     - tile
     - top
   * - input setup constraints
     - +0.014 to +0.977
     - +0.000 to +2.030
   * - input hold constraints
     - +0.043 to +0.111
     - +0.074 to +0.202
   * - clock-to-output rise and fall delays
     - -0.063 to -0.048
     - -0.057 to -0.028

Source: the heads of ``build/handoff/LEVEL/LEVEL_slow.lib`` and
``build/handoff/LEVEL_ports.txt``, written by ``make handoff`` on the
release 1.4 build (method in run records "Hand-off timing models with
on-chip variation" and "Hand-off timing models in shift mode"). At every
timed port of both levels, in both modes and at every corner, the model's
setup and hold slack lies 0.001991 to 0.002459 ns below the netlist's. At
the typical and fast corners the margins are smaller, for example +0.026 to
+0.075 ns on the top's input hold constraints at the fast corner.

The largest input margins are on the reset inputs, which are budgeted with
``set_max_delay -ignore_clock_latency``. At the slow corner the tile's
``rst_n`` takes +0.977 ns in the functional mode and +0.948 ns in shift
mode, and the top's +2.030 and +1.376 ns. If you budget them against the
clock instead, the model is pessimistic there by about the clock insertion
delay. The margins hold for the hand-off SDC's loads, transitions and
budgets. Time the netlist with the hand-off SPEF and SDC if you use others.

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
       tile's metal, its fill included.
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

Antenna data
~~~~~~~~~~~~

Every signal pin of both hand-off abstracts carries its antenna areas in
LEF 5.8, with ``ANTENNAMODEL OXIDE1`` as in the kit's own abstracts, so your
router can check antennas at the block's pins. ``VDD`` and ``VSS`` carry
none.

.. list-table::
   :header-rows: 1

   * - statement
     - value
   * - ``ANTENNAGATEAREA`` (pin layer)
     - Gate area of every input on the pin's net inside the block, summed
   * - ``ANTENNADIFFAREA`` (pin layer)
     - Diffusion on the net, that is antenna diodes and, for an output, its
       driver
   * - ``ANTENNAPARTIALMETALAREA`` (each metal layer)
     - The net's own metal on that layer inside the block, pin shape
       included, plus the internal metal of SRAM and tile pins on the net
   * - ``ANTENNAPARTIALCUTAREA`` (each via layer)
     - The net's via cuts on that layer

The cell figures are the kit's own. At the top, a net that enters a tile
includes the tile's hand-off figures. A pin with no gate or no diffusion
behind it carries an area of 0. This includes the unused tile inputs
``rec_data[63:58]`` and the top's ``htrans[0]``. Scan pins carry the same
data as every other pin. Every connected input meets one cell at the
block's edge, a buffer or a hold delay cell, so its gate area is 0.1092 to
0.3146 um2, except the clock pins ``clk`` and ``hclk`` at 1.4508 um2. Every
output shows the diffusion of its driver, 0.7086 um2, and no pin of either
level reaches an antenna diode. Partial metal ranges from 0.144 um2 (the pin
shape alone) to 60.3279 um2 on the tile and 33.8477 um2 on the top.

The gate area is one total for the whole net, given on the pin's layer. A
router that takes it at every layer treats a gate that joins the net only
at a higher layer as joined from the start. No ``ANTENNAMAXAREACAR`` is
given, so your router cannot add the ratios already built up inside the
block.

Source: ``build/handoff/LEVEL_antenna.txt`` and ``LEVEL_lef.txt``, written
by ``make handoff`` on the tile built at ``d9adf6a`` and the top built by
the flow of commit ``8b04811`` (method in run record "Antenna areas in
the hand-off abstracts").

Outline and pins
----------------

The tables of this section and of its subsections "Top pins" and "Tile
pins" were read with OpenROAD from the final databases
``build/bsc_tile/final.odb`` of the release 1.3 build and
``build/bsc_top/final.odb`` of the release 1.4 build. The outlines
and core areas are the blocks' die and core areas, the blocks are the
instances of block masters, and the pins are the block terminals' pin
shapes. They give pin centres in um from the level's lower-left corner.
Every signal pin is 0.20 um wide along the edge and 0.72 um deep, at the
edge.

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
     - Metal2 75,207, Metal3 120,743, Metal4 29,695
     - Metal2 393,539, Metal3 651,219, Metal4 226,628, Metal5 410,307
   * - supply layers
     - Metal1, Metal4
     - Metal1, Metal5, TopMetal1
   * - free for the level above
     - Metal5 and up
     - TopMetal2

Wire lengths come from the sign-off runs of the filled layouts in the
release 1.4 build. Metal1
carries no signal wire at either level. The fill on these layers is
described in section "Fill and density".

Fill and density
----------------

Both levels carry their own fill, in the final database and in the GDS
alike. The fill stage writes one fill list from the level's routed GDS. The
final stage adds its metal to the database as fill shapes (``final.odb``,
and the ``FILLS`` section of ``final.def``), and the final GDS carries the
same list on the kit's filler datatype (22) in the level's top cell. The
technology LEF has no Activ layer, so Activ fill lies in the GDS alone. No
cell is added for the fill. ``make NAME-fill-check`` holds the database and
the GDS to the list, layer by layer. The top's GDS contains the filled tiles.

.. list-table::
   :header-rows: 1

   * - level
     - layers filled
   * - ``bsc_tile``
     - Activ, Metal1 to Metal4
   * - ``bsc_top``
     - Activ, Metal1 to Metal5, TopMetal1

The fill keeps back from the wires that lose the most to it. A first pass
fills at the rules' spacing and is extracted and timed. The fill that stays
keeps a wider space from every clock tree wire and from the wires of each
path that the first pass left under a set setup slack at the slow corner,
on the wire's own layer. At the top, the fill on the layers above and below
those paths' wires keeps off them too, and the Metal5 fill over each tile
keeps off the tile's Metal4 wires of its clock tree, its worst paths and the
worst path through each of its ports.

.. list-table:: Fill held back
   :header-rows: 1

   * - level
     - paths held back
     - space on the wire's layer
     - space on the layers above and below
   * - ``bsc_tile``
     - under 0.5 ns of setup slack (50 nets), with 74 clock nets
     - 1.0 um
     - none
   * - ``bsc_top``
     - under 0.4 ns of setup slack (146 nets), with 1,051 clock nets
     - 2.0 um
     - 1.0 um, paths only. Metal5 over the tiles keeps 1.0 um off the
       tiles' listed Metal4 wires.

``make NAME-density`` writes ``build/NAME/density.txt``, with each layer's
density over the block and in the kit's 800 um windows at a 400 um step. The
tile is smaller than one window, so its window figure is its block figure.
GatPoly is not filled and has no window rule.

.. list-table:: Density of the filled layouts (%)
   :header-rows: 1

   * - layer
     - ``bsc_tile``, block
     - ``bsc_top``, block
     - ``bsc_top``, windows
     - kit limits, block
     - kit limits, window
   * - Activ
     - 38.4
     - 36.7
     - 35.5 to 39.6
     - 35 to 55
     - 25 to 65
   * - GatPoly
     - 18.7
     - 23.1
     - 
     - 15 or more
     - 
   * - Metal1
     - 43.6
     - 48.7
     - 44.0 to 51.0
     - 35 to 60
     - 25 to 75
   * - Metal2
     - 36.3
     - 46.1
     - 35.5 to 50.1
     - 35 to 60
     - 25 to 75
   * - Metal3
     - 38.7
     - 41.0
     - 36.9 to 42.1
     - 35 to 60
     - 25 to 75
   * - Metal4
     - 48.4
     - 46.9
     - 43.9 to 48.7
     - 35 to 60
     - 25 to 75
   * - Metal5
     - 0
     - 48.9
     - 45.1 to 50.4
     - 35 to 60
     - 25 to 75
   * - TopMetal1
     - 0
     - 32.0
     - 
     - 25 to 70
     - 
   * - TopMetal2
     - 0
     - 0
     - 
     - 25 to 70
     - 

Source: ``build/bsc_tile/density.txt``, from ``make NAME-density`` on the
tile's final GDS of the build of the flow of ``a09d877`` that the release
1.3 sign-off run repeated, and for the top the same script
(``scripts/density.py``) run by hand on ``build/bsc_top/final.gds`` of the
release 1.4 build, whose build folder holds no ``density.txt``. The tile's
Metal2 lies 1.3 points over its minimum.

The top's abstract obstructs Metal1 to TopMetal1 over its outline, and
these layers already meet the kit's limits there, so you add no fill on
them inside the outline. You must fill TopMetal2 over the top yourself, to
at least 25%.

The sign-off runs leave the kit's density rules out at both levels
(``decks.density`` is not set). With them, the DRC of the tile fails only on
M5.j, TM1.c and TM2.c, on layers left to the top, and that of the top only
on TM2.c, on the layer left to the chip (run record "Metal and Activ fill of
both levels", section "Sign-off runs", on the release 1.0 layouts).

Fill in the timing
~~~~~~~~~~~~~~~~~~

The flow extracts each level's final database with every fill shape taken
as grounded metal (``final.spef``, ``final_slow.spef``, ``final_fast.spef``).
Grounded fill gives each wire the most capacitance that the fill can add,
so it bounds setup. The hand-off SPEF, SDC and timing models, the top's tile
views, flat timing and the clock skew check all rest on this extraction.
The sign-off run extracts the database itself and passes over its fill
shapes, so its slacks are those of the layout without fill. Without fill
the capacitance is least, so that run bounds hold from the other side, and
hold is met on both.

.. list-table:: Worst slack without and with the fill, functional mode (ns)
   :header-rows: 1

   * - level, corner
     - setup, sign-off (no fill)
     - setup, fill grounded
     - hold, sign-off (no fill)
     - hold, fill grounded
   * - tile, slow
     - +0.757
     - +0.578
     - +0.285
     - +0.339
   * - tile, fast
     - +1.835
     - +1.833
     - +0.075
     - +0.087
   * - top, slow
     - +0.174
     - +0.126
     - +0.175
     - +0.193
   * - top, fast
     - +1.700
     - +1.664
     - +0.041
     - +0.045

Source: the sign-off runs and the hand-off read-back
(``build/handoff/LEVEL_timing.txt``), of the release 1.3 sign-off run for
the tile and of the release 1.4 build for the top. The top's figures time
the tiles on their views (estimates).

Metal above the tiles
~~~~~~~~~~~~~~~~~~~~~

The tile's SPEF and views see no metal above Metal4. The top's Metal5
wiring, its Metal5 and TopMetal1 fill and its grid lie over every tile.
``make tile-under-top`` extracts one tile with the top's shapes over it,
every one grounded, and times it against the tile with its own fill. On
``u_tile0``, the instance under the most Metal5 wiring, the top's metal
takes the tile's worst setup slack at the slow corner from +0.578 to +0.486
ns, and no path through a tile port loses more than 0.030 ns (``stall``).
Hold at a port changes by at most 0.0044 ns at the slow corner and 0.0009 ns
at the fast one (``bc_u_b[15]``), on the release 1.4 build. Flat timing
with the fill gives the stall paths into the tiles' clock gates at least
+3.276 ns of setup slack and the epoch broadcast +4.060 ns at the slow
corner, so the metal above breaks no path into a tile. Keep a tenth of the
tile's margin at its pins, and run ``make tile-under-top`` again after you
change the top's metal over the tiles.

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
built by the flow of commit ``8b04811``.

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
     - 2.32
     - 0.194
     - 3.35
     - 0.279
   * - both levels, added
     - 3.22
     - 0.269
     - 4.13
     - 0.344
   * - left for the die
     - 32.78
     - 2.73
     - 31.87
     - 2.66

The top's worst points are ``u_clk_srams`` (``VSS``, at 971.00, 162.84 um)
and ``u_clk_strip_west`` (``VDD``, at 964.76, 165.87 um), both buffers of
the clock tree just north of the south pins.

The power that this drop comes from is 35.2 mW for the top with its four
tiles (4.36 mW each), in the workload bench run at the typical corner,
without glitch power (estimate). Of this, 10.9 mW is in the clock network.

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

The top's ``clk`` enters at the south pin (x = 967.68 um). A root
``sg13g2_buf_16`` (``u_clk_root``) north of the pin, just beyond the south
SRAM row, drives the SRAM branch, the branch buffers of the south strip and
a trunk of ``sg13g2_buf_16``, one at least every 300 um. The trunk runs
north up the channel between the tile columns to the channel between the
tile rows, where it drives the tiles' branch and the middle strip. From
there it runs west and east along that channel to the side strips, and north
through the channel between the north element SRAMs to the north feeder
strip and the engine strip. At the centre of each strip, branch buffers
drive the strip's clock gates in clusters of eight and its free registers.
Each clock gate stands among its registers and drives them over a tree of
eight-way clusters. Every branch is delayed once, at its root, to the latest
branch. Each SRAM clock pin runs 1.0 ns ahead of the register mean (section
"SRAMs"), and the tiles' branch drives each tile's clock pin early by the
tile's own insertion, so the tiles' registers land among the top's.

Inside the tile, a root ``sg13g2_buf_16`` (``ctb_clk_l0_0``) beside the
``clk`` pin drives the four clock gates and the reset synchronizer. Each
gate stands at the centre of its registers over eight-way clusters, and the
epoch gate is clocked by the front gate.

All arrivals are in ns, counted from the level's clock pin with the pin
driven by ``sg13g2_buf_4`` as the constraints drive it, and midway between
the early and the late arrival.

Sources: every figure comes from the release 1.4 build (``89345da``), whose
tile is byte-identical to that of release 1.3. The slow and fast figures of
the registers of both levels, the tiles' registers, the SRAM clock pins and
the ``hclk`` spread come from the clock skew check (``make clock-skew``,
``build/flat/skew.summary``). ``make clock-skew`` runs only those two
corners, so the typical column comes from the same script
(``scripts/clock_skew.tcl``) run by hand with the typical cell and SRAM
views (``typ_1p20V_25C``) and the flow's nominal extraction of both levels
(``final.spef``). The tile clock roots were measured in hand runs of the
same script at all three corners, whose slow and fast figures equal the
check's. The means of the top's own registers (``clk`` and ``hclk``) and of
the tile alone are the ``clock_arrival`` figures of the sign-off runs of
both levels (``build/signoff/LEVEL/report.json``), which time the tiles and
SRAMs as macros and extract the layout without its fill.

.. list-table:: ``clk``
   :header-rows: 1

   * - arrival (ns)
     - slow
     - typ
     - fast
   * - top's own registers (2,138), mean
     - 2.039
     - 1.280
     - 0.851
   * - registers of both levels (3,550), earliest
     - 1.911
     - 1.195
     - 0.791
   * - registers of both levels, mean
     - 2.084
     - 1.304
     - 0.863
   * - registers of both levels, latest
     - 2.230
     - 1.406
     - 0.931
   * - spread (limit 0.6)
     - 0.319
     - 0.211
     - 0.140
   * - tiles' registers in the top (4 x 353)
     - 2.026 to 2.182
     - 1.266 to 1.359
     - 0.836 to 0.893
   * - tile clock roots in the top (input of ``u_tileN/ctb_clk_l0_0``)
     - 1.176 to 1.196
     - 0.730 to 0.742
     - 0.484 to 0.492
   * - tile alone, its 353 registers from its own ``clk`` pin, mean
     - 0.937
     - 0.589
     - 0.387
   * - SRAM clock pins
     - 1.035 to 1.098
     - 0.645 to 0.716
     - 0.421 to 0.498

The earliest register of both levels is a lane output of the top
(``u_lane_ports.lane_data[91]_reg``) at every corner. The latest is
``u_core_regs.att_r00[14]_reg`` at the slow corner and
``u_handover_ctrl.epoch_v_a[7]_reg`` at the typical and fast corners. The
SRAM clock pins lead the register mean by 0.986 to 1.049 ns at the slow
corner, where the check holds them to 0.85 to 1.15 ns, and by 0.588 to
0.659 ns and 0.365 to 0.442 ns at the typical and fast corners, where it
only reports them.

.. list-table:: ``hclk``, 91 registers
   :header-rows: 1

   * - arrival (ns)
     - slow
     - typ
     - fast
   * - mean
     - 0.789
     - 0.497
     - 0.330
   * - spread
     - 0.095
     - 0.063
     - 0.046

Clock slew at the register clock pins, at the typical corner, is at most
114.9 ps in the top (``u_pointing_engine.beam_b_wen_reg``) and 52.1 ps in
the tile (limit 150 ps, sign-off runs of the release 1.4 build).

Port reference
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the level's own registers.
The constraints ask the sign-off command's procedure ``at_mean_arrival`` for
the register nearest that mean at every corner and set each port delay with
``-reference_pin`` on its clock pin. In the top's sign-off run the tiles and
SRAMs are macros, so the mean is that of the top's own registers. The table
gives the register that each corner's reference resolves to and the mean
that it stands for.

Source: the ``-reference_pin`` of the functional constraints as the sign-off
runs of the release 1.4 build hold them
(``build/signoff/LEVEL/timing/func/CORNER/effective.sdc``), and the
``clock_arrival`` figures of the same runs (``report.json``).

.. list-table::
   :header-rows: 1

   * - level, clock
     - corner
     - reference register
     - mean arrival (ns)
   * - top, ``clk``
     - slow
     - ``u_pointing_engine.used_off_a_u[11]_reg``
     - 2.039
   * - top, ``clk``
     - typ
     - ``u_handover_ctrl.off_b_u[0]_reg``
     - 1.280
   * - top, ``clk``
     - fast
     - ``u_core_regs.elem_half[21]_reg``
     - 0.851
   * - top, ``hclk``
     - slow
     - ``u_ahb_slave.u_core_sync.meta[1]_reg``
     - 0.789
   * - top, ``hclk``
     - typ
     - ``u_ahb_slave.req_wdata[4]_reg``
     - 0.497
   * - top, ``hclk``
     - fast
     - ``u_ahb_slave.u_ack_sync.meta_reg``
     - 0.330
   * - tile, ``clk``
     - slow, typ
     - ``g_pack.word_pack[0]_reg``
     - 0.937, 0.589
   * - tile, ``clk``
     - fast
     - ``g_pack.word_pack[7]_reg``
     - 0.387

The top's registers on port paths lie within 0.215 ns of the ``clk`` mean
(147 registers) and 0.072 ns of the ``hclk`` mean (82 registers) at the slow
corner (limits 0.5 and 0.6 ns). At the same corner the tile's 174 port
registers lie within 0.073 ns of its mean (limit 0.3 ns). These are the port
skew items of the sign-off runs. In the top the earliest registers set them
(``u_lane_ports.lane_data[91]_reg`` and ``u_ahb_slave.req_addr[13]_reg``),
and in the tile a late one (``gain_b[2]_reg``).

If you time the die against the top's Liberty model, the model carries the
insertion delay and the margins of section "Timing model margins", and you
need no adjustment for either. If you time a die register
against the budgets below, the budgets hold as written when that register's
clock arrives at the time ``clk`` reaches the top's pin plus the reference
arrival above (2.039 ns at the slow corner). Any difference comes out of the
budget or adds to it.

The project's flat timing reads the same constraints in one session with
both levels, so its reference is taken from the registers of both levels.
In the clock skew check of the release 1.4 build their mean is 2.084 ns at
the slow corner and 0.863 ns at the fast corner, 0.045 and 0.012 ns later
than the mean that the sign-off run's reference stands for. The top's own
registers alone have a flat mean of 2.073 and 0.862 ns, 0.034 and 0.011 ns
later than in the sign-off run. The flat session reads the extraction with
the fill grounded, and the sign-off run extracts the layout without it.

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
the netlist's worst slack in each group of ``build/handoff/bsc_top_ports.txt``,
timed port by port by ``make handoff`` on the hand-off netlist, SPEF and SDC
of the top built by the flow of commit ``8b04811``, with the tile views
that its sign-off run read.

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
     - +0.807
     - +0.139
   * - ``lane*_ready`` (in)
     - ``clk``
     - 4.9
     - +0.785
     - +0.174
   * - ``modem_*`` (in)
     - ``clk``
     - 3.4
     - +2.646
     - +0.087
   * - ``scan_in[9:0]`` (in)
     - ``clk`` (bits 9 to 1), ``hclk`` (bit 0)
     - 2.0 (bits 9 to 1), 10.0 (bit 0)
     - +3.001
     - +0.269
   * - ``scan_out[9:0]`` (out)
     - ``clk`` (bits 9 to 1), ``hclk`` (bit 0)
     - 2.0 (bits 9 to 1), 10.0 (bit 0)
     - +2.317
     - +0.375
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready`` (in)
     - ``hclk``
     - 8.0
     - +10.438
     - +0.054
   * - ``hreadyout``, ``hresp``, ``hrdata`` (out)
     - ``hclk``
     - 8.0
     - +10.805
     - +0.182
   * - ``rst_n``, ``hresetn``
     - none
     - ``set_max_delay`` 4.0 from the pin, no hold
     - +2.775 (``rst_n``), +3.386 (``hresetn``)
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

Two groups of the top's flip-flops take a reset only at ``clk`` edges. The
registers that drive SRAM inputs take ``rst_n`` through ``u_sync_reset``, a
two-stage synchronizer without reset, and reach their reset values at the
third ``clk`` edge after ``rst_n`` falls, because an asynchronous clear could
move an SRAM input inside the macro's setup and hold window. The core end of
the bus handshake takes ``hresetn`` through its own synchronizer in the
``clk`` domain, ``u_core_regs.u_fabric_sync``, which has no reset either.

Either reset can be asserted alone. A core reset alone abandons a running pass
and engine run and keeps the SRAM contents. A fabric reset alone returns the
slave to idle and leaves the core, its passes and tables untouched. The full
effects, with the last edge at which the slave answers ERROR after a core
reset and the first edge at which it takes a transfer after a fabric reset,
are listed in *Ponoka-BSC specification*, section "Clocks, resets and
modes".

An access while the core domain is in reset ends with a two-cycle ERROR
response and has no effect (*Ponoka-BSC interface*, section "AHB-Lite
access").

In ``test_mode`` the reset synchronizers (``u_core_reset``,
``u_fabric_reset`` and each tile's ``u_reset_sync``) are bypassed, and the
reset pins drive every asynchronous clear directly. ``u_sync_reset`` and
``u_core_regs.u_fabric_sync`` are not bypassed, so the flip-flops behind
them still take their resets at ``clk`` edges. Hold both resets high while
you shift.

Scan
----

Every flip-flop of both levels is a scan flip-flop on a chain, and no chain
mixes the clocks. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``.

Source: the scan flush check (``make scan-flush``) on the final netlists of
both levels, run by ``make signoff`` on the release 1.4 build (10 chains in
81 s, 2 chains in 14 s).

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
     - 2,138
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

The longest chain has 2,138 flip-flops, so a load or an unload at the
signed-off shift period of 40 ns (25 MHz) takes 85.5 us. The flush check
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
     - bypasses the reset synchronizers ``u_core_reset``, ``u_fabric_reset``
       and each tile's ``u_reset_sync``

Both pins are held as constants in each signed-off mode, so nothing times
their transitions. ``scan_en`` reaches every flip-flop of both clocks through
a buffer tree of about 2 ns (``constraints/bsc_top/flow.sdc``), so let it
settle before a capture cycle. ``scan_out`` is defined only in shift mode.

In shift mode the sign-off runs of the release 1.4 build give setup slack of
+6.646 ns (top) and +8.922 ns (tile) at the slow corner, and hold slack of
+0.041 ns and +0.075 ns at the fast corner, the worst hold of each level in
that mode.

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

Source: the clock skew check (``build/flat/skew.summary``) of the release
1.4 build at the slow and fast corners. The typical column is from
the same script (``scripts/clock_skew.tcl``) run at the typical corner on
the same build, with the typical views and the flow's nominal extraction.

.. list-table:: SRAM clock ahead of the register mean (ns)
   :header-rows: 1

   * - instance
     - slow
     - typ
     - fast
   * - ``u_beam_a.u_mem``
     - 1.049
     - 0.622
     - 0.385
   * - ``u_beam_b.u_mem``
     - 0.994
     - 0.594
     - 0.369
   * - ``u_elem0.u_mem``
     - 1.040
     - 0.618
     - 0.382
   * - ``u_elem1.u_mem``
     - 0.986
     - 0.588
     - 0.365
   * - ``u_elem2.u_mem``
     - 1.026
     - 0.657
     - 0.438
   * - ``u_elem3.u_mem``
     - 1.020
     - 0.659
     - 0.442

What was checked
----------------

Source: the release 1.4 sign-off run (``make signoff`` of ``89345da`` from
a fresh clone): the sign-off runs of both levels (tile 28 checks passed,
top 30), flat timing and the clock skew check (``build/flat/``), the
hand-off checks (section "Hand-off checks"), the scan flush, the floorplan
checks, the four-state reset simulation of the RTL and of the routed top,
the reset skew simulation of the RTL, the stage check of the final
databases, the fill checks and ``make tile-under-top``. The tile's timing
figures equal those of release 1.3. The top's density was read by hand on
its final GDS, and the two antenna decks were run by hand on the top's
final GDS of release 1.4 and on the tile's of release 1.3, which release
1.4 repeats, outside the sign-off runs.

.. list-table::
   :header-rows: 1

   * - check
     - ``bsc_tile``
     - ``bsc_top``
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, ``func``, slow, sign-off run (no fill)
     - +0.757 ns
     - +0.174 ns, tiles by their timing views (estimate)
   * - hold, ``func``, sign-off run (no fill)
     - +0.075 ns (fast)
     - +0.175 ns (slow) and +0.041 ns (fast), tiles by their timing views
       (estimate)
   * - setup and hold with the fill grounded (hand-off read-back)
     - +0.578 ns (slow), +0.087 ns (fast)
     - +0.126 ns (slow), +0.045 ns (fast)
   * - flat timing of both levels (``make flat-timing``), with the fill
     - 
     - setup +0.126 ns and hold +0.193 ns (slow), setup +1.664 ns and hold
       +0.045 ns (fast)
   * - fill check (``make NAME-fill-check``)
     - database, GDS and fill list agree
     - database, GDS and fill list agree
   * - clock skew of both levels (``make clock-skew``)
     - 
     - passes at slow and fast (section "Insertion delay")
   * - DRC, KLayout deck of the kit (862 rules), on the filled GDS
     - 0 markers
     - 0 markers, tiles and SRAMs as black boxes
   * - density (``make NAME-density``)
     - within the kit's limits on every layer but Metal5 to TopMetal2
     - within the kit's limits on every layer but TopMetal2
   * - LVS, on the filled GDS
     - clean (no open, short or port fault)
     - clean with tiles and SRAMs as black boxes
   * - antennas, ``check_antennas`` on the database
     - 0 nets
     - 0 nets. The tile inputs were not checked, because the top's own
       variant of the tile abstract carries no antenna areas.
   * - antennas, the kit's deck on the GDS (``run_drc.py --antenna_only``)
     - no violation (87 s)
     - no violation (395 s), on the top's GDS of release 1.4
   * - antennas, the stricter deck on the GDS (below)
     - no marker (77 s)
     - 16 markers on four gates at two places, (812.0, 1030.7) and
       (1269.5, 1010.0) um, with ratios of 200.7 and 201.0 against the
       limit of 200 (366 s), on the top's GDS of release 1.4
   * - supply grid (nets, pins, connection, feed)
     - passes
     - passes
   * - static IR drop
     - 0.050% (estimate)
     - 0.14% (estimate)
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
   * - stage check of the final databases (``make check-stage
       CHECK_STAGE=final``)
     - passes
     - passes
   * - hand-off checks (``make handoff``)
     - pass
     - pass

These were not checked, or not in full:

* Fill in the sign-off runs. Their extraction does not see the fill, and
  the flow's extraction with the fill grounded stands in for their timing
  (section "Fill in the timing"). Floating fill was not extracted.
* Density in the sign-off runs. ``decks.density`` is off at both levels,
  and ``make NAME-density`` reports each layer against the kit's limits
  without failing on them.
* Inside the tiles and SRAMs at the top. The top's DRC and LVS treat the
  tiles and the SRAMs as black boxes. The tile passed both in its own run,
  and the SRAM is the kit's macro, checked by neither run. The kit's full
  deck was not run on a flat copy of the top with the tiles' fill in.
* Antennas under a stricter deck. A copy of the kit's antenna deck that
  credits only an antenna diode joining the gate's net at the layer being
  checked gave no marker on the tile's GDS of release 1.3, which release 1.4
  repeats, and 16 markers on four gates of the release 1.4 top's, at ratios
  of 200.7 and 201.0 against 200, outside the sign-off runs (release 1.3: 44
  markers on four gates, 200.2 to 206.8). At release 1.2 it gave none on
  either level (run record
  "Antenna repair at the SRAM inputs"). No repair was made for them. The flow now counts the SRAM inputs' own metal in its repair
  and protects every net within 5% of the rule. The margin of 5% rests on
  one measured checker difference of 0.25%.
* The timing views of the tiles. The top's sign-off run times each tile on
  views written on the tile's SPEF of each corner, which carry no on-chip
  variation in their check arcs. Flat timing, with both levels' corner
  parasitics, covers the paths into the tiles at the slow and fast corners
  only.
* The timing models outside the hand-off SDC. The margins are set and
  checked in both modes, for the hand-off SDC's loads, transitions and
  budgets (section "Timing model margins").
* Power integrity beyond static drop. Dynamic drop was not analysed, and
  electromigration was not judged.
* Crosstalk. No timing run analyses it.
* Test. No ATPG was run and no fault coverage is known. Capture cycles and
  the transitions of ``scan_en`` and ``test_mode`` were not timed. The SRAM
  arrays have no test.
