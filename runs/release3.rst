Release 2.0 run, of d3dba7e (stopped in detailed routing)
=========================================================

The release 2.0 run is one ``make signoff THREADS=8`` from a clean clone of d3dba7e at
/work/rel4 (build folder empty, the specification's limits beside it), started at 06:21 UTC.
It carries the two-cycle tree levels (36c4835), the mapping of trial P3 and the outline
derived from it (``runs/area_trials.rst``). An earlier start from 932cbb0 (``-D 2400``) was
stopped in global placement once its trial, P2, had missed placed setup by 219 ps.

The run was stopped at the start of detailed routing, at about 09:00 UTC, so that the work
could land within the session. It reached the global-routed database but no routed one, so there is no sign-off,
hand-off folder, picture, power figure or IR drop of release 2.0 yet. Release 1.1 stays the
product (``runs/release2.rst``).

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

The hold left after the tree (-17.6 ps at FF) is on scan-in pins of location-stitched chains
(``u_lanes.u_conflict.p1_addend[142]/SI``), which the tree's repair could not buffer within
its 40 ps setup guard. The global-route stage then found 6,844 endpoints under its 25 ps
hold margin, about twice as many as release 1.1, because the tree stages add about 3,150
short register-to-register and scan paths. Its hold repair took about 70 minutes and left
+48.2 ps at SS and +14.5 ps at FF, over the 10 ps that the block keeps.

Setup on global routes is the open question of this outline. It fell from -1.4 ps after the
tree to -202.5 ps with the routed-wire estimates, at tree paths such as
``lane_slice[5].u_tree.level_node[3].live.value_q`` and the middle registers, and the
setup repair left -63.9 ps with 3,547 cells swapped to SLVT, -66.4 ps after the hold
repair. Release 1.1 reached +10.4 ps at sign-off from -44.6 ps at this stage through the
post-route Vt swaps. Whether the same ECO closes 2.0 from -66.4 ps was not seen.

IR drop at placement
--------------------

``scripts/ir_centre.tcl`` on the placed database (4_place.odb), at TT with the timer's
default activity (82.4 mW of cells, about four times the workload's) and 28 mW of macros:

.. code-block:: text

   VDD worst 31.99 mV (4.57%), at the centre (70.0, 83.8 um) 25.66 mV
   VSS worst 28.20 mV (4.03%), at the centre (70.0, 83.8 um) 20.36 mV

At the workload's cell power (about 20 mW in release 1.1) the drop scales to roughly a
third of these figures. The centre of the array is 80% of the worst drop on VDD.

Not run
-------

- Detailed routing, the ECO, GDS, the hand-off folder ``hge-2.0``, ``signoff run`` and
  ``make checks`` of release 2.0.
- Power at TT on the workload and the IR drop at TT and SS of the 2.0 database.
- The layout picture and congestion map of the 2.0 routes.
