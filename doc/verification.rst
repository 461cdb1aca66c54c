Ponoka-BSC verification
=======================

The block is verified against an executable reference model of the
specification and a self-checking SystemVerilog testbench. The model is
written in Python with the standard library only. It computes every value
that the bench compares, and it writes the inputs and expected results of
each bench run into ``tests/cases``. The bench then drives ``bsc_top`` from
these files and checks every lane word, every bus response and every
register read against them.

Reference model
---------------

``model/bsc_model.py`` holds the model. It works at frame level, because the
specification fixes what each pass carries and not the cycle in which the
core computes it.

.. list-table::
   :header-rows: 1

   * - part
     - what it computes
   * - ``weight``, ``lane_word``
     - tile arithmetic and packing of one element record for one epoch
   * - ``point``
     - the pointing-engine formulas for one beam and one frame
   * - ``Controller``
     - registers, strobes, engine snapshots, dwell, spiral, history,
       reports, hold, handover request, swap, parking and offset registers

An engine run is modelled as one snapshot taken when the run starts, after
every processed strobe and when ``CTRL.ENABLE`` rises. A strobe that starts
a pass commits the snapshot that is pending, with a tag equal to the number
of passes committed before it, modulo 8.

``model/gen_cases.py`` builds the case files. Run it from the repository
root after you change the model or a scenario:

.. code-block:: sh

   python3 model/gen_cases.py

It writes these files, each with a header line that names the generator.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``elements.hex``
     - four element tables of 256 records, seeded, with the edge values
       x, y = -32768 and 32767, full taper, calibration near the wrap and
       random reserved bits
   * - ``beams.hex``
     - both beam SRAMs: 32 segments (saturating coefficients, start frames
       ahead of the frame counter) and 128 spiral steps, with random bits
       in every unnamed field
   * - ``tile_vectors.hex``
     - 600 records with epochs and the lane word that the model gives
   * - ``workload_words.hex``
     - every lane word of the first two workload passes
   * - ``RUN.hex``
     - the command script of one bench run, with the epochs that each
       strobe commits

A script is a list of 128-bit commands: waits on clock cycles or on lane
progress, strobes with the epochs they must commit, modem reports and
requests, bus reads and writes with their expected data and response,
ready patterns and resets. While it builds a script, the generator follows
the time that each step can take. It refuses a strobe whose outcome depends
on timing that the specification leaves open, so every expected result in a
script is certain. It uses these bounds:

.. list-table::
   :header-rows: 1

   * - quantity
     - bound in ``clk`` cycles
   * - pass, strobe to last word
     - at least 266
   * - engine run
     - ends within 230, cannot end within 20 (24 products on one multiplier)
   * - bus access
     - 8 to 60, or up to 270 for a beam SRAM

A COMMIT or GAIN write that lands during an engine run leaves the run's
snapshot open to either value. The script then lists both complete epochs
and the bench accepts a pass that matches one of them in every word, and
requires ``EPOCH_A`` and ``EPOCH_B`` to match the same one.

Testbench
---------

``tb/bsc_tb.sv`` (top ``bsc_tb``) instantiates ``bsc_top`` as ``dut``. It
drives ``clk`` from ``+period_ns`` and ``hclk`` at 20 ns, holds both resets
for 200 ns at start, and then executes the script named by ``+test``. It
uses no hierarchical references, DPI or file output, and reads only
``tests/cases``.

The lane checker predicts every transfer. A strobe is processed at the
first edge after its sampling edge at which the registered readies of the
previous edge were all high. From the commit on, word i is loaded into the
lane ports at the (9 + i)-th edge that is not stalled, and is transferred at
the next edge. With ready high this puts the first word 11 edges after the
strobe and the last 255 edges later. Each cycle the checker compares
``laneN_valid`` on all four lanes with this prediction and every
transferred word with the model's epoch applied to the bench's copy of the
element table. It also checks that a strobe that is to start a pass meets no
running pass, that at most 2 words leave a lane after its ready is sampled
low (the link model of each lane fails on a fifth) and that ``laneN_valid``
stays low during core reset. At ``LANES`` = 1 the exact timing is replaced
by a check of order, lockstep, a spacing of 2 cycles and a first word within
16 cycles.

The bus master drives and samples at falling ``hclk`` edges. Every access
is checked for ``hreadyout`` low with OKAY while it waits, a two-cycle ERROR
(low then high ``hreadyout``) where one is due, read data under the
register's named bits, and a response within 20 ``hclk`` cycles (100 for a
beam SRAM access during an engine run). Between accesses the bus must show
``hreadyout`` high and OKAY. An access whose address phase is sampled while
``rst_n`` has been low for 3 ``hclk`` edges must end with ERROR, and one
sampled more than 6 edges after ``rst_n`` rose must not.

A run passes when its last line is ``BENCH PASS``. The first ten
mismatches are printed with time, place, expected and seen values, and the
run then ends with ``BENCH FAIL``. A watchdog of 20 ms simulated time ends a
run that hangs, and every wait on lane progress has its own limit.

Runs
----

Each run loads all four element tables and the used part of both beam
SRAMs over the bus, because the SRAM contents are unknown after power-up.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it covers
   * - ``+test=workload``
     - 28 passes with ready high, a spiral search (dwell 2), an acquisition
       at a known step, a handover request, the swap and a new search on the
       other beam. Prints ``FIGURE regen_cycles`` and
       ``FIGURE strobe_latency_cycles``, and ``traffic_start_ns`` and
       ``traffic_end_ns`` around the traffic for a power window.
   * - ``+test=backpressure``
     - stalls of 1 and of 5 to 8 cycles after every word position, long
       stalls on single lanes, ready falling 0 to 9 cycles after a strobe,
       stalls on the strobes around a swap, a strobe while the last records
       are held (skipped), two strobes merged in one stall
   * - ``+test=acquisition``
     - reports while parked, a hold at a known step with latency 2, 5 and 0,
       threshold edges, wrong-beam reports, late reports of other steps, a
       release and a new hold, reports of an earlier search, dwell 1 to 3,
       skipped strobes during the dwell, spiral wrap
   * - ``+test=handover``
     - a request while searching (ignored), a request after the engine run
       started (swap one frame later), ARM and reports while a swap is
       armed (ignored), a request in the cycle of the strobe (swap in the
       next pass), a request during an engine run
   * - ``+test=shadow``
     - a COMMIT at every cycle offset from 30 cycles before to 220 cycles
       after a strobe, with attitudes and segments (0 to 3, 16, 17, 30, 31)
       whose epochs differ in every coordinate, saturating segments under
       identity, negated and full-scale attitudes, a GAIN write at offsets
       5 cycles apart, beam SRAM writes and a read during an engine run
   * - ``+test=strobes``
     - register map, read-only and write-only behaviour, unmapped addresses
       and register addresses with one more address bit set, wrong sizes,
       IDLE and BUSY transfers, an unselected transfer, element and beam
       table read-back, the shared staging register, strobes with ENABLE low,
       strobes closer than a pass, a strobe one edge before and one at the
       end of a pass, a strobe before the epoch is ready, CLEAR, element
       table accesses while the link is stopped in a pass
   * - ``+test=reset_core``
     - ``rst_n`` in mid-pass, shortly after a strobe, during a stall, and in
       each of 12 ``hclk`` cycles of an upper-half write and of an ARM
       write, after an even and an odd number of accesses
   * - ``+test=reset_fabric``
     - the same with ``hresetn``
   * - ``+test=reset_both``
     - the same with both resets together, then six rounds of random
       traffic that end in a reset of both at a random point

Every reset is held for 160 ns, the minimum. After each one the bench
starts an access in the first ``hclk`` cycle in which the slave can see it
(the third edge after ``hresetn`` rises, the first after ``rst_n`` rises)
and retries it while ERROR is allowed. The entry that was being written
must then hold its old or its new value, and exactly its new value if the
write was answered OKAY. For an ARM write the search number in ``STATUS``
must have moved by at most one (exactly one after OKAY, and to 0 after a
core reset), and a further ARM must move it by exactly one. An upper-half write just after the reset must find
the staged lower half cleared by ``rst_n`` and kept by ``hresetn``, and the
first entry must not be rewritten later. All registers are read back after
every reset.

.. list-table:: Cases and runs
   :header-rows: 1

   * - case
     - runs
   * - lane words, tags, serving bits, valid timing
     - all
   * - strobe latency 11, pass of 256 cycles
     - workload, and every unstalled pass of every run
   * - ready falls at each record position, at most 2 more words
     - backpressure
   * - strobe during a stall, merged strobes, held tail
     - backpressure
   * - skipped strobes and the frame counter
     - strobes, acquisition, backpressure
   * - dwell, spiral wrap, history, report latency, threshold bits
     - acquisition, workload
   * - hold, release, late reports, earlier search
     - acquisition
   * - handover request before and after the engine run, swap
     - handover, workload, backpressure
   * - attitude and gain snapshots, beam SRAM wait
     - shadow
   * - register map and bus errors
     - strobes, and register read-backs in every run
   * - element table access during a pass
     - strobes
   * - core, fabric and combined resets
     - reset_core, reset_fabric, reset_both

Running the bench
-----------------

``tb/run_bench.sh`` builds the bench with Verilator 5 and runs every
script, from the repository root:

.. code-block:: sh

   tb/run_bench.sh                 # LANES = 2, all runs
   tb/run_bench.sh --lanes 1       # test build with BSC_LANES=1
   tb/run_bench.sh workload        # one run

It compiles the RTL with the PDK's cell and SRAM models
(``sg13g2_udp.v``, ``sg13g2_stdcell.v``, ``RM_IHPSG13_1P_256x64_c2_bm_bist.v``
and ``RM_IHPSG13_1P_core_behavioral_bm_bist.v``) under ``-DFUNCTIONAL`` and
``-DUNIT_DELAY=``, and builds into ``build/verif``. Add ``+trace`` to a run
to print each processed strobe and the first and last word of each pass,
and ``+max_errors=N`` to see more than ten mismatches.

At ``LANES`` = 1 a pass sends a word every other cycle, so the first and the
last word of a pass are 510 cycles apart and the bench reports
``regen_cycles`` as 511. It prints these figures as plain lines, not as
``FIGURE`` lines.
