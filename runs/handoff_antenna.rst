Antenna areas in the hand-off abstracts
=======================================

The hand-off abstracts of release 1.0 carried no antenna data, so a die
router could not check antennas at the block's pins. ``make handoff`` now
runs ``scripts/handoff_antenna.py`` in OpenROAD's Python after it writes each
abstract (target ``level-handoff-antenna`` in ``flow/handoff.mk``). The script
reads the level's ``final.odb`` and adds to every signal pin of the abstract
the statements below, in LEF 5.8 with ``ANTENNAMODEL OXIDE1`` as in the kit's
own abstracts. The figures of this record come from the layout of release
1.0 (the build of commit ``09467cc``), written by the step at commit
``271d69b``.

.. list-table::
   :header-rows: 1

   * - statement
     - value
   * - ``ANTENNAGATEAREA``, on the pin's layer
     - Sum of the gate areas of every input pin on the pin's net, each taken
       from the kit's cell abstract (``sg13g2_stdcell.lef``, and at the top the
       SRAM's ``RM_IHPSG13_1P_256x64_c2_bm_bist.lef``) or, for a tile pin,
       from the tile's hand-off abstract
   * - ``ANTENNADIFFAREA``, on the pin's layer
     - Sum of the diffusion areas on the net, that is antenna diodes
       (``sg13g2_antennanp``) and the driver of an output, from the same
       abstracts
   * - ``ANTENNAPARTIALMETALAREA``, one line a metal layer
     - Merged area of the net's own metal on that layer (wire segments,
       patches, via landings and the level's pin shape), plus the partial
       metal areas that the SRAM and tile abstracts give for their pins on
       the net
   * - ``ANTENNAPARTIALCUTAREA``, one line a cut layer
     - Merged area of the net's via cuts on that layer, plus the partial cut
       areas of the SRAM and tile pins on the net

The cell figures are read from the kit's LEF files on disk and never from the
database's masters, because the top's flow may read a copy of the SRAM
abstract whose antenna figures were changed for its own repair. Where a cell
abstract gives a pin one gate area a layer (``sg13g2_sdfbbp_1`` ``D``, the
SRAM's ``A_BIST_EN``), the largest is taken. The top's step fails if the
tile's hand-off abstract lacks antenna data, so the tile's step must run
first, as ``make handoff`` does.

Pins with nothing behind them
-----------------------------

Supply pins (``VDD``, ``VSS``) get no antenna statements. A signal pin whose
net reaches no gate and no diffusion still gets every statement, with
``ANTENNAGATEAREA 0`` and ``ANTENNADIFFAREA 0``, and with its pin shape and
any wire as partial metal. This holds for six unused tile inputs
(``rec_data[58]`` to ``rec_data[63]``) and for the top's ``htrans[0]``. A
signal pin on a supply net, or whose net holds special wiring, stops the
step, since no abstract figure would describe it. No pin of either level is
tied off, and a tie cell on a pin's net would count as its driver. Scan pins
(``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``) are treated like
every other signal pin, because the hazard arises in manufacture whatever
the pin's function.

Three pins of each level
------------------------

``scripts/handoff_antenna.py --explain PIN`` lists each cell and shape behind
a pin. The tables give its output for one input, one output and one scan pin
of each level. Lengths are along the wire, areas in um2. The merged area
counts each overlap once, so it is less than the sum of the shapes.

.. list-table:: Tile, ``bc_gain_a[2]`` (input, south edge, Metal2)
   :header-rows: 1

   * - statement
     - sources
     - area
   * - gate
     - ``input808/A`` (``sg13g2_buf_1``)
     - 0.1807
   * - diffusion
     - none on the net
     - 0
   * - Metal1
     - landing of one Via1
     - 0.0609
   * - Metal2
     - pin (0.144), four jogs at the pin (0.500), 27.92 um up x = 36.48
       (5.584), a minimum-area patch (0.114), three via landings
     - 6.1658
   * - Metal3
     - 16.52 um along y = 28.14 (3.304), two via landings
     - 3.322
   * - Via1, Via2
     - one and two cuts
     - 0.0361, 0.0722

.. list-table:: Tile, ``wt_valid`` (output, north edge, Metal2)
   :header-rows: 1

   * - statement
     - sources
     - area
   * - gate
     - none on the net
     - 0
   * - diffusion
     - driver ``output990/X`` (``sg13g2_buf_1``)
     - 0.7086
   * - Metal1
     - landing of one Via1
     - 0.0609
   * - Metal2
     - pin (0.144), a 0.52 um stub, a patch (0.114), three via landings
     - 0.3458
   * - Metal3
     - 29.96 um along y = 332.22 (5.992), a stub (0.124), a patch (0.114),
       four via landings
     - 6.2518
   * - Metal4
     - 17.42 um up x = 408.96 (3.484), two via landings
     - 3.502
   * - Via1, Via2, Via3
     - one, two and two cuts
     - 0.0361, 0.0722, 0.0722

.. list-table:: Tile, ``scan_in[0]`` (scan input, south edge, Metal2)
   :header-rows: 1

   * - statement
     - sources
     - area
   * - gate
     - ``input952/A`` (``sg13g2_buf_1``)
     - 0.1807
   * - diffusion
     - none on the net
     - 0
   * - Metal1
     - landing of one Via1
     - 0.0609
   * - Metal2
     - pin (0.144), 7.24 um up x = 287.04 (1.448), 9.86 um up x = 294.72
       (1.972), three via landings
     - 3.5368
   * - Metal3
     - 7.88 um along y = 7.56 (1.576), two via landings
     - 1.594
   * - Via1, Via2
     - one and two cuts
     - 0.0361, 0.0722

.. list-table:: Top, ``haddr[0]`` (input, west edge, Metal3)
   :header-rows: 1

   * - statement
     - sources
     - area
   * - gate
     - ``input4384/A`` (``sg13g2_buf_1``)
     - 0.1807
   * - diffusion
     - none on the net
     - 0
   * - Metal1
     - landing of one Via1
     - 0.0609
   * - Metal2
     - 1.46 um stub (0.292), two via landings
     - 0.3129
   * - Metal3
     - pin (0.144), 10.18 um along y = 582.54 (2.036), one via landing
     - 2.141
   * - Via1, Via2
     - one cut each
     - 0.0361, 0.0361

.. list-table:: Top, ``hrdata[0]`` (output, west edge, Metal3)
   :header-rows: 1

   * - statement
     - sources
     - area
   * - gate
     - none on the net
     - 0
   * - diffusion
     - driver ``output4613/X`` (``sg13g2_buf_1``)
     - 0.7086
   * - Metal1
     - landing of one Via1
     - 0.0609
   * - Metal2
     - 1.46 um stub (0.292), two via landings
     - 0.3129
   * - Metal3
     - pin (0.144), 11.14 um along y = 377.58 (2.228), one via landing
     - 2.333
   * - Via1, Via2
     - one cut each
     - 0.0361, 0.0361

.. list-table:: Top, ``scan_in[2]`` (scan input, south edge, Metal2)
   :header-rows: 1

   * - statement
     - sources
     - area
   * - gate
     - ``input4460/A`` (``sg13g2_buf_1``)
     - 0.1807
   * - diffusion
     - none on the net
     - 0
   * - Metal1
     - landing of one Via1
     - 0.0609
   * - Metal2
     - pin (0.144), 7.24 um up x = 955.68 (1.448), 9.44 um up x = 957.60
       (1.888), three via landings
     - 3.4528
   * - Metal3
     - 2.12 um along y = 7.56 (0.424), two via landings
     - 0.442
   * - Via1, Via2
     - one and two cuts
     - 0.0361, 0.0722

Every connected port of both levels is buffered at the block's edge, so no
pin's net reaches a tile pin, an SRAM pin or an antenna diode, and no pin
takes a figure from another abstract. The largest figures are on the clocks:
``clk`` of the tile has 1.4508 um2 of gate (two ``sg13g2_buf_8``) and
46.71 um2 of Metal4, and ``clk`` of the top 1.4508 um2 of gate
(``sg13g2_buf_16``) and 31.87 um2 of Metal2.

The addition of the lower abstracts' figures was tried on two internal nets
of the top, through the same function in a scratch session. ``net3339``,
behind ``u_elem2`` ``A_ADDR[6]``, has 3.7468 um2 of its own Metal2, and the
SRAM's pin adds 10.9525, which gives 14.6993. The net behind ``u_tile1``
``scan_out[0]`` (``net4477``) takes 10.6978 um2 of its own Metal2 and 1.8578
from the tile's ``scan_out[0]``, giving 12.5556, and a diffusion of 2.0154
(``antenna_348``) and 0.7086 (the tile pin), giving 2.7240.

Checks and run time
-------------------

The abstract check (``scripts/handoff_lef.py``) now requires every signal pin
to carry ``ANTENNAMODEL OXIDE1``, ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``
on the pin's layer, and partial metal on the pin's layer no less than the
pin's own shape. Before it runs, ``scripts/handoff_lef_read.tcl`` reads the
technology LEF and then the finished abstract in OpenROAD and writes the
macro back as the database holds it. The check fails on any warning or error
in that session's log and on any antenna figure of the readback that differs
from the abstract's by more than the six digits that OpenROAD writes.

.. code-block:: text

   antenna areas on all 192 signal pins: gate 0 to 1.4508 um2, diffusion 0 to 0.7086 um2, partial metal 0.144 to 60.3279 um2
   readback in OpenROAD after the technology LEF: no warning or error, 192 antenna models, every antenna figure as written
   antenna areas on all 264 signal pins: gate 0 to 1.4508 um2, diffusion 0 to 0.7086 um2, partial metal 0.144 to 34.2927 um2
   readback in OpenROAD after the technology LEF: no warning or error, 264 antenna models, every antenna figure as written

Apart from the antenna lines, both abstracts are the files of release 1.0.
On the abstracts of release 1.0 the check fails:

.. code-block:: text

   FAIL: 192 of 192 signal pins lack ANTENNAMODEL OXIDE1, ANTENNAGATEAREA, ANTENNADIFFAREA or ANTENNAPARTIALMETALAREA, such as bc_gain_a[0], bc_gain_a[1], bc_gain_a[2], bc_gain_a[3], bc_gain_a[4]
   FAIL: the readback holds 194 pins, 0 with an antenna model, against 194 pins and 192 signal pins in the abstract

It also failed on a tile abstract with one ``ANTENNADIFFAREA`` line removed,
on one with an antenna line on an unknown layer (OpenROAD logs ``[WARNING
ODB-0195] Invalid layer name Metal9 in antenna info``), on a readback with
one gate area changed, and without the readback log. The step itself failed
at the top when given the tile abstract of release 1.0, without the
standard-cell abstract, on an abstract that already held antenna lines and on
a missing database.

The wire geometry was compared once with the hand-off DEF, outside the flow.
A separate reading of each pin net's ``ROUTED`` segments and ``RECT``
patches, at the layers' default widths, gave the same merged area as the
database's wires on all 366 net and layer pairs of the tile and all 543 of
the top. Via landings and cuts were not part of that comparison.

.. list-table:: Run time, ``THREADS=2``
   :header-rows: 1

   * - step
     - tile (s)
     - top (s)
   * - ``level-handoff-antenna``
     - 0.6
     - 0.7
   * - ``level-handoff-lef``, with the readback
     - 2.2
     - 4.9
   * - ``make handoff``, both levels
     - 118 in all
     -

Not done or not checked
-----------------------

* The gate and diffusion areas are given once, on the pin's layer, as the sum
  over the whole net. A die router that takes them at every layer treats a
  gate that joins the net only at a higher layer as joined from the start.
  Every pin's net reaches one buffer, except ``clk`` of the tile and
  ``hclk`` of the top, which reach two ``sg13g2_buf_8``. There the ratio at a
  lower layer can be understated by up to a factor of two.
* The partial metal of a layer counts all of the net's metal on that layer,
  joined to the pin at that step of manufacture or not, which can only
  overstate it.
* No ``ANTENNAMAXAREACAR`` is given, so a die router cannot add the ratios
  already built up inside the block.
* Metal inside standard-cell pins is counted only where the kit's abstract
  gives it. None of the cells on a pin's net gives any.
* No die-level router or antenna check was run on the new abstracts.
