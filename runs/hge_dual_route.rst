First detailed route and post-route ECO of hge_dual
===================================================

``make dual-route dual-eco THREADS=8`` on 25 December 2026 (commit 1b1a1ba for the targets),
on the global route of ``runs/hge_dual_cts.rst``. Both stages are release 2.0's scripts as
they are (``flow/route.tcl``, ``flow/eco.tcl``) reading ``build/hge_dual``. The global route
read -82.1 ps of setup at SS, against -66.4 ps for ``hge`` 2.0 at the same point, so we
routed it to see how much of the miss the routed wires keep.

Detailed route
--------------

Guided iterations 0 to 7, 4,922 s at 8 threads, peak 32.4 GB (``hge`` 2.0: 2 h 11 min,
26.0 GB). Markers by iteration, from ``build/hge_dual/6_route.log``::

    iteration   0      1     2     3    4   5  6  7
    markers     37,541 9,010 7,888 472  21  5  4  3

Wire 527,319 um (M2 120,749, M3 231,921, M4 110,508, M5 47,267, M6 12,329, M7 4,544), 1,335,370
vias, no antenna violation. The three markers left are corner spacing between two signal
nets, two on M1 and one on M2 (``6_route_drc.rpt``)::

    Corner Spacing  _044128_ / _117101_   (19.855, 134.786) M1
    Corner Spacing  _066879_ / _066924_   (103.987, 87.806) M1
    Corner Spacing  _100647_ / net33840   (51.287, 156.762) M2

The stubborn-tile iterations after 7 are left out of the stage, since they took ``hge``'s
route from 33 to 47.6 GB. The markers are instead cleared by a stage of their own after the
ECO (below).

Post-route ECO
--------------

Each round extracts the routed database, lists the LVT cells on setup paths under 10 ps at
SS, and swaps them to their SLVT twins, whose pin shapes are the same
(``build/hge_dual/6_eco.rpt``):

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS at SS (ps)
     - hold WNS at SS / FF (ps)
     - endpoints under 10 ps / failing
     - swaps listed
   * - 1 (routed, before any swap)
     - -35.0 / -914.4
     - +40.8 / +12.6
     - 179 / 80
     - 1,488
   * - 2
     - -9.3 / -15.6
     - +40.8 / +12.6
     - 12 / 3
     - 79
   * - 3
     - +1.1 / 0
     - +40.8 / +12.6
     - 3 / 0
     - 52
   * - 4 (analysis only)
     - +7.0 / 0
     - +40.8 / +12.6
     - 1 / 0
     - 14 (not applied)

Routing gave back 47 ps of the global route's setup figure (-82.1 to -35.0 ps), close to the
57 ps of ``hge`` 2.0, and 1,619 Vt swaps closed it, against 756 for ``hge`` 2.0. No cell was
held back for hold, and hold did not move. The worst setup paths at SS in round 4
(``6_eco_setup_round4.rpt``)::

    +7.00  lane_slice[5].u_copy.t_sum[30] -> u_copy.x_result[23]        (copy update loop)
    +14.58 lane_slice[0].u_tree.addend[197] -> level_node[7] held_exponent[7]
    +15.49 lane_slice[4] level_node[3] a[25] -> level_node[3] held_int_sum[23]
    +15.57 lane_slice[5].u_copy.t_sum[30] -> u_copy.x_result[12]
    +16.01 lane_slice[0].member[3] -> level_node[5] held_int_sum[21]

Marker repair
-------------

``dual/flow/repair.tcl`` (``make dual-repair``) reads the router's marker report, takes the
net with fewer pins of each marker (``_117101_``, ``_066879_``, ``_100647_``), deletes its
wires and runs the detailed router again, which keeps every other wire and routes those
nets inside their global-route guides.

The first trial stopped in the router's iteration 0 with DRT-1231 on the scan-enable pin of
a flop that the stage had not touched
(``u_lanes.lane_slice[5].u_tree.level_node[6].live.pass.held[12]``, net
``scan_en_net_1_141``), as release 2.1's ECO route did. A retry in the same session that
cleared that pin's net and routed again stopped at once: the net had no wire left after the
failed route ("no wire left to clear"). Like release 2.1's ``eco/reroute.txt``, the pin now
stands in ``dual/flow/reroute.txt``, whose nets lose their wires before the route.

The second trial (3b76ebc) cleared the three markers' nets and the listed pin's net
(``scan_en_net_1_141``, 21 pins) and ran 16 iterations in 3,475 s, peak 32.0 GB
(``build/hge_dual/6_repair.rpt``). Iterations 0 to 2 swept the whole die at about 17
minutes each and left about 700 metal-spacing markers on M1 and M2 around the rerouted
nets. Iteration 3 took them to 6, and from iteration 6 on two stayed::

    markers after iterations 0 to 15: 743 734 714 6 5 5 2 2 2 2 2 2 (the router prints 12)
    Corner Spacing  _044128_ / _117101_   (19.855, 134.937) M1
    Corner Spacing  _066879_ / _066924_   (103.987, 87.957) M1

Wire length after the repair 527,362 um. The M2 marker is gone. The two on M1 came back 0.151 um from where they had been, between
the same nets. Each lies on the common edge of a MAJIxp5 and a NAND5xp2 that abut in one
row, both flipped (MX), between the output pin at the east edge of the first and the output
pin at the west edge of the second (``_223137_`` and ``_239884_``, ``_169244_`` and
``_169199_``). We take it that the two pin shapes themselves break the corner spacing, so
no wire can clear it.

The repair stage therefore parts such a pair by one site before it routes: the east cell
and the cells east of it up to the next gap move a site east, or the west cell and those
west of it a site west, whichever moves fewer (20 cells at most, a tap stops the search),
and every net of a moved cell is routed again. On a copy of the ECO database it moved one
cell for the first marker and three for the second, which had no free site within eight
sites either side, and cleared 19 nets before the route. The third trial of the stage with
this change (a744cea, 02:27 to 03:25 on 26 December) moved four cells (``_239884_``, and
``_169199_``, ``_169193_``, ``_169629_`` east of the second pair), routed 19 nets again and
ended with **no marker** after 3,397 s, peak 32.1 GB (``6_repair.rpt``)::

    markers after iterations: 769 732 712 4 3 3 0 (iteration 6, stubborn tiles)

Fill, GDS, views and sign-off have not yet been run on that database.

What failed or went unchecked
-----------------------------

- The second trial of the repair stage left two router markers (corner spacing on M1), and
  the sign-off of ``runs/hge_dual_signoff.rst`` ran on that database. The third trial
  leaves none, but has not been signed off.
- The retry of a DRT-1231 stop in the same session does not work, so a new pin without
  access costs a full run of the stage (about an hour).
- The stubborn-tile iterations of the main route were not tried, because of their memory.
