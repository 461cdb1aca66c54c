Tile views of each corner at the top
====================================

The top's flow and its sign-off run time each tile on a Liberty view that
``flow/bsc_top/tile_views.tcl`` writes from the tile's final database. Up to
release 1.0 all three views were written on the tile's typical extraction,
so the slow view's setup arcs and the fast view's hold arcs did not carry
that corner's wires. Each view is now written in a session of its own on the
SPEF of its corner (``final_slow.spef``, ``final.spef``,
``final_fast.spef``), as the tile's hand-off models are. The typical view is
the same file as before.

Change in the views
-------------------

Largest change of any table entry, new view less old (ns):

.. list-table::
   :header-rows: 1

   * - arcs
     - slow view
     - fast view
   * - setup constraints (at ``stall``)
     - +0.066
     - -0.027
   * - hold constraints (at ``stall``)
     - -0.063
     - +0.024
   * - clock to output (at ``scan_out[0]``)
     - +0.053
     - -0.021
   * - clock insertion, earliest and latest
     - +0.020, +0.004
     - -0.009, -0.002

Released layout on the new views
--------------------------------

The sign-off run's timing checks of the release 1.0 top, read again with the
new views (``signoff run --only timing`` on the released build), gave every
functional figure to the last digit. Only the shift mode's setup moved,
by -0.0071 ns at the slow corner and +0.0036 ns at the fast one, because its
worst paths run through the tiles' scan ports. No margin went below zero, so
nothing had to be closed for the views alone.

Rebuilt top
-----------

The views change the inputs of the top's floorplan, so the top was rebuilt
from there, together with the antenna repair of run record "Antenna repair
at the SRAM inputs". That first rebuild passed sign-off timing at +0.011 ns
setup, but the register spread at the slow corner came out at 0.613 ns
against 0.6. The earliest registers were ``u_core_regs`` leaves 0.28 ns
ahead of the mean, and the clock tuning could not delay them, since the
host read paths that they launch (``read_select`` to ``ack_rdata``) had
0.01 to 0.18 ns of slack. Those paths ran through ``_1`` gates with 1.0 ns
slews.

The tuning now sizes up the gates on the paths that hold a leaf back, times
them again, and only then limits the leaf (``size_launch_paths`` in
``flow/bsc_top/clock_tune.tcl``). On the rebuilt top it sized 12 cells at
two leaves, whose room grew from 0.165 to 0.500 ns and from -0.121 to
0.893 ns, and no leaf was limited.

.. list-table:: Top, sign-off run and project checks
   :header-rows: 1

   * - figure
     - release 1.0
     - rebuilt, first
     - rebuilt, with the sizing
   * - setup, slow (ns)
     - +0.071
     - +0.011
     - +0.212
   * - setup, typical (ns)
     - +1.170
     - 
     - +1.411
   * - setup, fast (ns)
     - +1.609
     - 
     - +1.753
   * - hold, slow (ns)
     - +0.033
     - 
     - +0.090
   * - hold, typical (ns)
     - +0.070
     - 
     - +0.054
   * - hold, fast (ns)
     - +0.051
     - +0.038
     - +0.038
   * - stall to the top's own clock gates, slow / fast (ns)
     - +0.556 / +4.777
     - +0.324 / +4.790
     - +0.323 / +4.789
   * - register spread, slow / fast (ns, limit 0.6)
     - 0.508 / 0.249
     - 0.613 / 0.262
     - 0.505 / 0.217
   * - SRAM lead on the register mean, slow (ns)
     - 0.942 to 1.053
     - 0.908 to 1.019
     - 0.912 to 1.020
   * - cell area (um2)
     - 311,816
     - 312,490 (rounded)
     - 312,639

Setup and hold are the sign-off run's worst functional slack at each
corner. The stall and spread figures come from ``make flat-timing`` and
``make clock-skew``, which time both levels' netlists flat and do not read
the views. The final top's worst setup path runs from
``u_pointing_engine.running_reg`` to the enable of the clock gate
``u_pointing_engine.u_din_b_gate``, and its worst hold path at the fast
corner into ``u_beam_a``'s data input.

The hand-off read-back of the top, on the tile views that its sign-off run
read, now agrees with that run within 0.000001 ns in both modes at every
corner, so the top is held to 0.001 ns, as the tile is. On the release 1.0
sign-off run, read against the new views, the same check is 7.1 ps apart in
shift mode and fails at that bound.

Not checked: the tile views carry no on-chip variation in their check arcs
(run record "Hand-off timing models with on-chip variation"). The top's
sign-off times the paths into the tiles on them, and flat timing, which
times the tiles' netlists, covers those paths at the slow and fast corners.

Filled and signed off
---------------------

With both levels filled (run record "Metal and Activ fill of both
levels"), the sign-off runs of this layout gave SIGNOFF PASS at both
levels and were recorded in ``runs/signoff.csv`` (commit ``8b04811``). The
top's DRC took 640 s and its LVS 230 s with the fill in. ``make handoff``
then passed at both levels: every read-back within 0.000001 ns of its
sign-off run, every model within the bound at every port, and both
abstracts with their antenna areas.
