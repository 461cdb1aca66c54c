Ponoka-BSC specification
========================

Ponoka-BSC is the dual-beam beam-steering controller of a low-orbit satellite
user terminal. It computes the phase and attenuation of 1,024 dual-channel
antenna elements, split into four quadrants of 256, and streams them to the
RFIC link block over four 32-bit lanes. Beam A and beam B are two fixed
hardware channels of every element. One beam has the serving role and tracks
the serving satellite. The other has the acquiring role and searches for the
next satellite along a spiral. At a handover the roles swap, so no weight
data moves between channels.

The block is closed on IHP SG13G2 at 133 MHz (7.52 ns) at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold is also met at the fast corner. This
document is the specification. :doc:`interface` gives what you see at the
ports and registers, and :doc:`design_review` lists the review findings and
the tests that cover them.

Structure
---------

The top level, ``bsc_top``, holds four instances of one hardened partition,
``bsc_tile``, and six SRAM macros.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - clock
     - function
   * - ``ahb_slave``
     - top
     - ``hclk``
     - AHB-Lite slave, 32 bits. Forwards each access to the core domain over
       one request and acknowledge handshake.
   * - ``core_regs``
     - top
     - ``clk``
     - Core side of the handshake, the register map and host access to the
       six SRAMs.
   * - ``pointing_engine``
     - top
     - ``clk``
     - Evaluates each beam's ephemeris segment, rotates it by the attitude
       rows and adds the beam's offset. One shared pipelined multiplier.
   * - ``handover_ctrl``
     - top
     - ``clk``
     - Frame strobes, roles, spiral search, quality reports, the swap, the
       pass start and the epoch broadcast register.
   * - ``feeder`` (x4)
     - top
     - ``clk``
     - Reads one element table in address order and streams it to one tile.
   * - ``lane_ports``
     - top
     - ``clk``
     - East-edge lane output and ready registers, the stall signal and the
       end of a pass.
   * - ``bsc_tile`` (x4)
     - partition
     - ``clk``
     - Weights of both beams for each element of one quadrant.

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sram_256x64``, ``clock_gate`` and ``sync_2ff``. ``reset_sync`` builds each
reset synchronizer from ``sync_2ff``.

Size
~~~~

The plan estimated 16,000 cells a tile and 13,000 at the top, about 77,000
placed cells on the die. At ``LANES`` = 2 the function is complete at about
half of that, and no logic is added to reach a size. The sign-off limit on
the synthesized count is twice the count of trial synthesis.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed, without fill
     - limit
   * - ``bsc_tile``
     - 16,000
     - 8,414
     - 9,181
     - 17,000
   * - ``bsc_top``
     - 13,000
     - 7,918
     - 14,704
     - 16,500

Both counts are those of the release 1.4 sign-off runs. With four tiles,
51,428 cells are placed on the die. The placed count of a level adds the
clock tree, the repair and hold buffers and a tie cell for every flip-flop
without a reset, because every flip-flop of the library has a reset pin. At
the top it also adds the delay chains of the SRAM and tile clocks and the
antenna diodes at the tiles' pins.

Data flow
---------

A pass is one regeneration of all 1,024 elements with one epoch. An epoch is
the set of values that stay fixed for a pass: the direction cosines and gain
of each beam, the serving beam and a 3-bit pass tag. Every weight word of a
pass comes from one epoch, so an element never holds a mix of old and new
weights.

#. After each frame strobe the pointing engine computes the epoch of the next
   frame.
#. A frame strobe starts a pass when the epoch is ready and no pass is
   running. The handover controller commits the epoch, with a swap of roles
   when one is armed, and broadcasts it to the four tiles.
#. Each feeder reads its quadrant's element table from address 0 to 255 and
   streams one 64-bit record per cycle into its tile.
#. Each tile computes both beams' weights for one element per cycle and packs
   them into one 32-bit word.
#. The east-edge lane port registers send the four lanes to the link.

The four lanes move in lockstep. A pass sends 256 words on each lane in 256
consecutive cycles while the link keeps ready high. A pass runs from its
commit until its 256th word has been transferred on the lanes, stall cycles
included.

Frames and strobes
~~~~~~~~~~~~~~~~~~

A strobe is a rising edge of ``modem_frame``, sampled by ``clk``. Every
strobe advances the frame counter ``FRAME`` by one. A strobe starts a pass
only when all of these hold:

* ``CTRL.ENABLE`` is set,
* the pointing engine has finished the epoch for the new frame,
* no pass is running.

A strobe that fails the last two conditions while ``CTRL.ENABLE`` is set
starts no pass and increments ``SKIPPED``. Because a pass must end before the
next commit, a tile's epoch register never changes under records of an
earlier pass.

After every strobe, and when ``CTRL.ENABLE`` rises, the pointing engine
starts a run for frame ``FRAME + 1``. A run takes 47 cycles. A strobe
sampled 48 or more cycles after the strobe that started the run finds the
epoch ready, and one sampled 47 or fewer cycles after it does not. A run
requested while the engine serves a host access to a beam SRAM, or in the
cycle in which it takes one, starts up to 3 cycles later, and then needs a
strobe sampled 51 or more cycles after. A run that is still going at a
strobe is abandoned and started again for the new frame, so the cosines
always belong to the frame that the next strobe starts. The run for a rising
``CTRL.ENABLE`` starts one cycle after the write takes effect, and a strobe
processed at the first edge after the write still commits the epoch that was
ready, which is for the frame that the strobe starts. At the start of each
run the engine takes one snapshot of the active attitude set, the gains and
the handover controller's role state as the events of the strobe's cycle
leave it (the dwell advance included). Everything in one epoch therefore
comes from one role state.

Strobes, the commit, the broadcast register and the feeders' start are held
by the stall like the tile's stages. A strobe seen during a stall stays
pending and is processed in the first cycle without a stall. The frame
counter advances when the strobe is processed. A ``modem_frame`` that is
still high when the core's reset ends counts as a strobe sampled at the
first edge after the reset.

Acquisition and handover
~~~~~~~~~~~~~~~~~~~~~~~~

Each beam has its own offset (du, dv) in Q1.15, added to its rotated
direction. The handover controller keeps a search state for the acquiring
beam.

.. list-table::
   :header-rows: 1

   * - state
     - the acquiring beam's offset
     - leaves on
   * - ``PARKED``
     - held at its last value
     - ``CTRL.ARM``: to ``SEARCH`` at step 0, with a new search number
   * - ``SEARCH``
     - spiral table entry of the current step
     - a passing report: to ``HOLD`` at the measured step
   * - ``HOLD``
     - spiral table entry of the held step
     - a failing report on the held step: to ``SEARCH`` at the next step.
       An accepted handover request arms the swap.

While searching, the step advances once for every ``ACQ_CFG.DWELL`` passes
sent at the current step. A strobe that starts no pass does not count toward
the dwell, and neither does a pass whose epoch was computed for another step
or an earlier search. A ``DWELL`` lowered below the passes counted at the
current step advances the step at the next counted pass. The step wraps to 0
when step + 1 reaches or exceeds ``SPIRAL_LEN``.

The modem reports a frame's quality ``ACQ_CFG.LATENCY`` frames later. The
controller keeps an eight-entry history indexed by the low three bits of the
frame number. For each processed strobe it writes the step, the acquiring
beam and whether the search was active, as sent in that frame. A strobe that
starts no pass repeats the entry of the last pass sent, because the elements
still hold that pass's weights. An accepted ``CTRL.ARM`` marks every entry
inactive, and with them the entry of a pass whose engine run started before
the ARM and that of the last pass sent. No entry written before an ARM is
used after it, however often the 4-bit search number wraps.

A report (``modem_qual_valid`` high for one cycle) measures frame
``FRAME - ACQ_CFG.LATENCY``. It is used only if that history entry is active
and names ``modem_qual_beam`` as the acquiring beam, and the controller is
searching or holding. A level at or above ``ACQ_CFG.THRESHOLD`` passes. In
``HOLD`` only reports that measured the held step are used, which keeps late
reports of steps sent before the return from releasing the hold.

``modem_handover_req`` is accepted in any cycle in which it is high while the
controller is in ``HOLD``. It arms the swap. From then on the search state
is frozen and reports are ignored until the swap commits. An engine run that
starts with the swap armed computes a swap epoch: the roles are exchanged,
the new serving beam keeps the offset of the held step, and the beam that
gives up the serving role keeps its own offset. The swap commits with the
first pass that carries a swap epoch. The search state then becomes
``PARKED`` until the host arms a new search. A request accepted after the
engine has started a run therefore commits one frame later than one
accepted before.

When several events meet in one cycle they act in this order: the commit of
a swap, an accepted handover request, ``CTRL.ARM``, a quality report, the
advance of the dwell. A failing report in ``SEARCH`` and a passing report of
the held step in ``HOLD`` change nothing. A pass committed in the cycle in
which a failing report releases the hold counts toward the dwell of the step
that the report returns to, and an ARM in the cycle in which a swap commits
starts a new search. Each accepted ``CTRL.ARM``
increments the 4-bit search number, so the first search after reset is
number 1. A strobe with ``ENABLE`` clear advances ``FRAME``, repeats the
last history entry and starts an engine run, but starts no pass and is not
counted.

Pointing engine
~~~~~~~~~~~~~~~

Each beam's SRAM holds 32 ephemeris segments and a spiral table of 128
offsets. The active segment of each beam is selected by ``SEG``.

.. list-table:: Beam SRAM layout
   :header-rows: 1

   * - word
     - bits
     - contents
   * - 4s + 0
     - [15:0], [31:16], [47:32]
     - c0, c1 and c2 of the x component of segment s, signed Q1.15
   * - 4s + 1
     - [15:0], [31:16], [47:32]
     - c0, c1 and c2 of the y component
   * - 4s + 2
     - [15:0], [31:16], [47:32]
     - c0, c1 and c2 of the z component
   * - 4s + 3
     - [15:0]
     - start frame of segment s, unsigned
   * - 128 + k
     - [15:0], [31:16]
     - du and dv of spiral step k, signed Q1.15

Bits that the table does not name are ignored. For frame F the engine
computes, with ``>>>`` an arithmetic shift right and ``sat`` a clamp to the
signed 16-bit range:

.. code-block:: text

   t  = min(4095, (F - start) mod 65536)
   a  = sat(c1 + ((c2 * t) >>> 12))
   d  = sat(c0 + ((a * t) >>> 12))                  for d = dx, dy, dz
   u  = sat(sat((R00*dx + R01*dy + R02*dz + 2^14) >>> 15) + du)
   v  = sat(sat((R10*dx + R11*dy + R12*dz + 2^14) >>> 15) + dv)

R00 to R12 are the active attitude rows in Q1.15. (du, dv) is the beam's
offset: the spiral table entry of the current or held step for the acquiring
beam while it searches or holds, and its offset register otherwise. The
offset registers take the offsets of each committed epoch and reset to 0.

Tile arithmetic
~~~~~~~~~~~~~~~

For each element and each beam:

.. code-block:: text

   s      = (x*u + y*v + cal * 2^17) mod 2^25
   phase  = ((s + 2^18) >> 19) mod 64
   atten  = min(31, (taper * gain + 2^9) >> 10)

x*u + y*v has units of 2^-25 turn, so only its low 25 bits are needed, and
the calibration phase (units of 2^-8 turn) is added at bit 17. cal, taper and
gain are unsigned. Phase rounds half up and wraps. Attenuation rounds half up
and saturates.

Number formats and packing
--------------------------

.. list-table:: Element record
   :header-rows: 1

   * - bits
     - field
     - format
   * - [15:0]
     - x
     - signed, units of lambda/1024
   * - [31:16]
     - y
     - signed, units of lambda/1024
   * - [39:32]
     - cal_a, calibration phase of channel A
     - unsigned, units of 2^-8 turn
   * - [47:40]
     - cal_b, calibration phase of channel B
     - unsigned, units of 2^-8 turn
   * - [55:48]
     - taper
     - unsigned
   * - [56]
     - en_a, enable of channel A
     -
   * - [57]
     - en_b, enable of channel B
     -
   * - [63:58]
     - reserved, ignored
     -

.. list-table:: Weight (16 bits)
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - phase
   * - [10:6]
     - attenuation
   * - [11]
     - channel enable, copied from the record
   * - [12]
     - serving role: 1 when this beam serves in the pass
   * - [15:13]
     - pass tag

A lane word holds the weight of beam B in bits 31:16 and the weight of beam A
in bits 15:0, for one element. Element order on a lane is address order in
the quadrant's table, address 0 first. Lane N carries quadrant N. The pass
tag is the number of passes committed since reset, modulo 8, so the first
pass carries tag 0.

Pipeline and latency
--------------------

Edges are rising edges of ``clk``, counted from the edge that samples
``modem_frame`` high, with ready high throughout.

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - register loaded
   * - 0
     - top, north edge
     - ``modem_frame`` input register
   * - 1
     - ``handover_ctrl``
     - commit: epoch, roles, tag, pass start
   * - 2
     - ``handover_ctrl``, ``feeder``
     - epoch broadcast register; SRAM address 0 with ``A_MEN`` high
   * - 3
     - SRAM, tile
     - SRAM read of address 0; tile epoch register
   * - 4
     - ``feeder``
     - capture register at the SRAM pin edge: record 0 valid
   * - 5
     - tile
     - input register
   * - 6
     - tile
     - phase tree (carry-save), taper * gain
   * - 7
     - tile
     - final adder with calibration
   * - 8
     - tile
     - round, saturate and pack
   * - 9
     - tile
     - output register at the tile edge
   * - 10
     - ``lane_ports``
     - lane port register: the first word is visible at the port
   * - 11
     - link
     - the first word is transferred

The strobe latency, from the edge that samples ``modem_frame`` high to the
edge that transfers the first word of the pass, is therefore 11 cycles,
against a limit of 16. The tile's own latency is five registers, from
``rec_valid`` to ``wt_valid``. One pass takes 256 cycles from its first word
to its last.

The SRAM clock-to-output time is about 5.2 ns at the slow corner, so each
SRAM output goes straight into a register at the SRAM's pin edge.

Weight lanes per tile
~~~~~~~~~~~~~~~~~~~~~

``LANES`` in ``bsc_pkg`` is 2: each tile has one datapath per beam and takes
one record every cycle. At ``LANES`` = 1 one datapath computes beam A and then
beam B of each element, a word leaves every other cycle and a pass takes 512
cycles. The feeders read the same constant, so the record rate always
matches the tile. ``LANES`` can be set to 1 for a test build with the define
``BSC_LANES=1``.

At ``LANES`` = 1 a record occupies two consecutive cycles without a stall at
the tile input. ``rec_valid`` is high in the first and low in the second, and
``rec_data`` carries the same record in both. The tile computes beam A in the
first cycle and beam B in the second. Beam B's round and pack share edge 9
with the output register, so ``wt_valid`` still follows ``rec_valid`` by five
registers.

The tile loads its epoch register only in a cycle with ``bc_load`` high and
``stall`` low. The epoch must be loaded at least one edge before the first
record of the pass reaches the input register, and the pipeline table gives
two.

Flow control and the stall
--------------------------

The four readies are sampled at the east edge into one register,
``stall_q``, which is set when any ready is low and drives ``stall``
directly. A core reset sets it at the third ``clk`` edge after ``rst_n``
falls, like the other registers that reach an SRAM input (see Clocks, resets
and modes). ``stall`` holds, in the same cycle, every feeder, every tile
pipeline register through its clock gate, the element SRAMs' ``A_MEN``, the
pending strobe, the commit and the broadcast register.

The lane port registers are never held. Each cycle they load ``valid`` as the
tile's ``wt_valid`` and not ``stall``, together with the tile's word. The
word that sits in a port when the stall begins is sent once, and the held
word in the tile follows when the stall ends. At most 2 words leave on a lane
after its ready is sampled low, against the link's 4.

A pass ends at the edge that transfers its 256th word on lane 0. The next
pass can be committed at the following edge.

Memories
--------

All six SRAMs are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um),
instantiated through ``sram_256x64``, which ties the BIST inputs off,
``A_DLY`` to 1 and ``A_BM`` to all ones.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - users
   * - ``u_elem0`` to ``u_elem3``
     - element table of quadrant 0 to 3
     - feeder 0 to 3; host while no pass runs
   * - ``u_beam_a``, ``u_beam_b``
     - ephemeris segments and spiral table of beam A and beam B
     - pointing engine; host while no engine run is going

The host writes 64-bit words as two 32-bit halves. The lower half is staged,
and the write of the upper half commits the whole word in one SRAM write, so
the feeders and the engine never read a half-written word. The attitude rows
and the segment pointers are written into a shadow set and copied to the
active set by one write to ``COMMIT``. The engine snapshots the active set at
the start of each run. A host access to a beam SRAM waits until the current
run ends or a strobe restarts it, and the restarted run starts after the
access, so a run never combines old and new coefficients and an access waits
at most one run.

At the slow corner the SRAM inputs need up to 1.02 ns of hold and the read
takes about 5.3 ns. Each SRAM's clock is therefore placed 1.0 ns ahead of the
registers that launch into it and capture from it, as an offset built into
the clock tree. The offset gives about 0.3 ns of hold slack on the inputs
and 2.4 ns of setup slack on the read path. SRAM clock pins are held to this
offset at the slow corner, within 0.15 ns, measured against the mean clock
arrival of the registers of both levels, and are left out of the 0.6 ns
register skew figure. The offset is built from cell delays, so at the fast
corner it shrinks with them to about 0.45 ns, where the SRAMs also need
about half the hold time. Fast-corner hold at the SRAM pins is judged by
timing, not by the offset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.52 ns
     - every unit except the bus side of ``ahb_slave``
   * - ``hclk``
     - 20 ns
     - ``ahb_slave``; asynchronous to ``clk``

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. ``rst_n`` resets the core domain
and ``hresetn`` the fabric domain. Each tile synchronizes its own ``rst_n``.
Two groups of core registers see a reset only at ``clk`` edges, through a
two-stage synchronizer that asserts as well as releases at an edge. The
registers whose outputs reach an SRAM input take ``rst_n`` this way, because
an asynchronous clear would move the input between the SRAM's clock edge and
the registers' edge, inside the macro's setup and hold window. They take
their reset values at the third ``clk`` edge after ``rst_n`` falls. The core
end of the bus handshake takes ``hresetn`` this way (see below). In
``test_mode`` the synchronizers are bypassed so that the reset ports control
the asynchronous clears directly.

Each reset must be held low for at least 8 ``hclk`` periods (160 ns). A
domain's reset ends when its synchronizer releases, at the second edge of
its own clock after the reset pin rises. That
covers two ``hclk`` edges for the slave to see a core reset, one more for it
to withdraw its request, and the core's two-stage synchronizer on the
request, with margin.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every core register returns to its reset value: a running pass and
       an engine run are abandoned, the lanes go idle and the staged lower
       half is cleared. SRAM contents are kept. The core end of the bus
       handshake keeps its toggles, so a core reset never moves the
       acknowledge toggle that the slave synchronizes. The slave answers
       every access with ERROR from the second ``hclk`` edge after ``rst_n``
       falls up to and including the second ``hclk`` edge after the core's
       reset ends, including an access that was waiting for the core. While
       it sees the core in reset it sets its request toggle to the
       acknowledge toggle, which withdraws a waiting request. An access that
       the core performed in the last cycles before its reset can still be
       answered ERROR, because the reset can stop its acknowledge.
   * - ``hresetn`` alone
     - The slave returns to idle with its request toggle at 0. While
       ``hresetn``'s own synchronizer in the ``clk`` domain shows the fabric
       reset, the core end of the handshake is cleared at each ``clk`` edge
       and starts no access, so its acknowledge toggle is 0 when both sides
       leave reset. Core registers, passes and tables are
       unaffected. An access that the core had not yet started is dropped.
       A beam-table access that the core had started is completed without
       an acknowledge. The fabric reset ends at the second ``hclk`` edge
       after ``hresetn`` rises, when the slave's own synchronizer releases.
       The first address phase may be sampled at the third ``hclk`` edge
       after ``hresetn`` rises. One sampled earlier gets a zero-wait OKAY
       and is dropped.
   * - both
     - Both of the above.

The main crossing is the AHB request and acknowledge handshake. Each
direction has one toggle that passes a two-stage synchronizer, with the
address and data held stable until the toggle is seen. No access is lost,
duplicated or performed without a request, whichever cycle of a transfer a
reset falls in.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 7.52 ns, ``hclk`` 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 40 ns (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1

Full scan covers every flip-flop of both levels. Chains never mix clock
domains and never end on the first stage of a synchronizer. A chain can end
on a flip-flop without a reset, so ``scan_out`` is defined only in shift
mode and carries no meaning in functional mode. Every register
bank with an enable is behind a ``clock_gate``, a wrapper around
``sg13g2_slgcp_1`` whose test input is ``scan_en``.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - ports
     - chains
   * - ``bsc_tile``
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - two ``clk`` chains
   * - ``bsc_top``
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - bit 0 is the top's ``hclk`` chain, bit 1 the top's ``clk`` chain,
       and bits 9:2 pass through the tiles' chains (tile N on bits
       2N + 2 and 2N + 3)

Clock plan
~~~~~~~~~~

Each level's ``clk`` tree is designed from a latency budget. The latest
registers of a level are the ones whose clock has the furthest to go and
passes a clock gate, and their insertion delay is the least that the
floorplan allows. Every other branch is delayed to them once, at its root,
so that no register pays for balance at its own leaf. The stage delays below
are computed from the kit's Liberty tables at each stage's input slew and
load, with the flow's clock wire parasitics and the distances of the
floorplan (``scripts/clock_budget.py``, which prints them). The script leaves
out the wire from the top's clock port to its root buffer, about 0.07 ns at
the slow corner.

Both levels build their trees from the same pieces. A gated net's registers
are cut into clusters of at most eight, the kit's fanout limit, by halving
the set across its longer side, and a ``sg13g2_buf_8`` drives each cluster
from its centre. Where a gate has more than two such leaf buffers, they are
clustered once more under ``sg13g2_buf_16`` upper buffers. The clock gate
stands at the centre of its tree and drives at most two buffers, which stand
beside it, because a ``sg13g2_slgcp_1`` is a cell of drive 1: into two
``sg13g2_buf_8`` 80 um apart it took 0.34 ns, against 0.22 ns into two beside
it. Gated and free registers of one region so reach the same depth, a gate
and two buffers, and the free registers' branch is delayed at its root by
the gate's delay.

.. list-table:: Tile clock budget
   :header-rows: 1

   * - stage
     - drives
     - slow (ns)
     - fast (ns)
   * - root ``sg13g2_buf_16`` beside the clock pin
     - the four gates and the reset synchronizer, up to 440 um away
     - 0.18
     - 0.11
   * - ``u_gate_front``, beside ``u_gate_epoch``
     - ``u_gate_epoch`` and one buffer beside it
     - 0.21
     - 0.09
   * - clock gate at its registers' centre
     - two buffers beside it
     - 0.22 to 0.24
     - 0.10
   * - upper ``sg13g2_buf_8``
     - up to eight leaf buffers, 150 um
     - 0.21
     - 0.09
   * - leaf ``sg13g2_buf_8``
     - eight registers
     - 0.15
     - 0.06
   * - epoch registers, behind two gates
     -
     - 0.99
     - 0.46
   * - other registers, behind one gate
     -
     - 0.77
     - 0.36

The tile's insertion delay is that of its epoch registers, about 1.0 ns at
the slow corner. The lane, back and front branches and the reset
synchronizer are delayed to it at their gates' clock pins. The tile's port
budgets count from its mean register arrival, and its timing views give the
insertion delay to the top.

The top's ``clk`` enters at the middle of the south edge, in the gap of the
south element SRAM row, under the channel between the tile columns. A trunk
of ``sg13g2_buf_16``, one at least every 300 um, runs straight north up that
channel to the channel between the tile rows, where it drives the tiles'
branch and the middle strip. From there it runs west and east along that
channel to the side strips, and north through the channel between the north
element SRAMs to the north feeder strip and the engine strip, whose hubs are
1.1 to 1.2 mm from the pin. Each strip has a hub at the centre of its clock
gates and registers, where one buffer drives the strip's clock gates in
clusters of eight and another its free registers. The pin stays where the
floorplan puts it, because the trunk's path to the far strips is then
straight, and any other point on the edge lengthens the way to one side.

.. list-table:: Top clock budget, slow corner (ns)
   :header-rows: 1

   * - path
     - trunk
     - hub and clusters
     - gate and its tree
     - total
   * - engine strip, gated registers
     - 0.90
     - 0.36
     - 0.65
     - 1.91
   * - north feeder strip, gated registers
     - 0.78
     - 0.52
     - 0.65
     - 1.95
   * - north feeder strip, free registers
     - 0.78
     - 0.20
     - 0.30
     - 1.28
   * - tile registers, with the tile's 0.99
     - 0.46
     - 0.32
     - 0.99
     - 1.77
   * - SRAM clock pins
     - 0.15
     - 0.72
     -
     - 0.86

The gated registers of the north and engine strips set the top's latency,
about 2.0 ns at the slow corner and 1.0 ns at the fast one, with the wire
from the pin. Every other branch is delayed to them at its root: the free
registers of a strip by about 0.6 ns, the strips nearer the pin by more,
the tiles by about 0.2 ns. Each SRAM's clock pin is then delayed to 1.0 ns
ahead of the register mean (see Memories). A clock gate whose tree is
shallower than two buffers is delayed at its clock pin, and a leaf buffer
only where it is still more than 0.1 ns early. The tree so needs delay cells
at some 20 branch roots and 100 clock gates, and at few leaves.

At release 1.4 the tile's registers came to a mean of 0.94 ns and the top's
own registers to 2.04 ns at the slow corner in the sign-off runs, and the
top's tree took 532 delay cells at the tree stage, 19 of them at branch
roots and 121 at clock gates. The run records "Clock trees from a latency
budget" and "Release 1.4 sign-off run" compare the builds with this budget.

Floorplan
---------

The top is 1829.28 x 1477.98 um, north up, with the core 10.08 um inside the
die across and 11.34 um up and down, on the site and row grid. It is built
up from the blocks and the strips of top-level logic between them:

.. list-table::
   :header-rows: 1

   * - part
     - size
     - contents
   * - tile array
     - 2 x 2 tiles of 499.20 x 332.64 um, 50 um channels
     - tiles 0 (north-west), 1 (north-east), 2 (south-east) and 3
       (south-west); tiles 2 and 3 mirrored, so every tile's south edge
       faces the channel between the rows
   * - south element SRAM row
     - flush with the south core edge, 50 um gap on the tile array's axis
     - ``u_elem3`` under tile 3, ``u_elem2`` under tile 2, pins north; the
       clock, resets and scan pins enter through the gap
   * - south feeder strip
     - 50 um
     - feeders 2 and 3 at their SRAMs' pins
   * - north feeder strip
     - 130 um
     - feeders 0 and 1, the host data of both north element SRAMs and
       tile 0's lane words
   * - north element SRAM row
     - 129.4 um apart, ``u_elem1`` at the east core edge
     - ``u_elem0`` over tile 0, ``u_elem1`` over tile 1, pins south
   * - engine strip
     - 200 um
     - pointing engine, beam SRAM capture registers
   * - beam SRAM row
     - flush with the north core edge, over the north element SRAMs
     - ``u_beam_a``, ``u_beam_b``, pins south
   * - west strip
     - 150 um beside the tiles, 110.4 um beside the north SRAM rows
     - handover controller at the north under the modem pins, AHB slave at
       mid-height by the bus pins, broadcast registers at the west mouth of
       the channel between the tile rows; with the 285 um beside each tile
       row, the west pocket holds ``core_regs`` too
   * - east strip
     - 40 um beside the tiles
     - lane ports and lane pins

The SRAM rows set the width: 2 x 784.48 um and a gap, plus the west and east
strips. The strips are sized from the first synthesis (163,000 um2 of cells,
2,200 flip-flops) at about 50% utilization of the rows left after 10 um
halos round every block, and for the wires that run along them. Over an SRAM
the top has no vertical layer, so every net between the engine strip and
the rest of the core crosses the north element SRAM row through the channel
between the two SRAMs or round the west end of the row. The north rows are
therefore set as far apart as the core allows on the 0.48 um site grid,
which makes the channel 129.4 um wide and leaves 110.4 um at the west end.
With a 50 um channel and 40 um at the east end, fresh global
routes filled both to 77 to 97% and sent the last nets round the west end
(run record "Top global-route sessions and the north SRAM row"). Placement
puts a buffer at the gap that each such net is routed through, so that
placement and repair see its length.

Each SRAM still counts as standing over its tile, or a beam SRAM over its
element SRAM, because the two share more than half of the narrower width
(249.6 um of a tile's 499.2 um). The north element SRAMs reach 325 um
beyond the outer edges of their tiles and share 459.5 um with them. The
floorplan check holds every pair to this rule, the vertical order of the
rows and the outer rows against the core edge. It fails for an SRAM placed
in the other column, which shares no width with the tile since the columns
are 50 um apart, and for an SRAM in the wrong row. On a copy of the placed
top with ``u_elem0`` moved 700 um east it failed on ``u_elem0`` over tile 0
and on ``u_beam_a`` over ``u_elem0``.

The top routes its signals on Metal2 to Metal5. Over a tile it has only
Metal5, and not over the two gcell rows along each tile's north and south
edges, where the tile's pins lie on Metal2. The grid uses Metal5 straps over
the tiles and SRAMs and TopMetal1 straps at a 75.6 um pitch, which are also
the top's supply pins. TopMetal2 is left to the chip.

``clk`` enters at the south edge through the gap between ``u_elem3`` and
``u_elem2``, and its trunk runs up the channels to a hub in each strip (see
Clock plan). Each strip has a branch for its clock gates and one for its free
registers, and the four tiles and the six SRAMs have a branch each. A clock
gate whose registers lie in several strips gets a copy in each, so that no
gated net spans an SRAM row or a tile. After routing the tree is tuned on the
extracted wires, and the SRAM clocks are trimmed again on the repaired
layout.
