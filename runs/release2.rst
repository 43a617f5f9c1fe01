Second release run, of d0321e4
==============================

The second release run is one ``make signoff THREADS=8`` from a clean clone of d0321e4 at
/work/rel3 (build folder empty, the specification's limits beside it, so ``lock`` was
compared), started at 17:34 and ended at 20:26 UTC (2 h 52 min). It carries the RTL of
8243391 and the flow of the first release run (``runs/release.rst``) with three changes,
whose trials are in ``runs/fifth_pass.rst``:

- the stacks from the M2 rails to the M5 straps are two cuts wide (``flow/pdn.tcl``), so
  that they no longer draw a 0.558 um bar of VSS or VDD across M3 at every rail under
  every strap;
- leaf clock buffers more than 15 um from their registers' centre move there after the tree
  is built (``flow/cts.tcl``);
- the last delay buffer of the chain in front of the ungated registers' tree comes off
  (``flow/cts.tcl``).

``signoff run --record`` wrote its figures to ``runs/signoff.csv``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - first release run (4ae8c6f)
     - second release run (d0321e4)
   * - early IR, default activity, VDD / VSS (mV)
     - 31.25 / 33.66
     - 33.99 / 35.14
   * - placement: setup WNS / TNS at SS (ps); cells; SLVT
     - -56.4 / -16,468; 140,911; 3.8%
     - +8.6 / 0; 141,055; 2.9%
   * - tree: leaf buffers moved; delay buffer removed
     - none; none
     - 36; ``delaybuf_19_core_clk`` of a chain of 4
   * - after the tree: setup at SS; hold SS / FF (ps); hold buffers (count, area)
     - -17.3; +25.3 / +6.2; 2,443, 249.3 um2
     - -3.7; +25.4 / +7.9; 2,207, 225.2 um2
   * - hold buffers in the final database (tree and global-route repair)
     - 5,370, 548.0 um2
     - 5,124, 523.0 um2
   * - core_clk insertion (mean) and skew at SS / FF (ps), placement parasitics
     - 296.7, 87.4 / 174.7, 56.2
     - 297.3, 78.1 / 175.3, 49.6
   * - global route: M3 capacity; M3 usage; wire length
     - 607,095; 55.1%; 669,327 um
     - 832,434; 45.0%; 648,642 um
   * - global route after repair: setup at SS; hold SS / FF (ps)
     - -58.1; +48.0 / +19.9
     - -44.6; +42.8 / +21.6
   * - worst clock slew at TT on global routes (``scripts/grt_slew.tcl``)
     - 67.3 ps, 8 pins over 60
     - 41.7 ps, none over 60
   * - detailed route: markers by iteration 0, 1, 2, 3 and at the end; time; peak memory
     - 39,449, 6,923, 6,158, 332; 53 (8 iterations); 3,582 s; 33,314 MB
     - 23,236, 3,023, 2,256, 71; 0 (8 iterations); 3,375 s; 30,069 MB
   * - ECO on the flow's own extraction: setup at SS before / after; hold FF after
     - -28.0 / +10.8; +13.6
     - -12.2 / +10.4; +13.5
   * - Vt swaps by round
     - 6,217, 192, 0
     - 985, 0

The router's last iteration was its stubborn-tile iteration, the 7th, which with six markers
left cleared them without the memory growth of the third pass (peak 30.1 GB over the whole
route).

Worst five setup paths at SS after the ECO (``6_eco_setup_round2.rpt``, slack in ps)::

    10.41 u_lanes.lane_slice[2].member[4]  -> lane_slice[2].u_tree.level_node[3].live.add.u_add.b[31]
    10.59 u_lanes.lane_slice[1].member[2]  -> lane_slice[1].u_tree.level_node[2].live.add.u_add.b[6]
    10.61 u_lanes.lane_slice[0].u_tree.addend[250] -> lane_slice[5].u_tree.level_node[3].live.add.u_add.b[15]
    10.63 u_lanes.lane_slice[2].member[1]  -> lane_slice[2].u_tree.level_node[2].live.value[28]
    10.94 u_lanes.lane_slice[1].u_tree.level_node[3].live.add.u_add.a[26] -> lane_slice[1].u_tree.level_node[1].live.add.u_add.b[3]

Worst five hold paths at FF after the ECO (``6_eco_hold_round2.rpt``, slack in ps)::

    13.53 u_lanes.lane_slice[4].u_copy.fetch_update -> lane_slice[4].u_copy.t_bin[2] (SI)
    15.02 u_lanes.lane_slice[4].read_valid          -> lane_slice[4].u_copy.u_regfile.u_macro
    15.25 u_lanes.lane_slice[3].u_copy.partial_bin[7] -> lane_slice[3].u_copy.u_regfile.u_macro
    16.48 u_lanes.lane_slice[4].u_tree.level_node[1].live.value[30] -> lane_slice[4].leader_sum[28]
    17.80 u_lanes.lane_slice[4].u_tree.level_node[1].live.value[25] -> lane_slice[4].leader_sum[27]

Sign-off
--------

``signoff run --record`` of both modes at every corner took 16 minutes::

    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row hge:clocks:slew/*: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/rules/*: nothing fails under the pending row hge:routing:rules/*: remove the row
    OPEN  goals        3 of 4 items passed
            fail bench_min_long_run_increments_per_cycle: 7.058 (at least 8)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hge (not signed off): 25 passed; failed: routing, clocks; open: goals

Both failures are rows of ``signoff/pending`` with nothing left under them: the clock slew
at TT is 40.4 ps (no pin over 60 ps) and the router's checker reports no marker. The rows
were removed (cfe62b3, which differs from d0321e4 in ``signoff/pending``, ``runs/`` and
records only), and ``signoff run`` was run again on the same database from that commit.
It ended **SIGNOFF OPEN** (28 passed; ``record`` 18 of 18 against the figures that the first
run wrote; open: goals alone)::

    OPEN  goals        3 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN hge (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The one open item is the long-run goal, whose row in ``signoff/pending`` gives its figure
and the read-slot bound of the plan.

``make checks`` passed every own check on the release database, in the release run and
again with ``VERSION=1.1`` on the ``hge-1.1`` folder: SLVT 8.3% of cells (12,122
of 146,918), M6 and M7 straps 26.8% and 26.5% of tracks, spacing included (counted in tracks by
the check as it stands; the script of that run printed 19.2% and 21.7% of metal width), no
shapes on M8, M9, V7 or V8, the
manifest, the pin order against the database and the LEF (364 pins, no difference), the
timing models at SS, TT and FF (1,086 arcs each, none beyond tolerance), scan shift through
16 chains, the reset simulation and the floorplan check (12 of 12).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first release run
     - second release run
   * - setup func SS / TT / FF (ps)
     - +10.8 / +230.9 / +327.6
     - +10.4 / +228.4 / +336.0
   * - hold SS / TT / FF, func and shift (ps)
     - +43.3 / +28.2 / +13.6
     - +43.8 / +27.3 / +13.5
   * - clock slew at TT, worst clock pin (ps)
     - 62.6 (8 pins over 60)
     - 40.4 (none over)
   * - core_clk latency / register arrival spread / port skew at SS (ps)
     - 279.9 / 88.5 / 54.0
     - 279.2 / 64.2 / 29.0
   * - register arrival spread at FF (ps)
     - 58.2
     - 40.0
   * - slew and capacitance violators; ports without a buffer
     - 0; 0
     - 0; 0
   * - router markers
     - 53 (50 judged)
     - 0
   * - synthesized cells; placed cells; cell area; utilization
     - 116,529; 147,057; 14,835.7 um2; 66.1%
     - 116,529; 146,918; 14,825.2 um2; 66.1%
   * - wire length
     - 483,790 um
     - 468,363 um
   * - power; IR drop at TT (VSS / VDD)
     - 48.49 mW; 12.3 mV (1.76%) / 11.8 mV
     - 48.10 mW; 12.8 mV (1.83%) / 11.9 mV (1.70%)
   * - bench: flush cycles counted / longest; long-run rate
     - 274 / 519; 7.058
     - 274 / 519; 7.058
   * - coverage; mutants
     - 99.6% lines, 99.1% branches; 29 of 30
     - 99.6% lines, 99.1% branches; 29 of 30

The register arrival spread is the latest less the earliest clock arrival of the 3,998
register clock pins in sign-off's timing (``sink`` lines of ``timing/func/*/sta.tsv``).

The hand-off folder was written again from the same database as ``hge-1.1`` by ``make views
VERSION=1.1`` at cfe62b3; ``runs/hge-1.1.manifest.sha256`` is its manifest. ``runs/final.png``
and ``runs/congestion.png`` were drawn from this run's database by ``make picture``.

Not run: ``signoff run --release``, the IR drop at SS of this database, and chip-level
timing with the views.
