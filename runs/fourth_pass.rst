Fourth pass, to global route: scan_en tree, hold margin and clock slew margin
============================================================================

We built placement, the clock tree and global route in a build of our own from the
third pass's power grid (same synthesized netlist, RTL 0e5a814, kit of the third pass), at 8
threads. Placement was run from the third pass's legalized placement (``4_3_dpl.odb``):
everything ahead of the port buffers is unchanged, and the repair that follows started from
the same slack (-135.759 ps, 1,180 endpoints) as in the third pass. Detailed routing, the
ECO and sign-off were **not** run, so every figure below is an estimate at placement, after
the tree or on global routes.

The third pass's sign-off (flow of d651db5) is the baseline. It passed clock slew (58.8 ps
at TT on lane 4's ``partial_in`` flops), slew and capacitance (no violator at any corner in
either mode), port buffers (no port without one), setup (+10.1 ps at SS) and hold (+7.6 ps at
FF, ``partial_valid`` of lane 3's copy into its macro's ``wen_in``). It failed only on 8 M3
spacing markers between VSS and nets of scan_en's tree.

scan_en tree
------------

repair_design built scan_en's tree for 4,083 pins as a chain of 76 BUFx24 cells, 12 levels
deep, with up to 65 loads a net. Every router marker sat between VSS and such a net, where a
BUFx24's wide output pin meets the supply via stacks on M3. scan_en is held constant in both
sign-off modes and has no input delay in the flow's constraints, so its tree needs no timing.
Placement now builds it by location before repair_design: the loads are split in halves along
the longer side of their box until each group has at most 20, each group gets a BUFx4f at its
centroid, and the leaf buffers are grouped the same way, at most 16 to a BUFx6f. The tree's
buffers and nets are marked dont_touch, so that later repair neither resizes nor rebuffers them.
global_connect skips dont_touch instances, so the supplies are connected first.

From ``4_place.rpt``::

    scan_en_tree_levels 3
    scan_en_tree_buffers 219 (BUFx6f_ASAP7_75t_L 14 BUFx4f_ASAP7_75t_L 205)
    scan_en_tree_max_fanout 20

No BUFx24 or BUFx16f is left in the design at placement or after the tree, against 76 in the
third pass. Whether the markers are gone can only be seen after detailed routing.

Hold margin and clock slew
--------------------------

The block keeps 10 ps of hold at FF on sign-off's extraction for flat timing at the top
(plan, Budgets). Detailed routing took the third pass from +18.4 ps on global routes to
+7.6 ps, so the hold repair on global routes now aims at 25 ps in place of 20.

The third pass signed off at 58.8 ps of clock slew against 60 ps. ``scripts/grt_slew.tcl``
now reads the TT Liberty and measures at TT, as sign-off does. On the third pass's global
routes it gives 71.7 ps on the same ``partial_in`` flops of lane 4 (13 pins over 60 ps), so
the global-route estimate reads about 13 ps above the routed figure. The flow's clock slew
limit was lowered from 45 to 40 ps. The tree kept its shape (605 tree buffers against 606,
the same trunk moves and macro branches), and the worst TT clock slew on global routes fell
from 71.7 to 58.7 ps on the same flops. Since the routed figure was 13 ps under the estimate
in the third pass, we expect about 46 ps at sign-off, but that is not measured.

Clock skew
----------

An analysis of the third pass's tree at SS (placement parasitics, 3,998 register clock pins)
shows where the skew comes from. The 3,712 registers behind clock gates arrive at 290 to
349 ps (mean 317 ps). The 286 ungated registers arrive at 322 to 369 ps (mean 341 ps): their
branch leaves the clock port through four delay buffers (``delaybuf_22`` to ``delaybuf_25``)
that the tree builder inserted to balance it against the gated branches, and then passes five
more levels. The latest registers sit at the west edge on small leaves (3 to 7 loads) below
``clkbuf_2_0_0_clk_regs``. One delay buffer too many puts the ungated registers about 24 ps
late, which is most of the spread above the gated registers. We did not change the tree in
this pass, because there was no time for a second tree run to check a change. The fix to
try next is to take one delay buffer off that chain after the tree is built, or to set the
tree builder's delay-buffer derate.

Results
-------

.. list-table::
   :header-rows: 1

   * - point
     - third pass (``/var/cache/p3-build/hge``)
     - fourth pass (``/var/cache/p1/hge``)
   * - placement: setup WNS / TNS at SS (ps), cells, SLVT
     - +4.2 / 0, 142,225, 4.2%
     - -1.4 / -1.4, 142,373, 4.3%
   * - scan_en tree: buffers, levels, widest net
     - 76 BUFx24, 12, 65 loads
     - 205 BUFx4f and 14 BUFx6f, 3, 20 loads
   * - before hold repair after the tree, hold WNS SS / FF (ps)
     - -78.9 / -57.7
     - -79.0 / -55.7
   * - after the tree: setup WNS at SS; hold WNS SS / FF (ps)
     - -5.9 (TNS -42.5); +24.4 / +9.5
     - -0.2 (TNS -0.2); +24.3 / +9.7
   * - core_clk mean latency and skew, SS (ps)
     - 300.8, 85.9
     - 300.1, 86.2
   * - core_clk mean latency and skew, FF (ps)
     - 177.7, 48.7
     - 177.3, 49.0
   * - hold buffers after the tree: count, area
     - 2,158, 220.2 um2
     - 2,179, 222.4 um2
   * - global route before repair: setup WNS / TNS at SS (ps); hold WNS SS / FF
     - -100.8 / -54,639; +20.6 / -7.4
     - -74.1 / -54,215; +23.0 / -4.4
   * - global route usage in all, M2, M3; overflow
     - 26.3%, 43.6%, 55.1%; none
     - 26.5%, 43.7%, 55.2%; none
   * - global route after repair: setup WNS / TNS at SS (ps); hold WNS SS / FF
     - -49.6 / -27,606; +41.7 / +18.4
     - -47.1 / -29,480; +46.1 / +18.0
   * - hold buffers added on global routes; all hold buffers, area
     - 2,393; 4,551, 464.5 um2
     - 3,041; 5,220, 532.8 um2
   * - clock slew at TT on global routes, worst pin
     - 71.7 ps, 13 pins over 60
     - 58.7 ps, none over 60
   * - slew and capacitance violators on global routes, SS / FF
     - 0 / 0
     - 0 / 0
   * - BUFx24 and BUFx16f in the design on global routes
     - 76
     - 0
   * - cells, SLVT share on global routes
     - 147,530, 8.5%
     - 148,321, 7.6%
   * - global route stage time at 8 threads (s)
     - 1,311 (6 threads)
     - 1,463

Hold buffers are counted as instances named ``hold*`` in the database. The stage logs count
differently: RSZ-0032 reported 1,195 buffers after the third pass's tree and 126 on its
global routes, where the database gained 2,158 and 2,393. The 126 in the third pass's record
is therefore the log's figure, not the number of cells.

The global-route figures come from ``scripts/grt_slew.tcl`` on each build's
``6_1_grt.odb``::

    clock_pins_over_60ps_tt 0
    clock_slew_tt_ps 58.7 u_lanes.lane_slice[4].partial_in[10]$_DFF_P_/CLK
    slew_cap_violators_slow 0
    slew_cap_violators_fast 0
    scan_en_tree_levels 3
    scan_en_tree_buffers BUFx6f_ASAP7_75t_L 14 BUFx4f_ASAP7_75t_L 205
    bufx24_bufx16f_in_design 0

The script fails when its database is missing (run on an empty folder: ORD-0007, exit
status 1), and it fails on a slew value that it cannot parse.

Hold repair on global routes falls short
----------------------------------------

The hold margin of 25 ps was **not** reached. Repair stopped at +18.0 ps at FF with
RSZ-0064, as the third pass stopped at +18.4 ps under a 20 ps target::

    final |       0 |       0 |            0 |    +1.7% |  18.039 |   0.000 | u_lanes.lane_slice[1].u_tree.level_node[2].live.add.u_add.a[24]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The higher target added 648 hold buffers (66 um2) without raising the worst path. That path
ends on a scan input, so we expect the repair to be held back by the 20 ps setup margin on the
functional path that shares the driver. If detailed routing again takes about 11 ps, routed
hold at FF will be about 7 ps, under the block's 10 ps. The next step is to read the paths
that stay under 25 ps and buffer the scan-input branch alone. Until then the raised target
costs area for nothing, and 20 ps would serve as well.

Not run or not checked
----------------------

- Detailed routing, the ECO, GDS and sign-off. The router's markers, routed clock slew, routed
  hold at FF and setup at SS after the ECO are unmeasured.
- The skew fix described above, and any reduction of the hold buffers.
- The slew and capacitance limits on the scan_en tree were checked on global routes at SS
  and FF only. TT was not checked.

Two trials on the skew
----------------------

Both start from the fourth pass's placement (``/var/cache/p1/hge/4_place.odb``) at 4 threads
and are measurements only. The flow was not changed.

- ``clock_tree_synthesis -delay_buffer_derate 0.5`` built the same tree: the tree builder
  again inserted 25 delay buffers (``CTS-0036``), and ``5_cts.rpt`` is identical figure for
  figure (skew 86.2 ps at SS, 2,179 hold buffers). The option does not reach the chain in
  front of the ungated registers.
- On that tree, removing the chain's last delay buffer with ``remove_buffers`` (the chain is
  ``delaybuf_21_core_clk`` to ``delaybuf_24_core_clk`` from ``clk``) moves the latest register
  clock arrival at SS from 392.9 to 371.9 ps on placement parasitics (5th percentile 317.5
  ps unchanged, 95th 362.9 to 360.5 ps, 4,032 clock pins), and costs 2.2 ps of hold at the
  worst path. Removing a second one gives 364.3 ps and costs 11.4 ps of hold. One buffer is
  therefore the justified change: it should take about 20 ps off the skew. It is not in the
  release run's flow, which had started.
