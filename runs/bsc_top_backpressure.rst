Backpressure run with lane and swap counts
==========================================

The ``backpressure`` run drives ``bsc_top`` from ``tests/cases/backpressure.hex``
with stalls after every word position, long stalls on single lanes, ready
falling just after strobes and stalled strobes around a handover. It was run
on commit ``0cbc577`` with the bench, runner and scenario changes below, at
``LANES`` = 2 and at ``LANES`` = 1:

.. code-block:: sh

   tb/run_bench.sh --out build/verif_bp backpressure
   tb/run_bench.sh --lanes 1 --out build/verif_bp backpressure

What the bench checked before
-----------------------------

The lane checker predicts ``laneN_valid`` on all four lanes in every cycle
from the commit and the stall, and fails on any difference. A lost word
shows as valid low where a transfer is due, and a repeated word as valid
high where none is due (message ``lane N valid ... expected ...``). Every
transferred word is compared with the model's word for its element and pass
epoch. Each word carries the pass tag and the serving bit of both beams, so a
word of the pass before or after never matches, and a pass whose words
switch between two allowed epochs fails as well. What the bench did not do
was count words, stalls or swaps per lane, or name a word that came from
the previous pass.

What was added
--------------

The bench now counts, for each lane, the words it transferred and checked,
the cycles with that lane's ``laneN_ready`` low (one count at each falling
``clk`` edge out of reset, between passes too) and the longest run of them.
This is the lane's own share of the stall, since ``stall_q`` is set when any
ready is low. A swap is a pass whose serving beam differs from the pass
before it, and it counts as stalled when a stall cycle falls between the
commit and the loading of the last word of either pass. At the 256th word of
each pass every lane must have transferred exactly 256 words in it. A wrong
word that equals the previous pass's word for that element is reported as
such, with ``across a swap`` added when the roles differ.

The scenario had one swap, stalled only in the pass after it (ready falling
one cycle after the strobe). A second handover was appended, back to beam A.
The last pass of beam B is stalled on all lanes for 3 cycles at word 100 and
on lane 2 for 20 cycles at word 252, and the first pass of beam A on lanes 0
and 3 for 3 cycles after every 32nd word. Only ``backpressure.hex`` changed
among the case files.

.. list-table::
   :header-rows: 1

   * - count (``LANES`` = 2)
     - scenario at ``0cbc577``
     - with the second swap
   * - passes, strobes processed, skipped
     - 40, 41, 1
     - 48, 49, 1
   * - stall cycles while a pass runs or a strobe waits
     - 2,450
     - 2,497
   * - words checked on each lane
     - 10,240
     - 12,288
   * - lanes 0 to 3, cycles with ready low
     - 1,399, 1,590, 1,045, 939
     - 1,426, 1,593, 1,068, 966
   * - swaps, with a stall in the pass before or after
     - 1, 1
     - 2, 2

The run's own lines at ``LANES`` = 2 (the same counts at ``LANES`` = 1):

.. code-block:: text

   [545483000] backpressure: 48 passes, 49 strobes processed, 1 skipped, 2497 stall cycles, 2528 bus accesses
   [545483000] backpressure: lane 0: 12288 words checked, 1426 cycles with ready low, longest 40
   [545483000] backpressure: lane 1: 12288 words checked, 1593 cycles with ready low, longest 150
   [545483000] backpressure: lane 2: 12288 words checked, 1068 cycles with ready low, longest 200
   [545483000] backpressure: lane 3: 12288 words checked, 966 cycles with ready low, longest 40
   [545483000] backpressure: 2 swaps, 2 with a stall in the pass before or after
   BENCH PASS

Planted faults
--------------

``tb/run_bench.sh --fault KIND`` builds the bench with ``BENCH_FAULT`` into
its own folder (``lanes2_fault``) and runs it with ``+fault=KIND``. It forces
the lane port register inside ``dut.u_lane_ports`` on lane 1 for one cycle.
``drop`` and ``repeat`` act at word 100 of the run (``+fault_word``), and
``mix`` puts the previous pass's word 0 into word 0 of the first pass after
a swap. No other build defines ``BENCH_FAULT``, and the sign-off design check
still finds no place where the bench reaches inside the design. Each run
failed with these lines:

.. list-table::
   :header-rows: 1

   * - command
     - failing lines
   * - ``tb/run_bench.sh --out build/verif_bp --fault drop backpressure``
     - ``ERROR lane 1 valid 0 at edge 54821, expected 1 (pass 0, word 100)``,
       ``ERROR pass 0 lane 1: 255 words transferred, expected 256``,
       ``BENCH FAIL 2 errors in run backpressure``
   * - ``tb/run_bench.sh --out build/verif_bp --fault repeat backpressure``
     - ``ERROR lane 1 valid 1 at edge 54823, expected 0 (pass 0, word 102)``,
       ``ERROR pass 0 lane 1: 257 words transferred, expected 256``,
       ``BENCH FAIL 2 errors in run backpressure``
   * - ``tb/run_bench.sh --out build/verif_bp --fault mix backpressure``
     - ``ERROR pass 35 lane 1 word 0 transferred at edge 67345: 4fef5fd1,
       expected 7fc46fd1 (epoch A(14722,-4128) B(-14190,17761) gain 255/129
       serving 1 tag 3), a word of the previous pass across a swap``,
       ``BENCH FAIL 1 errors in run backpressure``

The repeated word is word 102 (``06ed1fed``), which the tile holds during the
one-cycle stall after word 101 and sends again when the stall ends. A
planted fault that never acts fails the run too (``--fault mix strobes``,
which has no swap, gives ``ERROR planted fault mix never applied``).

All nine runs pass at ``LANES`` = 2 and at ``LANES`` = 1 with
``tb/run_bench.sh --out build/verif_bp``, and ``signoff run
signoff/bsc_top.toml --only bench --out build/signoff_bp`` passes (13 of 13
items, 17 s).

Not checked
-----------

``signoff run signoff/bsc_top.toml --only bench,mutants,coverage`` passed
with the changed bench (mutants 2 of 2, coverage 3 of 3). The planted faults were
run at ``LANES`` = 2 only and on lane 1 only. A word of the next pass's epoch
inside the pass before it still fails the word compare, but it is not named
as such. The swap count takes the stall from the bench's copy of
``stall_q`` (the readies of the edge before), not from the register itself.
