Bench, mutants and coverage of hge_dual
=======================================

Runs on the work tree of commit f5a51df (the frozen RTL, with the epoch count behind the
ingress, and the bench with the three trace runs), on 25 December 2026:

- ``signoff run signoff/hge_dual.toml --only lock,design,bench,mutants,coverage -j 6 --out
  build/signoff-dual-bench`` (what ``make dual-bench`` runs), beside the placement run;
- ``dual/scripts/trace_mutants.sh /var/cache/trace-mutants2
  build/signoff-dual-bench/bench/models.sv``, with the macro models of that bench run.

The same runs on c73ec8b (RTL of 3779b34, before the epoch count moved) gave the same
verdicts and figures, with 707 of 711 lines and 348 of 351 branches covered.

Sign-off's bench, mutants and coverage
--------------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 169 s
            note: 11 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 337 s
    figures: bench_increments_per_cycle=8 bench_flush_cycles=328 bench_long_run_increments_per_cycle=8
    SIGNOFF PARTIAL hge_dual (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - runs
     - 12 of 12 print ``BENCH PASS``, 9.5 s of simulation in all
   * - increments per cycle, uniform and single-bin
     - 8.000 and 8.000
   * - long run, a flush after every 2,048 full beats (DD-6)
     - 8.000, from the first accepted beat of the window to the last; the run fails if
       ``req_ready`` falls, a command is refused or a cycle passes without a beat
   * - flush cycles, end of the ``COMMAND`` write to busy falling (DD-5)
     - 328 with a free bank (10 runs), 336 in one run, 552 at most: the flush behind two
       full banks with the ingress idle and ``res_ready`` high every cycle (DD-4), against
       1,200
   * - mutants
     - 30 of 30 caught (2 others proved equivalent), control 20 of 20
   * - line coverage
     - 99.44%, 714 of 718; not covered: the exponent-lowest case of both adder variants
       (``dual/rtl/hge_dual_fp_add.sv`` 370-371, ``rtl/hge_fp_add.sv`` 367-368)
   * - branch coverage
     - 99.15%, 350 of 353; not covered: the same two adder branches and the wait in the
       sequencer's reset state for both sets to drain (``hge_dual_command.sv`` line 171,
       else), since no beat is in flight when a reset ends

No mutant survived, so no test was added for one.

Trace runs from the Murphi counterexamples
------------------------------------------

The copy pipeline's Murphi model (``model/murphi/copy_pipeline_dual.m``) found three faults
in designs it was meant to reject. Each became a bench run that places beats at clk edges
counted from the epoch edge E. E is the 4th or 5th clk edge after the ``pclk`` edge that
ends the ``COMMAND`` write, so each trace is run for both, and exactly one of the two must
place E where ``EPOCH_BEATS`` shows it; the figures of the trace are checked on that one,
and the scoreboard checks every bin of both banks in either case.

.. list-table::
   :header-rows: 1

   * - run
     - beats (every lane counting on one bin)
     - fault in the model
   * - ``ports_by_set``
     - bin 0 at E-10 and E-9, then the next epoch
     - ports steered by the active set
   * - ``sweep_start``
     - bin 0 at E-1, the only beat of the ending epoch
     - the sweep started a fixed count after E
   * - ``forward_by_set``
     - bin 3 at E-4, E-3 and E; at E-3, E-2 and E; at E-2, E-1 and E
     - forwarding between the sets

In the sign-off run E fell at the 4th edge in every trace. ``dual/scripts/trace_mutants.sh``
builds the bench on copies of the RTL with each fault and runs the three traces (summary,
first failure of each)::

    ports ports_by_set fails: check failed: bin 0 of flush 2: res_data 0x00000008, expected 0x00000010
    ports sweep_start fails: check failed: bin 0 of flush 0: res_data 0x00000000, expected 0x00000008
    ports forward_by_set fails: check failed: bin 3 of flush 0: res_data 0x00000000, expected 0x00000010
    sweep ports_by_set fails: Assertion failed in hge_dual_tb.dut.u_command.sweep_start_drained
    sweep sweep_start fails: Assertion failed in hge_dual_tb.dut.u_command.sweep_start_drained
    sweep forward_by_set fails: Assertion failed in hge_dual_tb.dut.u_command.sweep_start_drained
    sweep_bare ports_by_set fails: check failed: bin 0 of flush 2: res_data 0x00000000, expected 0x00000010
    sweep_bare sweep_start fails: Assertion failed in ...u_copy.memory[0].port_alone
    sweep_bare forward_by_set fails: Assertion failed in ...u_copy.memory[0].port_alone
    forward ports_by_set passes
    forward sweep_start passes
    forward forward_by_set fails: check failed: bin 3 of flush 1: res_data 0x00000018, expected 0x00000008

- ``ports``: the copy's read port, and with it the beat's set in the copy, follows the
  active set (``dual/rtl/hge_dual_lanes.sv``).
- ``sweep``: the sweep starts two cycles after the take, without the drained flags
  (``dual/rtl/hge_dual_command.sv``). The RTL's own assertion on the drained flags stops it.
- ``sweep_bare``: as ``sweep`` with the two assertions on the drained flags removed. The
  bench's data check fails it in ``ports_by_set``, and the copy's port assertion in the other
  two.
- ``forward``: forwarding in the copy without comparing the set
  (``dual/rtl/hge_dual_copy.sv``). Only its own trace fails it.

The RTL has no wire stage, so the model's second form of the sweep fault (a fixed count
that is right at 11 stages and wrong at 12) has no RTL counterpart; the ``sweep`` fault is
the fixed-count start on the 11-stage pipeline.
