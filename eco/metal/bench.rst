Testbench for the refusal cause
===============================

Release 2.2 records why a ``COMMAND`` write was refused. ``STATUS`` bits [6:5] hold the
cause of the last refused write since the last accepted one or the last APB reset, and
``ID`` reads 0x48474503. A core reset leaves the field as it was.

.. list-table::
   :header-rows: 1

   * - value
     - cause
   * - 0
     - none
   * - 1
     - op field neither 1 nor 2
   * - 2
     - a command is pending (busy reads 1)
   * - 3
     - core ready reads 0

When several conditions fail, the first one in this order gives the cause. We added the
checks to ``hge_tb`` as ``eco/metal/bench.patch``, written from the interface
specification. ``make metal-src`` applies it to the copy in ``build/metal/src`` after
release 2.1's patches and the RTL patch of release 2.2. The locked testbench in ``tb/``
is unchanged.

How the testbench sees the cause
--------------------------------

The cause is read in the ``STATUS`` transfer right after the write. The APB master starts
that setup phase at the edge that completes the write, so this is the earliest read that
the specification allows.

The cause depends on busy and core ready as ``STATUS`` would read them at the edge that
completes the write, and the bench cannot read ``STATUS`` at that edge in the same trial.
Where the state is steady (a flush pending or waiting, a core reset of 25 APB cycles, the
sweep after it) the expected cause follows from the set-up, and the ``STATUS`` read that
returns the cause also checks busy and core ready. Where core ready falls, the state can
change at every ``pclk`` edge, so we repeat one case as a series of trials:

- A trial starts from an idle, ready core with a reference transfer, either a refused op 0
  (cause 1) or an accepted clear (cause 0). No probe below can give that value, so a write
  that records nothing is seen.
- ``rst_n`` falls 11.3 ns after the reference completes (1.3 ns after the next ``pclk``
  edge) and is held for 30 ns. The clocks keep their phase, so every trial puts the core
  and the synchronizers in the same state at the same edge.
- A read trial returns ``STATUS`` at edge 2 to 13 after the reference. A write trial
  completes a flush (and, with the clear pending, an op 0) at the same edge, and must give
  the ``apb_pslverr`` and the cause that the read trial's busy and core ready imply.

The design gives this sequence:

.. list-table::
   :header-rows: 1

   * - edge after the reference
     - idle: busy, core ready
     - flush
     - clear pending: busy, core ready
     - flush
     - op 0
   * - 2, 3
     - 0, 1
     - accepted
     - 1, 1
     - 2
     - 1
   * - 4
     - 0, 0
     - 3
     - 1, 0
     - 2
     - 1
   * - 5 to 13
     - 0, 0
     - 3
     - 0, 0
     - 3
     - 1

Edge 4 with the clear pending is the only place where busy and core ready fail together,
which gives the two-reason case (flush, cause 2) and the three-reason case (op 0, cause 1).
The flushes accepted at edges 2 and 3 complete after the core reset has taken effect,
while ``STATUS`` still reads core ready 1.

Busy is also held for a few APB cycles after ``req_ready`` rises at the end of a command.
The bench writes clears back to back from the ``clk`` edge at which it sees ``req_ready``
rise after a clear. Each refused one must read cause 2, at least one must be refused and
one must be accepted within eight writes. In our runs the first write is refused and the
second accepted.

New checks
----------

Every check fails with ``BENCH FAIL`` and names the case.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - what it checks
     - rule
   * - ``refusal_cause``
     - ``ID`` reads 0x48474503, and ``STATUS`` reads 0x2 as a whole word after the APB
       reset of power-up
     - Registers
   * - ``refusal_cause``
     - op 0, op 3 with FP32 and op 0 with every other bit set give 1, with the rest of
       ``STATUS`` unchanged and bits [31:7] at 0 in every read
     - the op field is neither 1 nor 2
   * - ``refusal_cause``
     - three ``STATUS`` reads, writes to ``ID`` and ``STATUS`` (0 and ones), accesses to
       0x014, 0x018, 0x80C and 0xFFC, then reads and writes of ``COMMAND``, ``ID``,
       ``IRQ_ENABLE`` and ``IRQ_STATUS`` all leave cause 1
     - every other access leaves it
   * - ``refusal_cause``
     - an accepted flush clears cause 1 and an accepted clear clears cause 2, seen in the
       next transfer together with busy 1
     - cleared at the edge of an accepted write
   * - ``refusal_cause``
     - against a pending flush: clear and flush (with other bits set) give 2, op 0 and op 3
       give 1, alternating so that each write replaces the cause. Cause 2 stays after the
       flush ends, and ``COMMAND`` keeps the flush
     - op before pending, a refused write replaces the cause
   * - ``refusal_cause``
     - clears written back to back as busy is held after ``req_ready`` rises
     - busy 1 gives 2
   * - ``refusal_cause``
     - in the wait of a flush for a bank: flush and clear give 2, op 0 gives 1, with
       ``STATUS`` at busy, core ready and both banks full
     - pending includes the wait
   * - ``refusal_cause``
     - a ``STATUS`` read started during an APB reset completes in the first cycle and reads
       0x12 (cause 0). An op 3 in the same place gives 1. A read and an op 0 whose setup is
       in the first cycle that ``apb_pready`` is high, then a flush there, accepted, and a
       flush behind it refused with 2
     - an APB reset clears the field, an access in the first cycle completes normally
   * - ``refusal_reset``
     - cause 1 read during a core reset of 200 cycles, flush and clear give 3 and op 3 gives
       1 during it, op 0 gives 1 and a flush 3 during the sweep, cause 3 read after the core
       is ready again, and cleared by the next accepted flush
     - core ready reads 0, a core reset alone leaves the field
   * - ``refusal_reset``
     - a refused flush against a pending clear, then a core reset that drops the clear,
       and cause 2 is still read afterwards
     - a core reset alone leaves the field
   * - ``refusal_reset``
     - a flush started during an APB reset that lies inside a core reset completes in the
       first cycle and gives 3
     - the first access completes against the core's state
   * - ``refusal_reset``
     - the sweeps above, 60 trials. Each write must agree with the read at its edge, the
       idle sweep must show core ready falling and the pending one busy falling, with an
       edge where busy is 1 and core ready 0
     - busy and core ready as ``STATUS`` reads them at the edge of the write

Existing checks that release 2.2 changes were brought to the specification:

- ``ID_VALUE`` is 0x48474503.
- In ``commands``, the whole-word ``STATUS`` read after the refused writes now expects
  0x22, because op 3 was the last refused ``COMMAND`` write.
- In ``apb_reset``, the ``STATUS`` read after the clear refused in the first cycle after the
  APB reset now also checks cause 2.

``expect_status`` and the other ``STATUS`` reads already compare bits [4:0] only, so they
need no change. The patch splits ``write_command`` into ``try_command``, which keeps the
core monitor's bookkeeping for a write whose outcome is not known in advance, and the check
of ``apb_pslverr``.

Runs
----

Signoff takes at most twelve entries, so the two new runs share a simulation with an older
run and come second: ``specials,refusal_cause`` and ``reset_latency,refusal_reset``. The
first run of each entry draws the same random values as before. The new runs take 7 us and
20 us of simulated time.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench runs passed
     - 12 of 12
   * - mutants, all modules
     - 29 of 30 (28 of 30 by this testbench alone), one more proved equivalent
   * - mutants, control logic
     - 20 of 20
   * - mutants in the new logic
     - none drawn
   * - line coverage of ``hge_apb``
     - every line (99.6 %, 518 of 520, over all modules)
   * - branch coverage of ``hge_apb``
     - every branch (99.2 %, 244 of 246, over all modules)

The figures come from::

    signoff run signoff/hge_metal.toml --only lock,design,bench -j 4 --out build/sb
    signoff run signoff/hge_metal.toml --only lock,design,bench,mutants,coverage -j 3 --out build/smut

The second run was given three jobs so that a fourth thread was free for the build of the
failure checks below.

The draw placed one mutant in ``hge_apb``, bit 2 of ``irq_clear`` (release 2.1), which
``apb_reset_command,wait_apb_reset`` catches. It placed none in the refusal-cause register,
its next state, its read path or ``ID``, so the mutant figures say nothing about the new
logic. That logic is covered by the failure checks below and by line and branch coverage
only. The survivor is the known one, ``wclk`` of a copy macro inverted. The two points left
uncovered (the reset state's wait for an empty pipeline in ``hge_command`` and one rounding
case in ``hge_fp_add``) are release 2.0 code, and ``uncovered.txt`` lists nothing in
``hge_apb``.

How each check was seen to fail
-------------------------------

We built a copy of the patched testbench with a ``+demo=N`` switch that spoils one
expected value, and ran both new runs and the two changed ones against the release 2.2
RTL. The error limit was raised in that copy so that every failing check is printed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change to the expected value
     - what the bench printed (first lines)
   * - every cause that ``expect_cause`` expects raised by one
     - 26 failures in ``refusal_cause`` and 12 in ``refusal_reset``, one for each named
       case, for example ``op 0 while a flush is pending: refusal cause 1, expected 2
       (STATUS 0x00000023)`` and ``flush in the first cycle after APB reset, core in reset:
       refusal cause 3, expected 0 (STATUS 0x00000060)``
   * - pending checked before the op field
     - ``core ready falling, clear pending, op 0, edge 4: busy 1 and core ready 0 give cause
       2, the write gave pslverr 1 and cause 1``, and the same at edges 2 and 3
   * - core ready checked before pending
     - ``core ready falling, clear pending, op 1, edge 4: busy 1 and core ready 0 give cause
       3, the write gave pslverr 1 and cause 2``
   * - each write judged by the read trial one edge later
     - ``core ready falling, idle, op 1, edge 3: busy 0 and core ready 1 give cause 3, the
       write gave pslverr 0 and cause 0``, and edge 4 of the pending sweep
   * - ``ID`` expected at 0x48474502
     - ``ID of release 2.2: read 0x48474503 at 0x000, expected 0x48474502``
   * - cause 1 expected after an APB reset
     - ``no refusal cause after APB reset: read 0x00000002 at 0x008, expected 0x00000022``,
       and the same for ``APB reset clears the cause`` and ``STATUS as apb_pready rises``
   * - the two changed checks with cause 0
     - ``STATUS after refused writes: read 0x00000022 at 0x008, expected 0x00000002`` and
       ``busy and refusal cause right after APB reset: read 0x0000004f at 0x008, expected
       0x00000001 under mask 0x00000061``
   * - ``rst_n`` falling 200 ns after the reference instead of 11.3 ns
     - ``core ready falling, idle: the sweep does not span the fall of core ready (STATUS
       0x00000022 to 0x00000022)`` and ``core ready falling, clear pending: no edge with busy
       1 and core ready 0``, then mismatches at every edge
   * - the first clear after ``req_ready`` rises written 20 APB cycles later
     - ``no clear landed while busy was held after req_ready rose``

With no change, both new runs print ``BENCH PASS``.

Limits
------

- The sweeps assume that the clocks keep their phase, so that every trial sees the core
  reset act at the same edge. A design whose synchronizers resolved differently from trial
  to trial would be within the specification and would fail the sweep.
- The bench cannot tell a field written at the edge of the refused write from one written
  at the next edge, because the read in the next transfer samples ``apb_prdata`` at the
  edge after that. The sweep does show that the cause follows busy and core ready at the
  write's own edge and not at the next one.
- The flushes accepted at edges 2 and 3 of the idle sweep are written after the core reset
  has taken effect. The bench only requires that busy clears and the next trial runs. It
  does not check whether they are reported as dropped.
- Only one write lands in the busy hold after ``req_ready`` rises, so a design that held
  busy longer would be exercised over more of that hold by the same test.
- Gate-level runs of the new tests were not made here.
