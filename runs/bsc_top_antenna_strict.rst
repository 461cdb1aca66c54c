Stricter antenna deck on the top's GDS
======================================

The kit's antenna deck protects a gate by any diffusion that the whole net
reaches, including a driver that only a higher metal joins. A stricter copy
of the deck credits only an antenna diode, and only where it joins the
gate's net at the layer being checked. It is made from the kit's deck by
this command, and run in KLayout outside the sign-off run:

.. code-block:: sh

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=build/bsc_top/final.gds -rd topcell=bsc_top -rd report=top.lyrdb

On the GDS of ``cb5f50c`` it had reported 62 markers, which were not
traced. The top's GDS of the clean run of ``0cbc577`` (the layout of
``1e4d95b``) took 298 s and gave 10 markers, all on one gate:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - cumulative ratio (limit 200)
   * - Ant.b, Metal3
     - 2
     - 205.9
   * - Ant.b, Metal4, Metal5, TopMetal1, TopMetal2
     - 2 each
     - 213.3

The two markers of each rule are the two poly fingers of one input gate
inside ``u_elem2`` (at 1368.9 to 1369.0 um, 88.6 to 91.2 um), behind the
SRAM's ``A_ADDR[6]``. Its net, ``net3219``, runs from ``place3219`` (a
``buf_2`` in the south feeder strip) up to Metal5, east along the strip,
down at 1231.2 um and 140 um east on Metal3 to the SRAM pin. The driver
joins the Metal3 run only through Metal4, and no diode is on the net. The
deck's ratios per layer are 0.91 on Metal1, 65.6 on Metal2, 139.4 on
Metal3 and 7.4 on Metal4. Of the 65.6 on Metal2, 54.5 is the SRAM's own
wiring inside the macro (``ANTENNAPARTIALMETALAREA 10.9525`` on a gate area
of 0.20085 um2 in the kit's LEF).

OpenROAD's checker gives the same net 10.69 on Metal2 and 150.09
cumulative on Metal3, against 200, because it leaves out the macro pin's
own partial metal area (``check_antennas -net net3219 -verbose`` on the
final database). The flow's antenna repair therefore saw no violation. The
kit's own deck, run the same way on the same GDS (371 s), reports no
marker, since the driver's diffusion joins the net at Metal4.

The gate's ratio is 3% over the rule at the Metal3 step and within the 220
that the sign-off tool's notes on this deck allow to stand. It was left as
it is. The flow's repair does not see the SRAM inputs' internal metal, so an
SRAM input net with a long Metal3 run and its driver joined only from
Metal4 can exceed the rule while every check of the flow passes.

Layout with the north SRAM rows apart
-------------------------------------

The same deck on the top's GDS of the layout with the north element SRAMs
130.4 um apart (commit ``8412107``, run record "Top global-route sessions
and the north SRAM row") took 330 s and gave 16 markers, on two gates, both SRAM data inputs
found by their position: ``u_elem0``'s ``A_DIN[13]`` (``net3660``) and
``u_elem2``'s ``A_DIN[43]`` (``net3909``). The gate behind ``u_elem2``'s
``A_ADDR[6]`` is no longer flagged.

.. list-table::
   :header-rows: 1

   * - gate
     - rules
     - cumulative ratio after Metal3
     - after Metal4 and up
   * - ``u_elem0``, 269.1 um, 1031 um
     - Ant.b on Metal4, Metal5, TopMetal1, TopMetal2
     - 195.9
     - 201.1
   * - ``u_elem2``, 1551.2 um, 123 um
     - Ant.b on Metal4, Metal5, TopMetal1, TopMetal2
     - 195.6
     - 202.6

Both stay under 200 through Metal3. From Metal4 up the deck counts every
layer against the gate, since it credits no driver diffusion at all, and
the ratios exceed the rule by 0.6 and 1.3%. Both are within the 220 that the
sign-off tool's notes allow to stand, and were left as they are. Of each
ratio, 8.9 is the SRAM's own Metal2 inside the macro
(``ANTENNAPARTIALMETALAREA 1.794`` on these pins), which OpenROAD's checker
leaves out, so to the flow's repair both nets stood at about 192 (the deck's figure less 8.9, not measured).

Released layout
---------------

On the top's GDS of the released layout (commit ``90d38ba``, the north
element SRAMs 129.4 um apart) the deck took 272 s and gave 20 markers, on
two gates, all on Ant.b from Metal3 up:

.. list-table::
   :header-rows: 1

   * - gate
     - net
     - cumulative ratio after Metal3 (limit 200)
   * - ``u_elem2`` behind ``A_ADDR[6]`` (1368.9 to 1369.0 um, 88.6 to 91.2 um)
     - ``net3339``, from ``place3341``
     - 245.9
   * - ``_09996_`` (``a22oi_1`` in the channel between tiles 0 and 1, at 961.6 um, 890.5 um)
     - ``host_elem_rdata[105]`` on its ``B1``
     - 200.2

``net3339`` runs from its driver in the south feeder strip on Metal2 and
Metal3, hops over 37 um on Metal5, and runs 173 um east on Metal3 to the
SRAM pin. At the Metal3 step the SRAM gate is joined to 10.95 um2 of the
SRAM's own Metal2 and the whole Metal3 run, without the driver. The ratio is
23% over the rule and over the 220 that the sign-off tool's notes allow to
stand, so it is a real violation by this deck's reading. The kit's own deck
passes it, since the driver's diffusion joins the net at Metal5, and so does
the sign-off run. It stays open in the release: the flow's repair does not
see it, because OpenROAD's checker leaves out the SRAM pin's internal metal.
A repair that counts that metal, or a diode beside each SRAM input whose
internal metal is large (``A_ADDR[6]`` carries 10.95 um2, ``A_DIN[13]`` and
``A_DIN[43]`` 1.79 um2), was not built or run. The second gate is 0.1% over, with the
tile pin diode ``antenna_314`` on its net joined only from a higher metal.

Release 1.4
-----------

Both decks were run by hand on the top's GDS of release 1.4
(``build/bsc_top/final.gds`` of the development build, which the release
build repeats byte for byte). The kit's deck (``run_drc.py --antenna_only``)
passed in 395 s. The stricter copy took 366 s and gave 16 markers on four
gates at two places, each marked on Metal4 and every layer above it:

.. list-table::
   :header-rows: 1

   * - place (um)
     - cumulative ratio after Metal2, Metal3, Metal4 (limit 200)
   * - (812.0, 1030.7) and (812.0, 1032.3)
     - 46.1, 123.1, 201.0
   * - (1269.5, 1010.0) and (1269.5, 1011.4)
     - 28.6, 174.8, 200.7

Release 1.3 had 44 markers on four gates, at ratios of 200.2 to 206.8. No
repair was made, and the sign-off run's antenna check passes.
