Ponoka-BSC design review
========================

The findings below come from the review of the plan, which worked concrete
cases through it; its second part added the cases R2-1 to R2-5. The cases
R3-1 to R3-7 are defects found in the RTL of release 1.3 (``a09d877``). Each
finding shows a failing case, the change that the specification and the RTL
now carry, and the test or run that covers it. The result column gives the
state at the commit that the README names for its figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-1
     - A stall holds the feeder's address and capture registers while the
       SRAM reads the held address again. Record k+1 overwrites record k on
       ``A_DOUT``, and the lane sends k-1, k+1, k+1 with a correct count.
     - high
     - The feeder drives ``A_MEN`` from its run state and ``stall``, so the
       macro holds ``A_DOUT``. The ``A_MEN`` pins are endpoints of the flat
       stall paths. The lane port registers are never held.
     - bench run ``backpressure`` (stalls of one and of many cycles at every
       record position); flat timing of the stall path to ``A_MEN``
     - bench passes (12,288 words checked on each lane, 966 to 1,593
       cycles with ready low a lane); flat timing of the top built by the
       flow of ``8b04811`` passes: the stall paths to the four
       ``A_MEN`` pins have +2.157 ns at the slow corner
   * - DR-2
     - Request and acknowledge toggles are reset in different domains. After
       an odd number of accesses a core reset alone lets the next write be
       answered OKAY and never done; a fabric reset alone can start an
       access that nobody issued.
     - high
     - The core's reset state crosses into ``hclk``. The slave answers ERROR
       while it sees the core in reset and withdraws a waiting request by
       setting its toggle to the acknowledge that it sees. A core reset never
       moves the acknowledge toggle, which changes one edge after the
       response is held. ``hresetn`` passes a two-stage synchronizer into
       ``clk``, and while it shows the fabric reset the core end of the
       handshake is cleared at ``clk`` edges and starts no access. Each reset
       lasts at least 8 ``hclk`` periods.
     - bench runs ``reset_core``, ``reset_fabric`` and ``reset_both`` (each
       reset alone in every cycle of a handshake at both toggle parities,
       then an access in the first cycle after release); ``make reset-skew``
       (R3-1 and R3-2)
     - bench and ``make reset-skew`` pass
   * - DR-3
     - A stall in the cycle after the commit makes the feeders miss a
       one-cycle pass start, or the tiles miss the epoch load, so a pass is
       lost or sent with the old epoch.
     - high
     - The pending strobe, the commit, the broadcast register and the
       feeders' start are held by ``stall`` like the tile stages.
     - bench run ``backpressure`` (ready falls in each cycle 0 to 9 after a
       strobe, including the swap strobe)
     - bench passes
   * - DR-4
     - At the slow corner ``A_DIN`` needs 1.02 ns of hold. From a scan
       flip-flop with the SRAM clocked with the registers, hold slack is
       -0.72 ns, and repair would take thousands of delay cells.
     - high
     - ``A_BM`` is tied high. Each SRAM is clocked 1.0 ns ahead of its
       registers, as a stated offset in the clock tree.
     - clock-tree timing reports at both corners on every SRAM pin; the skew
       script's SRAM offset figure
     - passes on the top built by the flow of ``8b04811``: hold at
       every SRAM input passes at every corner (sign-off run, the worst
       +0.038 ns at an input of ``u_beam_a`` at the fast corner), and the
       six SRAM clocks lead the register mean by 0.912 to 1.020 ns at the
       slow corner, within the skew script's 0.85 to 1.15 ns (run record
       "Tile views of each corner at the top")
   * - DR-5
     - At one lane the tile takes a record every other cycle, but a feeder
       that cannot see the tile's parameter sends one every cycle.
     - high
     - ``LANES`` is a constant of ``bsc_pkg``, read by the tile and the
       feeders.
     - bench built with ``BSC_LANES=1`` (``tb/run_bench.sh --lanes 1``, in CI)
     - bench passes at both values
   * - DR-6
     - The spiral offset was added only to the acquiring beam. After a swap
       the new serving beam loses the offset that found the satellite, and
       whether that happens in the swap pass depends on where the request
       fell in the frame.
     - high
     - Each beam keeps its own offset, frozen when it becomes serving. Roles,
       offsets and steps are fixed at the start of each engine run, and a
       request after that commits one frame later.
     - bench run ``handover`` (request before and after the engine starts,
       serving cosines in the swap pass and after)
     - bench passes
   * - DR-7
     - With one epoch register per tile, a new pass that starts while the
       last records of the old one are in flight sends them with the new
       epoch.
     - medium
     - A pass runs until its last word has left the lane ports, stalls
       included. A strobe in that time starts no pass and is counted.
     - bench run ``backpressure`` (last records held while a strobe
       arrives) and run ``strobes`` (strobes closer than a pass)
     - bench passes
   * - DR-8
     - With a dwell of one frame, a report on step k arrives after the next
       epoch has moved to k+1, so the hold lands one step past the find.
     - medium
     - The spiral advances per dwell of passes sent. The report latency is a
       register and the controller keeps each frame's step.
     - bench run ``acquisition`` (report at a known step, two latencies)
     - bench passes
   * - DR-9
     - A host write to attitude row 1 between the engine's reads of rows 0
       and 1 gives an epoch that matches neither attitude.
     - medium
     - Attitude rows and segment pointers are shadowed and made active by one
       commit write. The engine snapshots the active set at the start of a
       run.
     - bench run ``shadow`` (commit at every cycle offset within an engine run)
     - bench passes
   * - DR-10
     - Rotated beam SRAMs put their Metal4 supply bars parallel to the top's
       Metal5 straps, so no via reaches them.
     - medium
     - No SRAM is rotated. The beam SRAMs sit along the north core edge.
     - floorplan check in CI and in ``make signoff`` (macro orientation);
       stage check of the final databases in ``make signoff``; signoff
       ``macros`` and ``grid`` on the top
     - floorplan check, stage check of the final databases and signoff
       macros and grid pass on the top built by the flow of ``8b04811``
   * - R2-1
     - Report latency 3, dwell 1, only step 10 finds the satellite. Late
       reports of steps 11 to 13 fail and release the hold before any report
       on the returned step, and after a swap late good reports of the
       serving passes can hold a new search at once.
     - high
     - Each frame's history entry carries the step, and an accepted ARM
       marks every entry inactive, so reports of earlier searches are
       ignored. While holding only reports of the held step count. The hold
       lasts until a pass sent at the held step fails.
     - bench runs ``acquisition`` (late good and bad reports, a new search
       after a swap) and ``event_order`` (R3-6)
     - bench passes
   * - R2-2
     - After a core reset alone with both toggles at 1, the core leaves reset
       before the slave has realigned and repeats the last write with a
       cleared lower half. A fabric reset alone can clear the request one
       cycle before its own synchronized reset arrives.
     - high
     - The slave withdraws its request for as long as it sees the core in
       reset. The core's request passes a two-stage synchronizer and an
       edge-detect register, which are cleared at ``clk`` edges while
       ``hresetn``'s own synchronizer in ``clk`` shows the fabric reset. The
       minimum reset length covers the slave's detection and the core's
       synchronizer.
     - bench runs ``reset_core`` and ``reset_fabric`` (odd parity, last
       access an upper-half write, access after release)
     - bench passes
   * - R2-3
     - A link that keeps ready low leaves a pass running forever, and a host
       read of an element table then never completes, blocking the bus.
     - high
     - Element-table accesses while a pass runs end at once with ERROR and
       no effect. ``STATUS`` shows whether a pass runs.
     - bench run ``strobes`` (element access while the link is stopped)
     - bench passes
   * - R2-4
     - A strobe that starts no pass leaves the engine's frame time and the
       report history one frame behind for good.
     - medium
     - The frame counter advances on every strobe, the engine restarts for
       the next frame after every strobe, and the history is indexed by
       frame, repeating the last sent step where no pass started.
     - bench run ``strobes`` (strobes that start no pass, then cosines and held
       step checked)
     - bench passes
   * - R2-5
     - The snapshot protects the segment pointer but not the coefficients.
       The host refills the old segment while the engine still reads it, and
       one frame mixes old and new coefficients.
     - medium
     - Host accesses to a beam SRAM wait until the current engine run has
       ended or a strobe restarts it, and the restarted run starts after the
       access.
     - bench runs ``shadow`` (beam SRAM write during a run) and
       ``beam_status`` (R3-4)
     - bench passes
   * - R3-1
     - A fabric reset alone after an odd number of accesses, 0.2 ns before a
       ``clk`` edge, with the asynchronous clear of ``ack_toggle`` 300 ps
       after that of ``req_seen``: the sequencer, reset by ``rst_n`` only,
       sees a request and performs the last ``CTRL`` write again.
     - high
     - As DR-2: the core end of the handshake is cleared at ``clk`` edges
       from ``hresetn``'s own synchronizer, and the link state gates the
       start, since the fall of the request toggle reaches the sequencer one
       edge after it at the earliest.
     - ``make reset-skew``, scenario ``fabric`` (each handshake flip-flop
       cleared 300 ps late, six phases)
     - passes; on the RTL of ``a09d877`` the search number reads 2
   * - R3-2
     - A core reset alone while a ``STATUS`` read waits, with the cleared
       acknowledge at the slave 1.0 ns before the core reset: the read ends
       OKAY with the data of the previous ``ID`` read.
     - high
     - As DR-2: a core reset never moves the acknowledge toggle, and the
       slave withdraws the request while it sees the reset.
     - ``make reset-skew``, scenario ``core`` (core reset 0.3 or 1.0 ns late
       at the slave, or the acknowledge 1.0 ns late, six phases)
     - passes; on the RTL of ``a09d877`` the read ends OKAY with 0x42534301
   * - R3-3
     - ``rst_n`` falls inside an SRAM's setup and hold window during a host
       table write. The asynchronous clears of ``host_elem_en``, the
       feeder's ``fetch``, ``staging`` and ``stall_q`` move ``A_MEN``,
       ``A_WEN``, ``A_ADDR`` and ``A_DIN`` there, and the macro can write a
       mixture of address and data.
     - high
     - The registers that drive SRAM inputs, in the feeders, ``core_regs``,
       ``lane_ports`` and the pointing engine, take ``rst_n`` through a
       synchronizer that asserts at a ``clk`` edge, so a reset changes an
       SRAM input only where timing covers it.
     - ``make reset-skew``, scenarios ``elem``, ``beam`` and ``pass``
       (``rst_n`` 1.0 ns before every edge of an element write, a beam
       write and a pass)
     - passes; on the RTL of ``a09d877`` the element and beam SRAM inputs
       change as ``rst_n`` falls
   * - R3-4
     - Strobes 4 to 46 cycles apart restart every run, so a host access to
       a beam SRAM is never taken and holds the bus for as long as they
       come.
     - high
     - A waiting host access is also taken in the cycle in which a strobe
       restarts the run, and the restarted run starts after it, up to 3
       cycles late.
     - bench run ``beam_status`` (strobe trains 4 to 46 cycles apart, 38
       ``hclk`` cycles allowed per access)
     - bench passes; on the RTL of ``a09d877`` no access is answered
   * - R3-5
     - A strobe and a failing report on the held step in one cycle: the
       release and the advance of the dwell were exclusive, so the pass
       committed for the step that the report returns to was not counted,
       and an ARM in the cycle of a swap commit was dropped.
     - medium
     - The events of one cycle act in the specified order on the state
       that the earlier ones leave.
     - bench run ``event_order`` (events of one cycle, ARM against a swap
       commit)
     - bench passes; on the RTL of ``a09d877`` the step stays one behind,
       and the ARM is ignored
   * - R3-6
     - 16 ARM writes within eight frames wrap the 4-bit search number, and
       a late report of the earlier search holds the new one.
     - medium
     - An accepted ARM marks every history entry, the snapshot and the last
       pass sent inactive.
     - bench run ``event_order`` (16 and 32 ARM writes, reports at every
       latency)
     - bench passes; on the RTL of ``a09d877`` the controller holds at step 4
   * - R3-7
     - ``STATUS`` reads epoch ready and engine idle in the cycle after a
       strobe restarts the engine.
     - low
     - The engine reports busy and no epoch from the cycle in which a run is
       requested.
     - bench run ``beam_status`` (``STATUS`` reads swept across the strobe)
     - bench passes; on the RTL of ``a09d877`` bits 2:1 read 01

Items open at release 1.0
-------------------------

Release 1.0 left the items below open. The status column gives the state
on the top built by the flow of ``8b04811`` and its tile, built at
``d9adf6a``.

.. list-table::
   :header-rows: 1
   :widths: 20 25 35 20

   * - item
     - at release 1.0
     - status
     - evidence
   * - tile timing views of the top
     - The top's flow and sign-off run read tile views written on the
       tile's typical extraction at every corner. The top's shift mode
       read back 7.1 ps apart from its sign-off run.
     - closed: each view is written on the SPEF of its own corner and
       equals the tile's hand-off model before margins. The top was
       rebuilt and signed off on them (setup +0.212 ns, hold +0.038 ns),
       and reads back within 0.000001 ns in both modes at every corner.
       The views still carry no on-chip variation in their check arcs.
     - run record "Tile views of each corner at the top";
       ``build/handoff/bsc_top_timing.txt``
   * - antennas at the SRAM inputs
     - A stricter copy of the kit's antenna deck flagged the gate behind
       ``u_elem2`` ``A_ADDR[6]`` at 245.9 against 200, and one gate of the
       host read path at 200.2.
     - closed: the top's repair counts each SRAM input's own metal and
       protects every net within 5% of the rule. The stricter deck gives no
       marker on either level. The 5% margin rests on one measured checker
       difference.
     - run record "Antenna repair at the SRAM inputs"
   * - antenna data in the hand-off abstracts
     - Neither abstract carried antenna areas.
     - closed: every signal pin of both abstracts carries gate, diffusion
       and partial metal and cut areas, checked after OpenROAD reads them
       back. No ``ANTENNAMAXAREACAR`` is given.
     - run record "Antenna areas in the hand-off abstracts";
       ``build/handoff/LEVEL_lef.txt``
   * - on-chip variation in the hand-off models
     - The models left the 5% derates out of their check arcs, up to
       0.171 ns optimistic in setup and 0.220 ns in hold at clocked ports.
     - closed for the functional mode: every port of both models is
       0.002 ns pessimistic against the netlist at every corner, and the
       hand-off check fails on any optimism. The shift mode is not
       margined.
     - run record "Hand-off timing models with on-chip variation";
       ``build/handoff/LEVEL_ports.txt``
   * - metal fill and density
     - Neither level was filled, and density was not checked.
     - closed in part: both levels are filled, signed off and handed off
       with the fill. Every layer meets the kit's density limits except
       those left to the level above (the tile's Metal5 to TopMetal2, the
       top's TopMetal2). Density is reported, not gated, and no timing
       figure includes the fill.
     - run record "Metal and Activ fill of both levels";
       ``build/LEVEL/density.txt``
   * - stage check
     - CI held only the placed databases to their constraints, macros and
       supplies.
     - ``make signoff`` runs the stage check on both final databases. It was
       seen to fail on a database with ``u_elem0`` moved onto ``u_elem1``.
       No result of it on the top built by the flow of ``8b04811`` is in
       that build's folder.
     - commit ``48e6470``
   * - floorplan check of the SRAM rows
     - The check did not state what counts as an SRAM row.
     - closed: an SRAM counts as over its tile, or a beam SRAM over its
       element SRAM, when the two share more than half of the narrower
       width. The check failed on a placed top with ``u_elem0`` moved
       700 um east.
     - *Ponoka-BSC specification*, section "Floorplan"

Items open at release 1.1
-------------------------

Release 1.1 left the items below open. The status column gives the state
on both levels of the clean build in the release 1.2 sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 20 25 35 20

   * - item
     - at release 1.1
     - status
     - evidence
   * - fill in the timing
     - The fill lay in the GDS alone, so no slack, SPEF or model included
       it. Grounded, it took the top from +0.212 to -0.181 ns of setup.
     - closed in the flow: one fill list writes the database and the GDS,
       the final SPEFs take the fill as grounded metal, and the fill keeps
       back from the clock tree and the worst paths. The top closes at
       +0.004 ns with the fill. Open in the sign-off runs, whose extraction
       does not see the fill in any form that their other checks pass
       (``signoff/pending``, ``fill-extraction``).
     - run record "Fill in the timing"; ``make NAME-fill-check``
   * - hold without the fill
     - Not judged apart from setup.
     - closed: the sign-off runs and ``make flat-timing-unfilled`` judge
       hold on the extraction without fill (top +0.027 ns at the fast
       corner), and the hand-off read-back on the filled one (+0.044 ns).
     - ``build/flat/unfilled/timing.summary``
   * - the top's metal over the tiles
     - Not measured. The tile's views see no metal above Metal4.
     - closed for ``u_tile0``: the top's Metal5 fill keeps off the tile's
       sensitive Metal4 wires, and the top's metal then costs at most
       0.038 ns on a port path, under a tenth of the tile's margin.
     - run record "Tile timing under the top's metal"
   * - shift mode in the hand-off models
     - The models were margined in the functional mode only. In shift
       mode the reset inputs were up to 2.50 ns optimistic.
     - closed: every port of both models lies within [-0.10, 0] ns of the
       netlist in both modes at every corner. The reset pins carry an arc
       for each mode under a ``when`` condition.
     - run record "Hand-off timing models in shift mode"

Items open at release 1.2
-------------------------

Release 1.2 left the items below open. The status column gives the state of
the release 1.3 build.

.. list-table::
   :header-rows: 1
   :widths: 20 25 35 20

   * - item
     - at release 1.2
     - status
     - evidence
   * - clock latency
     - Both trees were left to the tree builder and balanced afterwards.
       The top's registers sat at 2.714 ns (slow, tree stage), behind 1,967
       delay cells, because two gated nets seven buffers deep set every
       branch. The tile's insertion was 1.649 ns.
     - closed: both trees are built from the budget of the specification's
       section "Clock plan", with a trunk to each strip's hub, gates among
       their registers over eight-way clusters and balance at the branch
       roots. The tile's insertion is 0.937 ns (sign-off run), the top's
       own registers 2.002 ns, with 488 delay cells at the tree stage.
     - run record "Clock trees from a latency budget"
   * - the top's setup margin with the fill
     - +0.004 ns on the enable of ``u_din_a_gate``, and +0.027 ns of fast
       hold without the fill.
     - closed: +0.394 ns with the fill grounded (flat, slow), every clock
       gate enable +0.405 ns or more, and the top's fast hold without the
       fill +0.056 ns (sign-off run).
     - ``build/flat/timing.summary``; sign-off runs
   * - clock power
     - The clock networks drew 2.31 mW of the tile's 4.36 mW and 10.63 mW
       at the top.
     - closed: 0.94 mW of the tile's 2.97 mW, and 4.52 mW at the top,
       whose total with the tiles and SRAMs fell from 34.88 to 23.20 mW.
     - ``make clock-power``
   * - parasitics in the repair stages
     - Not known: the repair and clock trim stages timed 246 clock pins of
       the top without parasitics, where a buffer and its output net
       shared one name.
     - closed: no net takes an instance's name, and the repair stages'
       SPEFs annotate every pin.
     - run record "Clock trees from a latency budget"
