Metal and Activ fill of both levels
===================================

Release 1.0 (``09467cc``) had no fill and never checked density. The
top's abstract obstructs Metal1 to TopMetal1 over its whole outline, so the
chip cannot fill inside the block, and each level must bring its own layers
up to the kit's density rules. Every figure below comes from the layouts
of release 1.0 (the build of ``09467cc``), filled by the fill stage
of commit ``49d66cd`` (``make bsc_tile-fill``, ``make bsc_top-fill``),
unless a row names another commit.

Method
------

The fill stage reads ``build/LEVEL/final.gds`` as the finish stage wrote
it and writes ``build/LEVEL/final_filled.gds``. Fill shapes go on the kit's
filler datatype (22) as plain polygons in the level's top cell, and no
cell is added. The top's copy of ``bsc_tile`` gets the filled tile's
shapes, after a check that it holds the very layout that the tile's filled
GDS was made from.

.. list-table::
   :header-rows: 1

   * - level
     - layers filled
     - kept clear
   * - ``bsc_tile``
     - Activ, Metal1 to Metal4
     - 1 um along the outline (Activ 2 um), every cell's outline for Activ
   * - ``bsc_top``
     - Activ, Metal1 to Metal5, TopMetal1
     - as the tile, and the tiles and SRAMs (1 um, Activ 2 um) on
       Metal1 to Metal4, and TopMetal1 3 um from the outline

Neither the tiles nor the SRAMs hold metal above Metal4, and the SRAM's
abstract obstructs only Metal1 to Metal4, so the top fills Metal5 and
TopMetal1 over them as its own straps and wires already run there. Without
Metal5 over the macros the top's Metal5 came to 32.3%, under the 35%
minimum, with no way for the chip to add any. TopMetal2 is left to the
chip at the top, and Metal5 and above to the top at the tile.

Metal fill is cut from the space that lies 0.42 um from every metal shape
(MFil.c), within the extent of the level's own metal. The abstract obstructs
that extent and no more, and the tile's metal starts 4.655 um from its west
edge and ends 8.015 um from its east edge. Where a 5 um square fits, the
space is cut into 3 um squares at a 4.2 um pitch, which fills about half of
it, or into 4 um squares at 4.62 um on a layer that would otherwise stay
under 40% (the tile's Metal2 and Metal3). Elsewhere, between wires, it is
cut into squares of up to 4.8 um at a 5.22 um pitch. Each piece is then
opened to the 1 um minimum width, and any piece still narrower than 1 um or
closer than 0.42 um to another is dropped (233 on the tile's Metal2, 541 on
the top's). Activ fill is cut the same way, 4.8 um squares at 5.22 um,
outside every cell's outline grown by 1.1 um (AFil.c), so that no device
layer lies over a cell. GatPoly is not filled, since both levels meet GFil.g
(15%) without it (18.5% and 22.8%).

The kit's ``filler.py`` fills TopMetal1 at the top. It fills only inside a
seal ring, so it runs on a scratch frame that holds the outline as the hole
of a seal ring 3 um inside the edge, the top's TopMetal1 and a no-fill
marker over TopMetal2, with ``-rd no_activ -rd no_metal``. Its other two
steps do not serve here, as the first attempts below show.

At the top, the stage also holds the top's own shapes (outside the tiles
and SRAMs, its fill included) 0.42 um clear of the tiles' fill on each
layer, and fails otherwise. The top's sign-off run sees the tile as a black
box, so it would not see such a clash. No place was found.

Fill per layer
--------------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - pieces
     - fill (um2)
     - fill (% of block)
   * - ``bsc_tile``
     - Metal1
     - 3,907
     - 24,838.7
     - 14.96
   * - 
     - Metal2
     - 6,207
     - 43,258.6
     - 26.05
   * - 
     - Metal3
     - 5,014
     - 39,331.4
     - 23.69
   * - 
     - Metal4
     - 7,894
     - 64,412.3
     - 38.79
   * - 
     - Activ
     - 624
     - 7,419.4
     - 4.47
   * - ``bsc_top``
     - Metal1
     - 62,903
     - 565,886.9
     - 20.93
   * - 
     - Metal2
     - 70,696
     - 559,312.3
     - 20.69
   * - 
     - Metal3
     - 62,174
     - 509,990.3
     - 18.86
   * - 
     - Metal4
     - 77,455
     - 651,774.6
     - 24.11
   * - 
     - Metal5
     - 132,937
     - 1,102,595.3
     - 40.78
   * - 
     - Activ
     - 8,189
     - 135,720.9
     - 5.02
   * - 
     - TopMetal1
     - 14,143
     - 707,150.0
     - 26.16

The top's figures count only its own fill, since the tiles' fill is in the
tile cell. The tile's GDS grew from 7.8 to 9.5 MB and the top's from 32.7 to
62.5 MB. The stage took 8 s on the tile and 132 s on the top (4 s of it the
kit's filler), at 2.7 GB of memory. The stage writes no time stamp, so the
same input gives the same file.

Density
-------

``make NAME-density`` counts each layer as the kit's density deck does
(drawing, filler and mask datatypes, less slits) over the whole block and in
the deck's 800 um windows at a 400 um step, with a last row and column flush
with the block's edges. The tile is smaller than one window, so its window
is the block. The block figures agree to 0.01% with the kit's deck in the
sign-off runs below. Limits are the kit's, in percent.

.. list-table:: ``bsc_tile`` (499.20 x 332.64 um)
   :header-rows: 1

   * - layer
     - unfilled
     - block
     - block limits
     - window min
     - window max
     - window limits
   * - Activ
     - 34.4
     - 38.9
     - 35 to 55
     - 38.9
     - 38.9
     - 25 to 65
   * - GatPoly
     - 18.5
     - 18.5
     - 15 or more
     - 
     - 
     - 
   * - Metal1
     - 28.3
     - 43.2
     - 35 to 60
     - 43.2
     - 43.2
     - 25 to 75
   * - Metal2
     - 10.7
     - 36.7
     - 35 to 60
     - 36.7
     - 36.7
     - 25 to 75
   * - Metal3
     - 15.7
     - 39.4
     - 35 to 60
     - 39.4
     - 39.4
     - 25 to 75
   * - Metal4
     - 9.6
     - 48.4
     - 35 to 60
     - 48.4
     - 48.4
     - 25 to 75
   * - Metal5
     - 0
     - 0
     - 35 to 60
     - 0
     - 0
     - 25 to 75
   * - TopMetal1
     - 0
     - 0
     - 25 to 70
     - 
     - 
     - 
   * - TopMetal2
     - 0
     - 0
     - 25 to 70
     - 
     - 
     - 

.. list-table:: ``bsc_top`` (1829.28 x 1477.98 um), filled tiles included
   :header-rows: 1

   * - layer
     - unfilled
     - block
     - block limits
     - window min
     - window max
     - window limits
   * - Activ
     - 31.1
     - 37.2
     - 35 to 55
     - 36.0
     - 40.4
     - 25 to 65
   * - GatPoly
     - 22.8
     - 22.8
     - 15 or more
     - 
     - 
     - 
   * - Metal1
     - 23.9
     - 48.5
     - 35 to 60
     - 44.0
     - 51.0
     - 25 to 75
   * - Metal2
     - 13.5
     - 40.6
     - 35 to 60
     - 36.2
     - 42.2
     - 25 to 75
   * - Metal3
     - 17.5
     - 42.1
     - 35 to 60
     - 38.1
     - 43.9
     - 25 to 75
   * - Metal4
     - 13.9
     - 47.5
     - 35 to 60
     - 45.2
     - 48.6
     - 25 to 75
   * - Metal5
     - 9.6
     - 50.3
     - 35 to 60
     - 48.6
     - 51.3
     - 25 to 75
   * - TopMetal1
     - 5.9
     - 32.0
     - 25 to 70
     - 
     - 
     - 
   * - TopMetal2
     - 0
     - 0
     - 25 to 70
     - 
     - 
     - 

Over the top's outline the chip must bring TopMetal2 to 25% of the block
by itself, and it can add nothing below TopMetal2. The tightest layers at
the top are Metal2 (36.2% in its worst window, 40.6% over the block) and
TopMetal1 (32.0%). The table took 6 s on the tile and 147 s on the top.

Sign-off runs
-------------

Each run is ``signoff run FILE --only drc,lvs -j N --out DIR`` (or
``--only drc``) from a scratch copy of the level's configuration, on 3 or 4
cores. The density runs add ``decks.density = true``. The top's copies name
the tile's run of the same fill by ``report``.

.. list-table::
   :header-rows: 1

   * - level
     - fill
     - density
     - DRC
     - LVS
     - result
   * - ``bsc_tile``
     - first own fill
     - on
     - 92 s
     - 44 s
     - DRC FAIL on M2Fil.a1 (128), M3Fil.a1 (74), M4Fil.a1 (2), M5.j,
       TM1.c and TM2.c. LVS PASS
   * - ``bsc_tile``
     - ``74865c9``
     - on
     - 110 s (density deck 12 s)
     - 43 s
     - DRC FAIL on M5.j, TM1.c and TM2.c alone. LVS PASS
   * - ``bsc_tile``
     - ``74865c9``
     - off
     - 78 s
     - 54 s
     - PASS
   * - ``bsc_top``
     - ``74865c9``
     - on
     - 1,192 s (density deck 184 s)
     - 395 s
     - DRC FAIL on TM2.c alone. LVS ERROR on ``inside/bsc_tile`` (below)
   * - ``bsc_top``
     - ``74865c9``
     - off
     - 618 s
     - 366 s
     - PASS
   * - ``bsc_tile``
     - ``49d66cd``
     - off
     - 107 s
     - 54 s
     - PASS
   * - ``bsc_tile``
     - ``49d66cd``
     - on
     - 84 s (density deck 12 s)
     - 
     - DRC FAIL on M5.j, TM1.c and TM2.c alone
   * - ``bsc_top``
     - ``49d66cd``
     - off
     - 626 s
     - 373 s
     - PASS
   * - ``bsc_top``
     - ``49d66cd``
     - on
     - 797 s (density deck 191 s)
     - 
     - DRC FAIL on TM2.c alone

The tile fails only on Metal5, TopMetal1 and TopMetal2, which it leaves to
the top, and the top only on TopMetal2, which it leaves to the chip. So
``decks.density`` stays out of both configurations. The release run of
``09467cc`` took 629 s for the top's DRC. With fill it took 618 to 626 s
without density and 797 s with it, on three cores.

The first top LVS run with fill stopped on ``inside/bsc_tile``, "nothing
shows that this macro is clean". Its tile run had read a filled GDS from
outside the project, and the sign-off report records the hash of project
files alone, so the top's run could not tie that tile run to the GDS. Both
levels are now filled in their build folders and signed off from there.

First attempts
--------------

- The kit's ``filler.py`` unchanged, on a copy of the tile with a seal ring
  1 um inside the outline, no-fill markers over the cells for Activ and
  GatPoly and over the whole tile for Metal5 to TopMetal2 (28 s). It added
  1.3, 1.8, 1.9 and 9.7% on Metal1 to Metal4 (totals 29.1, 12.2, 17.3 and
  19.3%), since its squares are 1 um at a 2.5 um pitch and 3.5 um at 5 um,
  1.5 to 2 um from each other, on one grid over the whole layout. Its
  Activ added 1.1% (35.6% in all).
- The same script at the top, from a scratch frame of markers alone,
  took 2 s. Its Activ step fills only where GatPoly fill may go too, so a
  GatPoly no-fill marker over the block left Activ empty. With the cells as
  the marker for both, Activ came to 32.3%, under 35%, because the only
  room is the 166,000 um2 of halos and margins that no cell covers, and the
  kit's 3.4 um squares at 5 um cover a fifth of it.
- TopMetal1 from the kit's script with the SRAMs kept clear came to 25.7%,
  0.7 points over the minimum, and with fill over the SRAMs as well 32.0%.
- Own metal fill as one grid of 3 um squares at 4 um gave the tile's Metal2
  29.3% and Metal3 33.0%. At 4 um squares, 0.6 um apart, Metal2 reached
  36.5% and Metal4 60.1%, over the 60% maximum. Splitting open from narrow
  space gave the figures above.
- KLayout's ``fill_region`` with a fill pattern placed for each polygon
  (squares of 4, 2 and 1 um in turn) put 2 to 9% on each tile layer, and
  was dropped.
- The first own fill that went to DRC broke M2Fil.a1 to M4Fil.a1 in 204
  places. Where two squares of an opened piece overlap, the inner corners
  of the staircase lie 0.885 um apart diagonally. Such pieces are now
  dropped.
- The fill of ``74865c9`` reached to 1 um from every edge. The hand-off
  check of the tile's abstract (``scripts/handoff_lef.py``, run on the
  filled GDS) then found 1,901, 2,289, 1,902 and 2,088 um2 of Metal1 to
  Metal4 outside the abstract, all in the side margins. Kept within the
  metal's extent, the tile's Metal2 fell to 35.5%, and the denser fill of
  open space on layers under 40% brought it back to 36.7%. Both levels'
  filled GDS now pass that check.
- Cutting the narrow space on the best of four phases of its grid added
  0.06% to the tile's Metal2 and doubled the top's time, and was dropped.
  Taking the metal's extent from a merged copy of every metal layer took
  the top to 9.6 GB and 246 s, against 2.7 GB and 128 s from the layers'
  bounding boxes.

Extraction and timing
---------------------

Neither extraction sees the fill. The flow's (``flow/common/extract.tcl``,
OpenRCX on the database) and the sign-off run's (OpenRCX on its copy of
``final.odb``, with the kit's rules) both read the database, and the fill
exists only in the GDS. So every slack, SPEF and timing model of both
levels, the hand-off views included, leaves out the capacitance that fill
adds.

For a measurement on the tile, its fill was added to a scratch copy of
``build/bsc_tile/final.odb`` as special wiring of VSS, that is as grounded
metal, and extracted with the flow's rules. Grounded fill bounds the effect
from above, since floating fill adds less. Total net capacitance rose from
38.6 to 42.8 pF (+10.9%). The median net gained 8.2%, the 90th percentile
25.6%, and the largest gain was 0.024 pF (``g_lane[0].u_weight.u_tree.x[1]``,
+29%). Coupling between nets fell (59,914 to 47,233 coupling capacitors),
because fill between two wires shields one from the other. The tile's
functional mode, timed in OpenROAD with the sign-off corners' scaling of
1.12 and 0.88, went from +0.750 to +0.501 ns of setup slack at the slow
corner and from +0.072 to +0.059 ns of hold slack at the fast corner
(the release sign-off run gave +0.750 and +0.067 ns). The top was not
measured.

Not done or not checked
-----------------------

- ``make handoff`` now copies and checks ``final_filled.gds``, and the
  sign-off report must name that file. Only the check of the abstract was
  run on the filled GDS of both levels (PASS). The whole hand-off was not
  run, because it reads a full sign-off run in ``build/signoff``, which the
  partial runs above are not.
- No full sign-off run or ``make signoff`` was made with the fill stage in,
  and the ``levels`` and ``record`` checks were not run on the filled GDS.
- Density is not gated at either level, since ``decks.density`` stays off.
  ``make NAME-density`` reports each layer against the kit's limits and
  fails only when it cannot run.
- The timing of neither level allows for fill. The tile's bound above is
  within its slack. The top, whose setup slack at release was +0.071 ns,
  was not measured.
- Metal5 fill over the tiles and SRAMs couples to their Metal4, which
  neither the tile's timing model nor the SRAM's Liberty includes.
- The clash check covers the top's own shapes against the tiles' fill on
  each layer. The kit's full deck was not run on a flat copy of the top
  with the tiles' contents.
- The fill margins (1 um for metal, 2 um for Activ, 3 um for TopMetal1)
  were chosen for these blocks and not derived from the chip's own rules.
- The tile's Metal2 (36.7%) is 1.7 points over its minimum. A tile rebuilt
  with other wiring could fall under it.
