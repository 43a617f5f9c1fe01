Release 2.0 run (d3dba7e to global route, 1e2f587 from detailed route)
=======================================================================

The release 2.0 run is ``make signoff THREADS=8`` in a clean clone at /work/rel4 (build
folder empty, the specification's limits beside it). It carries the two-cycle tree levels
(36c4835), the mapping of trial P3 and the outline derived from it
(``runs/area_trials.rst``). An earlier start from 932cbb0 (``-D 2400``) was stopped in
global placement once its trial, P2, had missed placed setup by 219 ps.

The run went in two parts. The first, of d3dba7e, started at 06:21 UTC and was stopped at
the start of detailed routing at about 09:00. The clone was then brought to 1e2f587 and
``make signoff THREADS=8`` started again in the same build folder at 09:18. The commits
between change no stage input (only the CI placement script, an extra testbench, scripts
run by hand and records), so every content stamp through global routing matched and the
make restarted at detailed routing, as the flow's stamps intend. The manifest of
``hge-2.0`` names 1e2f587 with no modified file. The run ended at about 12:30:
**SIGNOFF OPEN** with 27 checks passed and only ``goals`` open, on the long-run rate, the
same single miss as release 1.1; every own check of ``make checks`` passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (second release run)
     - release 2.0 run
   * - synthesis: cells; cell area; flops
     - 116,529; 11,842.6 um2; 4,025
     - 105,196; 9,365.2 um2; 7,176
   * - floorplan: die; starting utilization
     - 152.442 x 182.520 um; 55.94%
     - 140.076 x 167.670 um; 56.24%
   * - early IR, default activity, VDD / VSS (mV, limit 21.0)
     - 33.99 / 35.14
     - 22.50 / 19.55
   * - placement: setup WNS before / after repair (ps); TNS; cells; SLVT
     - not recorded / +8.6; 0; 141,055; 2.9%
     - -141.2 / +9.6; 0; 113,355; 1.1%
   * - placement: X loop, T path, compare slack (ps)
     - not recorded
     - +9.6 (from ``t_newest``), +777.8, +736.4
   * - after the tree: setup at SS; hold SS / FF (ps); hold buffers
     - -3.7; +25.4 / +7.9; 2,207
     - -1.4; -12.8 / -17.6; 3,046
   * - core_clk insertion (mean) and skew at SS / FF (ps), placement parasitics
     - 297.3, 78.1 / 175.3, 49.6
     - 294.5, 84.0 / 172.2, 49.7
   * - global route: overflow; M2 and M3 usage
     - none; M3 45.0%
     - none; 42.3% and 46.3%
   * - global route: setup at SS before / after repair (ps)
     - not recorded / -44.6
     - -202.5 / -66.4 (TNS -28,557.5 ps; RSZ-0062)
   * - global route after repair: hold SS / FF (ps)
     - +42.8 / +21.6
     - +48.2 / +14.5
   * - detailed route: markers by iteration 0 to 7; time; peak memory
     - 23,236, 3,023, 2,256, 71, ..., 0; 3,375 s; 30,069 MB
     - 31,970, 5,952, 5,032, 227, 8, 1, 1, 0; 7,853 s; 25,952 MB
   * - routed setup at SS before the ECO / after (ps, flow's own extraction); hold FF after
     - -12.2 / +10.4; +13.5
     - -9.3 / +10.9 (TNS -40.3 ps, 10 endpoints failing before); +16.0
   * - Vt swaps (LVT to SLVT) by round
     - 985, 0
     - 756, 0


The hold left after the tree (-17.6 ps at FF) is on scan-in pins of location-stitched chains
(``u_lanes.u_conflict.p1_addend[142]/SI``), which the tree's repair could not buffer within
its 40 ps setup guard. The global-route stage then found 6,844 endpoints under its 25 ps
hold margin, about twice as many as release 1.1, because the tree stages add about 3,150
short register-to-register and scan paths. Its hold repair took about 70 minutes and left
+48.2 ps at SS and +14.5 ps at FF, over the 10 ps that the block keeps.

Setup on global routes fell from -1.4 ps after the
tree to -202.5 ps with the routed-wire estimates, at tree paths such as
``lane_slice[5].u_tree.level_node[3].live.value_q`` and the middle registers, and the
setup repair left -63.9 ps with 3,547 cells swapped to SLVT, -66.4 ps after the hold
repair. Release 1.1 reached +10.4 ps at sign-off from -44.6 ps at this stage through the
post-route Vt swaps. Detailed routing gave 57 ps back (-9.3 ps routed, on the flow's extraction), and one round of 756 Vt swaps reached +10.9 ps.

Sign-off
--------

``signoff run signoff/hge.toml -j 8 --record`` on the release database (logs in the build
folder's ``signoff/hge``; figures in ``runs/signoff.csv``, written by that command):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 (second release run)
     - release 2.0
   * - setup func SS / TT / FF (ps)
     - +10.4 / +228.4 / +336.0
     - +10.9 / +247.2 / +346.0
   * - hold SS / TT / FF, func and shift (ps)
     - +43.8 / +27.3 / +13.5
     - +45.3 / +26.4 / +16.0
   * - clock slew at TT, worst clock pin (ps, at most 60)
     - 40.4
     - 53.6
   * - core_clk latency / register arrival spread / port skew at SS (ps)
     - 279.2 / 64.2 / 29.0
     - 276.5 / 82.7 / 35.6
   * - slew, capacitance, port buffers
     - no violator
     - no violator (worst slew 284.7 of 320 ps, load 16.1 of 23.0 fF)
   * - cells placed; cell area; utilization
     - 146,918; 14,825.2 um2
     - 123,218; 11,745.4 um2 (-20.8%); 64.9%
   * - die; core
     - 27,823.7 um2; 27,104.9 um2
     - 23,486.5 um2 (-15.6%); 22,826.5 um2
   * - wire length; router markers; DRC
     - 468,363 um; 0; 0
     - 417,560 um (M2 100,296, M3 190,978); 0; 0 (deck on 51 of 255 windows)
   * - timed endpoints
     - 18,830
     - 31,482
   * - power at TT on the workload (cells / macros)
     - 48.10 mW
     - 50.01 mW (21.97 / 28.04; clock 5.67, leakage 0.13)
   * - static IR drop at TT (limit 3%)
     - 12.8 mV, 1.83%
     - 13.53 mV, 1.93%
   * - bench, gatesim; equivalence, RTL match, crossings, LVS
     - 16 of 16, 24 of 24; passed
     - 16 of 16, 24 of 24; passed
   * - mutants (all, the design's bench alone); control
     - 29 of 30; 100%
     - 29 of 30 (93.3% alone, 28 of 30); 20 of 20
   * - lines, branches
     - 99.6%, 99.1%
     - 99.6%, 99.2%

Power rises by 1.9 mW with the 3,150 flops of the tree stages (DR-26 in the review table),
although the cell area falls by a fifth: the clock alone draws 5.67 mW.

Own checks (``make checks`` on the same database and folder ``hge-2.0``): SLVT 4.8% of
cells (5,909 of 123,218, limit 32%); M6 and M7 straps 26.8% and 27.0% of tracks,
spacing included, limit 30% (counted in tracks by the check as it stands; the script of that
run printed 19.2% and 22.1% of metal width);
no shapes on M8, M9, V7, V8; pin order 364 pins, no difference in database or LEF; timing
models at SS, TT and FF, 1,086 arcs each, none beyond tolerance; scan shift through 16
chains (one of 471 and 14 of 477 flops on ``clk``, one of 27 on ``pclk``); four-state reset
simulation, 18 of 18; floorplan targets 12 of 12.

Worst five setup paths at SS after the ECO, ``core_clk`` (``6_eco_setup_round2.rpt``, ps)::

    10.95 lane_slice[4].u_copy.t_newest -> lane_slice[4].u_copy.partial[27]
    11.37 lane_slice[5].u_copy.t_newest -> lane_slice[4].partial_in[23]
    11.40 lane_slice[6].u_copy.t_newest -> lane_slice[5].partial_in[14]
    11.54 lane_slice[0].u_tree.level_node[7].live.add.u_add.held_int_sum[19]
          -> lane_slice[0].u_tree.level_node[3].live.add.u_add.b[30]
    11.93 lane_slice[6].u_copy.t_newest -> lane_slice[5].partial_in[20]

Worst five hold paths at FF after the ECO, ``core_clk`` (``6_eco_hold_round2.rpt``, ps)::

    15.97 lane_slice[0].u_tree.level_node[3].live.add.u_add.b[29] -> ...b[30] (scan in)
    16.54 lane_slice[1].u_copy.partial[21] -> lane_slice[1].u_copy.u_regfile.u_macro
    16.55 lane_slice[1].u_copy.partial[21] -> lane_slice[1].u_copy.u_regfile.u_macro
    16.94 lane_slice[0].u_copy.update_bin[0] -> lane_slice[0].u_copy.u_regfile.u_macro
    17.14 lane_slice[2].u_copy.partial[10] -> lane_slice[2].u_copy.u_regfile.u_macro

The copy update loop is the worst setup path again, as in 1.1; the tree paths that limited
global routing closed.

Timing of the run: synthesis to global route about 2 h 32 min (first part); detailed route
2 h 11 min, the ECO 5 min, GDS 5 min, views 11 min, sign-off 30 min and the own checks
about 8 min (second part). Detailed routing took 2.3 times release 1.1's, on 31,970
first-pass markers against 23,236 in a die 15.6% smaller.

IR drop at placement
--------------------

``scripts/ir_centre.tcl`` on the placed database (4_place.odb), at TT with the timer's
default activity (82.4 mW of cells, about four times the workload's) and 28 mW of macros:

.. code-block:: text

   VDD worst 31.99 mV (4.57%), at the centre (70.0, 83.8 um) 25.66 mV
   VSS worst 28.20 mV (4.03%), at the centre (70.0, 83.8 um) 20.36 mV

At the workload's cell power (about 20 mW in release 1.1) the drop scales to roughly a
third of these figures. The centre of the array is 80% of the worst drop on VDD.


IR drop at TT and SS, routed
----------------------------

.. list-table::
   :header-rows: 1

   * - corner, supply, 3% limit
     - power (cells / macros)
     - VDD worst drop
     - VSS worst drop
   * - TT, 0.70 V, 21.0 mV
     - 50.01 mW (21.97 / 28.04)
     - 13.53 mV (1.93%)
     - 11.4 mV (1.63%)
   * - SS, 0.63 V, 18.9 mV
     - 46.85 mW (18.81 / 28.04; leakage 1.05)
     - 14.31 mV (2.27%)
     - 12.0 mV (1.90%)

- TT: the sign-off of the release run.
- SS: ``signoff run --only power,ir -j 4 --out`` a folder of its own, from a copy of the
  sign-off configuration that differs only in ``[power] corner = "SS"`` and in absolute
  paths to the release clone's files; sign-off simulated the workload afresh and analysed
  that corner itself. Both checks passed (SIGNOFF PARTIAL, as for any ``--only`` run).
- VSS figures are read from the analysis logs' worst-case voltage (two digits), VDD from
  sign-off's figure. The SS drop leaves 0.73 points of the 3% to the top on VDD.

Not run
-------

- A bench on the routed netlist (sign-off's gatesim runs the synthesized netlist, 24 of 24).
- Flat timing of 16 instances at a top.
