Third pass, to global route: output buffers, clock-tree trunks and the hold margin
=================================================================================

Build ``build/hge`` of a separate work tree, ``make grt THREADS=6``: the synthesized
netlist of the second pass (RTL 0e5a814, same synthesis script and kit) was reused, and
make rebuilt the floorplan, power grid, placement, clock tree and global route. The flow
is that of commits 959ad76, c7be80a and 68a4943 (the files were built uncommitted, with the
same content). The run was stopped at global route on
purpose: detailed routing peaks at 46.3 GB of the machine's 48.3 GB (release run,
``signoff.rst``), so it could not run beside the release run. It was routed in detail,
through the ECO and to GDS later (below); sign-off of this flow has **not** been run.

What changed against the second pass, and why (each from a miss in ``signoff.rst``):

- Placement buffers the output ports too (``buffer_ports -inputs -outputs``): 68 BUFx2
  output buffers, for the 22 outputs that sign-off's port-buffer check found driven by
  logic.
- Clock tree: the tree builder had left two flops of lane 0's copy (fetch_update and
  partial_valid) on the level-2 net clknet_2_2_0_clk_regs, which also drove ten leaf
  buffers and, hung on it by the flow, three macro clock buffers; it spanned 78 x 76 um,
  and sign-off read 74.3 ps of clock slew at TT there. Registers on a trunk net now move to
  the nearest leaf buffer that drives registers only (16.2 and 23.0 um away), and the
  macro buffers of each feed net hang on a BUFx12 of their own, driven from that feed
  net's input, so that a macro keeps the registers' depth and the trunk keeps its length
  (four such branches).
- Global route: hold repair aims at 20 ps in place of 10, since the routed wires took
  8 ps of the fast corner's margin in the second pass, and repair_design follows the hold
  buffers, since one of them (hold61836, HB4xp67) drove two write-data pins of lane 5's
  copy at 334.4 ps against 320 ps on global routes and 336 ps at sign-off.

.. list-table::
   :header-rows: 1

   * - point
     - second pass (``build/n``)
     - third pass
   * - placement, setup WNS / TNS at SS (ps), cells
     - +3.8 / 0, 142,151
     - +4.2 / 0, 142,225
   * - after the tree and repair, setup WNS at SS; hold WNS SS / FF (ps)
     - +0.1; +24.4 / +9.5
     - -5.9 (TNS -42.5); +24.4 / +9.5
   * - core_clk skew at SS / FF, own measurement (ps)
     - 82.8 / 52.0
     - 85.9 / 48.7
   * - macro clock arrivals at SS (ps), register mean about 300
     - 327.9 to 380.4
     - 322.0 to 345.5
   * - global route before repair, setup WNS / TNS at SS (ps); hold WNS SS / FF
     - -94.4 / -55,786; +20.4 / -14.2
     - -100.8 / -54,639; +20.6 / -7.4
   * - global route after repair, setup WNS / TNS at SS (ps); hold WNS SS / FF
     - -47.2 / -28,656; +27.9 / +8.1
     - -49.6 / -27,606; +41.7 / +18.4
   * - hold buffers inserted on global routes, as the log's repair summary counts them
     - 316
     - 126
   * - worst register clock-pin slew at SS on global routes (ps)
     - 110.1 (fetch_update)
     - 74.3 (lane 4's partial_in)
   * - slew and capacitance violators on global routes (SS)
     - 1 (hold61836, 334.4 ps)
     - 0

The repair summary's count of hold buffers is not the number of cells added. Counted in
the databases (``runs/fourth_pass.rst``), the third pass added 2,393 hold buffers on global
routes where the log says 126, and 2,158 after the tree where it says 1,195.

Detailed route, ECO and GDS
---------------------------

After the CI check of these commits, ``make finish THREADS=8`` went on in the same build
from global route. Sign-off (``signoff run``) of this database was **not** run, so its clock
slew, slew, port-buffer and timing figures at sign-off are unknown.

.. list-table::
   :header-rows: 1

   * - point
     - release run (886b24a's flow)
     - third pass
   * - detailed route: time, peak memory at 8 threads
     - 4,732 s, 46,268 MB
     - 4,680 s, 47,631 MB
   * - router's markers
     - 7 (M3 spacing, VSS against scan_en tree nets)
     - 12: 8 M3 spacing between VSS and nets of the same kind (net613xx), and 4 Recheck
       markers on net61333 (M3 and M4)
   * - ECO, own extraction at SS: setup WNS before / after; Vt swaps listed
     - -10.3 / +10.2 ps; 2,429, 50, 15
     - -18.4 / +10.1 ps; 2,127, 104, 0
   * - ECO, own extraction: hold WNS SS / FF
     - +21.3 / +0.1 ps
     - +41.4 / +7.6 ps

Peak memory rose to 47.6 GB of the machine's 48.3 GB (no swap), so the detailed route
stands at the edge of this machine at 8 threads. The markers grew from 7 to 12; the new
Recheck kind is the router's own unfinished check on one net.

Global route: no overflow; usage 26.3% in all, M2 43.6%, M3 55.1%, M4 13.6%, M5 21.9%,
M6 4.7%, M7 1.1%. Stage times at 6 threads beside the release run: clock tree 734 s,
global route 1,311 s.

The clock-pin slews were read by a short OpenSTA session on ``6_1_grt.odb`` of each
build (``scripts/grt_slew.tcl``: slow corner, the flow SDC, ``estimate_parasitics
-global_routing``, ``slew_max`` of every pin of ``all_registers -clock_pins`` and of the
result banks' clk pins, and ``report_check_types -max_slew -max_capacitance -violators``),
which is a measurement and not part of the flow.

With output buffers, ``scripts/check_floorplan.py`` failed "chains connected as listed" on
all 16 scan_out ports in a CI run of these commits, since it stopped at any net with a port
on it. It now stops at input ports only and traces an output port back through its buffer.
On that run's placed database it passes 10 of 10; on a copy where the buffer of
``scan_out[3]`` was moved to the source of ``scan_out[4]`` it fails that check ("scan_out[3]
is not driven by the last flop"), 9 of 10.

Not addressed here: the 7 M3 spacing markers of ``signoff.rst`` (VSS against nets of
scan_en's tree), which show only after detailed routing, and the long-run rate. A trial on
the release run's ECO database (not part of the flow) destroyed the wires of the seven nets
between ``global_route -start_incremental`` and ``-end_incremental`` and ran
``detailed_route`` at 4 threads: the router read guides for every net, not only the seven,
and worked over the whole die at 31 GB in its first iteration, so it was stopped after 9
minutes. A repair of those markers needs guides for the touched nets alone.

Sign-off of the third pass
--------------------------

A full ``signoff run`` of the third-pass build (flow of d651db5, RTL of 0e5a814, both
modes at every corner, 4 cores) took 28 minutes and ended SIGNOFF FAIL, only because
three rows of ``signoff/pending`` no longer had anything under them::

    FAIL  electrical   13 of 15 items passed
            fail pending/slew/*: nothing fails under the pending row hge:electrical:slew/*: remove the row
            fail pending/port_buffers: nothing fails under the pending row hge:electrical:port_buffers: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row hge:clocks:slew/*: remove the row
    OPEN  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M3: 8 in .../routing/violations.txt: VSS and net61301 at 8.685 149.016 um, ...

The three rows were removed. What remains open is the routing markers and the long-run goal.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release run, flow of 886b24a
     - third pass, flow of d651db5
   * - setup func SS / TT / FF
     - +10.2 / +269.2 / +359.8 ps
     - +10.1 / +219.6 / +323.4 ps
   * - hold SS / TT / FF (func and shift)
     - +25.1 / +13.2 / +0.07 ps
     - +41.4 / +26.6 / +7.6 ps
   * - clock slew at TT, worst clock pin
     - 74.3 ps (limit 60)
     - 58.8 ps
   * - slew and capacitance violators; outputs without a buffer
     - 1; 22
     - 0; 0
   * - core_clk latency / skew / port skew at SS
     - 281.6 / 83.9 / 41.6 ps
     - 282.9 / 83.8 / 48.4 ps
   * - router markers (sign-off count)
     - 7 M3 spacing
     - 8 M3 spacing, all VSS against scan_en tree nets
   * - placed cells, cell area, utilization
     - 145,487, 14,703.2 um2, 65.6%
     - 147,530, 14,910.0 um2, 66.4%
   * - power, IR drop
     - 48.16 mW, 12.3 mV (1.76%)
     - 48.38 mW, 12.3 mV (1.76%)
