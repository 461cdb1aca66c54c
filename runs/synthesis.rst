Tile synthesis
==============

The weight tile was synthesized with the flow's own Yosys script at both
values of ``LANES``. Both runs read the slow-corner Liberty
(``sg13g2_stdcell_slow_1p08V_125C``), keep the clock gates of the RTL as
instantiated and map every register to ``sg13g2_dfrbpq_1``, which has the scan
twin ``sg13g2_sdfrbpq_1``. Registers without a reset get their ``RESET_B``
tied high. You can repeat both runs from the repository root:

.. code-block:: text

   make synth LEVEL=bsc_tile             # build/bsc_tile/synth_stat.txt
   make synth LEVEL=bsc_tile LANES=1     # build/bsc_tile-lanes1/synth_stat.txt

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - buffers
     - cells without buffers
     - flip-flops
     - clock gates
     - area (um2)
   * - ``LANES`` = 2
     - 8,414
     - 303 (255 ``buf_1``, 48 ``buf_2``)
     - 8,111
     - 353
     - 5
     - 87,904
   * - ``LANES`` = 1
     - 4,399
     - 150 (``buf_1``)
     - 4,249
     - 295
     - 4
     - 50,807

Each build holds one ``sg13g2_tiehi`` and one ``sg13g2_tielo``. Sign-off's
size check counts 8,109 logic cells at ``LANES`` = 2 (buffers and ties
aside), against the 32,000 that the tile's limits planned at the time. Synthesis takes about
5 s and 200 MB at ``LANES`` = 2.

The ABC script maps for delay against the 7.52 ns period (``strash; dch; map
-D; buffer; upsize; dnsize``). Yosys's default script gave 17% fewer cells but
0.4 to 0.6 ns less placed slack, as the placement record shows.
