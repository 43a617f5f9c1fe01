Ussel-HGE plan
==============

Ussel-HGE is the histogram and count-reduction engine of one memory-side slice. Every core
cycle it can take a beat of ``LANES`` request lanes (eight in this design) and add each
lane's addend into one of 256 bins of 32 bits. On command it merges the bins into a result
bank, which then streams out to the memory fabric. Each lane owns a private copy of the
histogram in its own two-port macro, so lanes never wait for each other. Lanes of one beat
that name the same bin are summed before they reach a copy, and consecutive updates of one
bin in one copy are chained by forwarding.

The block is closed flat as the level ``hge`` on the seven-metal ASAP7 stack at 1.25 ns
(SS, 0.63 V, 100 C). The first estimate was 50,000 cells. Release 1.1 synthesized to
116,529 cells (11,843 um2) and release 2.0, with two cycles for each tree level and its
adders mapped for area, to 105,196 cells (9,365 um2). A flat run of that size suits the
tools, and the combining trees span all lanes, so no unit would harden well by itself. The ports, registers and
results are specified in the interface specification.

Units and data flow
-------------------

A beat enters at the west edge and moves east along the band between the two copy rows.
The merge moves west to east along the rows to the result banks at the east end.

- The ingress register sits at the west edge, and ``req_ready`` comes straight from a flop.
- Conflict detection decodes each op into a 32-bit addend in the epoch's format, compares
  the bins of all lane pairs (28 comparators at eight lanes) and elects the leaders.
- One combining tree per leader position sums the leader's members.
- One update unit per copy reads the copy, adds the leader's sum and writes it back.
- The merge reuses the copies' adders along each row, with one join adder beside the two
  result banks. A two-entry output buffer takes ``res_ready`` directly into registers.
- The APB registers and the APB half of the command handshake run on ``apb_clk``.

Pipeline
--------

============ ======= ============================================================
stage        cycle   work
============ ======= ============================================================
A            0       beat accepted into the ingress register
P1           1       op decode, addends, bin comparisons, leaders and member masks
P2           2       addends and masks driven across the band (wire stage)
C1a, C1b     3, 4    first tree level: alignment half, then rounding half
C2a, C2b     5, 6    second tree level
C3a, C3b     7, 8    third tree level, copy read address driven in C3b
T            9       copy read, half select, second and third older updates forwarded
X            10      add, newest older update forwarded
W            11      masked write to the copy, written value kept one more cycle
============ ======= ============================================================

Each tree adder is cut by a register after its alignment half, so a tree level takes two
cycles (release 2.0). With the time of a whole cycle for each half, the tree adders are
mapped for area. A node that only passes a value or only adds the identity gets a second
register as well, so every path through a tree has the same depth. The copy and join
adders are the same two halves joined without a register.

A beat is written to its copies eleven cycles after acceptance (2 x tree levels + 5). At
six lanes this is also 11, and at ten lanes a fourth tree level (C4a, C4b) makes it 13.
The limit is 14 cycles, so at ten lanes only one cycle is left for a wire stage. The
latency is not visible at the ports, so an assertion in the RTL checks it. Once accepted,
a beat never stalls, and only a command or a reset closes the ingress. The ingress, tree
and copy update data registers are clock gated by their valid bits, and the valid bits
themselves run on the free clock with a synchronous reset.

Arithmetic and summing order
----------------------------

The INT32 and FP32 addition rules, the identities and the tree and merge orders are given
once, in the interface specification, sections Format and Summing order. The reference
model and the RTL must agree bit for bit. Every adder of the block (tree, copy update,
merge and join) adds in the epoch's format. The format only changes while the ingress is
closed and the copies are clear, so it is static whenever beats flow.

An adder whose input positions all lie below its leader can never see a member and is left
out, which leaves 28 tree adders at eight lanes. Leader i's tree feeds copy i and has
7 - i adders at eight lanes.

``LANES`` is even and may be 6 to 10 once synthesis gives the area. The trees are taken
over the lane positions padded to the next power of two (8 at six and eight lanes, 16 at
ten), with one pipeline stage a level. Adders that see only padding positions can also be
removed (45 instead of 105 at ten lanes) because the copy add applies the same zero and NaN
rules to a sum that passes through unchanged. The model checks that this leaves the copies
unchanged. The copy rows hold ``LANES``/2 macros each and the merge rows scale with them.

Copy update unit
----------------

The leader's bin reaches the update unit in C3b and the sum follows in T. The bin selects
word b>>1 and half b&1 of the copy. The read address is driven in C3b, the macro is read at
the edge that starts T and the selected half is registered at the end of T. Three older
updates of the same copy can still be in flight. Matching is done on the whole bin, so the
other half of a word does not forward.

================ ================================ ============================================
older update     while the new one is in T        path of its value to the new one
================ ================================ ============================================
newest           in X                             2:1 mux from the adder output register in X,
                                                  select computed in T
second           in W                             adder output register, 3:1 select in T
third            write lands on the read edge     last-written register, 3:1 select in T
fourth and older written                          macro read
================ ================================ ============================================

The third older update needs a separate source because a read of a word in the cycle that
writes it returns unknown bits in the written half. The last-written register keeps the
value written in W and its bin for one more cycle.

The X loop runs from the adder output register through the 2:1 mux and the FP32 add back to
the same register. It cannot be pipelined, because all lanes may hit one bin every cycle
and each bin's updates then land in one copy. The loop holds one FP32 add and one 2:1 mux
and must close in one cycle. The T path holds the derated macro access of 240 ps, the half
select and the 3:1 select, which is well short of a cycle. Both are worked out under Sizes
and margins and are reported separately in placed timing. SLVT cells are used on the X
loop and the compare paths, within the cap given under Budgets.

Commands and flush
------------------

A flush command runs in this order:

1. The core takes the request, copies the command word and raises busy.
2. The core waits until the target bank is empty, with ``req_ready`` still high. The banks
   are filled alternately, bank 0 first after a core reset.
3. ``req_ready`` falls and the beats in flight drain (eleven cycles, 13 at ten lanes).
4. The 256 bins are swept at one bin a cycle. Copy k adds its stored value to the partial
   sum from the previous copy of its row, the join adder adds the two rows, and the result
   is written to bin b's address in the bank. Each copy word is written to +0 after both of
   its halves have been read.
5. The format switches to the command's next format, ``req_ready`` rises and the core
   raises the acknowledge.

A clear skips step 2 and runs the same sweep without a bank or a readout. With a free bank
a flush takes about 280 cycles. When the stream takes a beat every cycle, the target bank
is at worst the older of two full banks, which streams first, so the wait is at most 256
beats and the flush stays near 540 cycles. The limit of 1,200 cycles therefore holds when
a bank is free at the command's arrival or when the stream takes a beat every cycle until
one is free. With the stream stalled, a flush waits for a bank without limit.

The wait is kept with the ingress open, because the copies can still take updates while no
bank is free. Beats accepted during the wait belong to the ending epoch. The sequencer
closes the ingress only in the cycle after it sees the target bank empty, and the bank
cannot fill again before the sweep, because only the sweep writes it. A clear needs no
bank and closes the ingress in the cycle after it is taken.

Throughput around commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress is closed for the drain and the sweep, so a periodic flush lowers the
long-run rate below ``LANES`` increments a cycle. With a flush after every 2,048 full
beats and beats in flight, release 2.2 closes the ingress for C cycles a flush (270 at
eight lanes with the ingress idle). The rate over one flush period is
``LANES`` x 2,048 / (2,048 + C):

======= =================== ===========================
lanes   closed cycles C     increments a cycle
======= =================== ===========================
6       278                 5.283
8       280                 7.038
10      284                 8.782
======= =================== ===========================

The sustained rate of eight a cycle holds between commands, and that is where the bench
measures it. The wait for a bank no longer costs ingress cycles.

A merge beside full traffic still closes the ingress for at least 128 cycles a flush.
Every copy has one read port, and each leader lane reads the old value of its bin from its
own copy. In a uniform stream of full beats nearly every lane leads in every beat, so every
copy is read in every cycle or close to it. Lane 0 leads whenever it is active, so copy 0
has no free read slot at all. A sweep needs 128 reads of each copy, one for each 64-bit
word, and for copy 0 these can only come from cycles in which the ingress is closed. The
best case, a merge that steals exactly those cycles, gives 8 x 2,048 / (2,048 + 128 + 9),
about 7.5 increments a cycle. We keep the closed sweep of about 280 cycles. The long-run
rate with periodic flushes is an open item of the design. The bench run ``long_run``
prints the average over a window of three flushes, which runs on at the full rate after
the third flush until that command's done report is read. It therefore reads above the
rate over a flush period, at 7.049 in releases 2.0 to 2.2 and 7.058 in release 1.1, whose
drain was three cycles shorter.

Command handshake
-----------------

Commands cross from APB to the core by a four-phase request and acknowledge. The APB side
takes a ``COMMAND`` write only when no request is pending, no earlier command is still
finishing and the synchronized core ready, busy and acknowledge read 1, 0 and 0. Otherwise
the write gets ``apb_pslverr`` and changes no register. The word is held in APB registers
until acknowledged.

The core copies the whole command word (op and next format) into core-clock registers when
it takes the request, and runs the command from that copy. An APB reset during a command
therefore cannot change the format that the core applies. The APB word register has no
reset and changes only at an accepted write. A write is accepted only while the
synchronized busy and acknowledge read 0, so the word is stable whenever the core can copy
it. An APB reset clears the
request, but a write that completed before ``apb_pready`` fell is still taken by the core,
which copies the word that was written.

The core takes a request when its synchronized request is high, provided that it has seen
the request low at least once since the core reset, and raises busy. It raises the
acknowledge when the command ends. When it sees the request low it drops busy and the
acknowledge together. Every crossing control bit passes through two plain flops in the
receiving domain, while the command word is held stable instead.

================= ============ ===== ==============================================================
signal            crossing     reset reason
================= ============ ===== ==============================================================
request           APB to core  0     a request held high through a core reset is not taken, because
                                     the core must first see it low
busy              core to APB  1     after an APB reset no command is taken until the core's own
                                     state is seen
acknowledge       core to APB  1     a stale acknowledge cannot complete a new command
core ready        core to APB  0     no command is taken until the core is out of reset and its
                                     sweep is done
bank full, format core to APB  0     status only, each bit on its own synchronizer
================= ============ ===== ==============================================================

``STATUS`` busy reads the pending request OR the finishing flag OR the synchronized busy
and acknowledge, so a read in the transfer right after the write already shows it. When
the APB side sees the acknowledge while its own request is pending, it drops the request
and sets the finishing flag. It sets the done bit and clears the flag only when the
synchronized busy and acknowledge both read 0 again. Software that writes the next command
in the first cycle after the interrupt then finds busy at 0. An acknowledge seen while no
request is pending is ignored. This is the case of a command taken before an APB reset and
completed after it: the core may raise and drop the acknowledge within two core cycles,
which the APB side can miss, so that completion is reported only by busy falling.

When the synchronized core ready falls while a request is pending, the APB side withdraws
the request and sets the sticky dropped bit and the interrupt.

The busy and acknowledge synchronizers reset to 1 and need two APB cycles after an APB
reset to carry the core's values. ``apb_pready`` is held low for those two cycles, so the
first access after an APB reset already sees the core's state, and a command written then
to an idle core is taken.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins. Each is synchronized by two plain
flops in its domain, and all other flops have a synchronous reset or none. No flop has an
asynchronous set or reset, so all flops can be scan flops. The clocks must run during reset.
No port accepts a transfer while the logic behind it is in reset. ``req_ready`` and
``res_valid`` are gated by the synchronized reset and so fall just after the second edge
after ``rst_n`` falls. A beat offered at the first or second edge is accepted and then
discarded, which matters because the ingress is open during the wait of a flush. They stay
low through the sweep after the reset. ``apb_pready`` is low during an APB reset and the two
settling cycles after it.

A core reset alone does the following:

- It empties the pipeline, marks both banks empty and sets the format to INT32.
- It clears the copies by a 128-cycle write sweep (160 ns). ``req_ready``, ``res_valid``
  and core ready stay low until the sweep ends.
- A readout in progress ends without ``res_last``, so the fabric's receive port must share
  the core reset.
- The APB registers keep their values. The APB side sees core ready fall, because the
  sweep lasts far longer than three APB cycles, and withdraws a pending command as dropped.
- The core takes a request only after it has seen it low, so a command cannot run twice.

An APB reset alone resets the APB registers other than the command word, and the APB half
of the handshake, with ``apb_pready`` low while it lasts. The core finishes a command that
it has taken, including a flush still waiting for its bank, using its copy of the word.
It raises the acknowledge, sees the request low and drops busy and the acknowledge. Only
then can a new command be written, and no interrupt is raised for that command. The ingress and the
stream carry on.

Memories
--------

============ ====================== =========== ============ =======================================
use          macro                  count       size (um)    organisation
============ ====================== =========== ============ =======================================
private copy ``fakeregfile_128x64`` ``LANES``   8.36 x 33.60 128 x 64, one read port, one write port
                                                             with bit mask, bin b in word b>>1, half
                                                             b&1 (half 0 is bits 31:0)
result bank  ``fakeram7_256x32``    2           8.36 x 42.00 256 x 32, single port, bin b at address b
============ ====================== =========== ============ =======================================

Both macros have their pins on the west edge on M4 and block M1 to M4. Their Liberty views
are typical only, so the instances are derated by 10% and the figures that rest on them
are estimates. The kit's simulation models of both are unusable (wrong ports, writes that
OR), so we write our own. In our copy model a read of a word in the cycle that writes it
returns unknown bits where the mask writes, so the bench catches any reliance on that case.
A result bank is not read and written in the same cycle, because a flush fills a bank only
once it is empty. Each macro sits behind a wrapper module, as do the clock gates and the
synchronizers.

The kit's macro Liberty carries placeholder clock-pin energies (1.345 pJ an edge). The
flow and sign-off read run-time copies of the macro views without those power tables, so
that ``power.macro_mw`` carries the whole macro power of 3 mW a copy and 2 mW a bank.

Clocks, modes and test
----------------------

======== ======== ================================ ======
clock    port     func                             shift
======== ======== ================================ ======
core_clk ``clk``  1.25 ns                          10 ns
apb_clk  ``pclk`` 10 ns, asynchronous to core_clk  10 ns
======== ======== ================================ ======

- The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both clocks at
  100 MHz).
- Crossings are bounded by ``set_max_delay -ignore_clock_latency`` of 1.25 ns with
  ``set_false_path -hold``, because each crossing either goes through a synchronizer or
  carries a word that the handshake holds stable. No clock groups are declared.
- Clock gates are ICG cells with their test enable on ``scan_en``, so the gated flops
  still shift.
- Full scan covers all flops. The chains are kept within one clock domain, hold about 600
  flops at most and are stitched by location after global placement. No chain ends on the
  first stage of a synchronizer, to keep that stage from driving a port. ASAP7's
  scan flop has only QN, so the chains invert and the shift simulation expects it.
- The copy macros' clock pins are connected to the register clock tree after it is built.

Floorplan
---------

The core is a rectangle 1.2 times as tall as it is wide, at a starting utilization of 56%.
Its size is derived under Sizes and margins.

- The copies form two macro rows, flush with the north and south core edges, with
  ``LANES``/2 macros each. At eight lanes the north row holds copies 0 to 3 from west to
  east and the south row copies 7 to 4, so both merge rows run west to east toward the
  join adder. Every macro is placed in R0 or MX, so its pins face west, and its update
  unit sits in the channel to its west.
- Each column then pairs a large tree with a small one (7 + 0, 6 + 1, 5 + 2 and 4 + 3
  adders), which spreads the tree logic evenly along the band.
- The band between the rows carries the ingress registers at the west edge, conflict
  detection next to them and the combining trees under their copies.
- The two result banks sit side by side at the east end of the band, pins facing west,
  beside the join adder, the output buffer and the APB registers. The banks and their pin
  channels take about 970 um2 of the east column, so the trees of copies 3 and 4 are placed
  west of the banks and the density of each column is checked at global placement.
- Request pins are spread along the west edge of the band in lane order, lane 0 at the
  north. Result stream and APB pins are on the east edge, clear of the banks' span. Signal
  pins are on M4, and the order along each edge is given in the integration notes, section
  Pins.
- Macro halos are 1.08 um (20 sites) east and west and 0.54 um (two rows) north and south.
  Hold buffers for the macro pins go in the channel west of each macro.
- Partial placement blockages are added in the channels at the mouths of the rows if global
  routing shows overflow there.
- Tap cells are placed by the kit's rule, every 25 um in each row and at the row ends
  beside the macros.

Signals route on M2 to M7. M8, M9, V7 and V8 do not exist in the derived seven-metal kit,
and a script confirms that the GDS has no shape on them.

Power grid
----------

- M1 and M2 follow-pin rails in all rows.
- M5 straps, at least two of each net across every macro, to reach its M4 supply pins.
- M6 and M7 straps, at most 30% of each layer's tracks, measured by our script.
- The supply pins are short M7 shapes at the north and south ends of the M7 straps, where
  the chip's M7 meets them, since there is no M8 to drop onto the block.

IR drop is analysed with the grid fed from those pin shapes only, so the drop along M7 is
counted. The basis is 3 mW a copy and 2 mW a bank, with the cells at the workload's power.
The limit is 3% of the supply on each rail. The grid is first checked at the floorplan by
an early drop analysis and then by sign-off.

Budgets
-------

=============================== ==================================================================
item                            budget
=============================== ==================================================================
request inputs, ``req_ready``   450 ps in, 500 ps out, against the mean clock arrival at the port
                                registers
``res_ready``, result outputs   550 ps in, 600 ps out
APB inputs, outputs             4.0 ns, 4.5 ns
other ports in shift            2.5 ns each way
uncertainty                     40 ps setup, 10 ps hold, in both modes
on-chip variation               5% (setup at SS, hold at SS and FF)
clock crossings                 ``set_max_delay -ignore_clock_latency`` 1.25 ns,
                                ``set_false_path -hold``
port loads                      4 fF on request-side outputs, 10 fF on result and APB outputs
input driver                    ``BUFx4_ASAP7_75t_L``
cell mix                        LVT, SLVT at most 32% of cells
hold kept by the block          10 ps at FF in both modes, on sign-off's extraction
clock pin slew                  60 ps at TT
=============================== ==================================================================

The hold margin is kept for flat timing at the chip's top, where hold inside an ASAP7 block
read 4 to 6 ps worse than for the block alone. The rest covers the block's own views and the
top's wiring at the ports. The flow repairs hold to 10 ps after the clock tree and to 25 ps
on global routes, because detailed routing took 10.8 ps of FF hold slack in the third pass.
The clock tree is repaired to 40 ps of slew on estimated wires, since routed leaf nets read
about 1.3 times the estimate.

Sizes and margins
-----------------

The outline follows from the synthesized cell area. The core is (cells + scan flop growth
+ macros) / 0.56 at 1.2:1, rounded to whole sites and rows, and the die adds a margin of
1.080 um (four rows) on every side. Release 1.1 kept the outline that the first synthesis
of its frozen RTL gave, and release 2.0 takes the one of its own synthesis. The first
estimate, for 50,000 cells, gave a core of 17,230 um2 (120 x 144 um).

========================== ============================================================================= ================================ ================================
quantity                   derivation                                                                    release 1.1                      release 2.0
========================== ============================================================================= ================================ ================================
cell area S\ :sub:`c`      synthesis                                                                     11,843 um2                       9,365 um2
flops                      synthesis                                                                     4,025                            7,176
scan flop growth           flops x (0.3645 - 0.2916) um2 (SDFHx1)                                        293 um2                          523 um2
macro area S\ :sub:`m`     8 x 8.36 x 33.60 + 2 x 8.36 x 42.00                                           2,890 um2                        2,890 um2
core                       (S\ :sub:`c` + growth + S\ :sub:`m`) / 0.56 at 1.2:1, in whole sites and rows 150.282 x 180.360 um (frozen)    137.916 x 165.510 um, 55.98%
die                        core + 2 x 1.080 um                                                           152.442 x 182.520 um, 27,824 um2 140.076 x 167.670 um, 23,487 um2
band height                core height - 2 x 33.60                                                       113.2 um                         98.3 um
column width, area         core width / (``LANES``/2 + 1), x band height                                 30.0 um, 3,400 um2               27.6 um, 2,712 um2
update unit channel        column width - 8.36                                                           21.7 um                          19.2 um
west edge pins             26 x ``LANES`` + 5 + 2 x core chains                                          243                              243
M4 tracks along the band   band height / 0.048                                                           2,357                            2,048
scan chains                flops / 600, rounded up, spare ports to the core                              15 core, 1 APB                   15 core, 1 APB
X loop, mux and add        (1,250 - 40 - 120) / 1.05 ps                                                  about 1,040 ps                   about 1,040 ps
T path                     240 ps + half select + 3:1 select + setup                                     about 400 ps                     about 400 ps
IR limit                   0.03 x 0.63 V                                                                 18.9 mV a rail                   18.9 mV a rail
macro current              (8 x 3 + 2 x 2) mW / 0.63 V                                                   44 mA                            44 mA
M5 strap pitch, each net   at most 8.36 / 2                                                              3.6 um                           3.6 um
flush, free bank           crossing + drain + sweep + merge tail                                         about 280 cycles                 about 285 cycles
flush, stream taking beats free-bank flush + 256 beats of wait                                           about 540 cycles                 about 545 cycles
acceptance to write        3 + tree levels + 2 (1.1), 3 + 2 x tree levels + 2 (2.0)                      8 cycles                         11 cycles
========================== ============================================================================= ================================ ================================

The 120 ps in the X loop row are the clock-to-QN and setup of the LVT scan flop at SS
(70 to 90 ps and about 30 ps in the kit's Liberty). The column width leaves the east column
for the two banks (2 x 8.36 + 4.0 + 2 x 1.08 = 22.9 um), which both outlines clear. With
16 instances on the chip, the 2.0 outline saves 16 x 4,337 = 69,392 um2 of die.

Models
------

The Python reference model (``model/hge_model.py``) is bit-exact and uses the same trees
and merge order as the RTL. The bench checks all results against it.

Two small Murphi models in ``model/murphi`` are run by ``make model`` outside CI:

- ``handshake`` covers the APB and core halves of the command handshake with their
  synchronizers, for two commands, with either reset at any step. It checks that a command
  runs at most once, that no stale acknowledge completes a command, that each command is
  reported once unless an APB reset clears the report, and that a command can always be
  written once the resets stop. It takes the core clock as eight times faster than
  ``pclk``, so the core's request synchronizer has settled at every APB edge, and it leaves
  out the datapath and the status bits other than busy.
- ``copy_pipeline`` covers one copy cycle by cycle through C3b, T, X and W, with the three
  forwarding sources and the read-during-write rule, on two words (four bins). Values are
  small counts modulo 4, so it checks that each update adds onto the latest value of its
  bin. It also covers the closing of the ingress and the sweep that reads and clears each
  word, and it leaves out the FP32 and INT32 arithmetic and the merge rows.

Verification
------------

The self-checking testbench is written from the interface specification by an engineer
other than the RTL's author. Its runs are:

===================== ==========================================================================
run                   content
===================== ==========================================================================
``workload``          uniform random bins in both formats, flushes with a stream that takes every
                      beat, prints ``FIGURE increments_per_cycle`` between commands and gives the
                      activity for power
``single_bin``        every lane on one bin in every beat, prints ``FIGURE increments_per_cycle``
``forward``           same-bin updates of one copy at distances 1 to 4, both halves of one word
``specials``          FP32 NaNs, infinities, subnormals, signed zeros, overflow and cancellation in
                      the trees, the copies and the merge
``format``            format changes by flush and by clear, partial membership in both formats
``stall``             stalled stream during back-to-back flushes, checks completion and order
``core_reset``        core reset in mid-traffic, during a waiting flush, during readout and as a
                      4-cycle pulse during a command, a command written during the sweep, a beat
                      in the first cycle after the reset
``apb_reset``         APB reset during a flush followed by a command, a flush from INT32 to FP32
                      with an APB reset in mid-flush, an access in the first cycle after the reset
``commands``          refused command writes, a status read right after a flush write, interrupts
``flush_traffic``     commands written at varying points while beats flow
``long_run``          full beats with a flush after every 2,048 beats, prints the average over
                      three flushes as ``FIGURE long_run_increments_per_cycle``
``flush_wait``        both banks full and the stream stalled, a flush written with beats
                      streaming, then the stream released, once without and once with a format
                      change (INT32 to FP32 and back)
``wait_resets``       a core reset alone and an APB reset alone in the middle of the wait, the
                      latter with a format change, the interrupt and ``STATUS`` checked
``irq_back_to_back``  back-to-back flushes, each written in the first APB cycle after the
                      done interrupt
``apb_reset_command`` a command written in the first APB cycle after an APB reset, with the
                      core idle
``reset_latency``     a core reset in mid-traffic, beats offered at every edge around it
===================== ==========================================================================

The bench runs some of these tests in one simulation (``+test=single_bin,forward``, for
example) to stay within twelve runs.

Every run that flushes prints ``FIGURE flush_cycles``, the longest flush it saw in core
cycles from the end of the command's APB write to ``req_ready`` rising. Only flushes that
found a free bank, or a stream taking a beat every cycle, count. The run ``long_run``
uses its own figure name because its rate includes the flushes.

The flow adds these checks:

- placed timing reports the X loop, the T path and the compare paths separately,
- an early IR analysis at the floorplan and the global placement density per column, both
  recorded in the run records,
- the scan shift simulation through all chains and the four-state reset simulation,
- synthesis at ``LANES`` 6 and 10 in the sizing run,
- our scripts for the SLVT share, the strap occupancy, the empty upper layers and the
  floorplan targets.

Dual-copy derivative
--------------------

The level ``hge_dual`` (release 3.0) removes the read-slot bound of the long-run rate with
a second copy of the bins for every lane. The two sets of copies are used alternately by
epoch, so a flush or a clear switches the ingress to the other set and never closes it.
The ending set is merged and cleared beside the traffic of the new epoch. ``hge`` keeps
its ten macros and stays as released. The derivative carries the function of release 2.2
(wait interrupt, refusal cause), and its ports and registers are given in the interface
specification, section The dual-copy derivative.

Memories
~~~~~~~~

============ ====================== ============= =============================================
use          macro                  count         organisation
============ ====================== ============= =============================================
private copy ``fakeregfile_128x64`` 2 x ``LANES`` as in ``hge``. Copy (s, k) is set s of lane k
result bank  ``fakeram7_256x32``    2             as in ``hge``
============ ====================== ============= =============================================

Sets and formats
~~~~~~~~~~~~~~~~

- The sequencer flips the active set at the edge that takes a command, so the beat
  accepted at that edge still belongs to the ending epoch, and the epoch edge E is the next
  edge. The new set's format register is loaded from the held command word at the same edge.
- Each beat takes the active set and that set's format into the ingress stage and carries
  both through P1, P2, the tree stages and T, X and W. Conflict detection decodes each beat
  in its own format, and every tree stage adds in the format of the beat it holds. A tree
  adder is cut by its middle register, so it keeps the format in that register as well
  (``hge_dual_fp_add``). The copy's update adder takes the format of the beat in X.
- Forwarding matches bin and set, so no value crosses from one epoch into the next.
- The core counts the beats accepted in each epoch and keeps the ending epoch's count. The
  count runs one edge behind the ingress, from registered copies of accept and take, so
  that no path runs from the ``req_valid`` port through its 32-bit increment (the placed
  worst path of the first RTL); the count is kept at the edge after the take, with the beat
  accepted at the take edge in it. The APB side loads ``EPOCH_BEATS`` from it when it sees
  the command done. The kept count is steady from the edge after the take until the next
  command is taken, and the next take needs a new request, so the load is a held-word
  crossing like the command word.

Copy unit
~~~~~~~~~

- Each macro's read port follows the set of the beat in C3b, and its write port the set of
  the beat in W. The read data of both sets join in a 2:1 set mux in T, ahead of the half
  select. The X loop is unchanged: one FP32 add and one 2:1 mux.
- The merge has its own pipeline in each copy (read, T, X and the clearing write), with its
  own adder. As in ``hge``, the first copy of each row hands its value on unchanged, so at
  eight lanes there are six merge adders and the join adder. The merge reads the ending set
  through the read port that the new epoch does not use, and clears each word through that
  set's write port after both halves are read.
- The sweep of the ending set starts once no beat of that set is left in any stage from the
  ingress register to W, taken from the stages' valid and set bits, and, for a flush, once
  its bank is empty. A wire stage added later is counted without a change. The drained
  flags lag by one register, so the sequencer waits one cycle after the take before it
  trusts them. A flush that finds its bank full waits with the ingress open, and the wait
  delays only the sweep.
- The command ends, and the core raises the acknowledge, once the sweep has cleared the
  ending set. Until the APB side sees that end, busy reads 1 and a new command is refused,
  so the active set is never switched to a set that is not clear.
- A core reset makes set 0 active, sets both formats to INT32 and clears both sets in one
  128-cycle sweep through both write ports.

Floorplan
~~~~~~~~~

Eighteen macros. The two macros of a lane form a pair in its row. Set 0 is mirrored so that
its pins face east and set 1 is unmirrored with its pins facing west, so both face the
channel between them, which holds the lane's update and merge logic. The rows stay flush
with the north and south core edges, copies 0 to 3 in the north row and 7 to 4 in the south
row from west to east, and the two result banks stay at the east end of the band. Pins are
placed as in ``hge``. The outline keeps 1.2:1, taller than wide, and 56% starting
utilization, taken from the derivative's first synthesis and frozen with its RTL. The rows of
the two corners east of the last pair of each row, beside the banks' column, are dropped:
in the first placement they drew the update logic of lanes 3 and 4 out of their channels. A
channel of 15.1 x 33.6 um holds less than its lane's update and merge logic, so the logic is
centred on the channel and spills into the band below or above it.

Budgets
~~~~~~~

============================== ===========================================================================
item                           budget
============================== ===========================================================================
macro power for drop analysis  3 mW a copy (16) and 2 mW a bank, 52 mW in all, 82.5 mA at 0.63 V against
                               44.4 mA in ``hge``. A sweep beside full traffic and the clear after a reset
                               use both sets at once, so this is the normal case. Measured: the early drop
                               analysis on the derivative's frozen outline with release 2.0's grid reads
                               27.68 mV on VDD and 27.22 mV on VSS at TT against 21.0 mV, with 56.0 mW of
                               cells at the timer's default activity (power-grid stage of the last
                               placement run in ``runs/hge_dual_place.rst``); open, see there
cells                          release 2.2's 105,600 synthesized, plus the merge adders (about 1,500 cells
                               each), port steering, set muxes and the set and format bits, about 121,000
                               in all against the ceiling of 150,000. Measured at the first synthesis:
                               128,177 cells, each merge adder about 3,250 (``runs/hge_dual_synth.rst``)
die                            from the first synthesis at 56% and 1.2:1, about 161 x 194 um. Measured:
                               161.190 x 193.050 um, 31,117.7 um2, core at 55.97% and 1.2003:1
                               (``runs/hge_dual_synth.rst``)
flush, free bank               crossing and take (5 cycles) + drain (13) + sweep (about 270) + handshake
                               (up to 8 APB cycles), about 350 core cycles against 1,200. Measured by the
                               bench: 328 cycles from the end of the ``COMMAND`` write to busy falling
                               (``runs/hge_dual_bench.rst``)
flush, bank full               the above + a wait of up to 256 beats of a stream taking a beat every
                               cycle, about 610 core cycles. Measured by the bench: at most 552 cycles
                               (``runs/hge_dual_bench.rst``)
long-run rate                  eight increments every cycle, since no command closes the ingress. Measured
                               by the bench's long run: 8.000 (``runs/hge_dual_bench.rst``)
============================== ===========================================================================

Verification
~~~~~~~~~~~~

The reference model (``model/hge_dual_model.py``) splits the stream of accepted beats at
the count that ``EPOCH_BEATS`` reports and sums each epoch in its own format with the trees
and merge order of ``hge``. The Murphi model ``copy_pipeline_dual`` adds the set bit and the
switch to the copy pipeline. The derivative's testbench is written from the interface
specification by an engineer other than the RTL's author and keeps every run of release
2.2's bench that still applies.
