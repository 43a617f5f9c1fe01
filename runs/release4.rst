Release 2.1 run: the flush-wait interrupt as an ECO on release 2.0
==================================================================

Release 2.1 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2, set once for every flush that waits
for its result bank, and ``ID`` 0x48474502. It is built as an ECO on release 2.0's routed
and Vt-swapped database (``build/hge/6_eco.odb``), which keeps every placed cell, the clock
tree, the pins and the outline, and adds 42 clusters of spare cells (``eco/README.rst``).

How the run was made
--------------------

The run was made in the build folder of the release 2.0 run, in a clean clone at
/work/rel4. The kit's stamp holds the clone's and the build folder's paths, so only that
clone path and that folder leave release 2.0's content stamps unchanged. An earlier start
in a copy of the folder under another path found the kit stamp changed and began
synthesizing release 2.0 again, and was stopped within a minute.

1. ``make -j 2 signoff THREADS=8`` of 42de286 started at 16:58 UTC. Every stage of release
   2.0 was found up to date. Release 2.0's sign-off ran beside the ECO and ended **SIGNOFF
   OPEN** (27 passed, only ``goals`` open on the long-run rate), every recorded figure
   equal to the release 2.0 run's, so ``runs/signoff.csv`` did not change. The ECO ran from
   the synthesis of the patched RTL through the first detailed route, fill and views. The
   sign-off configuration of release 2.1 was brought to 6b8068c in the clone before its
   sign-off started (frozen exceptions and goals only, no stage input).
2. The routed database had 53 nets without wires (below). The run was stopped in release
   2.1's sign-off at 19:10. The second routing stage was added (655d681), the route
   stage's database and content stamp were renamed by hand to the new stage name
   (``6_4_route.odb``, ``6_4_route.inputs``), and ``make eco-views eco-route`` of 655d681
   continued in the same folder: only the new stage, fill, views and the release folder
   ran again. The manifest of ``hge-2.1`` names 5da0744 with no modified file.
3. ``make checks`` (release 2.0) passed at 19:45. ``make signoff-2.1 THREADS=8`` of 14c75d1
   started at 20:29 and ``make eco-checks`` beside it. Both makes wrote the content stamp
   of release 2.0's detailed route at the same moment, the file came out truncated, and the
   checks' make started release 2.0's detailed route again. It was stopped within eight
   minutes, before it had written anything but its log, and the stamp and the log were
   restored from a copy of the folder taken before the run. ``make eco-checks`` was then run
   again alone. Two makes must not share a build folder.

Routing trials with the spares alone
------------------------------------

Two trials ran ``eco/route.tcl`` on release 2.0's database with the spare clusters alone,
at six threads. The incremental global route took 9 s to open and no time to close.
Detailed routing read every net, took 13 to 17 minutes in pin access and ran its first
iteration over the whole die. Both trials stopped in that iteration:

::

   [ERROR DRT-1231] Pin u_lanes.lane_slice\[0\].u_tree.addend\[148\]$_DFF_P_/SE does not have access point
   Error: route.tcl, 97 DRT-1231

The pin belongs to a flop that the ECO does not touch, and pin access had reported no pin
without an access point (``#stdCellPinNoAp = 0``). The second trial kept two free sites on
either side of every added cell and stopped at the same pin, so the spares' neighbourhood
was not the cause. The net of that pin (``scan_en_net_1_86``, part of the dont_touch
scan-enable tree) now loses its wire before routing (``eco/reroute.txt``), and the stage
reads any further DRT-1231 pin from its log, clears those nets and routes again, at most
three times. The release run needed no second attempt at either detailed route.

The ECO stages
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis of the patched RTL (release 2.0's script)
     - 105,401 cells (2.0: 105,196), 7,182 flops (7,176), 9,389.1 um2 (9,365.2)
   * - cone comparison (``eco/netlist.py``)
     - 6 new and 4,381 structurally different endpoints, of which 4 differ in simulation
       (16,384 vectors). The 4,377 others are proven equal by ABC ``&cec``, and the copied
       cones of the ten changed endpoints by Yosys ``sat`` and ABC
   * - cells added by the change
     - 86: six scan flops, 79 cone gates, the input buffer of ``apb_pwdata[2]``
   * - dead gates removed
     - 10 (old cones of ``irq`` and ``apb_prdata[0]`` to ``[2]``)
   * - spares (``eco/spares.py``)
     - 42 clusters, 1,344 cells and 168 tie cells
   * - legalization
     - no cell of release 2.0 moved, 1,598 cells placed with two free sites each side
   * - hold on the changed nets, placement parasitics at FF
     - no endpoint under 25 ps, so no delay buffer
   * - first detailed route
     - markers by iteration 0 to 5: 2,185, 1,135, 1,110, 111, 7, 0; 5,322 s; 28,826 MB

Nets left open by the first detailed route
------------------------------------------

The first routed database read ``routed no``: 53 signal nets had neither wires nor guides.
They were the nets of the change whose cells ``netlist.py`` had already put on legal sites
(so legalization did not move them), and release 2.0 nets that had lost a pin to the dead
gates. ``netlist.py`` had cleared their wires and guides. Taking a pin off and putting it
back, or moving a cell to its own place, after ``global_route -start_incremental`` did not
make the incremental global route take them (``GRT-0009 rerouting 0 nets``), and detailed
routing skips a net without guides silently. ``eco/guides.py`` now gives each such net a
guide over its pins' box on M2 to M5 with an M1 tile at each pin, and ``eco/complete.tcl``
routes the database again and fails if any net stays open.

::

   open_nets_before 53
   drc_violations 0
   routed yes
   detailed_route_seconds 4025
   peak_memory_mb 26985

The second route went through iterations 0 to 4 with 545, 316, 325, 1 and 0 markers. Its
time is again that of reading and checking the whole die, not of the 53 nets.

Sign-off
--------

``signoff run signoff/hge_eco.toml -j 10 --record`` of 412206f on the final database ended
**SIGNOFF OPEN** with 28 checks passed and only ``goals`` open on the long-run rate (7.049),
which the ECO leaves as release 2.0 has it. A first sign-off of the same database, stopped
at the start of the whole re-route, had failed ``frozen`` only on the 84 spare flops, which
the frozen check counts as new clock-tree sinks although their clock pins are tied low.
They were added to ``frozen.except`` with that reason (412206f). ``make eco-checks`` of
8b0cad5 passed, with the floorplan check taking the spare flops off the chain rule after
proving them unused (every input tied, output unloaded). Its first run, which timed the new
chains against release 2.0's placed database and counted the spare flops as unchained
flops, failed 4 of 12 and was corrected to read the ECO's routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (its run, and again in this run)
     - release 2.1
   * - setup at SS, TT, FF (func)
     - +10.9, +247.2, +346.0 ps
     - +10.7, +247.9, +347.3 ps
   * - hold at SS, TT, FF (func; FF also shift)
     - +45.3, +26.4, +16.0 ps
     - +41.4, +23.9, +14.0 ps
   * - clock latency, arrival spread, port skew at SS; clock slew at TT
     - 276.5, 82.7, 35.6 ps; 53.6 ps
     - 276.7, 83.1, 35.0 ps; 53.8 ps
   * - power at TT; IR drop VDD, VSS at TT
     - 50.01 mW; 13.5 mV (1.93%), 11.4 mV
     - 50.02 mW; 13.5 mV (1.93%), 11.4 mV (1.62%)
   * - cells: synthesized; placed; cell area
     - 105,196; 123,218; 11,745.4 um2
     - 105,401; 124,806; 11,876.0 um2
   * - wire length; utilization
     - 417,560 um
     - 420,637 um; 65.5%
   * - frozen figures
     - 
     - added 1,598, removed 10, resized 0, moved 0, nets rerouted 1,212
   * - bench; gatesim; mutants; coverage
     - 16 of 16; 24 of 24; 29 of 30 (extra bench); 99.6%, 99.2%
     - 16 of 16; 24 of 24; 29 of 30 and 20 of 20 (main bench); 99.6%, 99.2%
   * - DRC, LVS, routing, equivalence, RTL match, crossings
     - passed
     - passed

``nets_rerouted`` (1,212) counts every net whose wires differ from the start. Besides the
314 touched nets, the two detailed routes moved wires of neighbouring nets, as the router
does around any change. The clock tree's cells, places and sinks are unchanged.

Worst setup paths at SS (func), all release 2.0 paths of the copy and tree units:

::

   u_lanes.lane_slice[4].u_copy.t_newest        -> u_copy.partial[27]                 +10.7 ps
   lane_slice[0] level_node[7] held_int_sum[19] -> level_node[3] u_add.b[30]          +11.0 ps
   u_lanes.lane_slice[0].u_tree.addend[161]     -> level_node[6] held_int_sum[13]     +11.3 ps
   u_lanes.lane_slice[6].u_copy.t_newest        -> lane_slice[5].partial_in[14]       +11.5 ps
   u_lanes.lane_slice[4].u_copy.t_newest        -> u_copy.partial[31]                 +11.7 ps

Worst hold paths at FF (func), all new paths of the ECO in the APB unit:

::

   apb_pwdata[2] (port)                  -> u_apb.irq_enable[2]          +14.0 ps
   u_apb.u_sync_core_waited.first        -> u_apb.core_waited_sync (SI)  +14.4 ps
   u_apb.waited_previous                 -> u_apb.irq_enable[2]          +15.2 ps
   u_apb.core_waited_sync                -> u_apb.waited_previous        +17.0 ps
   u_apb.irq_enable[2]                   -> u_apb.irq_status[2]          +19.6 ps

The new crossing (``core_waited`` to its synchronizer) has 981.6 ps of slack against its
1.25 ns bound at SS. The hold repair on placement parasitics saw no endpoint under 25 ps, and
the routed figure is 14.0 ps, so the margin of 25 ps on placement parasitics left 4 ps above
the 10 ps kept.

What failed or went unchecked
-----------------------------

- The first detailed route left 53 nets open, found only by the stage's own ``routed no``
  line; ``eco/complete.tcl`` now fails on any open net.
- Two makes in one build folder corrupted a content stamp (above).
- The IR drop at SS, the gate-level runs of the new tests with delays, a bench on the
  routed netlist and flat timing at a top were not run on release 2.1.
- The release run was made in release 2.0's build folder rather than from an empty one,
  with its stamps, as the record of release 2.0 describes for that run. A clean
  ``make -j 2 signoff`` would take release 2.0's 5 h 45 min and the ECO's 3 h more.
