Floorplan, power grid and early IR drop
=======================================

Run on the trial netlist of 127,562 cells (LANES 8), with ``make floorplan pdn``.

Floorplan
---------

The netlist holds 12,782.5 um2 of cells and ten macros of 2,949.4 um2. The scan swap adds
4,022 x 0.0729 = 293.2 um2, so 16,025.1 um2 in all. At 56% the core needs 28,616 um2, which
at 1.2:1 and rounded to whole rows and sites gives a core of 154.332 x 185.220 um (56.06%,
aspect 1.2001) and a die of 156.492 x 187.380 um. This replaces the plan's first estimate of
120 x 144 um, which assumed 6,700 um2 of cells.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - copies 0 to 3 (north row)
     - R0
     - 23.544, 54.378, 85.212, 116.046
     - 152.688
   * - copies 7 to 4 (south row)
     - MX
     - 23.544, 54.378, 85.212, 116.046
     - 1.080
   * - result banks 0 and 1
     - R0
     - 134.676, 147.042
     - 72.672

Every macro's pins face west and lie on M4 tracks. Halos are 1.08 um east and west and
0.54 um north and south.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - straps (width / pitch, um)
     - tracks taken
   * - M1, M2
     - follow-pin rails 0.018
     -
   * - M5
     - 0.6 / 3.6
     -
   * - M6
     - 0.416 / 4.32
     - 26.7%
   * - M7
     - 0.544 / 5.0
     - 26.7%

The supply pins are M7 shapes in the die margin at both ends of every M7 strap, and the
early analysis feeds each net from those shapes only, as the second review's first case
asks. Occupancy counts the core tracks that the straps take, spacing included, as the
power-grid stage does. Both figures are derived from this outline with the same grid, and the
M7 figure equals the last grid trial below. The script of that run printed 19.0% and 21.8% of
metal width on the placed trial database.

Early IR drop
-------------

The early analysis takes 3 mW a copy, 2 mW a bank and the cells' power from
``report_power`` at SS with default activity, spread over the tap cells::

    cells 65.80 mW over 4760 taps, copies 8 x 3 mW, banks 2 x 2 mW
    VDD worst drop 28.02 mV (4.45%), limit 18.9 mV FAIL
    VSS worst drop 31.60 mV (5.02%), limit 18.9 mV FAIL

.. list-table:: Grid trials on the first netlist (cells 75.6 mW)
   :header-rows: 1

   * - grid
     - M7 occupancy
     - VDD drop
   * - M5 0.312/2.88, M6 0.288/5.4, M7 0.544/4.8
     - 29.3%
     - 45.8 mV
   * - M5 0.6/2.88, M7 pitch 5.4
     - 25.0%
     - 37.9 mV
   * - M5 0.984/2.88 (80% of M5), M7 pitch 5.4
     - 25.0%
     - 32.0 mV
   * - M5 0.6/3.84, M6 0.416/4.32, M7 pitch 5.0
     - 26.7%
     - 33.0 mV

The drop behaves like a sheet fed at two opposite edges, about I x rho x H / (8 f W). With
M7 held under 30% of its tracks no share of M5 brings about 70 mW of cells under 18.9 mV.
About 55 mW in all would pass. This is open. The cell power here is an estimate with default
activity at SS and is higher than a workload's. What remains is to measure the workload's
power, to lower it (clock gating already covers the pipeline), or to add feed points, which
the chip's grid would have to supply.
