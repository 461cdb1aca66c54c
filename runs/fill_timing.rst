Fill in the timing
==================

Up to release 1.1 the fill lay in the GDS alone, so no extraction, slack,
SPEF or timing model of either level included it. On the tile, fill taken as
grounded metal added 10.9% to the total net capacitance. This record covers
how the fill now reaches the final database and the extraction, how it is
kept back from the nets that lose the most to it, and how the top was closed
with it.

Fill in the database
--------------------

The fill stage of each level writes one fill list (``routed_fill.tsv``,
rectangles in database units) from the routed GDS. The final stage adds the
list's metal to ``routed.odb`` as fill shapes (``dbFill``) and writes
``final.odb``, ``final.def`` (section ``FILLS``) and ``final.v``. The final
GDS is the routed GDS with the same list on the kit's filler datatype (22).
The technology LEF has no Activ layer, so Activ fill stays in the GDS and the
fill list alone. ``make NAME-fill-check`` dumps the database's fill shapes
and compares the database, the GDS and the list layer by layer. A GDS with
one Metal2 rectangle taken out and one Metal3 rectangle added, and a database
with one fill shape taken out, failed it::

    fill check: Metal1: the database and the fill list differ in 1 places, within (246390,80020;250140,82520)
    fill check: Metal2: the GDS and the fill list differ in 1 places, within (244860,4620;248860,8250)
    fill check: Metal3: the GDS and the fill list differ in 1 places, within (1000,1000;2000,2000)
    fill check: FAIL: 3 differences

On the final layouts of both levels it passes. The top, for example, holds
132,454 Metal5 and 14,143 TopMetal1 rectangles, the same in the GDS and the
database.

How the extractors treat the fill
---------------------------------

OpenRCX passes over ``dbFill`` shapes and reads special wiring of a supply
net as grounded metal. The flow's final stage therefore extracts in a session
that turns each fill shape into special wiring of a ground net ``FILL``, and
never writes that database. The final SPEFs (``final.spef``,
``final_slow.spef``, ``final_fast.spef``) carry the fill as grounded metal.
Grounded fill gives each wire the most capacitance that fill can add, since
floating fill puts its own capacitance in series, so it bounds the setup
delay from above. It is not a bound for hold, which is why hold is also
judged on the extraction without fill (below).

The sign-off run extracts ``final.odb`` itself and cannot see the fill in any
form that passes its other checks. Three forms were tried on the tile, with
``signoff run --only`` on scratch copies:

.. list-table::
   :header-rows: 1

   * - fill in the database as
     - OpenRCX
     - other sign-off checks
   * - fill shapes (``dbFill``)
     - 49,872 wires extracted, as without fill
     - pass
   * - special wiring of a ``SIGNAL`` special net
     - 49,872 wires extracted, as without fill
     - not run
   * - special wiring of a ``GROUND`` or ``POWER`` net
     - 80,308 wires extracted, capacitance +10.9%
     - placement fails (``blocked layers (4045)``, DPL-0010, every cell under Metal2 fill), and LVS and DRC fail (``30308 shapes of the database are missing from the GDS``), because the GDS carries fill on the filler datatype

The final databases hold the fill as ``dbFill``, and the item stands in
``signoff/pending`` as ``fill-extraction`` with a reason that starts with
``tool:``. The flow's filled extraction stands in for the timing figures: the
hand-off read-back times every mode and corner on it, and flat timing and the
clock skew check read it.

.. list-table:: Net capacitance at the typical corner, the sign-off run's SPEF (no fill) against the flow's final SPEF (fill grounded) (fF)
   :header-rows: 1

   * - net
     - level
     - sign-off SPEF
     - final SPEF
     - stock fill
   * - ``clknet_0_clk_regs`` (clock, root of the register tree)
     - tile
     - 5.74
     - 6.61 (+15.2%)
     - 6.75 (+17.7%)
   * - ``rst_core_n`` (the tile's worst sign-off path, a recovery check)
     - tile
     - 39.84
     - 51.00 (+28.0%)
     - 50.90 (+27.8%)
   * - ``leaf:clkbuf_2_0_0_clk_registers_engine_trim_delay9327`` (clock leaf of ``run_pending_reg``)
     - top
     - 13.32
     - 13.98 (+4.9%)
     - 14.72 (+10.5%)
   * - ``u_pointing_engine.run_pending`` (the top's worst path)
     - top
     - 128.09
     - 130.90 (+2.2%)
     - 142.68 (+11.4%)
   * - ``u_pointing_engine.u_din_a_gate.enable`` (the same path, at the clock gate's ``GATE``)
     - top
     - 5.78
     - 5.97 (+3.4%)
     - 6.28 (+8.7%)

The stock fill column is the first fill pass below, on the same layout. The
figures are those of the clean build in run record "Release 1.2 sign-off
run".

Fill kept back from the clock tree and the worst paths
------------------------------------------------------

The stock fill of release 1.1 was read first. On the release 1.1 top, its
fill grounded took the sign-off setup slack at the slow corner from +0.212
to -0.181 ns and the fast hold slack from +0.038 to +0.0015 ns, with three
negative endpoints: the clock gates of the pointing engine
(``running_reg`` to ``u_din_b_gate``, -0.181 ns), ``u_core_regs``
``acc_addr`` to ``elem_half`` (-0.168 ns) and ``beam_reg`` to
``epoch_ready_reg`` (-0.023 ns). Hold lost most where the capture clock
slowed more than the data.

The fill stage now fills twice. The first pass fills at the rules' spacing
and is extracted with the fill grounded and timed. The second pass keeps the
fill ``FILL_HELD_SPACE`` away from every clock tree net (sigType ``CLOCK``)
and from each net of a path that the first pass left under
``FILL_CLEAR_SLACK`` of setup slack at the slow corner, on the wire's own
layer. The top keeps the fill on the layers above and below those paths'
wires 1 um off them too. The tile leaves 1 um only, because its Metal2 had 1.7
points over its density minimum.

.. list-table::
   :header-rows: 1

   * - level
     - clear slack
     - space on the layer
     - layers above and below
     - nets held back
   * - tile
     - 0.5 ns
     - 1.0 um
     - none
     - 201 clock, 35 path nets
   * - top
     - 0.4 ns
     - 2.0 um
     - 1.0 um, path nets only
     - 3,455 clock, 281 path nets

.. list-table:: Fill area of the two passes on the final layouts (um2)
   :header-rows: 1

   * - layer
     - tile, stock
     - tile, held back
     - top, stock
     - top, held back
   * - Metal1
     - 24,839
     - 24,839
     - 567,082
     - 555,582
   * - Metal2
     - 43,259
     - 41,018
     - 555,487
     - 663,195
   * - Metal3
     - 39,331
     - 37,633
     - 502,183
     - 604,442
   * - Metal4
     - 64,412
     - 62,911
     - 651,346
     - 603,523
   * - Metal5
     - 
     - 
     - 1,070,080
     - 1,038,580

Source: ``build/LEVEL/routed_fill_stock.log`` and ``routed_fill.log`` of the
clean build. The top's Metal2 and Metal3 gain area, because the held-back
first try falls under the fill's 40% target there and takes the denser
pattern. Density stays within
the kit's limits on every layer that a level owns. The tile's Metal2 went
from 36.7 to 35.4% (minimum 35), Metal3 from 39.4 to 38.4%, Metal4 from 48.4
to 47.5%. The top's tightest window is Metal2 at 33.4% (window minimum 25).

The tile's top layer, Metal4, is also listed for the top. The top's Metal5
fill keeps 1 um off the tile's Metal4 wires of its clock tree, its held-back
paths and the worst path through each of its ports (run record "Tile timing
under the top's metal").

Closing the top
---------------

The top's repair and trim stages extract their own layout with the fill that
it would get, made by the same two passes, so the repair sees it. The first
build stopped in that fill, on a setting that its fill script did not yet
receive. The second build held fill back on each wire's own layer only, and
ended at -0.067 ns on ``running_reg`` to the ``u_din_b_gate`` clock gate,
where the trim's extraction had read +0.12 ns. The fill after the trim
differs from the one that the trim saw. Keeping the fill off the layers
above and below the worst paths took that same layout to +0.04 ns in a
scratch extraction. That and a repair margin of 0.15 ns (instead of 0.05)
went into the third build.

.. list-table:: The top's flow timing at the slow corner (ns, flow constraints)
   :header-rows: 1

   * - build
     - repair stage, extracted
     - after the trim
     - final, stock fill
     - final, held-back fill
   * - release 1.1, no fill
     - -0.25 (route)
     - 
     - 
     - +0.21
   * - second, fill on the wire's own layer held back
     - -0.41 (route), +0.12 (eco)
     - 
     - -0.20
     - -0.067
   * - third, fill above and below held back too, margin 0.15
     - -0.30 (route), +0.12 (eco)
     - 
     - 
     - +0.037
   * - clean build of the same flow (release 1.2)
     - -0.63 (route), -0.21 (eco)
     - 
     - -0.22
     - +0.004

The repair's sizing found little more with the larger margin (two cells on
three endpoints in both development builds). The margin that closes the top
comes from the fill held back from the path.

The development builds reused a placement made on the unfilled tile views,
because the placement stage did not stamp the views that its timing-driven
placement reads. The clean build placed afresh on the filled views, and
closed at +0.004 ns on ``run_pending_reg`` to the ``u_din_a_gate`` clock
gate, with +0.084 ns in its sign-off run. The placement stage now stamps
those views.

Not done or not checked
-----------------------

- Grounded fill bounds setup only. No extraction with floating fill was
  made, since OpenRCX has no such mode.
- The tile's path list comes from the flow constraints, where the worst
  path starts at ``scan_en``, which the sign-off's functional mode holds at
  0. The sign-off's worst path (the reset recovery ``rst_core_n``) is not
  held back, and gains 28%.
- No fill is kept back for hold. Hold is judged on both extractions.
