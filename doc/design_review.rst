Ussel-HGE design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it and who
saw only the requirements and the plan. They worked concrete cases through it step by step
and reported only faults that they could show by a failing case. The plan was fixed for
every finding unless the table says otherwise.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - Reading the copy at the edge that starts X puts the derated 240 ps access, the half
       select and two mux levels ahead of the FP32 add, about 200 ps over the loop. Reading
       one cycle earlier lets the fourth of four updates to one copy (bins 5, 9, 13, 5)
       read unknown bits, because the first one's write lands on the read edge.
     - serious
     - Read address in C3, read at the edge that starts T, half registered in T. The three
       older updates are forwarded from the adder output register (newest by a 2:1 mux in
       X, second in T) and from a last-written register (third, in T).
     - Murphi model of the update pipeline (``copy_pipeline``), bench run ``forward``,
       placed timing report of the X loop and the T path
   * - DR-2
     - Flush F1 waits for a bank when ``presetn`` pulses. Software writes S1, F1 then ends,
       and its acknowledge is taken as S1's, so S1 never runs.
     - serious
     - The core holds a busy bit from taking a request to dropping the acknowledge. The busy
       and acknowledge synchronizers reset to 1 on the APB side, and a command is taken only
       when core ready, busy and acknowledge read 1, 0 and 0.
     - Murphi model of the handshake (``handshake``) with an APB reset at every step, bench
       run ``apb_reset``
   * - DR-3
     - A flush waits behind a stalled stream when ``rst_n`` pulses. The APB side withdraws
       the command without an error or an interrupt, and software waits for ever.
     - serious
     - A command write is refused while the synchronized core ready is low. A withdrawn
       command sets the sticky dropped bit and the interrupt.
     - bench run ``core_reset``
   * - DR-4
     - A 4-cycle ``rst_n`` pulse during F1 releases the core's command logic about 9 ns
       later, while the APB side may hold the request for about 45 ns more, so F1 runs
       twice.
     - serious
     - Core ready stays low until the 160 ns clear sweep ends, and after a reset the core
       takes a request only once it has seen it low.
     - Murphi model of the handshake with a core reset at every step, bench run
       ``core_reset``
   * - DR-5
     - A core reset after 100 beats of a readout ends the packet without ``res_last``. A
       receiver that frames on ``res_last`` joins it to the next packet.
     - serious
     - No design change. The interface specification states the behaviour, and the
       integration notes require the fabric's receive port to share the core reset.
     - bench run ``core_reset``
   * - DR-6
     - INT32 counts on bin 5, then a change to FP32 crosses in some cycle. Beats near it are
       added in the wrong format, the stored integer is read as a subnormal and flushed,
       and the result depends on the crossing cycle.
     - serious
     - The format travels only with a flush or clear and switches while the ingress is
       closed and the copies are clear. It is INT32 after a core reset.
     - bench run ``format``
   * - DR-7
     - Sign-off adds the macro power to the placeholder clock-pin energies of the kit's
       macro Liberty, so a copy counts about 7.3 mW instead of 3 mW. The copies' share of
       the drop is then more than twice the basis.
     - serious
     - The flow and sign-off read copies of the macro views without those power tables. At
       least two straps of each net cross every macro on M5.
     - early IR analysis at the floorplan, sign-off ``ir``
   * - DR-8
     - INT32 with lanes 0 to 2 on bin 5 and lanes 3 to 7 on bin 7. A fill of 0x80000000
       for non-members adds 2^31 to leader 0's sum.
     - minor
     - Non-members contribute the identity of the format, 0 in INT32 and -0 in FP32.
     - bench run ``format`` (partial membership in both formats), model tests
   * - DR-9
     - A status read in the transfer right after a flush write sees the synchronizer's old
       0 and reports the block idle.
     - minor
     - Busy reads as the pending request OR the synchronized busy bit.
     - bench run ``commands``
   * - DR-10
     - With both banks full and ``res_ready`` low for 1,500 cycles, a flush lasts more
       than 1,500 cycles, so a bound taken over every flush fails on legal back-pressure.
     - minor
     - The bound holds when a bank is free on arrival or the stream takes a beat every
       cycle. ``flush_cycles`` counts only those flushes, and stalled runs check completion
       and order.
     - bench run ``stall``
   * - DR-11
     - An APB write completed two cycles after ``presetn`` rises hits a register that is
       still in synchronous reset and is lost without an error.
     - minor
     - ``apb_pready`` stays low while the synchronized APB reset is asserted.
     - bench run ``apb_reset``
   * - DR-12
     - Ten lanes need four adder levels, the pipeline had three, and the summing order was
       given only for eight lanes.
     - minor
     - The trees run over the lane positions padded to the next power of two, one stage a
       level, so the write lands in cycle 9 at ten lanes.
     - model tests at 6, 8 and 10 lanes, synthesis at ``LANES`` 6 and 10
   * - DR-13
     - A synchronizer with asynchronous assertion needs ``DFFASRHQNx1``, which has no scan
       version, so full scan cannot cover those flops.
     - minor
     - Both reset edges are synchronized by plain flops, so every flop is a scan flop. The
       clocks run during reset.
     - scan shift simulation through every chain
   * - DR-14
     - The result banks and their channels take about 970 of the east column's 2,304 um2,
       which doubles the adder density there.
     - minor
     - The trees of copies 3 and 4 are placed west of the banks.
     - global placement density per column, kept in the run records

Review of the revised plan
--------------------------

The revised plan was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-15
     - IR sign-off fed over whole M7 straps takes them as ideal sources and counts no drop
       along M7. A copy row's current over 33.6 um of M7 gives about 14 mV of the 18.9 mV
       allowed a rail.
     - serious
     - The supply pins are short M7 shapes at the north and south strap ends, and IR drop
       is analysed from those points only. Fed so, sign-off's drop on the routed database is
       12.8 mV (1.83%) at TT in the second release run (12.3 mV with the full-width M2 to M5
       stacks of the first). The early analysis at the floorplan, on sign-off's basis,
       reads 34.0 mV (VDD) and 35.1 mV (VSS) with the timer's default activity, about four
       times the workload's cell power (``runs/ir.rst``).
     - early IR analysis at the floorplan, sign-off ``ir``
   * - DR-16
     - An APB reset during a flush resets the command word that the core still reads, so a
       flush from INT32 to FP32 can start the new epoch in INT32.
     - serious
     - The core copies the whole command word into core-clock registers when it takes the
       request.
     - bench run ``apb_reset`` (flush from INT32 to FP32 with an APB reset in mid-flush)
   * - DR-17
     - The ingress is closed for 280 cycles at each flush. With a flush after every 2,048
       full beats the rate over a flush period falls to 7.038 increments a cycle.
     - serious
     - Open. A merge with the ingress open needs a read slot in every copy for each of 128
       words, and copy 0 reads in every cycle under full traffic. It would never finish or
       must take cycles from the ingress (about 7.5 at best). The rate of eight holds
       between commands.
     - bench run ``long_run`` (its window of three flushes averages 7.049 in releases 2.0
       to 2.2)

Flush wait with the ingress open
--------------------------------

A flush that finds no free bank now waits with ``req_ready`` high, and its beats join the
ending epoch. These findings concern that change and the command handshake around it.
The results are from ``signoff run --only design,bench`` on the RTL and bench of this
change, in which all twelve bench runs passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-18
     - Both banks full, ``res_ready`` low, a flush to FP32 taken. ``presetn`` pulses during
       the wait and the APB command word returns to INT32. When a bank frees, the core
       sweeps and opens the new epoch in INT32.
     - serious
     - None needed. The core already copied the whole command word when it took the
       request and used only that copy, and a refused write already changed no register.
     - bench run ``wait_resets`` (APB reset alone during the wait of a flush with a format
       change, against the bench's scoreboard, not the Python model), passed. Model test
       ``test_apb_reset_during_wait_keeps_the_taken_word`` passed
   * - DR-19
     - The APB side sets the done interrupt when it sees the acknowledge. Software writes
       the next flush one APB cycle later, while busy and the acknowledge still read 1,
       so the write gets ``apb_pslverr``.
     - serious
     - Done is set only when the synchronized busy and acknowledge both read 0 again, and
       ``STATUS`` busy reads 0 from that edge.
     - bench run ``irq_back_to_back``, passed. Murphi invariant "busy reads 0 from the done
       edge" passed
   * - DR-20
     - The busy and acknowledge synchronizers reset to 1 and need two APB cycles to carry
       the core's zeros, so a command written in the first cycle after an APB reset is
       refused with the core idle.
     - serious
     - ``apb_pready`` stays low for two more ``pclk`` edges after the reset ends, until
       those synchronizers have settled.
     - bench run ``apb_reset_command``, passed. Murphi invariant "an idle core takes the
       first command after an APB reset" passed
   * - DR-21
     - An APB reset drops the request during the wait. The core completes later, sees the
       request low and drops busy and the acknowledge within a few core cycles, which the
       APB side may not sample, so the interrupt is random.
     - serious
     - The APB side acts on the acknowledge only while its own request is pending. That
       completion raises no interrupt and shows only as busy falling.
     - bench run ``wait_resets`` (the DR-18 case with ``IRQ_STATUS``, ``irq`` and
       ``STATUS`` checked), passed
   * - DR-22
     - The core reset reaches the ingress two edges after ``rst_n`` falls, so beats offered
       at those edges are accepted and then lost. With the ingress open during the wait
       this now carries traffic.
     - minor
     - The interface specification states that a core reset takes effect at the second
       rising edge after the pin falls, and that beats at the first and second edges are
       accepted and discarded.
     - bench run ``reset_latency`` (core reset in mid-traffic), passed
   * - DR-23
     - No test covers the wait itself.
     - minor
     - A bench run with both banks full, ``res_ready`` low, beats streaming and a flush
       written. It checks ``req_ready`` high through the wait, every beat accepted before
       ``req_ready`` falls in the flushed epoch and every beat after it rises in the next.
     - bench run ``flush_wait``, passed. Model test
       ``test_beats_during_wait_join_the_ending_epoch`` passed

Two cycles for each tree level
------------------------------

Release 2.0 cuts each tree adder with a register after its alignment half, so that a tree
level takes two cycles and the tree adders can be mapped for area (``runs/area_trials.rst``).
The change was reviewed by one reviewer who had no part in it and who saw the requirements
and the plan with the change. The reviewer worked the pipeline and latency at 6, 8 and 10
lanes, the drain before a sweep, a flush waiting for a bank, each reset alone in
mid-traffic, the clock gating of the new registers, their scan and hold cost, the clock
power and the completeness of the 91-bit cut. The findings were:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-24
     - If the copy and join adders were the two halves joined combinationally, the INT32
       sum carried in the exponent and near fields would need a format mux in front of the
       second half, about 20 ps more in the X loop, which has no room for it.
     - serious
     - The INT32 sum is packed into those fields only where the middle register exists
       (``PIPELINED``). The copy and join adders keep the separate INT32 sum and meet it
       only at the output mux, as before.
     - adder unit test (both variants against the model), placed timing of the X loop,
       sign-off equivalence
   * - DR-25
     - At ten lanes the core has about 11,600 flops, which needs 20 core chains and one APB
       chain, against the 16 scan ports of the RTL. Scan stitching would stop.
     - minor
     - Not fixed, because ten lanes is already out on size. A ten-lane build must raise
       ``SCAN_CHAINS`` to at least 21 and recount the west-edge pins.
     - none (listed in the README)
   * - DR-26
     - The cost leaves out hold buffers, clock tree buffers and clock power. About 3,150
       more flops may bring about 4,000 hold buffers and 2 to 4 mW more at TT.
     - minor
     - Measured in the release 2.0 run: 3,046 hold buffers after the tree (2,207 in 1.1),
       123,218 cells placed and routed (146,918), and 50.01 mW at TT on the workload
       (48.10 mW in 1.1), of which 5.67 mW is clock power. The rise of 1.9 mW lies within
       the estimate.
     - ``runs/release3.rst``
   * - DR-27
     - A stage valid flop on its own stage's gated clock would keep a lone beat's valid
       set for ever, and the copy would add its sum again at every edge.
     - minor
     - The valid flops stay on the free-running clock with a synchronous reset. Only the
       bin and data registers are on the stage gates.
     - RTL assertion ``written``, bench run ``forward``
   * - DR-28
     - The plan's pipeline table, latency, drain length, the sizes row for the latency and
       the spare-cycle sentence go stale.
     - minor
     - Updated in the plan. At ten lanes one spare cycle is left (13 of 14).
     - elaboration check of the latency limit at 6, 8 and 10 lanes

Flush-wait interrupt (release 2.1)
----------------------------------

Release 2.1 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2, set once for every flush that
waits for its bank, as an ECO on release 2.0's routed database. One reviewer who had no
part in the change saw the requirements, the plan, the interface specification with the
change and the proposed RTL patch. The reviewer worked a wait of one core cycle, a wait
through a long stream stall, a W1C at the edge that sets the bit, a core reset alone and an
APB reset alone in mid-wait with an access in the first cycle after each, a clear, a flush
with its bank free, the new crossing, scan of the new flops and the hold and clock-tree
cost on the routed database, partly in short simulations of the two changed units. The
findings were:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-29
     - The specification said that a flush whose bank is free drops ``req_ready`` at the
       second edge after the core takes it. The sequencer closes in the cycle after the
       take, so it falls at the first edge, and the stated edge would have been that of a
       one-cycle wait.
     - minor
     - Specification corrected: the first edge, one edge before a flush that waits one
       cycle.
     - bench run ``irq_back_to_back,wait_irq`` (release of bin 255 swept over eight edges,
       each case judged by the ``req_ready`` edge), passed
   * - DR-30
     - A wait cut short by a core reset, with no ``pclk`` edge inside it. The first stages
       of ``core_waited`` and ``core_ready`` both change at the reset edge and can resolve
       differently, so wait and dropped could be set at the same ``pclk`` edge, which the
       specification rules out.
     - minor
     - RTL: a rise of the synchronized wait flag counts only while the synchronized core
       ready reads 1. Only dropped is then reported, which the short-wait rule allows.
     - Murphi model ``handshake_wait`` (wait never at the edge of dropped), no error. The
       bench cannot show it: zero-delay simulation never resolves a synchronizer late, and a
       copy without the gate passed every run
   * - DR-31
     - Without a bench change the release 2.0 bench fails on the new ``ID`` and on the
       ``IRQ_ENABLE`` read after 0xFFFFFFFD, and no run reads bit 2, so mutants of the wait
       logic survive.
     - serious
     - The bench patch checks the new ``ID`` and bit 2 in every case that the reviewer
       worked.
     - ``signoff run signoff/hge_eco.toml`` on the patched copy: bench 16 of 16, mutants 29
       of 30 and 20 of 20, both drawn mutants in the new logic caught
   * - DR-32
     - Release 2.0 software that writes 1 to unlisted ``IRQ_ENABLE`` bits (the release 2.0
       bench writes 0xFFFFFFFD) now enables the wait interrupt, and a handler that clears
       only bits 0 and 1 leaves ``irq`` high.
     - minor
     - None in the RTL, because the register map must stay as in release 2.0. The
       specification and the integration notes state that such software must write 0 to
       the unlisted bits.
     - bench run ``commands,stall`` (0xFFFFFFFD reads back 0x5, the waiting flush sets bit
       2), passed
   * - DR-33
     - The new core flop joins a core chain with a bare QN to SI hop, where the core tree's
       leaves differ by up to 49.7 ps at FF.
     - minor
     - The ECO repairs hold on every endpoint of a changed net with a delay buffer, at a
       25 ps margin at FF on placement parasitics.
     - sign-off hold at FF, +14.0 ps in both modes (the hop itself needed no buffer), scan
       shift simulation through chain 4, passed

Refusal cause (release 2.2)
---------------------------

Release 2.2 adds the refusal cause in ``STATUS`` bits [6:5] and ``ID`` 0x48474503, as a
metal-only ECO on release 2.1 that uses the spare cells. One reviewer who had no part in
the change saw the requirements, the plan and the interface specification with the change,
and had release 2.1's final database and sign-off parasitics. The reviewer worked each
reason alone, in pairs and all three, a refused write followed by an accepted one, a
refused write in the first answered cycle after an APB reset, a write while core ready
falls, a refused write during the wait of a flush, a core reset alone and an APB reset
alone before the read, scan of the new flops, the spare flops' clock leaf with its latency,
skew and hold, and the read path against the 4.5 ns output budget. The spare connections
were modelled in a scratch copy of the database with hand-made wire parasitics. The writer
of the bench change found one more wording fault. The findings were:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-34
     - Used as the cause register, the spare flops fail release 2.1's floorplan check
       (taken as spares, but CLK not tied). Narrowing the check instead leaves two working
       flops without scan, so faults on their D cones cannot be observed and
       ``apb_prdata[6:5]`` are unknown in capture.
     - moderate
     - The ECO joins both flops to the end of the APB chain (32 to 34 flops, an even number
       added, so the chain keeps its polarity) and takes their scan enable from the nearest
       APB flop. The floorplan check counts a spare flop that is in a chain as a chain flop.
       The frozen exception names the two flops with the reason.
     - scan shift simulation through every chain of release 2.2, floorplan check, sign-off
       hold in shift mode
   * - DR-35
     - A driver for release 2.1 that waits for ``STATUS`` to read exactly 0x2 hangs after a
       write refused during a core reset, because cause 3 stays until the next accepted
       write, which that driver never makes.
     - minor
     - None in the RTL, because the field is what release 2.2 adds. The specification and
       the integration notes of release 2.2 state that such software must mask bits [6:5].
     - bench run ``reset_latency,refusal_reset`` (a core reset alone leaves cause 3 and the
       next accepted flush clears it)
   * - DR-36
     - A flush written while a pending command ends under a core reset. Busy and core ready
       reach ``STATUS`` through synchronizers, and no transfer can read them at the edge
       that completes the write, so cause 2 and cause 3 cannot be told apart from outside
       in that window.
     - minor
     - Specification: where busy or core ready reads differently in the ``STATUS`` reads
       just before and just after a refused write of op 1 or 2, either cause is correct.
     - bench run ``reset_latency,refusal_reset`` (write sweep across the fall of core
       ready, each edge judged against a read trial at the same edge)
   * - DR-37
     - The integration notes still give ``ID`` 0x48474502 and no ``STATUS`` change, and
       release 2.1's timing model has no arcs on ``apb_prdata[6:5]``, which release 2.2
       drives from registers and from ``apb_paddr``.
     - minor
     - Integration notes of release 2.2 with the register change, and views written from
       release 2.2's database.
     - timing-model check of release 2.2 at SS, TT and FF
   * - DR-38
     - The cause order was given as the first failing condition "in the list above", with
       the value table and the acceptance conditions both above it.
     - minor
     - Specification: the first failing condition in the list of conditions for acceptance.
       Both lists are in the same order, so no outcome changes.
     - bench runs ``specials,refusal_cause`` and ``reset_latency,refusal_reset`` (two and
       three reasons at once)

Dual-copy derivative (``hge_dual``, release 3.0)
------------------------------------------------

The derivative gives every lane two copies of the bins, used alternately by epoch, so that
no command closes the ingress. One reviewer worked it through the whole design, reading the
requirements and the plan, and the plan was fixed for every finding before the RTL was
written. Each serious finding is covered by a run of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DD-1
     - The active set flips at the epoch edge E while the beats accepted at E-8 to E-1 are
       still on their way to W. With the ports following the active set, those beats write
       the new set, so the flush is short by up to 64 increments and the new epoch starts
       with them. A sweep started a fixed number of cycles after E fails the same way once
       a wire stage lengthens the pipeline.
     - serious
     - Each port follows the beat that uses it: a macro's read port the set bit of the beat
       in C3b and its write port that of the beat in W. The sweep starts only when no stage
       from the ingress register to W holds a beat of the ending set, from the stages' own
       valid and set bits.
     - Murphi model ``copy_pipeline_dual`` at 11 and 12 stages (it finds ports steered by
       the active set, a sweep after a fixed count with a wire stage, and forwarding
       without the set), bench run ``forward,single_bin,edge_single_bin`` (every lane on
       one bin across E, both epochs checked against the split at ``EPOCH_BEATS``), and
       the bench's three trace runs ``ports_by_set``, ``sweep_start`` and
       ``forward_by_set``, one for each counterexample, each seen failing on the RTL with
       its fault (record of the bench)
   * - DD-2
     - Epoch n is INT32 and copies 0 and 1 hold 1 in bin 5. A flush to FP32 switches the
       format at E, and the sweep then adds 0x00000001 twice in FP32, a subnormal that is
       flushed to zero, so bin 5 reads 0 in place of 2. From FP32 to INT32, 1.0 + 1.0 gives
       0x7F000000 in place of 0x40000000.
     - serious
     - A format register for each set, loaded at the take edge. Each beat carries its
       format to W, every tree stage adds in the format of the beat it holds (the tree
       adders keep it in their middle register), and the merge and join adders use the
       format of the set being swept.
     - reference model tests of a format change each way across E (both cases above),
       bench run ``format,flush_traffic,edge_format`` (both directions under full traffic,
       the same bins on both sides of E, bit for bit)
   * - DD-3
     - Six merge adders, the steering of 16 macros' ports and the set muxes add about
       15,000 cells to release 2.2's 105,600, and the macros grow from ten to 18 (5,197
       against 2,949 um2), which the budget did not count.
     - serious
     - Budget of about 121,000 cells against the ceiling of 150,000 and a die of about
       161 x 194 um, redone from the derivative's first synthesis. The derivative has 18
       macros by design, and ``hge`` keeps ten.
     - first synthesis: 128,177 cells, 5.9% over the estimate and 15% under the ceiling,
       since each merge adder is a whole single-cycle adder of about 3,250 cells; outline
       161.190 x 193.050 um at 56% (records of the first synthesis and of the placement)
   * - DD-4
     - One merge adder shared by a row sweeps in 1,024 cycles. With a free bank that
       passes, but a flush that waits up to 256 cycles for its bank behind a stream taking
       a beat every cycle ends after about 1,310 cycles.
     - serious
     - No sharing: every copy position that adds has its own merge adder, so the sweep
       takes about 270 cycles as in ``hge``.
     - bench run ``flush_wait,wait_stall,idle_flush`` (ingress idle, both banks full,
       ``res_ready`` high in every cycle): 552 cycles against 1,200
   * - DD-5
     - ``flush_cycles`` was counted to ``req_ready`` rising, which no longer falls, so the
       figure is missing or 0.
     - minor
     - Counted from the end of the ``COMMAND`` write to the done edge, where busy reads 0.
     - every flushing run prints it (328 cycles with a free bank)
   * - DD-6
     - A window that includes the reset clear or an idle cycle reads below 8 (100 periods
       from reset give 7.995).
     - minor
     - Counted from the first accepted beat of the window to the last. The run fails if
       ``req_ready`` falls, a command is refused or a cycle passes without a beat.
     - bench run ``long_run,random +seed=1``: 8.000 (8,192 beats in 8,192 cycles)
   * - DD-7
     - The plan called 52 mW of macro power a margin, but a sweep beside full traffic and
       the clear after a reset use both sets at once (82.5 mA against 44.4 mA).
     - minor
     - The remark is gone. The derivative has its own grid, with M5 straps of 0.792 um and
       M7 straps of 0.600 um, sized on the drop at the sustained workload's cell power.
     - sign-off of the release 3.0 run (SIGNOFF PASS) and its SS power and ir run, on the
       sustained workload alone: VDD 13.5 mV (1.93%), VSS 13.2 mV (1.88%) at TT at 74.4 mW,
       VDD 14.5 mV (2.30%), VSS 14.1 mV (2.25%) at SS at 71.5 mW; closed on that drop. The
       workload flushes after its traffic has ended, so a sweep beside full traffic, the
       case that the finding names, is not in that activity and was not measured
