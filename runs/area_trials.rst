Area recovery trials
====================

Release 1.1 meets its targets on a die of 152.442 x 182.520 um, with 116,529 synthesized
cells against the first estimate of 50,000. We measured where the cell area goes, tried
mapping alone, two cycles for each tree level, and a shared INT32/FP32 datapath, and took
the candidate with the least area whose placed setup at SS stays within 5% of the period
(62.5 ps).

Where the area is
-----------------

``scripts/unit_area.py`` attributes every cell of the synthesized netlist to a unit. Flops,
clock gates and macros go by their names, and combinational cells by a backward walk from
each unit's registers. The table is its output for release 1.1's netlist (RTL of 8243391,
``make synth``, 11,842.6 um2 of cells and 2,889.5 um2 of macros). 791 inverters and
buffers on flop outputs that feed two units (50.3 um2) are split between them.

.. list-table:: Cells and area by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (um2)
     - Flops
     - Share of total area (%)
     - Adder-cone cells
     - Adder-cone area (um2)
   * - ingress
     - 211
     - 61.1
     - 209
     - 0.4
     -
     -
   * - conflict detection
     - 2,540
     - 362.9
     - 712
     - 2.5
     -
     -
   * - tree 0
     - 19,946
     - 1,954.0
     - 242
     - 13.3
     - 19,683
     - 1,882.4
   * - tree 1
     - 17,113
     - 1,676.5
     - 242
     - 11.4
     - 16,850
     - 1,604.9
   * - tree 2
     - 14,399
     - 1,408.5
     - 210
     - 9.6
     - 14,168
     - 1,346.3
   * - tree 3
     - 11,596
     - 1,146.2
     - 210
     - 7.8
     - 11,364
     - 1,083.9
   * - tree 4
     - 8,806
     - 867.4
     - 146
     - 5.9
     - 8,639
     - 823.8
   * - tree 5
     - 5,930
     - 586.9
     - 146
     - 4.0
     - 5,762
     - 543.3
   * - tree 6
     - 3,087
     - 314.5
     - 114
     - 2.1
     - 2,952
     - 280.2
   * - tree 7
     - 221
     - 38.2
     - 114
     - 0.3
     - 86
     - 3.9
   * - copy 0
     - 3,551
     - 368.7
     - 168
     - 2.5
     - 2,982
     - 284.7
   * - copy 1
     - 3,574
     - 371.6
     - 166
     - 2.5
     - 2,978
     - 285.2
   * - copy 2
     - 3,600
     - 376.6
     - 167
     - 2.6
     - 3,000
     - 289.5
   * - copy 3
     - 3,632
     - 377.5
     - 167
     - 2.6
     - 3,040
     - 290.7
   * - copy 4
     - 3,609
     - 375.2
     - 165
     - 2.5
     - 3,019
     - 289.3
   * - copy 5
     - 3,566
     - 369.1
     - 165
     - 2.5
     - 2,973
     - 282.9
   * - copy 6
     - 3,540
     - 370.4
     - 165
     - 2.5
     - 2,944
     - 284.3
   * - copy 7
     - 3,542
     - 367.0
     - 165
     - 2.5
     - 2,996
     - 285.1
   * - merge and join
     - 3,121
     - 325.5
     - 172
     - 2.2
     -
     -
   * - readout
     - 615
     - 75.7
     - 125
     - 0.5
     -
     -
   * - APB and command
     - 267
     - 33.1
     - 55
     - 0.2
     -
     -
   * - clock gates
     - 61
     - 16.0
     - 0
     - 0.1
     -
     -
   * - macros
     - 10
     - 2,889.5
     - 0
     - 19.6
     -
     -
   * - other
     - 0
     - 0.0
     - 0
     - 0.0
     -
     -
   * - total
     - 116,539
     - 14,732.0
     - 4,025
     - 100.0
     - 103,437
     - 9,860.5

The 28 tree adders take 7,568 um2 and the eight copy adders 2,282 um2, so the adders are
two thirds of the block's area with its macros. Every one of them is mapped for least
delay without fractional drive cells, because a tree level had one cycle for one adder and
its member mux, as the copy's loop has for one adder and its forwarding mux. No fractional
cell appears in the netlist. Flops take 1,174 um2 (4,025 DFFHQNx1, 1,467 um2 once they are
scan flops), and conflict detection, merge, readout and APB together under 800 um2.

One adder between registers, synthesized alone with four mappings, shows what the delay
mapping costs (LVT at SS, no wires, the 96 flops of the harness taken off):

.. list-table::
   :header-rows: 1

   * - mapping
     - adder area (um2)
     - register to register (ps)
   * - least delay, no fractional cells (release 1.1)
     - 288.9
     - 1,117.5
   * - least delay, fractional cells allowed
     - 214.7
     - 996.7
   * - delay target (``map -D 2000``) with area recovery, fractional cells
     - 181.4
     - 1,084.2
   * - area (``map -a``), fractional cells
     - 161.2
     - 1,357.7

Fractional cells alone take a quarter of the adder's area and are not slower without
wires. Of the 181.4 um2 with a delay target, the INT32 adder and its output mux take 20.5
um2.

Trials
------

Each trial was synthesized from the same generic netlist (``synth.tcl`` up to the flop
mapping, then only its ABC step changed), given the outline that its own area derives at
56% and 1.2:1 (plan, Sizes and margins), and run through ``floorplan.tcl``, ``pdn.tcl`` and
``place.tcl`` of the flow in a build folder of its own, at 3 to 7 threads. Placed setup is
at SS with the scan flops, clock gates, 5% OCV and 40 ps of uncertainty in, with ideal
clocks, after the stage's repair (``4_place.rpt``) and before it (the repair's first line).
Release 1.1's placed figures are those of its release run at 8 threads.

"Outside the loop" means that the copy update loop (found backward from each copy adder's
output wire) keeps the release 1.1 mapping and only the rest is remapped.

.. list-table::
   :header-rows: 1

   * - trial
     - tree levels
     - mapping
     - cells
     - cell area (um2)
     - flops
     - cells and macros (um2)
     - die (um)
     - placed WNS before / after repair (ps)
     - placed TNS (ns); SLVT; placed cells
   * - release 1.1
     - one cycle
     - least delay, no fractional cells
     - 116,529
     - 11,842.5
     - 4,025
     - 14,732.0
     - 152.442 x 182.520
     - not recorded / +8.6
     - 0; 2.9%; 141,055
   * - M1
     - one cycle
     - fractional cells outside the loop, least delay
     - 116,703
     - 9,650.1
     - 4,025
     - 12,539.6 (-14.9%)
     - 140.346 x 167.940
     - -249.0 / -133.4
     - -95.9 after repair; not reached
   * - M2
     - one cycle
     - fractional cells outside the loop, ``map -D 2000``
     - 108,221
     - 8,996.2
     - 4,025
     - 11,885.7 (-19.3%)
     - 136.782 x 163.620
     - -339.1 / -236.9
     - -170.0 after repair; not reached
   * - M3
     - one cycle
     - fractional cells outside the loop, ``map -D 2400``
     - 102,913
     - 8,650.8
     - 4,025
     - 11,540.3 (-21.7%)
     - 134.838 x 161.460
     - -464.0 / -370.9
     - -300.6; 2.9%; 125,811
   * - M4
     - one cycle
     - fractional cells in the loops too (six of eight), ``map -D 2000``
     - 105,467
     - 8,097.6
     - 4,025
     - 10,987.1 (-25.4%)
     - 131.706 x 157.680
     - -380.4 / -243.5
     - -212.8; 3.3%; 129,027
   * - M5
     - one cycle
     - ``map -D 2000`` outside the loop, no fractional cells
     - 108,871
     - 10,910.6
     - 4,025
     - 13,800.1 (-6.3%)
     - not derived
     - not placed (under the 10% bar)
     -
   * - P0
     - two cycles
     - least delay, no fractional cells
     - 101,594
     - 10,895.4
     - 7,176
     - 13,784.9 (-6.4%)
     - not derived
     - not placed (under the 10% bar)
     -
   * - P1
     - two cycles
     - fractional cells outside the loop, ``map -D 2000``
     - 105,438
     - 9,378.4
     - 7,176
     - 12,267.9 (-16.7%)
     - 140.130 x 167.670
     - stopped in global placement
     -
   * - P2
     - two cycles
     - fractional cells outside the loop, ``map -D 2400``
     - 103,079
     - 9,239.4
     - 7,176
     - 12,128.9 (-17.7%)
     - 139.374 x 166.860
     - -348.9 / -219.1
     - -116.9; 2.0%; 114,318
   * - P3
     - two cycles
     - fractional cells outside the loop, ``map -D 1500`` (least delay), fractional cells
       free for the placement repair
     - 105,196
     - 9,365.1
     - 7,176
     - 12,254.6 (-16.8%)
     - 140.076 x 167.670
     - -141.2 / +9.6
     - 0; 1.1%; 113,355

M1 and M2 were stopped in legalization after their repair, so their final report, SLVT
share and cell count were not written. In M4 the loop selection still matched the
registers by their RTL name, which synthesis kept for copies 0 and 7 only, so six loops
were remapped as well. Its loop paths were the worst before repair (-380.4 ps at copy 5's
X register), which is why the loop keeps its own mapping in every later trial.

Mapping alone, with single-cycle trees, misses placed setup by 133 to 371 ps. The worst
paths are the tree adders' (for example ``lane_slice[5].u_tree.level_node[1]`` before
repair in M2 and M3): in release 1.1 they were already within 11 ps of the loop at the
end, and a slower mapping leaves the repair nothing to work with. In M3 the repair made one
pass over 1,196 endpoints, gave up (RSZ-0062) and swapped only 3,668 cells to SLVT. Two
cycles for each tree level give each adder a register in its middle, so the same cells
have twice the time.

P2 still missed by 219 ps, at the tree's middle registers
(``lane_slice[4].u_tree.level_node[6].live.add.u_add.held_*``). Timed on the synthesized
netlist without wires, its first halves arrived at 1.26 ns: a target of 2400 on ABC's
scale let area recovery stretch every path of the halves to about one cycle, far beyond
what the cut needs. With ``-D 1300`` or ``-D 1500``, which ABC cannot meet, the netlist is
the same and the halves arrive at 1.03 ns at most, with their paths almost all in
fractional cells (``NOR2xp33``, ``A2O1A1Ixp33`` and the like). The repair in P2 resized
2,634 cells, 2,254 of them to SLVT, and could not touch the fractional ones, because
placement barred the fractional cells (their SLVT twins included). P3 therefore maps with
``-D 1500`` and lets the placement, tree and global-route repair use fractional cells,
with the HB delay cells still kept for hold.

Keeping the first halves out of the fractional mapping was also tried at synthesis. It
gave 13,709.9 um2 with macros (-6.9%), under the 10% bar, because the first half holds
most of the adder's cells.

A shared INT32 and FP32 datapath (candidate 3) was not built. In the one-adder trial the
INT32 sum and its output mux take 20.5 um2 of 181.4. Sharing the far-path adder would need
it widened from 25 to 32 bits and muxes at its inputs, so about half of that comes back,
some 370 um2 over the 37 adders (2.5% of the block). It also puts a mux in front of the
copy loop's adder, which has no room for it.

Decision
--------

P3 is the candidate with the least area whose placed setup holds: -141.2 ps before the
placement repair and +9.6 ps after it, with 1,388 cells swapped to SLVT (1.1% of the cells
SLVT), against -219.1 ps for P2 with the fractional cells barred from the repair. Its cells
and macros come to 12,254.6 um2, 16.8% under release 1.1's 14,732.0 um2, so a new outline
is built (the bar is 10%). M1 to M4 have less area but miss by 133 to 371 ps. P3's
placement above is that of the release 2.0 run, which carries exactly this synthesis. That
run left -66.4 ps of setup after the global-route repair and was stopped before detailed
routing (``runs/release3.rst``), so the outline is chosen but not yet closed.

P3 keeps the two-cycle tree levels that were reviewed (DR-24 to DR-28), and its outline
(140.076 x 167.670 um, 23,486.5 um2) is derived in the plan, Sizes and margins. Placement
took 113,355 cells, against 141,055 in release 1.1, because the tree paths no longer need
the repair's buffers. The columns of the band are filled evenly at global placement:

.. code-block:: text

   column       x_um cells_um2  free_um2   density
   0          1-28      1532.4    2675.9     0.573
   1         28-56      1492.2    2676.9     0.557
   2         56-83      1496.0    2676.9     0.559
   3         83-111     1467.9    2676.9     0.548
   4        111-138      990.6    1838.5     0.539

Not run: placement of P1 (stopped, since P2 had less area and the same structure), and a
full-design synthesis of a shared INT32 and FP32 adder. The trial placements ran at 3 to 7
threads, so their figures are not bit for bit those of an 8-thread run.
