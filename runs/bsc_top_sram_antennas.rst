Antenna repair at the SRAM inputs
=================================

A stricter copy of the kit's antenna deck (run record "Stricter antenna
deck on the top's GDS") flagged two gates of the release 1.0 top: the
SRAM gate behind ``u_elem2`` ``A_ADDR[6]`` at 245.9 against 200 after
Metal3, and ``_09996_`` (``a22oi_1``, input ``B1`` on
``host_elem_rdata[105]``) at 200.2. The flow's repair saw neither.

Cause
-----

OpenROAD's checker leaves out a macro pin's own metal
(``ANTENNAPARTIALMETALAREA`` in the kit's SRAM abstract). Every address
input of the SRAM carries 7.8 to 14.5 um2 of it on a gate area of
0.20085 um2, which is 39 to 72 of the ratio of 200 before the top adds a
single wire. Of the 245.9 at ``A_ADDR[6]``, 54.5 is the SRAM's own Metal2.
The second gate is a checker difference: OpenROAD gives the same net 199.50
cumulative on Metal3 (``check_antennas -net -verbose`` on the release
database), so it passed the rule by 0.25%.

Fix
---

The top's flow reads a run-time copy of the SRAM abstract, written by
``scripts/sram_antenna_lef.py`` into ``build/bsc_top/lef/``. In it the gate
area of each input with metal of its own is lowered from g to
g - P/200, where P is that metal and 200 the cumulative ratio limit of the
technology LEF. The checker's ratio W/g' of the routed metal W then
reaches 200 exactly where the layout's ratio (W + P)/g does, so the
existing repair puts a diode on any SRAM input net that breaks the rule.
281 inputs are lowered, the largest own ratio being 72.0 at ``A_ADDR[3]``.
``A_BIST_EN`` is kept as it is, because its abstract gives two gate areas,
and it is tied off in this design.

The top's detailed-route rounds and the repair rounds after each ECO also
repair every net within 5% of the rule (``repair_antennas -ratio_margin
5``, set in ``flow/bsc_top/route.tcl`` and ``flow/bsc_top/eco.tcl``), so
that a net that OpenROAD counts just under the limit is protected too.
The tile keeps a margin of 0, and its database did not change.

The copy of the abstract was held to the released top before the rebuild.
Read with the release 1.0 DEF, ``check_antennas`` flagged exactly one net,
``net3339`` behind ``u_elem2`` ``A_ADDR[6]``, at 261.5 cumulative on
Metal3 (the lowered gate area overstates ratios above the limit).

Results
-------

The top was rebuilt from its floorplan with this fix and the tile views of
each corner (run record "Tile views of each corner at the top").

.. list-table::
   :header-rows: 1

   * - top
     - release 1.0
     - rebuilt
   * - antenna violations after each detailed-route round
     - 141, 19, 2, 0
     - 139, 20, 4, 0
   * - diodes added in those rounds, margin 5%
     - (no margin)
     - 333, 40, 9, 0
   * - diodes in the top, with the 768 at the tiles' pins
     - 1,164
     - 1,150
   * - SRAM input nets with a diode, of 1,686
     - 7
     - 8
   * - stricter deck on the final GDS
     - 20 markers on two gates
     - no marker (235 s)
   * - the kit's deck and the sign-off run's antenna check
     - pass
     - pass

The stricter deck on the tile's GDS (unchanged since release 1.0) gave no
marker in 43 s. The tile holds no SRAM, and the tile's nets never reach an
SRAM pin, so the fault of the SRAM inputs cannot occur there.

An ECO-stage fault was found on the way. After an ECO's detailed route,
``filler_placement`` placed no cell once ``remove_fillers`` had run in the
same session, so the first rebuild came out without row fill and its
sign-off DRC failed on NW.b (1,310 markers) and pSD.b (377). The repair
rounds after an ECO now put the same fill cells back where no diode went in,
and stop the stage if a filler placement places nothing.

Not checked: the margin of 5% was chosen from the one checker difference
that was measured (0.25%), not from a survey of nets.
