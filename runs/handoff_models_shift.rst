Hand-off timing models in shift mode
====================================

The hand-off Liberty models of both levels carry margins for on-chip
variation (run record "Hand-off timing models with on-chip variation"). Up
to release 1.1 each model was written under the functional SDC and margined
and checked in the functional mode alone, although the die also times scan
shift on it. The models are now written, margined and checked in both
modes. The figures below come from ``make handoff THREADS=4`` at commit
``3e1b9f4`` on a copy of the release 1.1 build folder (layouts and sign-off
runs of ``8b04811``), and from the new check run on release 1.1's own
models.

Cause
-----

Shift mode (``constraints/LEVEL/shift.sdc``) holds ``scan_en`` and
``test_mode`` at 1. In test mode the reset pins bypass their synchronizers
and clear every flip-flop directly. ``write_timing_model`` under the
functional SDC sees only the path to the synchronizers, so the setup arcs
of ``rst_n`` (both levels) and ``hresetn`` (top) describe that path alone.
At the top, ``rst_n`` also reaches ``hclk`` flip-flops in test mode, and the
functional model has no arc from it to ``hclk`` at all.

Every other port is timed in both modes on the same paths. The scan ports
carry budgets in both SDCs, both modes time the same ports, and a model
written under the shift SDC differs from the functional one by at most
0.00032 ns outside the reset pins. At the reset pins the two models differ
as follows (ns, largest difference of a table):

.. list-table::
   :header-rows: 1

   * - pin
     - slow
     - typ
     - fast
   * - tile ``rst_n``
     - 0.721
     - 0.432
     - 0.286
   * - top ``hresetn``
     - 1.635
     - 1.015
     - 0.656
   * - top ``rst_n``
     - arc to ``hclk`` in shift only
     - same
     - same

Release 1.1's models are therefore optimistic at the reset ports in shift
mode. The hand-off check, extended to shift mode, was run with ``make
bsc_tile-handoff-timing`` and ``make bsc_top-handoff-timing`` (commit
``3e829a2``) on release 1.1's hand-off views. Both levels failed, with 3
failures at the tile and 6 at the top, every one at a reset port in shift
mode. The read-back and the functional mode passed. From the top's report:

.. code-block:: text

   FAIL: shift slow_1p08V_125C: setup slack of hresetn 9.384053 ns on the model, 7.607751 ns on the netlist: 1.776302 ns optimistic
   FAIL: shift slow_1p08V_125C: setup slack of rst_n 8.772733 ns on the model, 6.267991 ns on the netlist: 2.504742 ns optimistic
   FAIL: shift fast_1p32V_m40C: setup slack of rst_n 9.569088 ns on the model, 8.558002 ns on the netlist: 1.011086 ns optimistic
   result: FAIL

and from the tile's:

.. code-block:: text

   FAIL: shift slow_1p08V_125C: setup slack of rst_n 9.539091 ns on the model, 8.906632 ns on the netlist: 0.632459 ns optimistic

One constraint table cannot serve both modes at these pins. Moved for
shift mode, the tile's ``rst_n`` would be 0.64 ns pessimistic in the
functional mode, far beyond the 0.10 ns that the check allows.

Fix
---

``make level-handoff`` now writes the model of each corner under both SDCs,
into ``build/handoff_logs/LEVEL/TOP_CORNER_unmargined.lib`` (functional,
under its old name, because the top's flow reads the tile's as its tile
views) and ``TOP_CORNER_shift_unmargined.lib``.

``scripts/handoff_modes.py`` joins the two into
``TOP_CORNER_modes_unmargined.lib``. A pin whose arcs in the two models lie
within ``HANDOFF_MODE_TOLERANCE`` (0.002 ns) keeps the functional arcs. Any
other pin carries the arcs of both modes, each under a ``when`` and
``sdf_cond`` on the ports that the two SDCs hold at different values:

.. code-block:: text

   when : "!scan_en | !test_mode";     (functional arcs)
   when : "scan_en | test_mode";       (shift arcs)

An arc is therefore disabled only where both ports take the other mode's
value. Where they are left open, or where ``test_mode`` is set without
``scan_en``, both arcs apply and the worse one counts. Only the reset pins
were split, at every corner. Timed at the slow corner with the tile's margined model,
``rst_n`` shows 1.539 ns of slack under the functional SDC, 8.905 ns under
the shift SDC, and 0.905 ns both with no case analysis and with
``test_mode`` at 1 and ``scan_en`` at 0 (the shift arc against the
functional budget).

``level-handoff-margins`` times the netlist and the joined model in each
mode at each corner. ``scripts/handoff_margins.py`` works out each port's
margins in each mode as before. A split pin takes each mode's margins on
that mode's arcs. A shared table takes the larger move for pessimism, and
the other mode keeps the difference, which must not exceed
``HANDOFF_PESSIMISM`` less ``HANDOFF_GUARD``. Otherwise the script stops
and names the port. With the reset arcs shared
(``HANDOFF_MODE_TOLERANCE=10``) it stopped at the tile's slow corner:

.. code-block:: text

   handoff margins: FAIL: 1 tables cannot hold every mode between -0.1 ns and -0.002 ns of the netlist, e.g. rst_n: the setup rise margin leaves the func mode 0.6365 ns pessimistic

With the default tolerance the other mode keeps at most 0.0003 ns beyond
the guard. The margins of the reset ports at the slow corner (ns, added to
the setup constraint):

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
   * - tile ``rst_n``
     - +1.647
     - +1.561
   * - top ``hresetn``
     - +0.807
     - +0.950
   * - top ``rst_n``
     - +2.737
     - +1.468 rise, +0.905 fall

``level-handoff-timing`` now times each margined model in both modes, and
``scripts/handoff_summary.py`` holds every timed port of each mode and
corner to between -0.10 and 0 ns of the netlist. The read-back tolerance
stays at 0.001 ns.

Results
-------

Model minus netlist slack over every timed port in ns, from
``build/handoff/LEVEL_ports.txt``. The release 1.1 columns are the check
above on release 1.1's models.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - 1.1 setup
     - 1.1 hold
     - now setup
     - now hold
   * - tile func slow
     - -0.002005 to -0.001995
     - -0.002005 to -0.001995
     - -0.002007 to -0.001995
     - -0.002019 to -0.001995
   * - tile func typ
     - -0.002005 to -0.001994
     - -0.002005 to -0.001995
     - -0.002035 to -0.001994
     - -0.002058 to -0.001995
   * - tile func fast
     - -0.002005 to -0.001995
     - -0.002005 to -0.001995
     - -0.002037 to -0.001995
     - -0.002027 to -0.001995
   * - tile shift slow
     - -0.002091 to +0.632459 (``rst_n``)
     - -0.002259 to -0.001985
     - -0.002091 to -0.001995
     - -0.002259 to -0.001995
   * - tile shift typ
     - -0.002053 to +0.372999 (``rst_n``)
     - -0.002005 to -0.001941
     - -0.002053 to -0.001993
     - -0.002005 to -0.001995
   * - tile shift fast
     - -0.002010 to +0.226015 (``rst_n``)
     - -0.002006 to -0.001971
     - -0.002010 to -0.001993
     - -0.002006 to -0.001995
   * - top func slow
     - -0.002006 to -0.001994
     - -0.002005 to -0.001995
     - -0.002314 to -0.001994
     - -0.002059 to -0.001995
   * - top func typ
     - -0.002006 to -0.001994
     - -0.002005 to -0.001995
     - -0.002038 to -0.001995
     - -0.002087 to -0.001995
   * - top func fast
     - -0.002006 to -0.001994
     - -0.002005 to -0.001995
     - -0.002062 to -0.001994
     - -0.002030 to -0.001995
   * - top shift slow
     - -0.002149 to +2.504742 (``rst_n``)
     - -0.002306 to -0.001945
     - -0.002149 to -0.001993
     - -0.002306 to -0.001995
   * - top shift typ
     - -0.002073 to +1.538377 (``rst_n``)
     - -0.002032 to -0.001913
     - -0.002073 to -0.001993
     - -0.002032 to -0.001995
   * - top shift fast
     - -0.002060 to +1.011086 (``rst_n``)
     - -0.002029 to -0.001971
     - -0.002060 to -0.001994
     - -0.002029 to -0.001995

The functional mode gives up at most 0.0003 ns (``lane2_data[31]`` of the
top, slow corner) to the outputs whose shift margin is the larger. Both
levels pass every hand-off check, and the tile's functional models before
margins are byte-identical to the top's tile views, as before. The margined
models were written twice from the same inputs, byte-identical.

The top's netlist was also timed in both modes with its tiles on the tile's
joined models before margins instead of the flow's tile views. Its worst
slacks and every port slack came out the same as on the tile views, at
every corner.

Time
----

With 4 threads, ``make handoff`` took 217 s: 61 s at the tile (views 23 s,
margins 18 s, abstract 2 s, read-back and port checks 18 s) and 156 s at
the top (68, 40, 7 and 41 s). The release 1.1 sign-off run took 51 and
132 s for these steps with 8 threads.

Left unchecked
--------------

- The top's flow, its sign-off run and its read-back still time the tiles
  on their functional views in both modes (``flow/bsc_top/tile_views.tcl``).
  The top's port slacks did not change on the tile's joined models, but the
  top was not built or signed off on them.
- The split arcs rely on a timer that honours ``when`` under case analysis.
  Only OpenSTA was tried. A timer that ignores the conditions applies both
  arcs, as OpenSTA does with no case analysis. Shift mode is then
  unchanged, but the functional mode is pessimistic at the reset ports, at
  the slow corner by 0.634 ns at the tile's ``rst_n`` and by 1.778 ns
  (``hresetn``) and 2.507 ns (``rst_n``) at the top.
- The project has no capture-mode SDC, so no mode with ``test_mode`` at 1
  and ``scan_en`` at 0 was margined or checked beyond the reset arcs above.
- As before, the margins hold for the hand-off SDCs' budgets, loads and
  input transitions, and the check takes each port's worst edge.
