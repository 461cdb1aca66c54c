Clock trees from a latency budget
=================================

At release 1.2 both trees were left to the tree builder and balanced
afterwards. The tile's 353 registers sat under 220 clock buffers with a mean
insertion of 1.649 ns at the slow corner. The top had 3,225 clock tree cells
for 2,175 registers, of which 1,967 were delay cells, and its latest leaves,
the gated nets of ``u_handover_ctrl.commit_gclk`` and
``u_pointing_engine.snapshot_gclk``, lay seven buffers below their gates and
set every other register to 2.733 ns. The clock networks drew 2.31 mW of the
tile's 4.36 mW and 10.63 mW at the top. Both trees are now built from the
budget in the specification's section "Clock plan".

Figures at release 1.2 are from its sign-off build (``3c01530``). Figures of
the new trees are from the development builds named in each table, built at
8 threads. The last of them, build 4c, is the flow of ``a09d877``, and the
release 1.3 sign-off run built it again from a fresh clone (run record
"Release 1.3 sign-off run").

Tile
----

The tile's tree is built by ``flow/bsc_tile/cts.tcl`` without the tree
builder. Four attempts were built and routed:

.. list-table:: Tile tree attempts (slow corner)
   :header-rows: 1

   * - attempt
     - change
     - mean insertion
     - result
   * - 1
     - gates at their registers' centre drive their trees' upper buffers at
       the clusters' centres
     - 1.36 ns (tree stage)
     - a gate of drive 1 took 0.45 to 0.52 ns into 0.054 to 0.059 pF, with
       0.35 to 0.38 ns of slew; the epoch branch, behind two gates, came to
       1.60 ns
   * - 2
     - a ``sg13g2_buf_16`` beside each gate
     - 1.013 ns (routed, with the fill)
     - over the 1.0 ns aim; the balance overshot, since a delay cell ahead
       of the front gate's buffer lightened that gate and made the epoch
       branch earlier than the target it had set
   * - 3
     - up to two ``sg13g2_buf_8`` beside each gate, the front gate beside the
       epoch gate, delay at each gate's clock pin, each round aimed at the
       branches that got no delay
     - 0.952 ns (routed, with the fill)
     - met; sign-off hold +0.024 ns at the fast corner on the input paths
       to the epoch registers, below release 1.2's +0.067 ns
   * - 4
     - attempt 3 with a hold repair margin of 0.10 ns instead of 0.05
     - 0.952 ns
     - sign-off hold +0.0746 ns, for 122 more hold buffers and 0.2% more
       power; this is the tile built for release 1.3

The budget of the specification predicted 0.99 ns for the epoch registers
and 0.77 ns for the others, which the branch balance then delays to the
epoch branch. The routed tree gives its branches 0.887 to 1.022 ns with the
fill.

.. list-table:: Tile, release 1.2 against the new tree
   :header-rows: 1

   * - figure
     - release 1.2
     - new tree
   * - clock network cells (gates, delay cells, buffers)
     - 225 (5, 0, 220)
     - 73 (5, 11, 57)
   * - mean insertion, slow, typical, fast (sign-off runs)
     - 1.649, 1.033, 0.696 ns
     - 0.937, 0.589, 0.387 ns
   * - timing view insertion range, slow
     - 1.520 to 1.618 ns
     - 0.829 to 0.964 ns
   * - register spread, slow and fast (flow, with the fill)
     - 0.101, 0.065 ns
     - 0.135, 0.049 ns
   * - sign-off setup (slow), hold (fast)
     - +0.750, +0.067 ns
     - +0.757, +0.0746 ns
   * - clock network power, total power (workload run)
     - 2.314 of 4.358 mW
     - 0.936 of 2.974 mW

Top
---

The top's tree is built by ``flow/bsc_top/clock_tree.tcl``. Each attempt was
judged at the tree stage on placement estimates (target = latest leaf before
balancing), and the last one through routing:

.. list-table:: Top tree attempts
   :header-rows: 1

   * - attempt
     - change
     - target (slow)
     - delay cells at the tree stage
   * - release 1.2
     - the tree builder for every branch and gated net
     - 2.733 ns
     - 1,967
   * - 1
     - gated nets built by hand, clusters of eight, gates among their
       registers
     - 2.288 ns
     - 728
   * - 2
     - a buffered trunk to a hub in each strip, the tree builder for the
       strips' branches
     - 2.584 ns
     - 769
   * - 3
     - the strips' branches built by hand
     - 2.188 ns
     - 674
   * - 4
     - no separate hub stage, ``sg13g2_buf_16`` over the gates, leaves
       delayed at their buffer's input
     - 2.059 ns
     - 471

Attempt 2 was worse, because the tree builder still gave the 20 clock gates
of the engine strip four levels of buffers below their branch buffer
(0.59 ns), where one level of clusters serves. Attempt 4 was routed three
times:

.. list-table:: Routed builds of attempt 4 (slow corner, fill grounded)
   :header-rows: 1

   * - build
     - change
     - setup
     - SRAM leads
   * - 4a
     - as above
     - +0.18 ns
     - 1.10 to 1.19 ns, two outside 0.85 to 1.15 ns
   * - 4b
     - no net takes the name of an instance; the tile of attempt 4
     - +0.033 ns
     - 0.976 to 1.059 ns
   * - 4c
     - the top's repair on global routes aims at +0.3 ns
     - +0.39 ns
     - 0.976 to 1.059 ns

In build 4a the repair and trim stages timed 611 clock pins without
parasitics: a buffer and its output net shared one name (the tree's own
nets, and ``insert_buffer``'s delay chains and row-crossing buffers), so
the extraction's node names were ambiguous. Release 1.2 had the same fault
on 246 pins, which only the final stage's renaming hid. With the wrong
wires the clock tuning saw ``u_pointing_engine.beam_b_din`` 0.5 ns early and
the SRAMs 0.14 ns late, delayed the one and could not mend the other. Every
clock net is now named apart from its buffer, and the repair stages' SPEFs
annotate every pin. In build 4b the host read path into
``u_core_regs.ack_rdata[2]`` went from +0.02 ns on global routes to
-0.43 ns on the routed wires with the fill, through gates of drive 1 on
0.09 pF nets, and the repair after routing, which may only size cells, left
it at +0.033 ns. Build 4c repairs setup on global routes to +0.3 ns, where
buffers are still allowed, and the path ends at +0.394 ns.

The budget predicted 1.91 to 1.95 ns for the gated registers of the far
strips, without the 0.07 ns wire from the pin. Build 4c's registers of both
levels lie from 1.889 to 2.261 ns at the slow corner with the fill grounded,
with a mean of 2.063 ns (top alone 2.041 ns), and from 0.789 to 0.924 ns at
the fast corner. The sign-off run, without the fill, gives the top's own
registers a mean of 2.002 ns.

.. list-table:: Top, release 1.2 against build 4c
   :header-rows: 1

   * - figure
     - release 1.2
     - build 4c
   * - clock network cells of ``clk`` (gates, delay cells, buffers)
     - 3,401 (77, 2,190, 1,134)
     - 962 (76, 499, 387)
   * - delay cells at the tree stage
     - 1,967
     - 488
   * - mean register arrival at the tree stage, slow
     - 2.714 ns
     - 2.022 ns
   * - registers of both levels, slow, with the fill: mean, spread
     - 2.689, 0.500 ns
     - 2.063, 0.372 ns
   * - spread at the fast corner, with the fill
     - 0.214 ns
     - 0.135 ns
   * - SRAM leads, slow, with the fill
     - 0.930 to 1.056 ns
     - 0.976 to 1.059 ns
   * - setup, slow, with the fill (flat)
     - +0.004 ns
     - +0.394 ns
   * - clock gate enables, slow, with the fill (flat)
     - +0.004 ns
     - +0.405 ns
   * - stall to the top's own clock gates, slow (flat)
     - +0.078 ns
     - +0.540 ns
   * - hold, fast, with the fill (flat)
     - +0.044 ns
     - +0.056 ns
   * - clock network power, the top's own cells, all with the tiles and SRAMs
     - 10.631, 17.446, 34.877 mW
     - 4.518, 11.307, 23.203 mW

.. figure:: bsc_top_clock_1.3.png

   The top's clock nets at release 1.3 (``make clock-picture``): the root,
   trunk and branch buffers' nets in green, the strips' cluster buffers in
   yellow, the clock gates and the trees below them in cyan, delay cells in
   magenta, and the nets that the tree builder made (the tiles' branch and
   ``hclk``) in red.

The 1.2 gate enable figure is its worst path overall, which ended on the
``u_din_a_gate`` enable; the flat timing summary now has a row for every
clock gate enable of both levels.

Clock power is read by ``make clock-power`` from each sign-off run's own
power inputs. It is the power of every buffer, delay cell and clock gate
between a clock port and the registers, with the switching power of the
nets that they drive, which includes the register clock pins.

What was not done
-----------------

The clock pin stays where it was. No multi-bit register or clock
shielding was tried. The tree stage's balance runs on placement estimates,
and the tuning after routing only adds delay, so a leaf that routing makes
late stays late.
