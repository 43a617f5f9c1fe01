Routing of the full RTL
=======================

Global route
------------

Run ``make route BUILD=build/main THREADS=10`` on the clock tree database of ``cts.rst``,
with global and detailed routing then in one stage (``flow/route.tcl`` of commit bfb64c3).
Signal routing on M2 to M7, clocks on M4 to M7, every layer's capacity reduced by 25%. The
global route had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              660186        288197           43.65%             0 /  0 /  0
    M3              607095        334169           55.04%             0 /  0 /  0
    M4              651233         87726           13.47%             0 /  0 /  0
    M5              445017         96886           21.77%             0 /  0 /  0
    M6              401602         18210            4.53%             0 /  0 /  0
    M7              394284          4371            1.11%             0 /  0 /  0
    Total          3159417        829559           26.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 673944 um

On the global routes' parasitics setup read much worse than on the placement estimate, and
repair recovered part of it:

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS at SS
     - hold WNS SS / FF
   * - after the tree, placement estimate
     - -15.2 / -899 ps
     - +23.2 / +9.3 ps
   * - global route, before repair
     - -87.2 / -63,774 ps
     - +18.2 / -14.0 ps
   * - global route, after repair (54 buffers, 135 hold buffers)
     - -53.8 / -36,103 ps
     - +20.3 / +10.0 ps

Most wire lies on M2 and M3, whose resistance is well above the estimate's average. The
worst endpoints are the inputs of the upper tree adders (``u_tree.level_node[3]``).

Detailed route, first attempt
-----------------------------

With ten threads the router went from 38,692 violations after the first pass to 39 after
the eighth iteration in 55 minutes. In the ninth (stubborn tiles) iteration its memory grew
from 35 to 43.5 GB of the machine's 47 GB, and the kernel stopped it::

    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0195] Start 9th stubborn tiles iteration.
        Completing 40% with 39 violations.
        elapsed time = 00:06:06, memory = 43532.32 (MB).
    make: *** [Makefile:97: build/main/6_route.odb] Killed

The stage had written ``6_1_grt.odb`` after the global route, but no wires. We split the stage
in two: global route with its repair (``flow/grt.tcl``, ``6_1_grt.odb``) and detailed route
(``flow/route.tcl``), which saves ``6_2_guided.odb`` after eight iterations and then runs the
rest in a second call, with eight threads.

Detailed route
--------------

The detailed stage then ran from ``6_1_grt.odb`` with eight threads and the same router
settings, and reached 39 markers after its eighth iteration (about 70 minutes, 35.9 GB peak)::

    [INFO DRT-0199]   Number of violations = 39.
    Viol/Layer          M2     M3     M4
    Corner Spacing       0      2      0
    Metal Spacing        1     27      0
    Recheck              2      6      1
    Total wire length = 481418 um.

A second call of the router from the saved wires reran pin access and rose to 52 markers in
its first pass, with no bound on its iterations, so we stopped it. The stage now ends after
iteration 8 (``flow/route.tcl`` of 330d2da), and that database is the one that was finished
and signed off (``signoff.rst``). Signoff's own run of the router's checker finds 29 markers,
all spacing on M3, and 27 of them are between ``scan_en`` and VSS rails. ``scan_en`` has no
buffer tree (4,084 pins on one net), which is its own miss.

Setup at SS on the extracted routed database is -26.0 ps, 28 ps better than the global
route's estimate after repair, and hold is met at every corner.
