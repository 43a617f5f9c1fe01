First full sign-off of hge_dual
===============================

``signoff run signoff/hge_dual.toml -j 8 --out build/signoff-dual-full`` on 26 December
2026, on the final database of the first full pass (``build/hge_dual/7_final.odb`` and its
GDS, built by ``make dual-views`` at 3b76ebc on the placement of the frozen RTL): clock
tree and global route (``runs/hge_dual_cts.rst``), detailed route, ECO and marker repair
(``runs/hge_dual_route.rst``), fill and GDS, and the views in ``release/hge_dual-3.0``. It
is not the release run. The run took 30 minutes and was started without ``--record``.

Verdict
-------

::

    FAIL  routing      5 of 6 items passed, 1796 s
            fail rules/Corner_Spacing/M1: 2 in .../routing/violations.txt: _044128_ and _117101_
            at 19.864 134.940 um, _066879_ and _066924_ at 103.995 87.960 um
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hge_dual: run once with --record, and commit it
    SIGNOFF FAIL hge_dual (not signed off): 27 passed; failed: routing, record; not applicable:
    frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of
24), size, equiv, rtl, structure, crossings (7 of 7), placement, macros, grid, power, ir,
drc (no marker outside the 16 rules that stock blocks break too), lvs, corners, parasitics,
slack (36 of 36), clocks (16 of 16), electrical (13 of 13), sdc, constrained and exceptions.

- ``routing`` fails on the two M1 markers that the marker repair left, now listed in
  ``signoff/pending`` with their cause.
- ``record`` has no row for ``hge_dual`` in ``runs/signoff.csv``. The release run writes it
  with ``--record``.

Figures
-------

From the run's ``report.json``, with ``hge`` 2.2 from its release run beside them
(``runs/release5.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``hge_dual``, first full pass
     - ``hge`` 2.2
   * - setup at SS, TT, FF, func (ps)
     - +6.1, +225.1, +332.6
     - +10.5, +248.1, +347.7
   * - setup at SS, shift (ps)
     - +1,006.6
     -
   * - hold at SS, TT, FF (both modes, ps)
     - +40.8, +23.8, +12.6
     - +41.7, +24.2, +14.2
   * - core_clk mean arrival at SS, TT, FF (ps)
     - 304.8, 225.6, 180.3
     - 276.7, 204.9, 163.9
   * - core_clk register arrival spread at SS (ps)
     - 137.9
     - 83.1
   * - core port skew at SS, TT, FF (limit 62.5 ps)
     - 45.2, 32.6, 25.5 (305 port registers)
     - 35.5, 26.1, 21.1
   * - apb_clk mean arrival at SS, TT, FF; port skew at SS (ps)
     - 68.6, 51.8, 42.2; 2.5
     - 61.8, 46.2, 37.4
   * - clock slew at TT (limit 60 ps)
     - 25.7
     - 53.8
   * - power at TT on the workload (cells / macros, mW)
     - 61.56 (9.54 / 52.02)
     - 50.02 (22.0 / 28.0)
   * - static drop at TT, VDD / VSS
     - 13.2 mV (1.88%) / 12.6 mV (1.80%)
     - 13.5 mV (1.93%) / 11.4 mV (1.62%)
   * - static drop at SS, VDD / VSS (``signoff/hge_dual_ss.toml``)
     - 14.5 mV (2.31%) / 13.9 mV (2.21%) at 61.19 mW
     - 14.3 mV (2.27%) / 12.0 mV (1.91%)
   * - router markers, DRC, LVS
     - 2, pass, pass
     - 0, pass, pass
   * - wire, vias
     - 527,363 um, 1,335,501
     -
   * - die, core, utilization
     - 31,117.7 um2, 30,357.2 um2, 64.6%
     - 23,486.5 um2
   * - cells placed, logic cells, registers
     - 153,266, 122,743, 8,244
     - 124,806
   * - bench: increments a cycle, long run, flush (cycles)
     - 8.000, 8.000, 328 (552 at most)
     - 8.000, 7.049, 274 (522)
   * - mutants, control mutants, lines, branches
     - 100%, 100%, 99.44%, 99.15%
     - 29 of 30, 20 of 20, 99.6%, 99.2%

The setup miss of the global route is closed: +6.1 ps at SS against the flow's +7.0 ps for
the same database. Hold at FF keeps 12.6 ps against the 10 ps that the block keeps. The routed drop passes at TT and at SS (``signoff run signoff/hge_dual_ss.toml --only
power,ir -j 4 --out build/signoff-dual-ss`` on the same database: SIGNOFF PARTIAL, power and
ir passed, 61.19 mW with 1.56 mW of leakage), which closes review row DD-7; the early drop of the power-grid
stage (27.68 mV with the timer's default activity) stays listed as the flow's own figure.
The macro power is 52.0 mW of the 61.6 mW. The cells draw 9.5 mW against 22.0 mW in
``hge`` 2.2. The two benches' workloads differ, and we have not compared them, so the cell
figures are not a like-for-like comparison.

Own checks
----------

``make -k dual-checks THREADS=4`` on the same database and release folder, beside the
sign-off (7 minutes, exit 0)::

    PASS  SLVT share 6.6% of cells (10144 of 153266), limit 32%
    PASS  M6 strap occupancy 26.6%, limit 30% (792 of 2983 tracks taken, spacing included)
    PASS  M7 strap occupancy 26.7%, limit 30% (664 of 2485 tracks taken, spacing included)
    PASS  M8/M9/V7/V8: no shapes (release GDS)
    PASS  pin order, 364 signal pins, database and abstract
    PASS  slow/typical/fast: 1144 arcs of 245 inputs and 86 outputs, 0 beyond tolerance
    SCAN PASS 16 chains (15 of core_clk, 534 to 546 flops; scan_in[15] of pclk, 66 flops)
    RESET PASS (six control outputs and ID to EPOCH_BEATS after each of the three resets)
    floorplan: every check passes but lane 2's channel, OPEN as listed
    PASS  farthest row site 17.9 um from a cluster, limit 20.0 um

The strap lines are counted in tracks by the check as it stands; the script of that run
printed 19.0% and 21.9% of metal width.

The release manifest checked with ``sha256sum --check``. The spare report of release 2.1
reads 32.5 um for the free core point at (159.1, 1.1) um, in the south-east corner where the
floorplan has no rows; it is printed and not judged (``dual/README.rst``).

Not run
-------

- The record check and the release run. The release run (``make signoff
  SIGNOFF_LEVELS=3.0``) has built its folder through global routing, bit for bit equal to
  this build (``runs/hge_dual_release.rst``).
- A bench on the routed netlist, and gate-level runs with delays.
- Flat timing of several instances at a top.
