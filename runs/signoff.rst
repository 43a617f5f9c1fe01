Sign-off runs of hge
====================

Release run from a clean checkout
---------------------------------

``make signoff THREADS=8`` in a fresh clone of 886b24a, with ``build`` linked to an empty
folder: the whole flow from kit derivation and synthesis to GDS and hand-off views, then
``signoff run signoff/hge.toml -j 8`` and ``make checks``. Started 03:12 and ended 06:13 UTC
on 2026-12-23 (3 h 01 min). Verdict::

    SIGNOFF OPEN hge (not signed off): 24 passed; open: routing, clocks, electrical, goals;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` passed 18 of 18: every figure equals the second sign-off's row in
``signoff.csv``. The routed netlist (``views/hge.v``) and the synthesized netlist are
byte-identical to those of the second pass's build; the GDS differs in its bytes. ``lock``
was not applicable because the clone stood where the specification's limit folder is not
beside it; in the project's own work tree the same configuration was compared with the
lock and passed (second sign-off below). Every miss is the second sign-off's, and each has
its row in ``signoff/pending``. ``make checks`` passed: SLVT, straps, no upper-layer
shapes, scan shift through all 16 chains, the reset simulation 18 of 18, and the floorplan
targets 10 of 10.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - note
   * - synthesis, floorplan, power grid
     - 03:18
     - 117,217 synthesized cells
   * - placement
     - 03:46
     - setup +3.8 ps at SS (ideal clocks), 142,151 cells
   * - clock tree
     - 03:58
     - 606 tree buffers, 2,294 hold buffers; setup +0.1 ps, hold +24.4 / +9.5 ps
   * - global route
     - 04:11
     - no overflow
   * - detailed route
     - 05:31
     - 4,732 s, 7 markers, peak memory 46,268 MB at 8 threads
   * - ECO, fill and GDS
     - 05:41
     - ECO -10.3 to +10.2 ps at SS in three rounds of swaps
   * - hand-off views
     - 05:45
     - LEF, netlist, SPEF, SDC, Liberty for SS and FF, each corner in a session of its own
   * - ``signoff run``
     - 06:06
     - 1,278 s for the slowest check (routing)
   * - ``make checks``
     - 06:13
     -

Detailed routing's guided-tile iterations took the memory to 46.3 GB of the machine's 48.3 GB
at 8 threads, not the 33 GB of its first iterations: nothing else may run beside it.

Second full sign-off
--------------------

``signoff run signoff/hge.toml -j 8 --record`` on the second pass's database
(``runs/second_pass.rst``: ``build/n/7_final.odb`` and ``7_final.gds``, linked as
``build/hge``), with the RTL of 0e5a814, the flow of 9c21f89 and the bench of d56f7b0.
Verdict::

    SIGNOFF OPEN hge (not signed off): 24 passed; open: routing, clocks, electrical, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on the same database ended SIGNOFF FAIL only because the pending row for setup
at SS no longer had a miss under it ("remove the row"); the row was removed and the run
repeated, with the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 152.442 x 182.520 um (27,823.7 um2), 150.282 x 180.360 um (27,104.9 um2)
   * - placed cells, cell area, macro area
     - 145,487, 14,703.2 um2, 2,949.4 um2
   * - utilization (cells, taps and macros over the core)
     - 65.6%
   * - setup slack, func, SS / TT / FF
     - +10.2 / +269.2 / +359.8 ps
   * - hold slack, func, SS / TT / FF
     - +25.1 / +13.2 / +0.07 ps
   * - setup / hold slack, shift, worst corner
     - +942.2 / +0.07 ps
   * - core_clk latency at SS, skew, port skew
     - 281.6 ps, 83.9 ps, 41.6 ps (limit 62.5 ps)
   * - clock slew, worst pin at TT
     - 74.3 ps on five pins (limit 60 ps)
   * - power on the workload, of which macros
     - 48.16 mW, 28.04 mW (estimate: typical-only macro views)
   * - static IR drop
     - 12.3 mV, 1.76% (limit 3%)
   * - wire length, vias
     - 482,815 um, 1,242,965
   * - DRC (KLayout deck, 61 of 304 windows)
     - 0 judged markers; 191,815 markers in 15 rules that stock blocks also break
   * - router's checker
     - 7 markers on M3

Misses, each in ``signoff/pending``:

- **Clock slew** of 74.3 ps at TT on five clock pins of lane 0's copy
  (``u_lanes.lane_slice[0].u_copy.fetch_update`` and neighbours). Read after this run: they
  are on the level-2 trunk net ``clknet_2_2_0_clk_regs``, which also drives ten leaf buffers
  and three macro clock buffers over 78 x 76 um, not on a leaf net.
- **Slew** of 336 ps (limit 320 ps) at SS in both modes on ``hold61836``, an HB4xp67 hold
  buffer that drives two write-data pins of lane 5's copy macro.
- **Port buffers**: 22 outputs (``apb_prdata``, ``apb_pslverr`` and others) are driven by
  logic directly. Every input now has a buffer.
- **Routing markers**: 7 metal spacing markers on M3 between VSS and nets of scan_en's tree
  driven by BUFx24 cells.
- The long-run rate goal, 7.054 against 8, as before.

Hold at FF passes by 0.07 ps, on ``u_lanes.lane_slice[4].u_tree.in_bin[6]`` to
``stage[1].track.bin_q[6]``; it is listed in the README as a weakness.

The own checks (``make checks BUILD=build/n``) passed: SLVT 9.6% (14,027 of 145,487 cells),
M6 and M7 straps 26.8% and 26.5% of tracks, spacing included (counted in tracks by the check as
it stands; the script of that run printed 19.2% and 21.7% of metal width), no shape on M8, M9,
V7 or V8 in the GDS, scan shift through
all 16 chains of the routed netlist, the four-state reset simulation 18 of 18, and the
floorplan targets 10 of 10.

First full sign-off of hge
--------------------------

``signoff run signoff/hge.toml -j 6 --record`` on the routed database of ``route.rst``
(``build/hge/7_final.odb`` and ``7_final.gds``), with the RTL of 0e5a814, the flow of 330d2da
and the bench of d56f7b0. Verdict::

    SIGNOFF FAIL hge (not signed off): 22 passed; failed: routing, ir, slack, clocks,
    electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``ir`` failure was only the stale pending row ``hge:ir`` (the drop passes), which was
removed after this run. Every other failure has a row in ``signoff/pending``.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 152.442 x 182.520 um (27,823.7 um2), 150.282 x 180.360 um (27,104.9 um2)
   * - placed cells, cell area, macro area
     - 145,083, 14,640.4 um2, 2,949.4 um2
   * - utilization (cells, taps and macros over the core)
     - 65.4%
   * - setup slack, func, SS / TT / FF
     - -26.0 / +213.3 / +318.8 ps
   * - hold slack, func, SS / TT / FF
     - +11.0 / +7.2 / +4.1 ps
   * - setup / hold slack, shift, worst corner
     - +926.8 / +4.1 ps
   * - core_clk latency at SS, skew, port skew
     - 281.9 ps, 83.6 ps, 43.6 ps (limit 62.5 ps)
   * - clock slew, worst pin at TT
     - 75.8 ps (limit 60 ps)
   * - power on the workload, of which macros
     - 48.07 mW, 28.04 mW (estimate: typical-only macro views)
   * - static IR drop
     - 12.28 mV, 1.75% (limit 3%)
   * - wire length, vias
     - 481,418 um, 1,240,300
   * - DRC (KLayout deck, 61 of 304 windows)
     - 0 judged markers; 191,284 markers in 14 rules that stock blocks also break
   * - router's checker
     - 29 markers on M3

Checks that passed: lock, size, placement, structure, design, crossings, bench, equiv,
coverage, lvs, grid, parasitics, corners, power, rtl, constrained, exceptions, sdc, macros,
gatesim, drc and mutants (29 of 30, one surviving macro write-clock mutant). LVS traces
metal and vias to the cells' pins only, because the kit has no LVS deck, and both macros are
black boxes taken as their LEF pins.

Misses
~~~~~~

- **Setup, func, SS: -26.0 ps**, 229 of 9,341 endpoints, -1.203 ns in all. The worst path
  runs from a leader-sum addend register of the conflict stage into an upper tree adder of
  another lane (``u_lanes.lane_slice[0].u_tree.addend[225]`` to
  ``u_lanes.lane_slice[2].u_tree.level_node[3].live.add.u_add.b[30]``), one full FP32 add in
  the cycle. A hold buffer (``HB4xp67``, 94 ps) sits right after the launching register, and
  the capture register is clocked 40 ps later than the launch by a different gated branch.
  The routed database was not repaired again.
- **scan_en is unbuffered**: it drives 4,084 pins directly, so its slew reads 55 ns in both
  modes, and 27 of the 29 routing markers are scan_en wires against VSS rails on M3. Both
  flow SDCs hold scan_en constant, and repair_design leaves a constant net alone.
- **37 input ports without a buffer** (APB address and write data among them). The flow runs
  no ``buffer_ports``.
- **Clock slew** of 75.8 ps at TT on two registers of lane 0's copy (limit 60 ps).
- **Routing markers**: 29 spacing markers on M3. The detailed router stops after its eighth
  iteration (``route.rst``).
- The long-run rate goal, 7.054 against 8, as before.

Own checks (``make checks``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 9.3% (13,525 of 145,083 cells), limit 32%, passed
   * - strap occupancy
     - M6 26.8%, M7 26.5% of tracks, spacing included, limit 30%, passed
   * - empty upper layers in the GDS
     - no shape on M8, M9, V7 or V8, passed
   * - scan shift on the routed netlist
     - 16 chains, passed
   * - four-state reset simulation on the routed netlist
     - 18 of 18 after a bench fix, passed
   * - floorplan targets
     - 10 of 10, passed

The reset bench first failed on the routed netlist with no samples of ``req_ready`` and
``res_valid``: the process that opened their windows was forked from an automatic task and
never resumed in Icarus. It is now counted in an always block; the routed netlist passes,
and with the core reset synchronizer's D pin cut the check fails 9 items.

Hand-off views (``make views``) were written from the same database: abstract LEF, netlist,
SPEF for each corner, the func SDC, and a Liberty model for each corner from a session with
only that corner loaded. Their own timing read -26.0 ps setup at SS and +4.1 ps hold at FF,
the same as sign-off.
