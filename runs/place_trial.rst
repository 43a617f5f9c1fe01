Placement of the trial netlist
==============================

Run on the 04:30 trial netlist (127,562 cells, an earlier adder), ``make place``, 8 threads,
39 min 43 s, 1.9 GB.

Global placement is timing- and routability-driven at a density of 0.634. The timing-driven
passes kept 2,065 um2 (+14.9%) of buffers. A global route afterwards showed no overflow, so
no soft blockages were added at the channel mouths.

Density per band column at global placement (DR-14):

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - cells (um2)
     - free (um2)
     - density
   * - 0
     - 1 to 31
     - 2,331.8
     - 3,604.2
     - 0.647
   * - 1
     - 31 to 62
     - 2,448.7
     - 3,605.4
     - 0.679
   * - 2
     - 62 to 93
     - 2,428.7
     - 3,605.4
     - 0.674
   * - 3
     - 93 to 124
     - 2,410.8
     - 3,605.4
     - 0.669
   * - 4 (banks)
     - 124 to 155
     - 1,485.3
     - 2,765.2
     - 0.537

The east column, with the banks, is the least dense, so the trees of copies 3 and 4 did
stay west of the banks.

Timing at SS, ideal clocks, 40 ps uncertainty, 5% OCV:

.. list-table::
   :header-rows: 1

   * - run
     - WNS before repair
     - WNS after
     - TNS after
     - SLVT cells
   * - 1, LVT first, 5 passes
     - -131.1 ps
     - -31.1 ps
     - -5,276 ps
     - 4,447 (2.9%)
   * - 2, every endpoint with a 10 ps margin
     - -131.1 ps
     - +9.7 ps
     - 0
     - 4,340 (2.8%)

Path groups of run 2:

- copy update loop, ``x_result`` to ``x_result``: +20.6 ps. The worst loop path starts at
  ``t_newest`` and ends at ``partial``: +10.0 ps, 45 stages, 12 of them placement buffers
  that drive the mux select and long wires (about 340 ps).
- T read path, macro ``rdata_out`` to ``t_operand``: +810.7 ps.
- compare path, ingress ``a_bin``/``a_op`` to the member masks: +726.8 ps.

Excerpt of the loop path (run 2)::

   90.7   90.7 v u_lanes.lane_slice[7].u_copy.x_result[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   ...
   41.8  996.9 ^ place34319/Y (BUFx10_ASAP7_75t_L)
   ...
   0.0 1153.1 ^ u_lanes.lane_slice[7].u_copy.x_result[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

153,630 cells without taps, design area 18,286 um2 (64% with taps and macros). The update
units did not stay in the channel west of their copies: most of their registers for lanes
0 to 5 sit east of the macro. A fence per copy failed in detailed placement (DPL-0036) and
was taken out again.

Scan: 15 core chains of 260 to 267 flops on ports 0 to 14 (west) and one APB chain of 24
flops on port 15 (east). ``scripts/check_floorplan.py`` passes 10 of 10 on this database,
and fails 5 of 10 on a copy with one macro turned MY, ``req_bin[0]`` moved east and one flop
listed twice.
