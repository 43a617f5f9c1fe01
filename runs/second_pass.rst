Second pass: scan_en tree, port buffers, hold margins and the post-route ECO
==========================================================================

Build ``build/n``: ``make BUILD=build/n`` from placement on, with the synthesized netlist
of the first pass (RTL 0e5a814, same synthesis script and kit) copied in and the floorplan
and power grid rebuilt by make. Placement, clock tree and global route ran at 6 threads,
detailed route at 10, the ECO at 8. The flow is that of commit 9c21f89 (``flow/route.tcl``
of 60f69f5, whose change is in the reports only).

What changed against the first pass, and why:

- Placement, clock tree and routing read ``constraints/hge_flow.sdc``: the functional
  constraints with scan_en free and unconstrained, and a 45 ps limit on clock-path slew.
  In the first pass scan_en was held at 0, so repair_design left its 4,084 pins without a
  tree (55 ns slew), and the shift paths got no hold repair.
- scan_en is held at 0 during global placement only, then every input but the clocks gets
  a buffer (``buffer_ports -inputs``, 245 buffers) and repair_design builds scan_en's tree.
- Hold repair keeps off paths under 40 ps (after the tree) or 20 ps (on global routes) of
  setup slack.
- The routed database goes through the Vt-swap ECO (``eco.rst``) before fill and GDS.

A first try gave scan_en the request ports' 450 ps input budget. Its tree, about 700 ps of
buffers across the die, then failed setup by 281 ps on 2,321 scan-enable pins after the
clock tree, and setup repair worked on those; that run was stopped and scan_en left
unconstrained.

.. list-table::
   :header-rows: 1

   * - point
     - first pass, setup WNS / TNS at SS (ps)
     - second pass, setup WNS / TNS at SS (ps)
     - second pass, hold WNS SS / FF (ps)
   * - placement, after repair (ideal clocks)
     - -45.4 / -11,204
     - +3.8 / 0
     -
   * - after the tree, before repair
     -
     - -33.8 / -6,705
     - -72.8 / -69.6
   * - after the tree and repair (placement estimate)
     - -15.2 / -899
     - +0.1 / 0
     - +24.4 / +9.5
   * - global route, before repair
     - -87.2 / -63,774
     - -94.4 / -55,786
     - +20.4 / -14.2
   * - global route, after repair
     - -53.8 / -36,103
     - -47.2 / -28,656
     - +27.9 / +8.1

Clock tree (own measurement, ``5_cts.rpt``): 606 tree buffers and 10 macro buffers;
core_clk mean insertion delay 300.1 ps at SS and 177.3 ps at FF; register arrivals 265.4 to
348.2 ps at SS (skew 82.8 ps) and 158.9 to 211.0 ps at FF (skew 52.0 ps); apb_clk 59.3 ps
with 0.6 ps of skew. Stage time 677 s, tree 94 s.

Global route: no overflow; usage 26.3% in all, M2 43.6%, M3 55.1%, M4 13.7%, M5 21.9%,
M6 4.6%, M7 1.1%; 675,077 um of global wire. Repair on the global routes added 70 buffers
and 316 hold buffers (665 s).

Detailed route: ``make route BUILD=build/n THREADS=10``, eight guided iterations, 3,684 s.
Violations after each iteration: 38,546, 6,760, 5,851, 262, 66, 34, 34, 8; the marker file
holds 7 (first pass: 39), no antenna violation. All 7 are M3 metal spacing between VSS and
a net of scan_en's tree, each driven by a BUFx24 with 45 to 60 scan-enable loads
(net61252, net61256, net61288, net61299, net61304, net61309, net61314).

At 10 threads the router peaked at 46.6 GB of the machine's 47 GB, after its eighth
iteration, with a CI check beside it that was stopped to make room. Detailed routing stays
at 8 threads (33 GB in the first pass).

ECO (``make eco BUILD=build/n THREADS=8``, ``6_eco.rpt``), timing by the stage's own
extraction:

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS at SS (ps)
     - failing endpoints
     - hold WNS SS / FF (ps)
     - cells swapped after the round
   * - 1 (as routed)
     - -10.3 / -112.1
     - 38
     - +21.3 / +0.1
     - 2,429 (14 held back for hold)
   * - 2
     - +5.5 / 0
     - 0
     - +21.3 / +0.1
     - 50
   * - 3
     - +9.8 / 0
     - 0
     - +21.3 / +0.1
     - 15
   * - 4
     - +10.2 / 0
     - 0
     - +21.3 / +0.1
     - none listed

Hold at FF is +0.1 ps as routed, on paths that the ECO does not touch (it holds back any
cell with under 20 ps of hold slack); the hold margin of 10 ps that repair kept on global
routes was lost in detailed routing.

Clean checkout of the first pass's flow
---------------------------------------

Before the second pass, ``make signoff THREADS=8`` ran on a fresh clone of cea9c05 in an
empty build folder. Synthesis, floorplan, power grid, placement, clock tree and global
route repeated the first pass (global-route repair again from -87.2 ps), and the detailed
router's eight iterations ended on the same 39 markers. The stage then stopped in its
reports: Tcl's ``dbWire getLength`` returns a pointer, the wire-length sum raised an error,
and make deleted the routed database, so no GDS or sign-off came from that build. Commit
60f69f5 drops the sum and writes the routed database a second time under a name that a
failed stage keeps.
