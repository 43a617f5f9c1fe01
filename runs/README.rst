Runs
====

One row for each run that decided something. Timing is setup at SS with 40 ps uncertainty
and 5% OCV (ideal clocks before the tree). Hold is at SS and FF. Area is the cell area
without macros. Each run has its record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells / area (um2)
     - record
   * - sizing, LANES 6, 8, 10
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 77,776 / 7,872; 127,562 / 12,783; 189,963 / 18,995
     - ``synth_lanes.rst``
   * - early IR, trial netlist
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 127,562 / 12,783
     - ``floorplan_pdn.rst``
   * - trial netlist, first repair
     - placement
     - -31.1
     - -5,276
     - 
     - 
     - 
     - 153,486
     - ``place_trial.rst``
   * - trial netlist, repair of every endpoint
     - placement
     - +9.7
     - 0
     - 
     - none at a trial global route
     - 
     - 153,630 / 18,286 with buffers
     - ``place_trial.rst``
   * - trial netlist, clock tree
     - clock tree
     - -23.4
     - -1,513
     - +20.0 SS, +9.5 FF
     - 
     - 
     - 161,293
     - ``cts_trial.rst``
   * - full RTL
     - placement
     - -61.9
     - -19,073
     - 
     - 
     - 
     - 141,725 (synthesis 117,217 / 11,921)
     - ``place.rst``
   * - full RTL, clock tree
     - clock tree
     - -15.2
     - -899
     - +23.2 SS, +9.3 FF
     - 
     - 
     - 149,568
     - ``cts.rst``
   * - full RTL, global route
     - global route
     - -53.8
     - -36,103
     - +20.3 SS, +10.0 FF
     - none (26.3% usage)
     - 
     - 
     - ``route.rst``
   * - full RTL, detailed route with ten threads
     - stopped by the kernel (43.5 GB) in iteration 9
     - 
     - 
     - 
     - 
     - 39 after iteration 8
     - 
     - ``route.rst``
   * - full RTL, routed, full sign-off run
     - GDS, full ``signoff run``
     - -26.0
     - -1,203
     - +11.0 SS, +4.1 FF
     - 
     - 29 (router's checker), 0 judged by the DRC deck
     - 145,083 / 14,640
     - ``signoff.rst``
   * - full RTL, ``make signoff THREADS=8`` from a clean checkout of cea9c05
     - detailed route done (39 markers, as in the first pass); stopped in the stage's reports
     -
     -
     -
     - none
     - 39
     -
     - ``second_pass.rst``
   * - second pass, placement (scan_en tree, input buffers)
     - placement
     - +3.8
     - 0
     -
     -
     -
     - 142,151
     - ``second_pass.rst``
   * - second pass, clock tree
     - clock tree
     - +0.1
     - 0
     - +24.4 SS, +9.5 FF
     -
     -
     - 149,778
     - ``second_pass.rst``
   * - second pass, global route
     - global route
     - -47.2
     - -28,656
     - +27.9 SS, +8.1 FF
     - none (26.3% usage)
     -
     -
     - ``second_pass.rst``
   * - second pass, detailed route with ten threads (peak 46.6 GB)
     - detailed route
     - -10.3 (own extraction)
     - -112
     - +21.3 SS, +0.1 FF
     -
     - 7
     -
     - ``second_pass.rst``
   * - second pass, ECO, four rounds, 2,494 Vt swaps
     - ECO
     - +10.2 (own extraction)
     - 0
     - +21.3 SS, +0.1 FF
     -
     - 7
     -
     - ``eco.rst``, ``second_pass.rst``
   * - second pass, routed, full sign-off run
     - GDS, full ``signoff run``
     - +10.2
     - 0
     - +25.1 SS, +0.07 FF
     -
     - 7 (router's checker), 0 judged by the DRC deck
     - 145,487 / 14,703
     - ``signoff.rst``
   * - release run, ``make signoff`` from a clean checkout of 886b24a, 8 threads
     - GDS, full ``signoff run``, ``make checks``
     - +10.2
     - 0
     - +25.1 SS, +0.07 FF
     - 0
     - 7 (router's checker), 0 judged by the DRC deck
     - 145,487 / 14,703
     - ``signoff.rst``
   * - third pass, output buffers, trunk registers, macro branches, 20 ps hold at global route
     - global route
     - -49.6 (global-route estimate)
     - -27,606
     - +41.7 SS, +18.4 FF
     - 0
     -
     - 149,741 cells after the tree
     - ``third_pass.rst``
   * - third pass, detailed route, ECO and GDS (no sign-off run)
     - GDS
     - +10.1 (own extraction, after the ECO)
     - 0
     - +41.4 SS, +7.6 FF
     - 0
     - 12 (router's checker)
     -
     - ``third_pass.rst``
   * - third pass, full ``signoff run``
     - sign-off
     - +10.1
     - 0
     - +41.4 SS, +7.6 FF
     - 0
     - 8 (router's checker), 0 judged by the DRC deck
     - 147,530 / 14,910
     - ``third_pass.rst``
   * - fourth pass to global route (scan_en tree, hold 25 ps, clock slew 40 ps), third-pass netlist
     - global route
     - -47.1 (global-route estimate)
     -
     - +46.1 SS, +18.0 FF
     - 0
     -
     - 149,878 cells after the tree
     - ``fourth_pass.rst``
   * - release run, clean checkout of 4ae8c6f, RTL 8243391
     - GDS, full ``signoff run``, ``make checks``
     - +10.8
     - 0
     - +43.3 SS, +13.6 FF
     - 0
     - 53 (router's checker), 50 judged by sign-off, 0 by the DRC deck
     - 147,057 / 14,836
     - ``release.rst``
   * - fifth pass: trials on the release run's databases (clock driver Vt, tree moves, via stacks, marker reroute)
     - clock tree; power grid; one-off sessions on the routed database
     - -15.3 after the tree
     -
     - +18.0 SS, +6.2 FF after the tree
     -
     - 923 then 511 in the reroute trial, stopped
     - 148,496 cells after the tree
     - ``fifth_pass.rst``
   * - second release run, clean checkout of d0321e4, RTL 8243391
     - GDS, full ``signoff run``, ``make checks``
     - +10.4
     - 0
     - +43.8 SS, +13.5 FF
     - 0
     - 0
     - 146,918 / 14,825
     - ``release2.rst``
   * - area trials M1 to M4, single-cycle trees, fractional mapping (own outlines)
     - placement
     - -133.4 to -370.9
     - -95,859 to -300,620
     -
     -
     -
     - 102,913 to 116,703 / 8,098 to 9,650 synthesized
     - ``area_trials.rst``
   * - area trial P2, two-cycle trees, ``map -D 2400``
     - placement
     - -219.1
     - -116,933
     -
     -
     -
     - 103,079 / 9,239 synthesized; 114,318 placed
     - ``area_trials.rst``
   * - release 2.0 run, clean clone of d3dba7e (trial P3) to global route, 1e2f587 on
     - sign-off
     - +10.9 (-66.4 on global routes after repair)
     - 0
     - +45.3 SS, +26.4 TT, +16.0 FF
     - none
     - SIGNOFF OPEN (goals: long-run rate)
     - 123,218 placed / 11,745 routed cell area
     - ``release3.rst``
   * - ECO routing trials on release 2.0's database, spares alone
     - detailed route, stopped
     - 
     - 
     - 
     - none
     - DRT-1231 at 30% of iteration 0, twice
     - 1,512 cells added
     - ``release4.rst``
   * - release 2.1 run, ECO on release 2.0's routed database (42de286 to 5da0744)
     - sign-off
     - +10.7
     - 0
     - +41.4 SS, +23.9 TT, +14.0 FF
     - none
     - SIGNOFF OPEN (goals: long-run rate)
     - 124,806 placed / 11,876 routed cell area
     - ``release4.rst``
   * - release 2.2 ECO run, metal only, on release 2.1's final database (19b6b73 to eb1b66e)
     - sign-off
     - +10.5
     - 0
     - +41.7 SS, +24.2 TT, +14.2 FF
     - none
     - SIGNOFF OPEN (goals: long-run rate), 29 passed
     - 124,806 placed, 0 added / 11,876 routed cell area
     - ``release5.rst``
   * - release run of releases 2.0 to 2.2 from an empty build folder (e52a9a2 on), part 1
     - stopped in detailed route (memory); folder lost with its machine
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release5.rst``
   * - release run of releases 2.0 to 2.2, second start from an empty build folder (6a7bc3a), parts A to C
     - release 2.0 to sign-off
     - +10.9
     - 0
     - +45.3 SS, +26.4 TT, +16.0 FF
     - none
     - ``hge``: SIGNOFF OPEN (goals: long-run rate), 27 passed, figures equal to the record
     - 123,218 placed / 11,745.4 um2
     - ``release5.rst``
   * - the same release run, parts D to I: release 2.1's ECO, release 2.2's metal-only ECO
     - both ECOs to sign-off and own checks
     - +10.7 (2.1), +10.5 (2.2)
     - 0
     - 2.1: +41.4 SS, +23.9 TT, +14.0 FF; 2.2: +41.7 SS, +24.2 TT, +14.2 FF
     - none
     - ``hge_eco``: SIGNOFF OPEN (goals: long-run rate), 28 passed; ``hge_metal``: SIGNOFF OPEN (goals: long-run rate), 29 passed; figures equal to the record
     - 124,806 placed / 11,876.0 um2 (2.2)
     - ``release5.rst``
   * - ``hge_dual`` first synthesis (3779b34) and synthesis at RTL freeze (f5a51df)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 128,177 / 11,192.5; 127,964 / 11,176.3
     - ``hge_dual_synth.rst``
   * - ``hge_dual`` bench, mutants, coverage and trace runs (f5a51df)
     - RTL bench: 12 of 12 runs, long run 8.000, flush 328 and at most 552 cycles, mutants 30 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - ``hge_dual_bench.rst``
   * - ``hge_dual`` floorplan, grid and placement, four runs; the last on the frozen RTL (f5a51df)
     - placement (repair, ideal clocks)
     - -178.7 before repair, +10.1 after (run 1: +6.9, run 2: +1.6)
     - 0
     - 
     - 
     - 
     - 141,615 placed; SLVT 2.2%; early drop 27.68 mV at TT against 21.0 (open)
     - ``hge_dual_place.rst``
   * - ``hge_dual`` first clock tree and global route (f5a51df), release 2.0's stages
     - global route with repair
     - tree: -2.5; global route: -139.9 before repair, -82.1 after
     - tree: -16.9; global route: -44,834
     - tree: +12.6 SS, -1.5 FF; global route: +40.9 SS, +12.3 FF
     - none (M2 41.3%, M3 43.9%)
     - 
     - 151,120 after the tree; SLVT 2.8%; core_clk skew 145.1 ps at SS
     - ``hge_dual_cts.rst``
   * - ``hge_dual`` first detailed route, ECO and marker repair (1b1a1ba, 3b76ebc)
     - detailed route, ECO, marker repair
     - routed -35.0, +7.0 after 1,619 Vt swaps (flow's extraction)
     - -914.4 routed, 0 after
     - +40.8 SS, +12.6 FF
     - 
     - 3 markers after the route, 2 after the second repair trial, 0 after the third (a744cea)
     - 153,266 placed; SLVT 6.6%; 4,922 s and 3,475 s of detailed routing, 32.4 GB
     - ``hge_dual_route.rst``
   * - ``hge_dual`` first full sign-off (3b76ebc), not the release run
     - sign-off
     - +6.1 SS, +225.1 TT, +332.6 FF
     - 0
     - +40.8 SS, +23.8 TT, +12.6 FF
     - 
     - 2 router markers; DRC and LVS pass
     - 122,743 logic cells, 14,288.7 um2; SIGNOFF FAIL, 27 passed (routing, record)
     - ``hge_dual_signoff.rst``
   * - ``hge_dual`` power activity and grid trials (one-off grids on the release run's floorplan)
     - power grid
     - 
     - 
     - 
     - 
     - 
     - SS drop at 22.6 mW of cells 19.02 mV on release 2.0's grid, 16.81 mV with M5 0.792 um and M7 0.600 um
     - ``hge_dual_grid.rst``
   * - ``hge_dual`` release 3.0 run, part 1 (44a9f59), synthesis to global route on the new grid
     - global route with repair
     - -80.7 after repair
     - -44,195
     - +32.1 SS, +12.3 FF
     - none
     - 
     - 141,741 placed
     - ``hge_dual_release.rst``
   * - ``hge_dual`` release 3.0 run, part 2 (da71f04), detailed route and ECO; power and drop on the workload alone
     - post-route ECO
     - -23.3 routed, +12.5 after ECO
     - 0 after ECO
     - +30.6 SS, +11.3 FF
     - 
     - 12 markers
     - drop 1.93% TT, 2.30% SS at 74.4 / 71.5 mW
     - ``hge_dual_release.rst``
   * - ``hge_dual`` release 3.0 run, part 3 (1609c3e), marker repair and first sign-off
     - sign-off
     - -19.6 (five paths from ``res_ready``; the ECO's reference read before the parasitics)
     - -65.5
     - +30.6 SS, +17.4 TT, +11.3 FF
     - none
     - 0 markers; SIGNOFF FAIL, 27 passed, slack failed
     - 153,533 placed
     - ``hge_dual_release.rst``
   * - ``hge_dual`` release 3.0 run, part 3 (7783f2a), last ECO and sign-off with ``--record``
     - sign-off and own checks
     - +12.6
     - 0
     - +30.6 SS, +17.4 TT, +11.3 FF
     - none
     - 0 markers; **SIGNOFF PASS**, 28 passed; SS power and drop passed; own checks passed (lane 2's channel open as listed)
     - 153,533 placed / 14,313.2 um2
     - ``hge_dual_release.rst``

The trial netlist carried an earlier version of the adder. Its runs tried the flow's stages.
The release run reproduced the second pass's sign-off figure for figure, and it is the run
whose figures the README gave until the release run of 4ae8c6f. The README reports release 1.1's second release run
(d0321e4) and the release 2.0 run side by side.
