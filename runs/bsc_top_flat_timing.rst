Flat timing across the hierarchy
================================

The stall register and the epoch broadcast register sit at the top, and
their paths end inside the tiles, so neither level's sign-off run times
them whole. ``make flat-timing`` reads the top's and the tile's final
netlists, links ``bsc_top`` with the four tiles as netlists, reads the top's
SPEF and each tile's SPEF into its instance, as the two sign-off runs
extracted them, and times every path with the top's functional constraints,
one corner a session. It ran as a step of the clean ``make signoff
THREADS=8`` of commit ``8412107`` (run record "Clean sign-off run of commit
8412107") and passed at both corners:

.. code-block:: text

   group                               paths     setup  paths      hold
   whole design                         9144     0.067   9038     0.089      (slow)
   whole design                         9144     1.755   9038     0.047      (fast)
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
     - +3.497 (``u_tile0/u_gate_front``)
     - +2.382
     - +5.848
     - +0.794 (``u_tile1/g_gate[1].u_gate_lane``)
   * - stall into the feeders (22)
     - +2.152 (``u_feeder0.u_gate_capture``)
     - +1.290
     - +5.357
     - +0.473 (``u_feeder2.issued_reg``)
   * - stall to the element SRAM ``A_MEN`` (4)
     - +2.834 (``u_elem1``)
     - +2.457
     - +5.513
     - +0.959 (``u_elem2``)
   * - stall to the top's own clock gates (24)
     - +0.692 (``u_handover_ctrl.u_search_gate``)
     - +2.160
     - +4.669
     - +0.876 (``u_handover_ctrl.u_frame_gate``)
   * - other stall endpoints (140)
     - +1.546
     - +0.868
     - +5.054
     - +0.307 (``u_lane_ports.lane_valid[1]_reg/SCD``)
   * - epoch broadcast into the tiles (4 x 85)
     - +3.853 (``u_tile0/u_b[11]_reg``)
     - +0.737
     - +6.058
     - +0.208 (``u_tile3/gain_b[5]_reg``)

The stall register is ``u_lane_ports.stall_q_reg``, and every stall path
starts there. The broadcast paths start at ``u_handover_ctrl.bc_*`` and
pass the tiles' ``bc_*`` pins. On the layout of ``1e4d95b`` the stall path
to the top's own clock gates had +0.393 ns at the slow corner. With the
north SRAM rows apart it has +0.692 ns.

Not covered
-----------

The typical corner was not run. The constraints are the functional mode's
only. Flat timing reads the tiles as netlists with their own parasitics,
whereas the top's sign-off run reads them as timing models (estimates).
