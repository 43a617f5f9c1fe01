Placement of the full RTL
=========================

Run ``make place BUILD=build/main THREADS=8`` on the RTL of commit 0e5a814 and the synthesis
script of commit 9aeedc9 (second upsize/dnsize pass). Synthesis gave 117,217 cells, 11,920.5 um2
and 4,022 flops. The floorplan was derived again from that area: core 150.282 x 180.360 um
(27,104.9 um2, 55.94%, aspect 1.2001), die 152.442 x 182.520 um.

.. image:: place.png
   :width: 450

Timing at SS, ideal clocks, 40 ps setup uncertainty, 5% OCV, after repair:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS
     - -61.9 ps (target: no worse than -62 ps, 5% of the period)
   * - TNS
     - -19,073 ps
   * - copy update loop, ``x_result`` to ``x_result``
     - -42.5 ps
   * - copy update loop from the select ``t_newest``
     - -58.4 ps
   * - T read path, macro to ``t_operand``
     - +809.7 ps
   * - compare path, ``a_op`` to ``p1_leader``
     - +752.8 ps
   * - cells without taps
     - 141,725
   * - SLVT cells
     - 6,158 (4.3%)

The loop's worst path starts at the forwarding select ``t_newest`` and reaches the adder
through eleven placement buffers, about 330 ps of the 1,233 ps arrival::

    63.5   63.5 v u_lanes.lane_slice[0].u_copy.t_newest$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    32.0   95.5 v place60704/Y (BUFx6f_ASAP7_75t_L)
    ...
     0.0 1233.1 ^ u_lanes.lane_slice[0].u_copy.x_result[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The select drives 32 mux bits spread across the adder's placement. A copy of the select
register for each byte would cut that tree, but Yosys merges equal registers, so the copies
need distinct logic or a keep that survives opt_merge. This was not done in this run. The
same placement on the trial netlist of the earlier adder reached +9.7 ps (see the trial
record).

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
     - 2,165.2
     - 3,364.0
     - 0.644
   * - 1
     - 31 to 61
     - 2,236.7
     - 3,365.1
     - 0.665
   * - 2
     - 61 to 91
     - 2,259.7
     - 3,365.1
     - 0.672
   * - 3
     - 91 to 121
     - 2,246.9
     - 3,365.1
     - 0.668
   * - 4 (banks)
     - 121 to 151
     - 1,359.2
     - 2,524.1
     - 0.539

Early IR drop at the floorplan of this netlist, fed only from the M7 strap ends::

    cells 66.90 mW over 4670 taps, copies 8 x 3 mW, banks 2 x 2 mW
    VDD worst drop 30.65 mV (4.86%), limit 18.9 mV FAIL
    VSS worst drop 33.18 mV (5.27%), limit 18.9 mV FAIL

Strap tracks taken (flow report): M5 42.9%, M6 26.8%, M7 26.5%.

Not run on this database: clock tree, routing and sign-off. The clock tree stage was tried on
the trial database only (see the clock tree record).
