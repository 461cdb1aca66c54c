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

Events that meet in one cycle act in the order that the specification gives
in section "Acquisition and handover": the commit of a swap, a handover
request, ``CTRL.ARM``, a quality report and then the dwell. A report in the
cycle of a strobe reads the history entry before the strobe writes its own.
Each history entry also holds the number of accepted ARM writes at the time
of its snapshot. That count does not wrap, and a report uses only an entry
whose snapshot was taken after the last accepted ARM, however many ARM
writes bring the 4-bit search number back to its value.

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
       random reserved bits, and records at a phase rounding boundary
   * - ``beams.hex``
     - both beam SRAMs: 32 segments (saturating coefficients, start frames
       ahead of the frame counter) and 128 spiral steps, with random bits
       in every unnamed field
   * - ``tile_vectors.hex``
     - 600 records with random epochs and 200 boundary records with the
       pass epoch that each was made for, each with the lane word that the
       model gives
   * - ``workload_words.hex``
     - every lane word of the first two workload passes
   * - ``RUN.hex``
     - the command script of one bench run, with the epochs that each
       strobe commits

A script is a list of 128-bit commands: waits on clock cycles or on lane
progress, strobes with the epochs they must commit, modem reports and
requests (alone, in the cycle of a strobe or a set number of cycles after
it), trains of strobes that go on while the script continues, bus reads and
writes with their expected data and response, probes (see Probes below),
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
     - ends within 230, cannot end within the run length
   * - bus access
     - 8 to 60, or up to 270 for a beam SRAM

The run length is the one in the specification, section "Frames and
strobes", and the model holds it as ``RUN_CYCLES``. When a strobe follows
the strobe before it after plain waits only, with every ready high, the gap
between their sampling edges is known exactly. A gap of the run length or
less then finds the epoch not ready and a longer one finds it ready. A run
requested while the host holds a beam SRAM, or in the cycle in which the
engine takes a host access, starts up to 3 cycles later. A strobe then finds
the epoch ready only 51 or more cycles after the strobe that started the run.
Every bus access ends the exact count of the gap, so no script depends on
that delay.

A COMMIT or GAIN write that lands during an engine run leaves the run's
snapshot open to either value. The script then lists both complete epochs
and the bench accepts a pass that matches one of them in every word, and
requires ``EPOCH_A`` and ``EPOCH_B`` to match the same one.

Rounding-boundary records
~~~~~~~~~~~~~~~~~~~~~~~~~

A fault in the tile's carry-save tree moves s by a power of two. The phase
changes only if s then crosses a rounding boundary, so random records
rarely show it. Most ordinary records are therefore placed at a boundary
for a pass that the runs send. The generator first builds every script and
takes the epochs of all workload passes and of the first pass of each other
single-scenario run. For one beam of one such epoch it keeps the record's
calibration, draws y at random and solves for x (or the reverse) so that
(x*u + y*v + cal*2^17) mod 2^19 is one of 2^18 - 1, 2^18, 2^18 - 2,
2^18 + 1, 2^18 - 16 and 2^18 + 15. A record just below the boundary shows
every fault that adds, and one at the boundary every fault that subtracts.
When u and v are both even, s takes only multiples of a power of two, and
the nearest reachable residue on the same side is used.

The records are spread round-robin over the distinct (u, v) pairs of both
beams, in all four quadrants. The edge records, and every fourth entry of
each table, keep their random x and y. The scripts do not depend on the
element tables, and the generator builds them again from the new tables and
checks that they are unchanged. Each workload pass then meets at least two
records on each side of the boundary for each beam in each quadrant.

The combined runs ``beam_status`` and ``event_order`` add no epoch. Their
(u, v) pairs would move every record of the round-robin, and the records
would then miss a carry-save fault of ``u_tile0`` that the mutation check
draws at the top. The element tables are therefore the same as in release
1.3.

Testbench
---------

``tb/bsc_tb.sv`` (top ``bsc_tb``) instantiates ``bsc_top`` as ``dut``. It
drives ``clk`` from ``+period_ns`` and ``hclk`` at 20 ns, keeps both resets
released for 100 ns, holds both low for 200 ns, and then executes the script
named by ``+test``. The first 100 ns let both reset synchronizers settle, so
that the reset falls once. Registers start at zero in the simulator, and a
reset that is low from time zero never falls, so flip-flops behind a closed
clock gate would never see it. The lane and bus monitors judge nothing before
that first reset. Outside the planted-fault build of the backpressure run,
the bench uses no hierarchical references, DPI or file output, and reads only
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
beam SRAM access during an engine run). While a strobe train runs, a beam
SRAM access must end within 38 ``hclk`` cycles, the 20 of an access and 18
for one engine run of 47 ``clk`` cycles. An access that exceeds its limit is
reported once, and the bench then waits for its late response and prints
how many cycles it took. Between accesses the bus must show ``hreadyout``
high and OKAY. An access whose address phase is sampled while
``rst_n`` has been low for 3 ``hclk`` edges must end with ERROR, and one
sampled more than 6 edges after ``rst_n`` rose must not.

A run passes when its last line is ``BENCH PASS``. The first ten
mismatches are printed with time, place, expected and seen values, and the
run then ends with ``BENCH FAIL``. A watchdog of 20 ms simulated time ends a
run that hangs, and every wait on lane progress has its own limit.

Probes
~~~~~~

Some outcomes depend on the cycle in which the core performs a bus access,
which moves with the phase of ``hclk`` to ``clk``. For these the script
issues a probe, a register read for which it lists up to three outcomes.
The bench sorts the value into an outcome by its marker bits, checks it
under that outcome's own mask and prints the outcome. A sweep repeats a
probe at a range of offsets, and the script then requires that given
outcomes were seen. Each trial of a sweep starts at a ``clk`` edge 10.00 to
10.16 ns after a rising ``hclk`` edge, so its bus timing repeats exactly.

.. list-table::
   :header-rows: 1

   * - run
     - offsets
     - markers
     - outcomes
   * - ``beam_status``
     - the read 30 to 45 cycles after the strobe before s2, with the
       sequence started 0, 1 or 2 cycles after the aligned edge
     - the tag and the search state, which a commit and reports move at the
       edge that processes s2 and at the edge after it
     - taken before s2, taken in the cycle after s2 was processed, taken
       later
   * - ``event_order``
     - a handover request or a swap commit 5 to 19 cycles after the aligned
       edge, with an ARM write started at that edge
     - search state, swap armed, serving beam, step and search number
     - request first or ARM first, then ARM taken or ARM ignored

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
       are held (skipped), two strobes merged in one stall, and a second
       swap whose last pass before and first pass after are both stalled

       At the end the run prints, for each lane, the words checked, the
       cycles with that lane's ready low and the longest of them, and then
       the number of swaps with a stall in the pass before or after them.
       A lane's count is taken at every falling ``clk`` edge out of reset,
       between passes too. Because ``stall`` follows any ready that is
       low, the run's own stall cycle count covers all lanes together. Every
       lane must transfer exactly 256 words in each pass, and a wrong word
       that equals the previous pass's word is reported as such.
       ``tb/run_bench.sh --fault drop`` (or ``repeat`` or ``mix``) builds
       the bench with ``BENCH_FAULT`` in its own folder, the only build that
       forces a signal inside ``dut``, and the run must then fail (run record
       "Backpressure run with lane and swap counts").
   * - ``+test=acquisition``
     - reports while parked, a hold at a known step with latency 2, 5 and 0,
       threshold edges, wrong-beam reports, late reports of other steps, a
       release and a new hold, reports of an earlier search, dwell 1 to 3,
       skipped strobes during the dwell, spiral wrap, a spiral of 37 steps
       searched past step 31 and wrapped, a release from ``HOLD`` with
       ``DWELL`` = 3, and history probes (below)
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
       5 cycles apart, attitudes that put the rotation sums of one beam
       just below a rounding step, beam SRAM writes and a read during an
       engine run, and strobes 16 to 47 cycles after the start of a beam
       SRAM write that rewrites a word with its own value
   * - ``+test=strobes``
     - register map, read-only and write-only behaviour, unmapped addresses
       and register addresses with one more address bit set, wrong sizes,
       IDLE and BUSY transfers, an unselected transfer, element and beam
       table read-back, the shared staging register, strobes with ENABLE low,
       strobes closer than a pass, a strobe one edge before and one at the
       end of a pass, a strobe before the epoch is ready, strobes 3 to 46
       cycles after the strobe before (skipped) and 48 to 60 cycles after
       it (pass started), a burst of 32,768 skipped strobes 2 cycles apart
       that sets the top bits of ``SKIPPED`` and ``FRAME``, CLEAR, element
       table accesses while the link is stopped in a pass, and element
       table reads while one or all readies are low between passes
   * - ``+test=reset_core``
     - ``rst_n`` in mid-pass, shortly after a strobe, during a stall, and in
       each of 12 ``hclk`` cycles of an upper-half write and of an ARM
       write, after an even and an odd number of accesses, then ``rst_n``
       while registers hold ones (see below)
   * - ``+test=reset_fabric``
     - the same with ``hresetn``, then ``hresetn`` while a beam SRAM read
       waits for an engine run (see below)
   * - ``+test=reset_both``
     - the same with both resets together, then six rounds of random
       traffic that end in a reset of both at a random point
   * - ``+test=beam_status``
     - STATUS ready and busy in the cycle after a strobe: strobe s0 commits
       a pass, s1 meets that pass after its word 250, and s2 comes 49
       cycles after s1 (commit) or 47 (skipped, in the run's last cycle).
       STATUS is read at offsets around s2 (see Probes), and a read that
       took its value in the cycle after s2 was processed must show the
       engine busy and the epoch not ready. Each of the two sweeps must
       have such a read.

       Then the host beam SRAM wait, with trains of strobes 4, 9, 17, 28,
       39 and 46 cycles apart, each about 800 cycles long, so that every
       strobe restarts the engine before its run ends. From 100 cycles into
       each train the host writes an entry of beam A or B as two halves and
       reads both halves back, and reads a spiral step of the other beam.
       Every access must end within the limit for a strobe train, and the
       entry must read back after the train. The entries are start frames of unused segments and spiral steps past
       the spiral length, so no epoch depends on when the write lands.
   * - ``+test=event_order``
     - events of one cycle: a handover request with a failing report in
       ``HOLD`` (swap armed, report ignored), a swap commit with a request
       and a report (both ignored), a request with a passing report in the
       cycle of a strobe in ``SEARCH`` (hold, no swap), and at ``DWELL`` = 1
       a failing report on the held step s in the cycle of the strobe that
       commits the epoch for s + 1 (the search moves to s + 2), the same
       at step 3 of a spiral of 5 steps (the search wraps to step 0), and
       12 passes at ``DWELL`` = 9

       Then an ARM write against a handover request in ``HOLD`` at 15
       offsets, which finds the cycle of the ARM, then against the strobe
       that commits a swap at the same offsets. The ARM must be taken whenever
       the commit comes in its cycle or earlier, so the search then
       restarts at step 0 with a new search number. A core reset follows
       each trial.

       Last, nine passes at ``LATENCY`` = 3 and ``DWELL`` = 1, so that all
       eight history entries belong to the search, then 16 and, in a second
       round, 32 ARM writes within one frame. Passing reports at each
       ``LATENCY`` from 0 to 7 must be ignored, as must one on the pass
       whose epoch was computed before the ARMs. A report on the next pass
       then holds step 0.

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

The scenarios of ``beam_status`` and of ``event_order`` are separated by a
reset of both domains, so each of them starts from reset values. The element
tables are loaded only once in each of these runs.

History probes
~~~~~~~~~~~~~~

A stuck bit in one history entry shows only when a report that is used
measures that entry. The end of ``+test=acquisition`` holds the search at
step 21 in search 5, and then at step 42 in search 10, for 9 frames, so that
all eight entries hold the held step. Without a strobe in between, it then
sets ``LATENCY`` to each value from 0 to 7 and sends a failing report, which
must release the hold, and a passing report, which must hold the same step
again. Each report measures a different entry, and the steps and search
numbers are bit complements, so each bit of the search number and of step
bits 0 to 5 is seen at both values in every entry. Step bit 6 is seen only
at 0 and the beam bit only at 1, because the loaded part of the spiral
table ends at step 47 and this run searches on beam B only.

Core resets while registers hold ones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulator starts every register at 0, so a register that has lost its
reset shows only if it holds a 1 when ``rst_n`` falls. The end of
``+test=reset_core`` therefore resets the core at these points:

.. list-table::
   :header-rows: 1

   * - reset falls
     - registers that hold ones
   * - in the first and in the second cycle after the commit edge, with
       ready high
     - ``pass_start``, then ``bc_load``
   * - the same, with every ready low from that cycle until after the
       reset
     - ``pass_start`` or ``bc_load``, held by the stall
   * - in the second cycle after the commit of a swap to beam B
     - the serving beam, beam B's offset register, ``bc_load``
   * - in mid-pass, with the ready of lane 1 or of every lane low from 10
       cycles before the reset until 20 cycles after it
     - the valid bits of every tile's pipeline, held by the tile's clock
       gates
   * - in mid-pass, after beam B serves and beam A has searched for 12
       frames at dwell 2
     - both offset registers, the serving beam, every history entry (active,
       beam A, the current search number), the last sent entry

After each of these resets the lane checker requires the lanes to stay idle
until the next strobe, even when the readies rise only after the reset, and
every register, ``STATUS`` and ``EPOCH_A``/``EPOCH_B`` included, must read its
reset value. The first pass must carry the reset roles and offsets. After a
swap the first pass comes before any ARM, so that beam B is parked and its
offset register reaches the epoch. The history is probed with ARM writes up
to the search number that was current before the reset, and then on to 0
after 16 ARM writes. At each of the two search numbers a passing report for
each beam is sent at every ``LATENCY`` from 0 to 7, so that it measures each
of the eight entries once. Every entry and the last sent entry must read as
inactive, so the search must still be at step 0 in ``SEARCH``. After a
search on beam A the probe comes before the first strobe, and one more pair
of reports at ``LATENCY`` = 0 follows a strobe with ``ENABLE`` clear, which
writes the last sent entry into the history. Two normal passes follow.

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
   * - engine run length, every bit of ``SKIPPED``
     - strobes
   * - phase rounding at the boundary
     - workload, and every run whose passes share an epoch with it
   * - dwell, spiral wrap, history, report latency, threshold bits
     - acquisition, workload
   * - steps above 31, dwell count after a release, history entry bits
     - acquisition
   * - hold, release, late reports, earlier search
     - acquisition
   * - handover request before and after the engine run, swap
     - handover, workload, backpressure
   * - attitude and gain snapshots, beam SRAM wait
     - shadow
   * - register map and bus errors
     - strobes, and register read-backs in every run
   * - element table access during a pass, or with the link stopped
       between passes
     - strobes
   * - core, fabric and combined resets
     - reset_core, reset_fabric, reset_both
   * - core reset with ones in pass start, broadcast load, offsets, roles,
       history and the tiles' valid bits
     - reset_core
   * - fabric reset while a beam SRAM access waits in the core
     - reset_fabric
   * - host beam SRAM access while strobes restart every engine run
     - beam_status
   * - order of a swap commit, a request, a report and the dwell in one
       cycle
     - event_order
   * - ARM in the cycle of a swap commit
     - event_order
   * - history entries after 16 and 32 ARM writes
     - event_order
   * - ready and busy in the cycle after a strobe
     - beam_status

Fabric resets during a beam SRAM wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host access to a beam SRAM waits in the core until the engine run ends,
and a fabric reset does not stop it there. The end of ``+test=reset_fabric``
aligns to one ``hclk`` phase, places a strobe 0 to 13 cycles after the
aligned edge and starts a read of a spiral step at that edge. ``hresetn``
falls 2 ``hclk`` cycles and 5 ns after the address phase and is held for
160 ns. An ID read follows at the third ``hclk`` edge after ``hresetn``
rises, and it must return the ID value with OKAY. In the trials with an
early strobe the beam read is still waiting when the ID request reaches the
core, and the run prints an ID read of 11 to 15 ``hclk`` cycles for them,
against 9 otherwise. A GAIN write and its read-back close each trial.

Four more fabric resets follow, each with a ``GAIN`` write whose address
phase is sampled at the second ``hclk`` edge after ``hresetn`` rises. The
slave is still in reset there, so the write must get a zero-wait OKAY and
leave ``GAIN`` unchanged.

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

Mutation check
--------------

The sign-off mutation check (``signoff run signoff/bsc_top.toml --only
mutants,coverage``) runs every bench run against single-bit mutants of the
RTL. These kinds of mutant need a directed test, and the bench has one for
each:

* A fault in the carry-save tree changes the phase only near a rounding
  boundary, which the boundary records reach in every workload pass and in
  the first pass of each other single-scenario run.
* ``SKIPPED`` bit 15 needs 32,768 skipped strobes. The burst in
  ``+test=strobes`` sends them 2 cycles apart, which adds about 0.6 s to the
  run.
* An epoch-ready signal raised before the run has ended, or after it,
  shows only when a strobe follows a skipped one at a gap close to the run
  length. The exact-gap strobes in ``+test=strobes`` cover both sides.
* A register that has lost its reset shows only when it holds a 1 as
  ``rst_n`` falls. The resets at the end of ``+test=reset_core`` are placed
  where ``pass_start``, ``bc_load``, the offset registers, the serving beam
  and every history entry hold ones.
* ``step`` bit 5 needs a spiral longer than 32 steps, the dwell count
  after a release needs ``DWELL`` above 1, and a stuck history bit needs a
  used report on that entry. All three are in ``+test=acquisition``.
* A fault in the rotation sum that moves it by one unit changes u or v only
  at a rounding step. ``+test=shadow`` solves for attitude rows that put
  both sums of one beam one unit below the step (2^14 - 1 modulo 2^15),
  with an even first product, for each beam.
* An engine run requested while the host holds a beam SRAM, or in the cycle
  in which the engine takes the host, must wait and then run. The strobes after the start of a beam SRAM
  write in ``+test=shadow`` are spread over 32 cycles to meet that window.
* A feeder's capture gate is held shut by a stall even between passes, and
  only a host read opens it then. ``+test=strobes`` reads every element
  table while a ready is low and no pass runs.
* The stall is set by a core reset only at its third ``clk`` edge, so a
  tile's valid bit without its reset is flushed by the pipeline unless a
  stall already holds it. ``+test=reset_core`` resets the core in mid-pass
  with a ready low and raises it after the reset, and a stale word then
  leaves on the lanes.
* An access that starts while another is still in the core shows only
  after a fabric reset cuts a beam SRAM access that waits for the engine.
  The beam read trials of ``+test=reset_fabric`` cover it.
* A fabric reset synchronizer that releases one ``hclk`` edge early takes
  an access sampled at the second edge after ``hresetn`` rises. The end of
  ``+test=reset_fabric`` starts a ``GAIN`` write at that edge, which must
  get a zero-wait OKAY and leave ``GAIN`` unchanged.
* A stuck beam bit in a history entry shows only on a search of beam A.
  Before the last core reset of ``+test=reset_core`` a passing and a failing
  report for beam A are sent at every ``LATENCY``, so each entry holds and
  releases the search once.
* Bit 3 of the dwell count needs ``DWELL`` above 8, and the wrap of the step
  two past a released hold needs an odd spiral length. ``+test=event_order``
  runs 12 passes at ``DWELL`` = 9, and a release at step 3 of a spiral of 5
  steps.

These mutants survived the bench with seeds 1 to 5 and with the default
draw, in ``bsc_top`` and in ``bsc_tile``:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``bc_load`` never reset, or inverted
     - The tiles then load the broadcast register once more, which after a
       reset holds its reset values. Every pass loads its own epoch two edges
       before its first record, so no lane word changes.
   * - the output stage of a tile's reset synchronizer never reset, or its
       first stage never reset or stuck at 1
     - The tile's reset then asserts one ``clk`` edge late or releases one
       edge early. In that cycle the lane ports are held low by the top's
       own reset and no record reaches the tile, so no port changes.
   * - the output stage of ``u_fabric_reset`` never reset
     - The slave then enters reset at the first ``hclk`` edge after
       ``hresetn`` falls instead of at the fall. Only ``hreadyout``,
       ``hresp`` and ``hrdata`` change, and only while ``hresetn`` is low,
       when the master does not sample them. The core end of the handshake
       sees ``hresetn`` through ``u_core_regs.u_fabric_sync``, so no access
       is started or acknowledged differently. A bench check of
       ``hreadyout`` during the reset fails in the sign-off check's own
       simulation even without a mutant.
   * - ``rst_n_in`` stuck at 0 or 1 or inverted, or ``test_mode`` stuck at
       0, in the multiplexer of a tile's ``reset_sync``
     - That input is used only in ``test_mode``, which the bench holds low.
   * - ``test_mode`` stuck at 1 or inverted in a tile's ``reset_sync``
     - The tile's reset then follows ``rst_n`` without the synchronizer and
       releases two edges before the top's, while no record reaches the
       tile.
   * - the enable of a tile's epoch clock gate inverted
     - The tile then loads the broadcast epoch in every cycle except the one
       of ``bc_load``. The top changes the broadcast only at a commit, when
       no pass runs, and the epoch is in the tile before the first record
       in both cases.
   * - ``handover_req_q`` never reset
     - A request is taken only in ``HOLD``. The controller leaves a core
       reset in ``PARKED`` and reaches ``HOLD`` only after an ARM write and
       a passing report, long after the register has reloaded from the
       modem input.
   * - a history entry never reset
     - No report is used in ``PARKED``, where a core reset leaves the
       controller, and the ARM write that starts a search marks every entry
       inactive.
   * - bit 5 of the lane 0 word counter inverted
     - The counter then runs through another order of values, but it still
       reaches the end value every 256 words, and every pass ends at its
       256th word or is cut by a reset, which clears the counter.
   * - the test input of the ``hrdata`` clock gate stuck at 1
     - ``hrdata`` then loads ``ack_rdata`` in every ``hclk`` cycle. The
       core changes ``ack_rdata`` only with its acknowledge toggle, and the
       slave loads ``hrdata`` at the edge that ends the wait, so every OKAY
       read returns the same data. Only ``hrdata`` outside the data phase of
       a read differs, and neither AHB-Lite nor the interface defines it
       there.
   * - the offset gate of beam A one phase late (phase 15)
     - The spiral word is captured in phase 14 and held to the end of the
       beam, the offset registers change only at a commit, which needs an
       idle engine, and the offset is first used in phase 18. The engine
       result is therefore the same.
   * - bit 8 of ``b & c`` stuck at 0 in the majority of level 7 of lane 1's
       tree, in the tile
     - Not equivalent. The fault removes 2^9 from s only when rows b and c
       of that stage hold bit 8 and row a does not, which random operands
       rarely give. No record of the runs does so within 2^9 above a
       rounding boundary. The bars allow for it.

Coverage
--------

``signoff run signoff/bsc_top.toml --only coverage`` and the same on
``signoff/bsc_tile.toml`` hold all bench runs together to 90% of the RTL's
lines and branches. Both run in CI. No exclusion is listed. The release
1.4 sign-off run of ``89345da`` reached 99.7% of lines and 99.0% of
branches at the top, and 100% and 92.9% at the tile.

Reset skew
----------

Both resets are asserted asynchronously, so in the layout each flip-flop sees
its clear at its own time, and the clock of every SRAM leads the register
clock by about 1 ns. ``make reset-skew`` models both in a four-state
simulation of the RTL in Icarus (``tb/reset_skew_tb.sv``, run by
``scripts/reset_skew.sh``) with the PDK's cell and SRAM models under
``-DFUNCTIONAL``. It runs in CI after ``make reset-x``, takes about 20 s and
ends with ``RESET-SKEW PASS`` or ``RESET-SKEW FAIL``. Every reset is held low
for 160 ns.

The testbench drives the bus at ``hclk`` and judges the outcome at the ports
and at a few names that the design keeps: the handshake flip-flops of
``u_core_regs`` (``req_seen``, ``ack_toggle``, ``ack_owed``,
``u_req_sync.meta`` and ``u_req_sync.q``), its ``arm_pulse`` output, the
``core_rst_n`` and ``ack_toggle`` inputs of ``u_ahb_slave``, and the inputs
of the six SRAM wrappers.

.. list-table::
   :header-rows: 1

   * - scenario
     - reset and skew
     - expected
   * - ``fabric``
     - A CTRL write of ENABLE and ARM ends OKAY, and ``hresetn`` falls 0.2,
       0.5, 1.5, 3.0, 5.0 or 7.0 ns before a ``clk`` edge. Each handshake
       flip-flop that the fall clears at once is held at its old value for
       300 ps in a run of its own, and one run has no skew. The log names
       the flip-flops that were skewed.
     - ``STATUS`` shows search number 1 after the reset, and ``arm_pulse``
       is high in exactly one cycle.
   * - ``core``
     - An ID read ends OKAY, and a ``STATUS`` read waits for a core that has
       not yet taken the request when ``rst_n`` falls 0.2 to 19.5 ns before
       an ``hclk`` edge. The slave's ``core_rst_n`` stays high for 0.3 or
       1.0 ns after it falls, or its ``ack_toggle`` keeps its old value for
       1.0 ns, or nothing is skewed.
     - The read ends with the two-cycle ERROR response. Nothing starts or is
       acknowledged before the next request, and an ID read after the reset
       returns 0x42534301 with OKAY.
   * - ``elem``, ``beam``, ``pass``
     - ``rst_n`` falls 1.0 ns before each ``clk`` edge in turn, from the
       start of the activity to two edges past its last SRAM input change.
       The activity is a write of element table 1, entry 37 (0x4928 and
       0x492C), a write of beam A, entry 95 (0x62F8 and 0x62FC), or ENABLE
       followed by a strobe, with both engine runs and the pass.
     - No ``men``, ``wen``, ``ren``, ``addr`` or ``din`` of any SRAM changes
       except in the time step of a rising ``clk`` edge.

The script compiles with ``-ginterconnect``. Icarus otherwise merges a port
with the net outside it, and a force on an input of ``u_ahb_slave`` would
then delay the core's own copy of the reset too. Each SRAM trial starts at a
multiple of 940 ns, the common period of both clocks, so that edge N of the
activity is the same cycle in every trial. The trials re-initialise with
both resets falling in the time step of a ``clk`` edge, where a change of an
SRAM input is allowed.

Each scenario writes its log to ``build/gate_checks/reset_skew``. An error
names the run, and for the SRAM scenarios it lists the pins that changed
first and the time. On the RTL of release 1.3 (commit ``a09d877``) the ARM
write is performed again, the waiting read ends OKAY with the ID value, and
the element and beam SRAM inputs change as ``rst_n`` falls. The repaired
RTL clears none of the watched flip-flops as ``hresetn`` falls, so its
``fabric`` runs have no clear to skew and check the outcome alone.

Checks of the netlists and the layout
-------------------------------------

These checks are the project's own. They run in ``make signoff`` after the
sign-off runs of both levels, and each can also be run alone.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - seen to fail on
   * - ``make scan-flush LEVEL=bsc_tile`` (and ``bsc_top``)
     - Traces every chain of the level's final netlist from ``scan_out`` back
       to ``scan_in``, through the tiles at the top, and requires every scan
       flip-flop to be on a chain. It then shifts a random pattern through
       all chains in shift mode (Verilator, cells from the Liberty) and
       requires each output to repeat its input after exactly the traced
       length.
     - ``SCAN_FLUSH_OPTIONS=--break=scd`` (one scan input moved to
       another flip-flop: the trace fails) and ``--break=sce`` (one scan
       enable tied low: the shift fails)
   * - ``make reset-x``
     - A four-state simulation of the top's RTL in Icarus, every flip-flop
       starting at X, both resets low for 200 ns with the clocks running.
       After release, ``hreadyout``, ``hresp``, ``lane*_valid`` and
       ``scan_out`` must never be X or Z for 800 ns. The data outputs are
       reported only. ``RESET_X_NETLIST=FILE`` runs it on a netlist, where
       ``scan_out``, undefined outside shift mode, counts as data
       (``RESET_X_OPTIONS=--scan-out-as-data``).
     - ``RESET_X_OPTIONS=--break`` (the bus slave's state register without
       its reset)
   * - ``make reset-skew``
     - The reset skew check above, on the RTL.
     - the RTL of commit ``a09d877`` (all three hazards)
   * - ``make flat-timing``
     - Both levels' final netlists in ``sta``, each tile instance with the
       tile's parasitics read by its path, the signoff runs' parasitics of
       each corner, one corner a session. It reports worst setup and hold
       over the flat design, every stall path from ``stall_q`` to each tile
       clock gate, feeder register and element SRAM ``A_MEN``, and the epoch
       broadcast into each tile, and fails on negative slack or on a group
       that matches nothing.
     - a missing or partial SPEF (``FLAT_TILE_SPEF`` pointing at a copy
       with only 20 nets)
   * - ``make clock-skew``
     - The same flat read. Every ``clk`` flip-flop of both levels, with its
       arrival midway between early and late, must lie within 0.6 ns of the
       others at each corner, and each SRAM clock must lead the register mean
       by 0.85 to 1.15 ns at the slow corner.
     - ``SKEW_TEST_DELAY="u_tile2/clk 0.8"`` (a delay added on one tile's
       clock wire) and ``SKEW_LIMIT=0.3``
   * - ``make check LEVEL=bsc_tile DATABASE=build/bsc_tile/final.odb``
     - the tile's outline, utilization, pins and chains
     - the floorplan check's own bad inputs
   * - ``make check LEVEL=bsc_top DATABASE=build/bsc_top/final.odb``
     - the top's outline, channels, block placement, lane pin order on the
       east edge and grid
     - the floorplan check's own bad inputs

The top's chains follow its scan ports, one for each clock, so they are not
balanced: 91 ``hclk`` flip-flops against 2,178 ``clk`` flip-flops. The
tile's two chains hold 177 and 176. No chain changes clock edge or clock,
so no lockup latch is inserted.
