First clock tree and global route of hge_dual
=============================================

``make dual-cts dual-grt THREADS=8`` on 25 December 2026, on the placement of the frozen RTL
(run 3 of ``runs/hge_dual_place.rst``, commit f5a51df). Both stages are release 2.0's
scripts as they are (``flow/cts.tcl``, ``flow/grt.tcl``), reading ``build/hge_dual``: the
macros' clock pins hung on the register tree, the tree repaired to 40 ps of clock slew on
estimated wires, setup repair, and hold repair at SS and FF with its margin. This run starts
the full pass; it decides nothing yet.

After the tree
--------------

From ``build/hge_dual/5_cts.rpt`` (placement parasitics), with release 2.0's release run
beside it (``runs/release3.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``hge_dual``
     - ``hge`` 2.0
   * - setup WNS / TNS at SS (ps)
     - -2.5 / -16.9
     - -1.4
   * - hold WNS at SS / FF (ps)
     - +12.6 / -1.5
     - -12.8 / -17.6
   * - tree buffers, macro clock buffers, hold buffers
     - 1,164, 18, 4,054
     - not in that record, 10, 3,046
   * - core_clk mean insertion and skew at SS (ps)
     - 328.5, 145.1 (min 243.5, p5 281.8, p95 371.2, max 388.6)
     - 294.5, 84.0
   * - core_clk mean insertion and skew at FF (ps)
     - 192.5, 79.1
     - 172.2, 49.7
   * - apb_clk mean insertion and skew at SS (ps)
     - 76.2, 4.0
     -
   * - cells, SLVT
     - 151,120, 4,203 (2.8%)
     -
   * - stage time
     - 602 s (tree 127 s)
     -

The copy macros' clock pins arrive at 367 to 389 ps at SS, near the latest registers, on a
die 25.4 um taller than ``hge``'s with 18 macros in place of ten; the skew is 61 ps above
``hge``'s.

Global route
------------

No overflow after four extra iterations: M2 41.3%, M3 43.9%, M4 15.9%, M5 17.3%, M6 4.1%, M7
1.4% of their resources (``hge`` 2.0: 42.3% and 46.3% on M2 and M3), 702,472 um of wire,
146,638 nets, 45 s. Setup at SS on the global routes: -139.9 ps before repair (``hge`` 2.0:
-202.5), -69.3 ps after it with RSZ-0062, TNS -41,785 ps at the endpoints, 1,219 endpoints
short (``hge`` 2.0: -66.4 ps, which detailed routing and the post-route ECO took to +10.9).
Hold repair then found 7,657 endpoints inside its 25 ps margin and inserted 47 hold buffers
(RSZ-0064: not all within the margin), which took most of the stage's 3,694 s. After
``repair_design``, legalization and the incremental global route (no overflow), from
``build/hge_dual/6_1_grt.log``::

    after repair slow: setup wns -82.1 tns -44834.2, hold wns 40.9 tns 0.0
    after repair fast: setup wns 292.2 tns 0.0, hold wns 12.3 tns 0.0

``hge`` 2.0 read -66.4 ps of setup and +48.2 / +14.5 ps of hold at this point. The setup
miss and the hold repair's hour are the first items for the next run; detailed routing was
not started.
