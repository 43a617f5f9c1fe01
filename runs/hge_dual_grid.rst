hge_dual power activity and grid
================================

The first full pass of ``hge_dual`` measured power and static drop on the bench entry
``+test=workload,ports_by_set,sweep_start,forward_by_set``. Each of the three trace runs
starts from its own power-up and 128-cycle clear and puts only a few beats into a flush, so
the combined run lasted about 22 us, against 7 us for the workload alone, and the cells drew
9.54 mW at TT (22.0 mW in ``hge`` 2.0 to 2.2, on fewer cells). The routed drop of that pass,
13.2 mV at TT and 14.5 mV at SS, was therefore taken at a diluted current.

Fix in the configuration
------------------------

- ``dual/design.json`` gives ``+test=workload`` an entry of its own. The trace runs join the
  ``forward`` entry, because sign-off allows twelve bench runs at most (a thirteenth entry
  failed ``design``: "13 runs (at most 12)").
- ``signoff/hge_dual.toml`` names the workload under ``[power]``, and
  ``signoff/hge_dual_ss.toml`` takes it by inclusion.
- ``hge``, ``hge_eco`` and ``hge_metal`` take a lone ``+test=workload`` entry already.

``signoff run signoff/hge_dual.toml --only lock,design,bench`` then passed with 12 runs.

Cell power of the workload
--------------------------

Sign-off measures power only on a routed database. To size the grid before routing, we ran
its power check once on the placed database of the release run (``4_place.odb``) with each
entry. Both stopped at extraction ("extraction found no routed net"), after the gate-level
run had written its pin activity. Summed over all 471,992 pins, the workload alone toggles
2.76 times as much a second as the combined entry (2.92 times off the nets named for a
clock). Scaled from the first pass's cell power at SS (7.63 mW switching and internal,
1.56 mW leakage), that gives about 22.6 mW of cells at SS. The clock tree, which the placed
database does not yet hold, toggles alike in both runs, so the factor is an upper bound.

Drop at that power
------------------

The power-grid stage's own analysis (``dual/flow/ir_early.tcl``) was run as a one-off copy
with the cell power held at a given figure, spread over the taps, and 52 mW of macros. At
the first pass's cell power it read the routed drop of that pass within 1%:

.. list-table::
   :header-rows: 1

   * - corner, cells
     - early analysis, VDD / VSS
     - routed, first pass
   * - TT, 9.54 mW
     - 13.34 / 12.78 mV
     - 13.2 / 12.6 mV
   * - SS, 9.19 mW
     - 14.72 / 14.10 mV
     - 14.5 / 13.9 mV

At SS, 22.6 mW of cells read 19.02 mV on VDD against 18.9 mV (3% of 0.63 V). The worst nodes
lie in the middle rows at the east edge, beside and below the two banks (about 160, 73 um),
where current has the longest way from the M7 pins at the north and south ends. The drop
map rises from 8 to 10 mV in the macro rows at the ends to 13 to 19 mV there, so the
north-south resistance of the grid is the cause.

Grid trials
-----------

One-off power-grid runs on the release run's floorplan, each with the early analysis at SS
and 22.6 mW of cells. Tracks are those that the straps take, spacing included.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD / VSS
     - M5 / M6 / M7 tracks taken
   * - release 2.0's (M5 0.6 um, M7 0.544 um)
     - 19.02 / 17.88 mV
     - 42.8 / 26.6 / 26.7%
   * - M5 0.792 um
     - 17.48 / 16.66 mV
     - 53.5 / 26.6 / 26.7%
   * - M5 0.792 um, M7 0.600 um
     - 16.81 / 16.02 mV
     - 53.5 / 26.6 / 29.1%
   * - M5 0.888 um
     - 16.70 / 15.87 mV
     - 58.8 / 26.6 / 26.7%
   * - M5 0.888 um, M7 0.600 um
     - 16.08 / 15.27 mV
     - 58.8 / 26.6 / 29.1%

Stacks from M2 to M5 four cuts wide in place of two gained only 0.11 mV (at 25 mW). At the
global route of the first pass, M5 carried 17% of its signal capacity and M7 almost none
(4,544 um of wire), so we took width from both and kept M5 below 55% of its tracks:
M5 0.792 um with 1.008 um between the two nets, M7 0.600 um. That leaves 2.1 mV to the SS
limit at the estimated power, and M7 at 29.1% of its tracks, under the 30% target. The grid
is ``dual/flow/pdn.tcl``, no longer release 2.0's script.

The stage's own early analysis at the timer's default activity (56.0 mW of cells) fell from
27.68 / 27.22 mV to 24.48 / 24.27 mV at TT, still over 21.0 mV.

Not covered here
----------------

- The routed drop of the new grid on the workload alone is sign-off's, in the record of the
  release 3.0 run.
- The 22.6 mW figure is an estimate from pin toggles without loads. The one-off analysis
  script and the trial grids were not committed.
- Macro power is the limits file's estimate (3 mW a copy, 2 mW a bank) in every figure.
