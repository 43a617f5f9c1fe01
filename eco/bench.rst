Testbench for the flush-wait interrupt
======================================

Release 2.1 reports a flush that waits for its result bank. ``IRQ_STATUS`` bit 2 is set
once for such a flush, by the fourth ``pclk`` edge after the core takes it, and ``irq``
follows it when ``IRQ_ENABLE`` bit 2 is set. That bit resets to 0, so ``IRQ_ENABLE`` still
reads 0x3 after an APB reset, and ``ID`` reads 0x48474502. We added the checks for this to
``hge_tb`` as ``eco/bench.patch``, written from the interface specification. The patch
applies to the copy in ``build/eco/src`` together with the RTL patch, and the locked
testbench in ``tb/`` is unchanged.

How the testbench sees a wait
-----------------------------

The take itself is not visible at the ports, so we place it from ``req_ready``. The core
monitor notes, for every flush, the ``clk`` edge at which bin 255 of the flush's bank is
taken and the first edge at which it reads ``req_ready`` low. The monitor samples before the
edge, so it sees a change one edge after the design makes it:

- a flush that finds its bank free is first read low two edges after the take,
- a flush that waited is first read low two edges after bin 255 is taken,
- the take comes between the first and the fourth ``clk`` edge after the ``pclk`` edge that
  completes the ``COMMAND`` write.

A flush is judged to have waited when ``req_ready`` is first read low two edges after bin
255 and either that is more than six edges after the write or bin 255 came after the take.
The take edge is learned from flushes whose bank was free before it. Because ``pclk`` is
exactly eight ``clk`` cycles and the two clocks keep one phase, every write sees the same
take edge, which is the third ``clk`` edge after the write in our runs. A flush that did not
wait must read ``req_ready`` low three to six edges after its write, in every run.

``irq`` is sampled at every falling ``pclk`` edge, and each change is placed at the rising
edge before it. With ``IRQ_ENABLE`` at 0x4, a rise of ``irq`` is the edge that sets the wait
bit. A new sink mode takes a given number of result beats and then holds ``res_ready`` low.
It lets a test hold bin 255 of the older bank on the stream and release it at a chosen
``clk`` edge, after which the sink streams the other bank up to its own bin 255. Each flush
of a test then waits on a bank held in this way without refilling both banks.

New checks
----------

Every check fails with ``BENCH FAIL`` and names the case.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - what it checks
     - rule
   * - ``wait_irq``
     - ``ID``, ``IRQ_ENABLE`` at 0x3 and ``IRQ_STATUS`` at 0 after reset, ``IRQ_ENABLE``
       bit 2 written and read alone and with the others, a write of ones to a clear
       ``IRQ_STATUS`` sets nothing
     - Registers
   * - ``wait_irq``
     - bin 255 released one ``clk`` edge later in each of eight flushes, from before the
       write to seven edges after it. Each case is judged by ``req_ready``. The case that
       takes bin 255 one edge after the take must report, the one at the take must not
     - wait set for every wait, however short
   * - ``wait_irq``
     - every waiting flush raises ``irq`` once, by the fourth ``pclk`` edge after the
       latest take that the rules allow. After its W1C ``IRQ_STATUS`` reads 0 (done not yet
       set), and after done it reads done alone
     - exactly once, by the fourth edge, earlier than done
   * - ``wait_irq``
     - a waiting flush written in the transfer after busy reads 0 for another waiting flush
       reports its own wait
     - exactly once for every flush that waits
   * - ``wait_irq``
     - W1C of wait completing one edge before, at, and one edge after the report edge of the
       next flush, measured on a long wait. ``irq`` falls and rises at the report edge,
       stays high, and falls for good
     - a report at the edge of the W1C wins
   * - ``wait_irq``
     - a flush into an empty bank and a clear with both banks full never raise ``irq``
     - never set for a free bank or a clear
   * - ``wait_irq``
     - with wait masked, ``irq`` stays low through the wait and rises only with done, and
       rises at the edge of the write that unmasks the recorded wait
     - ``irq`` rises with wait only when enabled
   * - ``wait_stall``
     - 4,000 cycles of ``res_ready`` low, then the bank streams at 15 % back-pressure. One
       report by the deadline, cleared at once, and none again through done
     - exactly once, however long the wait
   * - ``wait_core_reset``
     - core reset acting at the first ``clk`` edge after the latest take allowed, and after
       the third ``pclk`` edge of the wait. Each case runs twice, with ``irq`` on wait alone and on dropped alone, and
       the two rise edges are compared. Dropped always, wait after three edges, and wait
       earlier than dropped whenever it is set
     - Resets during a wait
   * - ``wait_core_reset``
     - core reset in a long wait, a read of ``IRQ_STATUS`` in the first APB cycle after the
       sweep ends and a write in the second, then wait and dropped both set
     - APB access during a core reset
   * - ``wait_core_reset``
     - the same five writes for each of bits 0, 1 and 2 (enable alone, enable the others,
       enable alone, W1C, mask all). ``irq`` must change at the edge that completes each
     - ``irq`` is registered and follows status and enable
   * - ``wait_apb_reset``
     - APB reset after the report: ``IRQ_STATUS`` cleared, no wait or done for that flush,
       a write in the first cycle after ``apb_pready`` rises, and a ``COMMAND`` write in the
       transfer after busy reads 0, which is accepted and reported
     - APB reset alone
   * - ``wait_apb_reset``
     - ``presetn`` falling in the access phase of the flush write. The write is accepted,
       nothing is reported and the flush ends in FP32
     - a flush written before the APB reset is not reported
   * - ``wait_apb_reset``
     - the waiting flush ends inside an 80-cycle APB reset, and a ``COMMAND`` write in the
       first cycle after ``apb_pready`` rises is accepted
     - a ``COMMAND`` write there is accepted when the core is idle

Existing checks that release 2.1 changes were brought to the specification:

- ``ID_VALUE`` is 0x48474502.
- In ``commands``, the write of 0xFFFFFFFD to ``IRQ_ENABLE`` now reads back 0x5. The flush
  that waits behind both full banks reads ``IRQ_STATUS`` 0x4 while pending, 0x5 at done and
  0x4 once done is cleared.
- Where the specification fixes the wait bit, the ``IRQ_STATUS`` masks of ``core_reset``,
  ``apb_reset`` and ``wait_resets`` were widened from 0x3 to 0x7 (wait and dropped after a
  core reset in a wait, nothing after an APB reset in a wait).

Runs
----

Signoff takes at most twelve runs, so the new runs share a simulation with older ones and
come second, which keeps the random values of the first run of each entry:

- ``flush_wait,wait_stall``
- ``wait_resets,wait_core_reset``
- ``irq_back_to_back,wait_irq``
- ``apb_reset_command,wait_apb_reset``

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench runs passed
     - 12 of 12
   * - RTL simulation time, all runs
     - 8.4 s (limit 40 s)
   * - mutants, all modules
     - 29 of 30 (28 of 30 by this testbench alone)
   * - mutants, control logic
     - 20 of 20
   * - line coverage
     - 99.6 % (505 of 507)
   * - branch coverage
     - 99.2 % (238 of 240)

The simulation time is signoff's figure with four runs in parallel, and it reached 9.8 s
with six. The draw placed two mutants in the new logic (``irq_clear`` bit 2 in ``hge_apb``
and the ``waited`` flag in ``hge_command``), and both were caught. The survivor is the known
one, ``wclk`` of a copy macro inverted. The two branches left uncovered (the reset state's
wait for an empty pipeline in ``hge_command`` and one rounding case in ``hge_fp_add``) are
release 2.0 code.

We also ran six hand-made changes to the new logic against the four entries above and the
two older entries that read ``IRQ_STATUS``:

.. list-table::
   :header-rows: 1

   * - change
     - runs that fail
   * - ``waited_previous`` held at 0, so the level reports every cycle
     - ``wait_irq``, ``wait_stall`` (``irq`` still high after the W1C of wait)
   * - report not gated by the pending request
     - ``wait_apb_reset``, ``apb_reset``, ``wait_resets`` (wait reported after an APB reset)
   * - W1C wins over a report at the same edge
     - ``wait_irq`` (W1C at the report edge clears the bit)
   * - ``waited`` set only after two cycles of wait
     - ``wait_irq`` (sweep case with the one-cycle wait)
   * - ``irq`` from the old status and enable
     - ``wait_irq``, ``wait_stall``, ``wait_core_reset`` (``irq`` one edge late)
   * - report not gated by core ready
     - none

Limits
------

- The one-cycle case, the W1C race and the comparison of wait against dropped assume that
  every write sees the same take and report edges. This holds while the clocks keep their
  phase, and the sweep fails if the take moves between its cases. A design whose take moved
  from write to write would be within the specification but would defeat these three
  checks.
- ``irq`` carries one bit, so the order of wait and dropped is taken from two runs of the
  same stimulus, and the order of wait and done from an ``IRQ_STATUS`` read that shows done
  still clear after the wait.
- A second report can only be seen after the first is cleared. The tests clear the bit right
  after the first report and watch ``irq`` until done.
- The deadline is counted from the latest take that the rules allow, or from the edge
  before bin 255 when that is earlier, and not from the take itself.
- The core ready term of the report survives. A wait whose flag reaches the APB side
  always does so one or more edges before the fall of core ready, because both pass
  synchronizers of the same depth, so the term only matters when a synchronizer resolves
  late, which zero-delay simulation never does.
- Gate-level runs of the new tests were not made here.
