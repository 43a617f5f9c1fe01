Early IR drop on sign-off's basis
================================

The early analysis of the power-grid stage read 30.65 mV on VDD and 33.18 mV on VSS on the
third-pass database, against 18.9 mV allowed. Sign-off reads 11.7 mV and 12.29 mV at
48.16 mW on the routed database of the release run. We compared the two scripts and logs:
the early one from the power-grid log of the third-pass build, and sign-off's from the
``power`` and ``ir`` logs of the release run.

Differences
-----------

.. list-table::
   :header-rows: 1

   * - item
     - early analysis (before)
     - sign-off
   * - corner, supply, 3% limit
     - SS Liberty, 0.63 V, 18.9 mV
     - TT, sign-off's default power corner, 0.70 V, 21.0 mV
   * - activity
     - the timer's default, no clock tree
     - the workload, simulated on the routed netlist, with extracted parasitics
   * - cell power
     - 66.90 mW
     - 20.12 mW
   * - macro power
     - 3 mW a copy and 2 mW a bank, written into the script
     - the same figures, read from ``[power.macro_mw]`` of the limits file (28.04 mW)
   * - power the solver drew
     - 94.9 mW
     - 48.16 mW
   * - where cell current enters
     - spread evenly over 4,670 tap cells
     - at each placed instance
   * - layer and via resistance
     - the platform's RC table, set by ``set_layer_rc``
     - the kit's values, which are the same (M1 1.268 ohm per square, V1 17.2 ohm a cut)
   * - feed points
     - 120 squares of 0.544 um at the centres of the M7 pin shapes (source file)
     - the 120 M7 pin shapes at the strap ends

The 66.9 mW that was quoted with the early figure is the cells alone. With the macros the
solver drew 94.9 mW, and at 0.63 V that is 150.6 mA, against 68.8 mA at sign-off (48.16 mW at
0.70 V). Current explains a factor of 2.19. The drop differs by 2.62 on VDD and 2.70 on VSS,
and the remaining factor of about 1.2 comes from spreading the cell current evenly over the
taps of an unrouted grid. Activity is the largest single term, because the default activity
gives 3.6 times the workload's cell power at SS (66.90 against 18.58 mW) and 4.1 times at TT.

Fix
---

``flow/ir_early.tcl`` now runs as a session of its own, which the power-grid stage starts
after it writes its database:

- TT views only, a 0.70 V supply and a limit of 21.0 mV
- layer resistances from the platform's RC table, checked to be non-zero and printed in the
  report
- each net fed over its own M7 pins, with no source file
- macro power read from the limits file, and an error for a macro that has no entry there
- an error for a missing power total or an unparsed line of the voltage file

The activity stays the timer's default, since no workload can run on the netlist at this
stage. The result is still a FAIL verdict in the report, and the stage does not stop on it.

Before and after
----------------

Run on the power-grid database of the third-pass build (``3_pdn.odb``, netlist
``1_synth.v`` of the third pass), with ``flow/ir_early.tcl`` on one thread. The floorplan and
power grid of the same netlist, rebuilt with the frozen outline in a build folder of its own, gave the
same figures. The last column is a one-off run of the new script with the cell power held at
the release run's workload figure (20.12 mW). That copy was not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - after, at 20.12 mW of cells
   * - corner, supply
     - SS, 0.63 V
     - TT, 0.70 V
     - TT, 0.70 V
   * - cells, macros, total
     - 66.90, 28.00, 94.90 mW
     - 81.50, 28.00, 109.50 mW
     - 20.12, 28.00, 48.12 mW
   * - VDD worst drop
     - 30.65 mV (4.86%)
     - 31.19 mV (4.46%)
     - 13.29 mV (1.90%)
   * - VSS worst drop
     - 33.18 mV (5.27%)
     - 33.59 mV (4.80%)
     - 14.19 mV (2.03%)
   * - limit, verdict
     - 18.9 mV, FAIL
     - 21.0 mV, FAIL
     - 21.0 mV, PASS

From the new report::

    TT 0.70 V, cells 81.50 mW over 4670 taps, macros 28.00 mW (8 fakeregfile_128x64, 2 fakeram7_256x32), total 109.50 mW
    ohms per square or cut: M1 1.268, V1 17.200, M2 0.832, V2 17.200, M3 0.654, V3 17.200, M4 0.487, V4 11.800, M5 0.463, V5 11.800, M6 0.380, V6 8.200, M7 0.401
    VDD worst drop 31.19 mV (4.46%) over 4680 instances, limit 21.0 mV FAIL
    VSS worst drop 33.59 mV (4.80%) over 4680 instances, limit 21.0 mV FAIL

On the same basis and at the workload's power, the early analysis reads 14% (VDD) and 15%
(VSS) above the routed drop, so it stays on the safe side. Per ampere, the new basis reads
2% less than the old one on VDD (0.199 against 0.204 mV/mA). The feed points and the macros'
smaller share of the current both enter that figure.

Sign-off at TT and SS
---------------------

.. list-table::
   :header-rows: 1

   * - database
     - corner, supply
     - power
     - VDD
     - VSS
     - limit
   * - release run
     - TT, 0.70 V
     - 48.16 mW
     - 11.7 mV (1.67%)
     - 12.29 mV (1.76%)
     - 21.0 mV
   * - release run
     - SS, 0.63 V
     - 46.62 mW
     - 12.9 mV (2.05%)
     - 13.57 mV (2.15%)
     - 18.9 mV
   * - third pass
     - TT, 0.70 V
     - 48.38 mW
     - 11.7 mV (1.67%)
     - 12.33 mV (1.76%)
     - 21.0 mV

- TT, release run: the full sign-off of the release run.
- SS, release run: ``signoff run --only power,ir`` with ``[power] corner = "SS"``, from a copy
  of the sign-off configuration that differs only in that key and in absolute paths to the
  release run's synthesized netlist, database, GDS and kit. Sign-off analyses that corner
  itself, and the workload was simulated afresh. Both checks passed.
- TT, third pass: the full sign-off of the third-pass build, of which only the power and
  IR figures are used here.

At SS the cells draw less switching power and about 7.7 times the leakage (2.44 against
0.32 mW), so the total falls to 46.62 mW. At 0.63 V the current still rises to 74 mA, and the
drop rises with it. The SS drop is 2.15% of 0.63 V, which leaves 0.85 points to the 3% limit
on the worse rail.

Not covered
-----------

- Macro power is an estimate in every figure above, because the macros' Liberty views carry
  no power tables.
- The TT row of the release run was not repeated with the copied configuration.
- The early worst drop is the worst instance voltage (taps and macros), not that of every
  grid node.
- Current density is not judged anywhere.
- The workload of the chip can differ from the bench's, and the early analysis at default
  activity shows what a busier workload would do to this grid.
