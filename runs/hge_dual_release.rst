Release 3.0 run (hge_dual)
==========================

The release run of ``hge_dual`` is ``make signoff SIGNOFF_LEVELS=3.0 THREADS=8`` with
``--record`` in a clean clone (``/work/rel30``) whose build folder started empty. Releases
2.0 to 2.2 are not rebuilt in it: no commit of release 3.0 touches their sources, stage
scripts or constraints (``rtl/``, ``flow/``, ``constraints/``, ``eco/``), so their content
stamps stay as their own release runs left them (``runs/release5.rst``). The own-check
scripts that they share with release 3.0 are not stage inputs. The run is carried on in
stage-sized parts in the same folder.

An earlier start at 1b1a1ba built synthesis to global route on release 2.0's grid, byte for
byte equal to the development build of the first full pass. That grid was replaced
(``runs/hge_dual_grid.rst``), so the run began again on a new machine.

Part 1: synthesis to global route
---------------------------------

``make dual-repair THREADS=8`` in a clean clone of 44a9f59 (grid and power workload), pulled
to da71f04 (marker repair routes only when the route left a marker) before that stage was
reached. Synthesis, floorplan, placement and clock tree were first built at b036dd1 from
13:22 on 26 December 2026, and their databases equal the first full pass's byte for byte
(``1_synth.v`` 74156a2d958f, ``2_floorplan.odb`` 7897dba03029, ``4_place.odb``
6bd5f16b1851, ``5_cts.odb`` f9bd3839a13c, first 12 hex digits of the md5 sum). From the
power grid on, the stages ran again at 44a9f59 from 14:15:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - power grid
     - 14:16
     - M5 53.5%, M6 26.6%, M7 29.1% of tracks taken; early drop at TT with the timer's
       default activity 24.48 mV VDD, 24.27 mV VSS (limit 21.0 mV)
   * - placement
     - 14:52
     - setup +8.6 ps at SS, 141,741 cells, 2.4% SLVT
   * - clock tree
     - 15:04
     -
   * - global route
     - 16:27
     - no overflow; M5 20.3% of its capacity (17.3% on release 2.0's grid). Setup -149.2 ps
       before repair, -80.7 ps after (TNS -44,194.6 ps); hold +32.1 ps at SS and +12.3 ps
       at FF after the hold repair, which took about 50 minutes

Part 2: detailed route to sign-off
----------------------------------

The same ``make dual-repair THREADS=8`` went on:

- Detailed route, 16:27 to 18:16: 6,478 s at 8 threads, peak 32.1 GB, guided iterations 0 to
  7. Markers by iteration 46,862, 9,614, 8,157, 478, 45, 23, 12 and 12 (the first full pass:
  37,541 to 3). Wire 527,279 um.
- ECO, 18:16 to 18:26: routed setup -23.3 ps at SS (TNS -366.9 ps), +12.5 ps after 1,282 Vt
  swaps in three rounds (1,248, 34, 0). Hold +30.6 ps at SS and +11.3 ps at FF.
- Marker repair: stopped at once with "marker with no signal net to clear", because three of
  the twelve markers are M3 spacing within one clock net
  (``clknet_0_u_lanes.lane_slice[1].u_tree.stage[2].u_gate.gated_clk``, at 55.13, 117.48 um),
  and the stage reroutes signal nets only.

The twelve markers of the route (``6_route_drc.rpt``)::

    Metal Spacing     M3  3 within the clock net above
    Metal Spacing     M3  2 between VSS and u_lanes.lane_slice[1].u_copy.update_bin[2] (48.44, 166.84)
    Lef58EolKeepOut   M2  3 between _030153_ and u_lanes.lane_slice[1].u_copy.update_bin[3]
    Metal Spacing     M1  1 between _113665_ and _113708_ (10.24, 144.83)
    Short             M2  1 between _081333_ and _082177_ (54.97, 117.52)
    Corner Spacing    M3  1 between _096566_ and _096649_
    Corner Spacing    M1  1 between _042894_ and _081503_

Power and drop on the workload alone
------------------------------------

Sign-off's own power and ir checks, run alone (``--only power,ir``) from a one-off
configuration that differs from ``signoff/hge_dual.toml`` only in its database, on a copy of
the ECO's database whose new cells were joined to VDD and VSS by ``global_connect`` (the
finish stage does this, and the ir check refused the ECO database without it: "the current
of rebuffer40768 ... cannot be counted"):

.. list-table::
   :header-rows: 1

   * - corner
     - power (cells, macros)
     - VDD
     - VSS
     - limit
   * - TT, 0.70 V
     - 74.38 mW (22.32, 52.07)
     - 13.5 mV (1.93%)
     - 13.2 mV (1.88%)
     - 21.0 mV, passed
   * - SS, 0.63 V
     - 71.46 mW (19.40, 52.06)
     - 14.5 mV (2.30%)
     - 14.1 mV (2.25%)
     - 18.9 mV, passed

The workload ran 6,970.6 ns. The cells draw 2.3 times their power of the first pass's
combined entry (9.54 mW at TT) and less than the 22.6 mW at SS that the placed database's
pin activity gave, so the early analysis behind the grid was on the safe side. These were
measured on the ECO database before the repair; the sign-off of part 3 measured the same
figures on the finished database.

Part 3: marker repair to sign-off
---------------------------------

The repair stage now reads the report's net names with their escapes (a list parse had
dropped them, so no bracketed name was found) and clears a clock net whose marker holds no
signal net (ccfce3c). In the same folder:

- Repair, started at 18:54 on 26 December: parted four abutted pairs and cleared the clock
  net, 24 signal nets and the scan-enable net of ``dual/flow/reroute.txt``; the route was
  stopped with the working stretch.
- Repair, 19:11 to 20:07 (same stamps): markers 785 and 715 after iterations 0 and 1, then
  DRT-1231 in iteration 2 on a scan input that the stage had not touched
  (``u_lanes.lane_slice[3].u_copy.merge_operand[21]$_DFF_P_/SI``). 1609c3e puts that pin in
  ``reroute.txt``.
- Repair, 20:07 to 21:02 at 1609c3e: five cells moved a site (``_219532_``; ``_226629_``
  and ``_193783_``; ``hold36981``; ``_238379_``), 27 nets routed again, 3,268 s of detailed
  route at 8 threads, peak 32.5 GB. Markers after iterations 0 to 5: 785, 715, 704, 11, 1,
  0. **No marker** (``6_repair.rpt``).
- ``make signoff SIGNOFF_LEVELS=3.0 THREADS=8`` at 1609c3e, 21:18 to 21:53: fill (116,065
  cells) and GDS, the views (21:19 to 21:25), and sign-off with ``--record``:
  **SIGNOFF FAIL**, 27 passed, ``slack`` failed. Setup in ``func`` at SS -19.62 ps on five
  paths from ``res_ready`` into ``u_readout.read_bank`` and ``read_address[2,3,4,7]``, -65.5
  ps in all. Every other check passed, routing with 0 markers. The run was stopped during
  the SS power run, since its database was to be replaced.

Cause of the setup miss. The ECO had read these paths at +14.6 ps. The port budgets count
from the mean clock arrival at the registers, which the constraints measure when they are
read (``at_mean_arrival`` in sign-off's ``sdc.tcl``). ``flow/eco.tcl`` reads them before it
reads the extracted parasitics, so the reference register is chosen and timed on wires
without their routed delay: ``u_lanes.lane_slice[5].u_tree.level_node[7].live.add.u_add.held_fraction[10]``
at 283.6 ps at SS, where sign-off's effective constraints name
``u_lanes.lane_slice[4].u_copy.fetch_bin[5]`` at 317.8 ps. The data path was equal to the
picosecond in both. In OpenROAD on the final database with sign-off's SS parasitics, the
constraints read before the parasitics gave +14.62 ps on ``read_bank``, and read after them
-19.62 ps, sign-off's figure (probe sessions outside the flow, one corner and two).

7783f2a adds ``dual/flow/eco.tcl`` (release 2.0's round of Vt swaps with the constraints read
after the parasitics) as a last ECO stage on the repaired database, whose wires are final,
and the finish stage reads its database. Release 2.0's ``flow/eco.tcl`` and the ECO before
the repair stay as built, so the stamps of the earlier stages hold.

- Last ECO, 22:00 to 22:04: round 1 setup -19.4 ps at SS (TNS -64.6 ps, 5 endpoints), 26 Vt
  swaps on the ``res_ready`` paths, none held for hold; round 2 +12.6 ps at SS, +338.4 ps
  at FF, hold +30.6 ps at SS and +11.3 ps at FF, no swap left (``6_last_eco.rpt``).
- ``make signoff SIGNOFF_LEVELS=3.0 THREADS=8`` at 7783f2a: fill and GDS 22:07, views
  22:07 to 22:17, sign-off with ``--record`` 22:18 to 22:48 (1,720 s), SS power and drop
  (``signoff/hge_dual_ss.toml --only power,ir``) 22:48 to 23:05, then ``dual-checks``.

Verdict
-------

::

    SIGNOFF PASS hge_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

``record`` wrote the 16 figures to ``runs/signoff.csv`` (the ``hge_dual`` rows). The SS
run passed power and ir. The hand-off folder ``release/hge_dual-3.0`` has the manifest
committed as ``runs/hge_dual-3.0.manifest.sha256`` (commit 7783f2a in its header).

Figures
-------

From the sign-off's ``report.json`` and the SS run's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
   * - setup at SS, TT, FF, ``func`` (ps)
     - +12.6, +249.1, +338.4
   * - setup at SS, ``shift`` (ps)
     - +1,001.6
   * - hold at SS, TT, FF, both modes (ps)
     - +30.6, +17.4, +11.3
   * - ``core_clk`` mean arrival at the port registers, SS, TT, FF (ps)
     - 297.0, 220.1, 176.6
   * - ``core_clk`` register arrival spread at SS (ps)
     - 110.1
   * - core port skew at SS, TT, FF (limit 62.5 ps, 304 port registers)
     - 24.3, 17.4, 13.9
   * - ``apb_clk`` mean arrival at SS, TT, FF; port skew at SS (ps)
     - 69.4, 52.2, 42.1; 2.9
   * - clock slew at TT (limit 60 ps)
     - 28.4
   * - slew, capacitance, port buffers
     - no violator; every port buffered
   * - router markers, DRC, LVS
     - 0; drc and lvs passed
   * - power at TT on the workload alone (cells / macros, mW)
     - 74.38 (22.32 / 52.07), 6,970.6 ns of workload
   * - static drop at TT, VDD / VSS (limit 21.0 mV)
     - 13.5 mV (1.93%) / 13.2 mV (1.88%)
   * - power and static drop at SS, VDD / VSS (limit 18.9 mV)
     - 71.46 mW; 14.5 mV (2.30%) / 14.1 mV (2.25%)
   * - cells: synthesized, placed with fill aside
     - 127,964; 153,533
   * - wire
     - 527,313 um, 1,334,715 vias
   * - bench, gatesim, mutants, coverage
     - 16 of 16; 24 of 24; 30 of 30, control 20 of 20; 99.44% lines, 99.15% branches
   * - goals
     - 8 increments a cycle, flush 552 cycles at most, long run 8, die 31,117.7 um2

Own checks (``dual-checks``)
----------------------------

All passed, 23:05 to 23:10, on ``7_final.odb`` and the hand-off folder:

- SLVT share 6.5% of cells (9,910 of 153,533), limit 32%.
- Straps: M6 26.6% (792 of 2,983 tracks), M7 29.1% (724 of 2,485), limit 30%.
- Manifest checked; no shapes on M8, M9, V7 or V8 in the GDS; pin order: 364 signal pins,
  0 differences in the database and the LEF.
- Timing models at SS, TT and FF: 1,144 arcs of 245 inputs and 86 outputs each, 0 beyond
  tolerance, 0 untimed. At SS the uncertainty and derates that the models leave out add
  up to +78.2 ps of setup (``res_ready`` fall) and +38.7 ps of hold (``scan_in[14]`` fall);
  the earliest clock-to-output arrival is up to 254.4 ps before the model (``res_valid``
  fall), 136.3 ps at FF.
- Scan shift: 16 chains, 15 of ``clk`` (534 and 546 flops) and one of ``pclk`` (66 flops),
  SCAN PASS. Four-state reset simulation: RESET PASS, with ``ID`` to ``EPOCH_BEATS`` read
  back after each reset.
- Floorplan: 16 of 16 checks pass or are open as listed. Lane 2's copy logic has its median
  at 95.4 um, east of its channel (78.6 to 93.7 um), open in ``signoff/pending``
  (``floorplan_channels_hge_dual``).
- Spares: 49 clusters, 1,568 cells; farthest row site 17.8 um from a cluster (limit 20 um).

The routed picture ``runs/hge_dual_final.png`` and the congestion map
``runs/hge_dual_congestion.png`` were drawn from this run's ``7_final.odb`` and
``6_1_grt.odb`` by the two commands of ``make dual-picture-routed``, run by hand beside the
make; the worst 2 x 2 gcell tile stands at 97.9% of its tracks. They equal byte for byte
the pictures drawn from the database of the first sign-off of part 3, since Vt swaps
change no shape.

Not run: a bench on the routed netlist, gate-level runs with delays, flat timing of
several instances at a top, and a date-free comparison of GDS and SPEF with another
build.
