Tile timing under the top's metal
=================================

The tile is signed off on an extraction of its final database, which holds
neither its fill nor any metal above Metal4, and its SPEF and Liberty views
come from that extraction. In the top, each tile lies under the top's
Metal5 wiring and fill, its power grid (Metal5 stripes and TopMetal1) and
the kit's TopMetal1 fill. This metal adds capacitance to the tile's Metal4
and Metal3 wires that neither the tile's sign-off nor the top's, which
reads the tile's views, ever sees. This run measures what it costs on one
instance.

Every figure below comes from the layouts of release 1.1 (the build of
``8b04811``), measured by ``make tile-under-top`` of commit ``1907716``,
unless a row names another run. The whole target took 34 s.

Method
------

The instance chosen is ``u_tile0`` (``N`` at 445.44, 562.76 um), because
its area holds the most of the top's Metal5 signal wiring, counted from the
top's DEF:

.. list-table::
   :header-rows: 1

   * - instance
     - placement
     - top Metal5 signal wiring over it
     - top Metal5 grid over it
   * - ``u_tile0``
     - ``N``
     - 26.0 mm on 52 nets
     - 6.4 mm
   * - ``u_tile1``
     - ``N``
     - 4.0 mm on 8 nets
     - 6.5 mm
   * - ``u_tile2``
     - ``FS``
     - 11.5 mm on 23 nets
     - 6.5 mm
   * - ``u_tile3``
     - ``FS``
     - 9.5 mm on 19 nets
     - 6.4 mm

``scripts/tile_under_top.py`` (KLayout) takes every shape of the top's
final GDS on Metal5 and TopMetal1 (datatypes 0, 2 and 22) and TopMetal2
within the instance's box, leaving out the tile cell, and moves them into
the tile's coordinates with the inverse of the instance's GDS
transformation. That transformation must match the instance's placement in
the top's DEF, or the step fails. Over ``u_tile0`` it found 267 Metal5
wiring shapes (18,023 um2, of which 12,832 um2 are grid stripes), 8,111
Metal5 fill shapes (67,734 um2), 124 TopMetal1 grid shapes with 13 pin
shapes on them (9,514 um2) and 936 TopMetal1 fill shapes (45,584 um2). The top holds no TopMetal2. The
tile's own fill comes from its filled GDS (datatype 22 on Metal1 to Metal4,
23,022 shapes). Each layer is merged and cut into rectangles.

``scripts/tile_under_top_layout.tcl`` adds the rectangles to scratch copies
of ``build/bsc_tile/final.odb`` as wires of special nets of type GROUND,
which OpenRCX takes as grounded context. Three cases are extracted and
timed:

.. list-table::
   :header-rows: 1

   * - case
     - database
   * - bare
     - the tile as signed off
   * - fill
     - the tile and its own fill (``tile_fill``, 33,992 rectangles)
   * - fill and top
     - the same and the top's shapes over ``u_tile0`` (``top_metal``,
       9,142 rectangles)

Extraction runs as in the tile's sign-off: the kit's OpenRCX rules, the
sign-off's cut resistances, ``-ext_model_index 0``, and a copy of the SPEF
for each corner with the capacitance unit scaled (1.12 slow, 0.88 fast).
Timing runs in OpenROAD on ``constraints/bsc_tile/func.sdc`` with the
sign-off's setup: propagated clocks, ``::clock_tree_built``, on-chip
variation, recovery and gated-clock checks, and the SPEF read before and
after the SDC. The bare case must give the worst slacks of the tile's
sign-off at both corners within 0.5 ps, and it gave them to the last digit
(+0.750 and +0.253 ns slow, +1.826 and +0.067 ns fast). Its SPEF matched
the sign-off's line for line, apart from the date.

The bounds are set by the tile's margin, its worst slack with its own fill
at each corner (setup +0.493 ns slow and +1.824 ns fast, hold +0.235 ns
slow and +0.060 ns fast). The top's metal may take the whole margin from
any endpoint, and a tenth of it from the worst path from or to any port.
The target fails when either is exceeded.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - bare (sign-off)
     - fill
     - fill and top
     - change by the top
   * - worst setup slack (ns)
     - slow
     - +0.750
     - +0.493
     - +0.387
     - -0.107
   * - worst hold slack (ns)
     - slow
     - +0.253
     - +0.235
     - +0.227
     - -0.008
   * - worst setup slack (ns)
     - fast
     - +1.826
     - +1.824
     - +1.824
     - -0.000
   * - worst hold slack (ns)
     - fast
     - +0.067
     - +0.060
     - +0.058
     - -0.002
   * - register clock spread (ns)
     - slow
     - 0.115
     - 0.087
     - 0.101
     - +0.014
   * - register clock spread (ns)
     - fast
     - 0.070
     - 0.051
     - 0.046
     - -0.005
   * - worst change on a port path, setup (ns)
     - slow
     -
     -
     -
     - -0.069 (``scan_out[0]``), bound 0.049
   * - worst change on a port path, hold (ns)
     - fast
     -
     -
     -
     - -0.0045 (``bc_tag[1]``), bound 0.006

The worst setup path is the same before and after (``gain_b[7]_reg`` to
``g_lane[1].u_weight.level_q[5]_reg``), and no endpoint loses more than
0.107 ns. The largest port change comes from the net of ``record[47]_reg``,
the last register of scan chain 0, whose load grows from 63 to 73 fF under
the Metal5 fill. Each port below is shown by its bit with the largest
change at the slow corner (setup) and at the fast corner (hold). The full
list is in ``build/tile_under_top/u_tile0/ports.txt``.

.. list-table::
   :header-rows: 1

   * - port
     - setup, slow, fill (ns)
     - setup, slow, fill and top (ns)
     - change (ns)
     - hold change, fast (ns)
   * - ``rec_data[*]``
     - +2.129
     - +2.120
     - -0.0089
     - -0.0034
   * - ``rec_valid``
     - +2.564
     - +2.568
     - +0.0036
     - -0.0024
   * - ``bc_gain_a[*]``
     - +2.402
     - +2.353
     - -0.0488
     - -0.0039
   * - ``bc_gain_b[*]``
     - +2.274
     - +2.232
     - -0.0425
     - -0.0040
   * - ``bc_u_a[*]``, ``bc_u_b[*]``
     - +1.897
     - +1.890
     - -0.0070
     - -0.0040
   * - ``bc_v_a[*]``, ``bc_v_b[*]``
     - +1.968
     - +1.957
     - -0.0112
     - -0.0039
   * - ``bc_tag[*]``, ``bc_load``, ``bc_serving``
     - +1.820
     - +1.809
     - -0.0118
     - -0.0045
   * - ``stall``
     - +0.637
     - +0.591
     - -0.0461
     - +0.0106
   * - ``rst_n`` (max delay only)
     - +1.535
     - +1.534
     - -0.0012
     - no check
   * - ``scan_in[*]``
     - +2.321
     - +2.277
     - -0.0441
     - -0.0036
   * - ``wt_data[*]``
     - +2.911
     - +2.903
     - -0.0087
     - -0.0019
   * - ``wt_valid``
     - +2.853
     - +2.858
     - +0.0041
     - -0.0012
   * - ``scan_out[*]``
     - +2.602
     - +2.534
     - -0.0687
     - +0.0064

From ``build/tile_under_top/u_tile0/report.txt``::

   slow             worst setup slack               +0.493    +0.387  -0.1067
   slow             worst port change (setup)                         -0.0687  scan_out[0]
   FAIL: slow: max slack of the paths at port scan_out[0] falls by 0.0687 ns, over 0.0493 ns

The top's metal takes 0.107 ns, or 22%, of the tile's setup margin, and
0.002 ns of its hold margin at the fast corner, so no path loses its
margin. It takes more than a tenth of the margin on one port path
(``scan_out[0]``, 0.069 ns), and ``bc_gain_a[3]`` (0.049 ns) and ``stall``
(0.046 ns) come close, so ``make tile-under-top`` fails on this layout.
In the release 1.1 sign-off of the top, the worst path ending at or
starting from each of these tile pins has at least +2.31 ns of setup slack
at the slow corner, so the loss leaves those paths met. The tile's own
fill costs more than the top's metal (0.257 ns of setup slack).

The other instances were run through the same target:

.. list-table::
   :header-rows: 1

   * - instance
     - worst setup slack, slow (ns)
     - change (ns)
     - port paths over a tenth of the margin (ns)
   * - ``u_tile0``
     - +0.387
     - -0.107
     - ``scan_out[0]`` -0.069
   * - ``u_tile1``
     - +0.397
     - -0.097
     - ``scan_out[0]`` -0.062, ``stall`` -0.059, ``bc_gain_a[3]`` -0.050
   * - ``u_tile2``
     - +0.392
     - -0.102
     - ``scan_out[0]`` -0.065, ``stall`` -0.063, ``bc_gain_a[3]`` -0.051
   * - ``u_tile3``
     - +0.389
     - -0.105
     - ``scan_out[0]`` -0.068, ``bc_gain_a[3]`` -0.051

Most of the effect comes from the top's Metal5 fill, which covers 41% of
the tile. Scratch runs of the same scripts on ``u_tile0`` with parts of the
top's shapes gave, at the slow corner:

.. list-table::
   :header-rows: 1

   * - top's shapes added
     - worst setup change (ns)
     - ``scan_out[0]`` change (ns)
   * - all
     - -0.107
     - -0.069
   * - Metal5 fill alone
     - -0.069
     - -0.050
   * - Metal5 signal wires alone
     - -0.017
     - -0.008
   * - all but the Metal5 signal wires
     - -0.093
     - -0.062
   * - all but the Metal5 fill
     - -0.042
     - -0.021

Assumption about the top's shapes
---------------------------------

Every shape of the top is taken as grounded. For the grid that is exact.
The fill floats, and a floating piece in series between a tile wire and the
next conductor couples less than a grounded one, so grounded fill bounds
its effect from above. The top's Metal5 signal wires switch. Grounded is
the usual assumption for setup, but a wire that switches against the tile's
wire at the same time raises the coupling up to twice (the Miller effect),
and one that switches with it lowers it. Doubling the share of the Metal5
signal wires (0.014 ns of the worst setup change, 0.007 ns on
``scan_out[0]``) would give about 0.12 ns and 0.076 ns.

The check was seen to fail and pass on purpose:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``TILE_UNDER_TOP_TOP_GDS=build/bsc_top/final.gds`` (not built)
     - fails before any step: ``build/bsc_top/final.gds is missing``
   * - ``TILE_UNDER_TOP_INSTANCE=u_tile7``
     - fails at the shapes: ``build/bsc_top/final.def places no u_tile7 of bsc_tile``
   * - ``TILE_UNDER_TOP_SETUP_MARGIN=0.08``
     - fails on 48 endpoints and ports, among them the worst slack (0.107 ns over 0.080 ns)
   * - ``TILE_UNDER_TOP_PORT_SHARE=0.15``
     - passes (largest port change 0.069 ns against 0.074 ns)
   * - a copy of the top's GDS with a Metal5 plate over all of ``u_tile0``, ``TILE_UNDER_TOP_PORT_SHARE=0.15``
     - fails on ``scan_out[0]`` (0.085 ns) and ``stall`` (0.085 ns); worst setup change 0.149 ns

Not checked
-----------

The typ corner and the shift mode were not timed. Crosstalk was not
analysed, so the Miller effect above is an estimate only. The top's shapes
outside the instance's box were left out, and so were its vias over the
tile (Via4 onto the tile's Metal4 supply pins, and TopVia1) and the chip's
TopMetal2 above the top. The tile's Activ fill is not seen by OpenRCX. The
tile's views were not rebuilt with this context, and the top was not timed
again with them. The slack of the top's paths through the tile pins is
quoted from its release 1.1 sign-off, which lists only the worst path of
each endpoint, so a tile path hidden behind a worse one at a top register
was not seen.

Metal5 fill kept off the tile's wires
-------------------------------------

The release 1.1 figures above come from the tile without fill in its own
extraction and from the top's stock fill. The failing port path and most of
the loss came from the top's Metal5 fill. The tile's fill stage now lists
its Metal4 wires of its clock tree, of the paths that its first fill pass
leaves under 0.5 ns of setup slack, and of the worst path through each of
its 185 timed ports (724 nets, 261 Metal4 segments). The top's Metal5 fill
keeps 1.0 um off each of them in every tile instance (run record "Fill in
the timing").

On both levels built by the flow of commit ``c94f047``, ``make
tile-under-top`` passes::

    slow             worst setup slack               +0.558    +0.480  -0.0775
    slow             worst port change (setup)                         -0.0365  stall
    fast             worst hold slack                +0.068    +0.064  -0.0044
    fast             worst port change (hold)                          -0.0059  bc_tag[1]
    tile under top PASS

.. list-table:: ``u_tile0`` under the top's metal (ns)
   :header-rows: 1

   * - figure
     - release 1.1 layouts
     - keep-off in the top's Metal5 fill
   * - tile with its own fill, worst setup (slow)
     - +0.493
     - +0.558
   * - with the top's metal above, worst setup (slow)
     - +0.387
     - +0.480
   * - loss to the top's metal
     - 0.107
     - 0.078
   * - worst port path change, setup (slow)
     - 0.069 (``scan_out[0]``), bound 0.049
     - 0.037 (``stall``), bound 0.056
   * - worst port path change, hold (fast)
     - 0.0045 (``bc_tag[1]``), bound 0.0060
     - 0.0059 (``bc_tag[1]``), bound 0.0068

The hold bound at the fast corner is the tightest, with 0.0009 ns to spare.
Only ``u_tile0`` was measured on the new layouts.

Integration guide
-----------------

The integration guide, section "Metal above the tiles", gives the figures of
the new layouts.
