Fifth pass: trials on the release run's database, ahead of the second release run
================================================================================

Each trial below ran on a database of the first release run (clean clone of 4ae8c6f, build
``/var/cache/rel2-build``), in a session of its own. The changes that the trials justified
went into d0321e4, the commit of the second release run (``runs/release2.rst``), and only
that run measures them on routed wires.

Clock slew at TT
----------------

The eight clock pins over 60 ps at TT are all on one net,
``clknet_2_0_0_u_lanes.lane_slice[4].u_tree.stage[2].u_gate.gated_clk``: a BUFx12 at (89, 64)
um drives eight registers of lane 4's tree at (121 to 124, 38 to 40) um, 59.5 um from their
centre, over 12.1 fF of wire. Reading the release database with the TT views alone and the
flow's own extraction gave the same worst pin as sign-off (62.578 ps on
``level_node[1].live.value[0]``).

- *Vt swap of the driver* (one-off session, not in the flow): the BUFx12 was swapped to its
  SLVT twin on the routed database and the net extracted again. The worst pin went from 62.6
  to 61.5 ps and all eight stayed over 56 ps. The slew comes from the wire, not the driver,
  so the swap was not adopted.
- *Leaf buffers at their registers* (in the flow, ``flow/cts.tcl``): of the leaf clock
  buffers that drive registers only, those more than 15 um from their registers' centre move
  there before legalization, so that the long wire becomes the input net, driven by the
  parent buffer. On the release run's tree two such buffers of lane 4 stood 59.5 and 62.4 um
  away, the two longest leaf nets in the design; 38 buffers moved on the release run's
  placement, and 36 in the second release run.

Clock skew
----------

The last delay buffer of the chain from the clock port to the ungated registers' tree
(``delaybuf_*`` in front of ``clkbuf_regs_*``) comes off after the tree is built (in the
flow, ``flow/cts.tcl``), as ``runs/fourth_pass.rst`` measured on the third pass's tree. On
the release run's placement, the tree stage gave (``5_cts.rpt``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - tree stage on the release run's placement
     - release run
     - leaf buffers moved
     - leaf buffers moved and one delay buffer off
   * - core_clk skew SS / FF (ps)
     - 87.4 / 56.2
     - 87.4 / 56.2
     - 79.7 / 45.9
   * - latest register arrival SS / FF (ps)
     - 353.6 / 214.0
     - 353.6 / 214.0
     - 346.0 / 203.7
   * - hold WNS / TNS at SS before hold repair (ps)
     - -80.6 / -21,964
     - -80.6 / -21,278
     - -60.3 / -12,621
   * - hold buffers
     - 2,443
     - 2,395
     - 2,206
   * - setup WNS at SS after repair (ps)
     - -17.3
     - -15.3
     - -15.3

Routing markers
---------------

47 of the 50 judged markers of the release run lie between VSS and a signal wire on M3. At
each of them the VSS shape is a bar of 0.558 x 0.034 um on M3 (for example 1.401 to 1.959 um
at y 24.283 um): pdngen's stack from an M2 rail to an M5 strap was as wide as the 0.6 um
strap (16 V2 cuts, 11 V3, 10 V4), and it drew such a bar at every rail under every strap.
With the straps of both nets taking 1.2 um of every 3.6 um, a third of the core's width had
its M3 tracks cut at every row boundary, and a scan flop's SE pin beside a strap had to be
reached between the bars.

- *Two-cut stacks* (in the flow, ``flow/pdn.tcl``): ``add_pdn_connect -max_columns 2`` for
  M2 to M5. The bar is gone; the stack is two cuts of V2, V3 and V4. A variant with
  ``-ongrid {M3 M4}`` set V3 cuts 18 nm apart and was not taken. The early drop (default
  activity, TT, ``3_pdn_ir.rpt``) went from 31.25 / 33.66 mV to 33.99 / 35.14 mV (VDD /
  VSS); four cuts gave 33.50 / 34.73 mV.
- *Rerouting the markers' nets* (one-off session, not in the flow): on the release run's
  routed database, the wires of the 38 signal nets named in the markers were destroyed and
  ``detailed_route`` ran again at 4 threads. Its first iteration over the whole die left
  923 markers and the second 511, after 40 minutes; the session was stopped, because it
  would not have ended before the second release run needed the memory. Not adopted.
