Hand-off timing models with on-chip variation
=============================================

The hand-off Liberty models of both levels are written by
``write_timing_model``, one corner a session on that corner's SPEF. The
sign-off SDCs derate every cell and net delay by 0.95 early and 1.05 late,
but ``write_timing_model`` leaves the derates out of the tables it writes.
An integrator who times a model under the same SDC derates its
clock-to-output arcs as cell delays, but never its setup and hold
constraint tables, so every input came out optimistic. The figures below come from ``make handoff THREADS=3`` on the
release 1.0 layout (build of ``09467cc``), at commit ``865cbe9``, and from
the hand-off check run on release 1.0's own models beside it.

Cause
-----

On release 1.0's models the clocked inputs were up to 0.171 ns optimistic
in setup (``lane0_ready``) and 0.220 ns in hold (``modem_qual_level[6]``) at
the slow corner of the top. The old check compared only the ports with an
input or output delay, and allowed a difference of 0.3 ns either way. Two
further errors were outside it:

- The reset inputs (``rst_n`` at both levels, ``hresetn`` at the top) are
  budgeted with ``set_max_delay -ignore_clock_latency``. The model's setup
  arc on them already has the clock insertion delay taken off, which that
  budget cannot remove, so ``rst_n`` of the top showed 5.442 ns of slack on
  the model against 2.702 ns on the netlist (2.740 ns optimistic).
- The clock-to-output arcs are about 0.05 ns longer than the netlist's
  paths at the slow corner. Outputs were therefore pessimistic in setup by
  up to 0.067 ns but optimistic in hold by up to 0.047 ns.

One delay table serves both the early and the late analysis of an output
edge, so no single change of a table can make both setup and hold
pessimistic on the same edge. The netlist's port slacks, taken on each edge
on its own, show that it need not. At every output of both levels the
latest arrival (which sets setup slack) and the earliest (which sets hold
slack) fall on opposite edges:

.. code-block:: text

   level      corner  outputs  setup on rise, hold on fall  setup on fall, hold on rise
   bsc_tile   all          35                           35                            0
   bsc_top    slow        176                          141                           35
   bsc_top    typ         176                          141                           35
   bsc_top    fast        176                          143                           33

Fix
---

``make level-handoff`` now writes each model before margins into
``build/handoff_logs/LEVEL/TOP_CORNER_unmargined.lib``, and the new target
``level-handoff-margins`` margins it. For each corner it times the hand-off
netlist and the unmargined model in the functional mode under the hand-off
SDC, with every port's setup and hold slack on a rising and on a falling
port edge (``scripts/handoff_ports.tcl``), and ``scripts/handoff_margins.py``
then moves the tables by the difference plus a guard of 0.002 ns:

- Inputs take the difference on the ``rise_constraint`` or
  ``fall_constraint`` of their setup and hold arcs, edge by edge. A reset
  port, which the model times on one edge only, takes the difference of the
  worst edges.
- Outputs take it on ``cell_rise`` or ``cell_fall``, divided by the SDC's
  derate. The edge that sets the output's setup slack in the netlist is moved
  to match setup and the other edge to match hold. The script stops if the
  two ever fall on the same edge.

The margins are written into a comment at the head of each model, with the
range of each kind and the amount added to every port's tables. The top of
``bsc_top_slow.lib`` reads:

.. code-block:: text

   * Setup constraints of the inputs: +0.001 to +2.734 ns
   * Hold constraints of the inputs: +0.068 to +0.222 ns
   * cell_rise of the clock-to-output arcs: -0.073 to -0.042 ns
   * cell_fall of the clock-to-output arcs: -0.061 to -0.030 ns

``level-handoff-timing`` now holds every port that is timed on the netlist or
the model, reset ports included, to a model-minus-netlist slack between
-0.10 ns and 0 ns for setup and for hold at each corner. A port timed on one
side only is a failure too.

Results
-------

Worst model-minus-netlist slack at any port in ns, from
``build/handoff/LEVEL_ports.txt``. "Optimistic" is the largest difference,
"pessimistic" the smallest. The release 1.0 columns were measured by the
same sessions on release 1.0's models.

.. list-table::
   :header-rows: 1

   * - level, corner, check
     - 1.0 optimistic
     - 1.0 pessimistic
     - margined, both ends
   * - tile slow setup
     - +1.645 (``rst_n``), clocked +0.093 (``bc_v_a[1]``)
     - -0.047 (``scan_out[1]``)
     - -0.002005 to -0.001995
   * - tile slow hold
     - +0.158 (``bc_v_b[1]``)
     - +0.024 (``wt_data[6]``)
     - -0.002005 to -0.001995
   * - tile typ setup
     - +1.036 (``rst_n``), clocked +0.063 (``bc_v_a[1]``)
     - -0.037 (``scan_out[1]``)
     - -0.002005 to -0.001994
   * - tile typ hold
     - +0.092 (``bc_v_b[1]``)
     - +0.020 (``wt_data[6]``)
     - -0.002005 to -0.001995
   * - tile fast setup
     - +0.718 (``rst_n``), clocked +0.046 (``bc_v_a[1]``)
     - -0.030 (``scan_out[1]``)
     - -0.002005 to -0.001995
   * - tile fast hold
     - +0.056 (``bc_v_b[1]``)
     - +0.020 (``wt_data[6]``)
     - -0.002005 to -0.001995
   * - top slow setup
     - +2.740 (``rst_n``), clocked +0.171 (``lane0_ready``)
     - -0.067 (``scan_out[1]``)
     - -0.002006 to -0.001994
   * - top slow hold
     - +0.220 (``modem_qual_level[6]``)
     - -0.003 (``scan_out[4]``)
     - -0.002005 to -0.001995
   * - top typ setup
     - +1.708 (``rst_n``), clocked +0.107 (``lane0_ready``)
     - -0.055 (``scan_out[7]``)
     - -0.002006 to -0.001994
   * - top typ hold
     - +0.133 (``modem_qual_level[6]``)
     - +0.023 (``lane3_data[18]``)
     - -0.002005 to -0.001995
   * - top fast setup
     - +1.148 (``rst_n``), clocked +0.075 (``modem_qual_level[6]``)
     - -0.060 (``scan_out[6]``)
     - -0.002007 to -0.001993
   * - top fast hold
     - +0.086 (``modem_qual_level[6]``)
     - +0.020 (``lane3_data[22]``)
     - -0.002005 to -0.001995

The check was run on release 1.0's models, copied back into
``build/handoff/LEVEL``, with ``make level-handoff-timing``. It failed at
both levels, with 990 port failures at the tile and 1017 at the top:

.. code-block:: text

   FAIL: slow_1p08V_125C: setup slack of lane0_ready 0.554329 ns on the model, 0.382860 ns on the netlist: 0.171469 ns optimistic
   FAIL: slow_1p08V_125C: hold slack of modem_qual_level[6] 1.167017 ns on the model, 0.946716 ns on the netlist: 0.220301 ns optimistic
   FAIL: slow_1p08V_125C: setup slack of rst_n 5.442416 ns on the model, 2.702196 ns on the netlist: 2.740220 ns optimistic
   FAIL: fast_1p32V_m40C: hold slack of scan_out[9] 0.547035 ns on the model, 0.506110 ns on the netlist: 0.040925 ns optimistic
   result: FAIL

The pessimistic bound was seen to fail by margining the tile with
``HANDOFF_GUARD=0.12`` (1095 failures, e.g. ``setup slack of bc_gain_a[0]
2.278722 ns on the model, 2.398725 ns on the netlist: 0.120003 ns
pessimistic``). The margined models were then written again, byte-identical
to the first ones.

Tile views of the top
---------------------

``make bsc_top-tile-views`` rewrote ``build/bsc_top/tile`` in 6 s. ``make
-n`` lists the tile's stages, because their digest rules always run, so each
digest command was run against a copy of its digest first: none changed,
and no stage ran. The new views at the three corners are byte-identical to
the tile's models before margins, which are also byte-identical to release
1.0's tile hand-off models. The abstract is unchanged. The hand-off check
of the top now fails if a tile view differs from the tile's model before
margins. This was seen to fail with release 1.0's views, at the slow and
fast corners.

The top's read-back now times the tiles on these views, as its sign-off run
does, and no longer on the tile's hand-off models. The top's sign-off run of
release 1.0 read the older views, written on the typical extraction at every
corner, so the read-back through the tiles still differs from it in shift
mode:

.. code-block:: text

   mode   corner                setup   sign-off      diff        hold   sign-off      diff
   func   slow_1p08V_125C    0.071044   0.071044 +0.000000    0.032698   0.032698 +0.000000
   func   typ_1p20V_25C      1.169554   1.169554 +0.000000    0.069714   0.069714 +0.000000
   func   fast_1p32V_m40C    1.608542   1.608542 +0.000000    0.051312   0.051312 +0.000000
   shift  slow_1p08V_125C    6.316912   6.324044 -0.007132    0.032663   0.032663 +0.000000
   shift  typ_1p20V_25C      7.706877   7.706877 +0.000000    0.069672   0.069672 +0.000000
   shift  fast_1p32V_m40C    8.492190   8.488619 +0.003571    0.051308   0.051308 +0.000000

Read back on release 1.0's views instead, every mode and corner agrees with
the sign-off run within 0.000001 ns (shift mode, slow corner: 6.324045
against 6.324044 ns). The whole difference therefore comes from the views.
``HANDOFF_TOLERANCE`` stays at 0.010 ns for the top until the top has been
signed off on the current views, and can then be lowered to the tile's
0.001 ns. The summary notes when the sign-off run read other tile views than
the read-back.

Time
----

With 3 threads, ``make handoff`` took 132 s, of which the views took 18 s at
the tile and 49 s at the top.
``level-handoff-margins`` took 7 s at the tile and 17 s at the top, and
``level-handoff-timing`` 12 s and 26 s.

Left unchecked
--------------

- The models are margined and checked in the functional mode only. The
  shift mode's SDC is read back on the netlist, but never on a model.
- The margins hold for the hand-off SDC's budgets, loads and input
  transitions. The constraint tables are scalars, and an output's delay
  table is moved by the same amount at every load, so a different load or
  budget is timed on the same offsets without a check.
- The check takes each port's worst edge. On the other edge an output can
  still be optimistic, for example in hold on the edge that was moved for
  setup.
- The reset ports' margins (0.35 to 2.73 ns) make up for the
  ``-ignore_clock_latency`` budget. An integrator who budgets ``rst_n``
  against the clock instead will find the model pessimistic by about the
  clock insertion delay.
- The top's views changed since its sign-off run, and the digests of its
  floorplan, clock tree, ECO and trim stages change with them, so the next
  ``make bsc_top-finish`` rebuilds the top from its floorplan. The top was
  not signed off again here.
