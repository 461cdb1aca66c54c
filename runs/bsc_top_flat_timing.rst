Flat timing across the hierarchy
================================

The stall register and the epoch broadcast register sit at the top, and
their paths end inside the tiles, so neither level's sign-off run times
them whole. ``make flat-timing`` reads the top's and the tile's final
netlists, links ``bsc_top`` with the four tiles as netlists, reads the top's
SPEF and each tile's SPEF into its instance, as the two sign-off runs
extracted them, and times every path with the top's functional constraints,
one corner a session. It ran on the top built by the flow of commit
``90d38ba`` (run record "Top global-route sessions and the north SRAM row",
section "Blocks inside the core"), and again as a step of the release's own
``make signoff`` (run record "Release 1.0 sign-off run"). It passed at both
corners:

.. code-block:: text

   group                               paths     setup  paths      hold
   whole design                         9144     0.071   9038     0.033      (slow)
   whole design                         9144     1.639   9038     0.051      (fast)
     violating: setup 0 endpoints, 0.000 ns in total, hold 0 endpoints, 0.000 ns in total

The worst path of each class, from the tool's per-endpoint lists
(``build/flat/stall_CORNER.rpt`` and ``epoch_CORNER.rpt``), in ns:

.. list-table::
   :header-rows: 1

   * - class
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - stall to the tiles' clock gates (16)
     - +1.854 (``u_tile0/u_gate_front``)
     - +3.295
     - +5.347
     - +1.129 (``u_tile1/g_gate[0].u_gate_lane``)
   * - stall into the feeders (22)
     - +2.002 (``u_feeder1.u_gate_capture``)
     - +1.616
     - +5.385
     - +0.544 (``u_feeder2.rec_valid_reg``)
   * - stall to the element SRAM ``A_MEN`` (4)
     - +2.025 (``u_elem1``)
     - +2.287
     - +5.289
     - +0.896 (``u_elem3``)
   * - stall to the top's own clock gates (26)
     - +0.556 (``u_handover_ctrl.u_search_gate``)
     - +2.089
     - +4.777
     - +0.715 (``u_handover_ctrl.u_frame_gate``)
   * - other stall endpoints (140)
     - +2.120
     - +0.829
     - +5.379
     - +0.276 (``u_lane_ports.lane_valid[2]_reg/SCD``)
   * - epoch broadcast into the tiles (4 x 85)
     - +3.887 (``u_tile1/tag[2]_reg``)
     - +1.030
     - +6.028
     - +0.333 (``u_tile3/gain_a[0]_reg``)

The stall register is ``u_lane_ports.stall_q_reg``, and every stall path
starts there. The broadcast paths start at ``u_handover_ctrl.bc_*`` and
pass the tiles' ``bc_*`` pins. On the layout of ``1e4d95b`` the stall path
to the top's own clock gates had +0.393 ns at the slow corner. With the
north SRAM rows apart it has +0.556 ns.

Not covered
-----------

The typical corner was not run. The constraints are the functional mode's
only. Flat timing reads the tiles as netlists with their own parasitics,
whereas the top's sign-off run reads them as timing models (estimates).
