Ponoka-BSC interface
====================

This document gives what you see at the ports and registers of ``bsc_top``
and ``bsc_tile``, with the outcome wherever two requests meet on one address
or resource. The arithmetic and formats are in :doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 7.52 ns
   * - ``rst_n``
     - in
     - async
     - core reset, active low, at least 160 ns
   * - ``hclk``
     - in
     -
     - fabric clock, 20 ns
   * - ``hresetn``
     - in
     - async
     - fabric reset, active low, at least 160 ns
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``modem_frame``
     - in
     - ``clk``
     - frame strobe: a rising edge starts a frame
   * - ``modem_qual_valid``, ``modem_qual_beam``, ``modem_qual_level[7:0]``
     - in
     - ``clk``
     - one quality report in each cycle with valid high; beam 0 is A
   * - ``modem_handover_req``
     - in
     - ``clk``
     - handover request, taken in each cycle that it is high
   * - ``laneN_data[31:0]``, ``laneN_valid`` (N = 0 to 3)
     - out
     - ``clk``
     - weight lane N; a word is transferred at each edge with valid high
   * - ``laneN_ready`` (N = 0 to 3)
     - in
     - ``clk``
     - low asks the block to stop lane traffic
   * - ``scan_en``, ``test_mode``
     - in
     -
     - 0 in functional mode
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - shift mode
     - scan chains; ``scan_out`` is undefined in functional mode

AHB-Lite access
---------------

The slave accepts word accesses only (``hsize`` = 2, ``haddr[1:0]`` = 0).
Every access is forwarded to the core domain and completes in about 8
``hclk`` cycles with ``hreadyout`` low meanwhile. An access of another size,
to an unmapped address, to an element table while a pass runs, or while the
core domain is in reset ends with a two-cycle ERROR response and has no
effect. Reads of write-only registers return 0, and writes to read-only
registers are ignored with an OKAY response. IDLE and BUSY transfers get a
zero-wait OKAY response. ``hrdata`` is defined only in the last cycle of an
OKAY read.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x42534301
     -
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``; [1] ``ARM``, write 1 to start a new search at step 0,
       reads 0; [2] ``CLEAR``, write 1 to clear ``SKIPPED``, reads 0
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] pass running; [1] epoch ready; [2] engine busy; [5:4] search
       state (0 ``PARKED``, 1 ``SEARCH``, 2 ``HOLD``); [6] swap armed; [7]
       serving beam (0 A, 1 B); [14:8] step (in ``PARKED``, the last step
       searched or held); [18:16] tag of the last committed pass; [23:20]
       search number
   * - 0x000C
     - ``ACQ_CFG``
     - RW
     - 0x80020001
     - [7:0] ``DWELL``, passes per step, 0 counts as 1; [14:8]
       ``SPIRAL_LEN``, 0 counts as 128; [18:16] ``LATENCY`` in frames;
       [31:24] ``THRESHOLD``
   * - 0x0010
     - ``GAIN``
     - RW
     - 0
     - [7:0] gain of beam A; [15:8] gain of beam B
   * - 0x0014
     - ``FRAME``
     - RO
     - 0
     - [15:0] frame counter
   * - 0x0018
     - ``SKIPPED``
     - RO
     - 0
     - [15:0] strobes with ``ENABLE`` set that started no pass
   * - 0x001C
     - ``PASSES``
     - RO
     - 0
     - [15:0] passes committed
   * - 0x0020
     - ``ATT0``
     - RW
     - 0x00007FFF
     - shadow [15:0] R00, [31:16] R01
   * - 0x0024
     - ``ATT1``
     - RW
     - 0
     - shadow [15:0] R02, [31:16] R10
   * - 0x0028
     - ``ATT2``
     - RW
     - 0x00007FFF
     - shadow [15:0] R11, [31:16] R12
   * - 0x002C
     - ``SEG``
     - RW
     - 0
     - shadow [4:0] segment of beam A, [12:8] segment of beam B
   * - 0x0030
     - ``COMMIT``
     - WO
     -
     - any write copies the shadow set to the active set
   * - 0x0040
     - ``EPOCH_A``
     - RO
     - 0
     - [15:0] u, [31:16] v of beam A in the last committed epoch
   * - 0x0044
     - ``EPOCH_B``
     - RO
     - 0
     - [15:0] u, [31:16] v of beam B in the last committed epoch
   * - 0x4000 to 0x47FF
     - element table 0
     - RW
     -
     - entry = ``haddr[10:3]``, half = ``haddr[2]``
   * - 0x4800, 0x5000, 0x5800
     - element tables 1, 2, 3
     - RW
     -
     - as table 0
   * - 0x6000, 0x6800
     - beam A, beam B SRAM
     - RW
     -
     - as table 0

Bits that a register does not name read 0, and writes to them are ignored.
``FRAME``, ``SKIPPED`` and ``PASSES`` wrap from 65535 to 0. The active
attitude set resets to the identity (R00 = R11 = 0x7FFF, others 0) and the
active segments to 0. Reading a register returns its shadow value where it
has one.

Table access
~~~~~~~~~~~~

A write to a lower half (``haddr[2]`` = 0) stores the data in the staging
register and touches no SRAM. A write to an upper half writes the whole entry,
the staged value in bits 31:0 and the written data in bits 63:32, in one SRAM
write. One staging register serves all six SRAMs, so write the lower half of
an entry just before its upper half. A read returns the addressed half of
the entry.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host access to an element table while a pass runs
     - ERROR at once, no effect. ``STATUS[0]`` tells you whether a pass
       runs. The access completes in bounded time whatever the link does.
   * - host access to a beam SRAM while the engine runs
     - waits until the run ends or a strobe restarts it, at most one run of
       47 cycles, then completes. A restarted run starts after the access,
       and the next run sees the new contents.
   * - write to ``ATT0`` to ``ATT2``, ``SEG`` or ``COMMIT`` during an
       engine run
     - the run keeps its snapshot. A commit takes effect in the next run.
   * - write to ``GAIN`` during an engine run
     - the run keeps its snapshot. The new gains appear in the next run.
   * - handover request and strobe in the same cycle
     - the request is taken first, so an engine run that starts after that
       strobe computes a swap epoch.
   * - handover request after the engine has started a run
     - the swap commits one frame later, with the next run's epoch.
   * - handover request while not holding
     - ignored.
   * - quality report while a swap is armed
     - ignored.
   * - quality report and strobe in the same cycle
     - the report is judged against the frame counter before the strobe.
   * - strobe while a pass runs, or before the epoch is ready
     - starts no pass and increments ``SKIPPED``; the engine starts again
       for the next frame.
   * - strobe during a stall
     - stays pending and is processed in the first cycle without a stall.
       A second strobe during the same stall is merged with it.
   * - ready falls at any point of a pass
     - at most 2 more words leave on each lane; the rest follow, in order,
       once every ready is high again.
   * - ``CTRL.ARM`` while searching or holding
     - restarts the search at step 0 with a new search number.
   * - ``CTRL.ARM`` while a swap is armed
     - ignored, unless the swap commits in the same cycle. The ARM then
       starts a new search.
   * - two host writes to one register
     - in the order that the bus issued them.

Lane port timing
----------------

``laneN_valid`` and ``laneN_data`` come straight from flip-flops, and
``laneN_ready`` goes straight into one. A word is transferred at each edge of
``clk`` with ``laneN_valid`` high. When the registered ready of any lane is
low, ``valid`` falls on every lane in the next cycle. During core reset every
``laneN_valid`` is low.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock; core reset, synchronized inside the tile
   * - ``rec_valid``, ``rec_data[63:0]``
     - in
     - element record from the feeder
   * - ``bc_load``
     - in
     - loads the epoch below in a cycle without a stall
   * - ``bc_u_a[15:0]``, ``bc_v_a[15:0]``, ``bc_u_b[15:0]``, ``bc_v_b[15:0]``
     - in
     - direction cosines, Q1.15
   * - ``bc_gain_a[7:0]``, ``bc_gain_b[7:0]``
     - in
     - gains
   * - ``bc_serving``
     - in
     - serving beam, 0 A, 1 B
   * - ``bc_tag[2:0]``
     - in
     - pass tag
   * - ``stall``
     - in
     - holds every pipeline register
   * - ``wt_valid``, ``wt_data[31:0]``
     - out
     - lane word, five registers after its record
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan
