Floorplan, power grid and placement of hge_dual
===============================================

Four runs of ``make dual-place THREADS=8`` on 25 December 2026, each from the stage that
changed, with the constraints of ``hge`` (``constraints/hge_flow.sdc``: 40 ps setup
uncertainty, 5% OCV on cells and nets, 10% on the macros, ideal clocks), scan flops from the
floorplan on, clock gates from synthesis, and release 2.1's spare clusters. Timing is setup
at SS after placement repair. The picture is ``runs/hge_dual_place.png`` (``make
dual-picture``) of the last run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS before / after repair (ps)
     - TNS after (ps)
     - cells, SLVT
     - floorplan checks
   * - 1, RTL of 3779b34
     - first floorplan
     - -200.1 / +6.9
     - 0
     - 142,749, 2.8%
     - 14 of 16: copy logic of lanes 2, 3 and 4 outside their channels; the APB chain
       ended on ``u_apb.epoch_beats[28]``, which captures from the core domain
   * - (CI flow only)
     - placement blockages on the two east corners
     - not reached
     -
     -
     - the placement check failed (DPL-0033): 508 end caps of those rows lay under the
       blockages
   * - 2, RTL of 3779b34
     - the corner rows dropped with their end caps; chain ends kept off crossing captures
     - -203.9 / +1.6
     - 0
     - 142,416, 2.1%
     - 15 of 16: lane 2's copy logic median 1.5 um east of its channel
   * - 3, RTL of f5a51df (frozen)
     - the epoch count one edge behind the ingress
     - -178.7 / +10.1
     - 0
     - 141,615, 2.2%
     - 15 of 16: lane 2's copy logic median 1.6 um east of its channel

Floorplan
---------

``dual/flow/floorplan.tcl`` with ``floorplan.py`` and ``pins.py``: die 161.190 x 193.050 um,
core 159.030 x 190.890 um (aspect 1.2003), cells and macros 16,988.8 um2 at 55.96%. The 16
copies stand as lane pairs in the north row (lanes 0 to 3, west to east) and the south row
(lanes 7 to 4), flush with the core edges, set 0 mirrored with its pins east and set 1 with
its pins west, 15.1 um between the two copies of a lane. Both banks stand side by side at
the east edge of the band between the rows, pins west. Halos are 1.08 um east and west and
0.54 um north and south. Pins sit as in ``hge``: requests, ``clk`` and ``rst_n`` west;
results, APB, ``pclk``, ``presetn`` and ``irq`` east.

The first placement put 2,823 and 2,547 cells in the two corners east of the last pair of
each row, beside the banks' column, where no macro stands: most of lanes 3 and 4's update
logic, drawn out of the channels between their copies. Placement blockages there failed the
legalizer's check, since tapcell had already put end caps in those row pieces, so the
floorplan now drops the 252 row pieces of the corners with their 504 end caps, as it drops
the short rows between the banks.

Power grid and early drop
-------------------------

Release 2.0's grid (``flow/pdn.tcl``): M5 straps 0.6 um at 3.6 um, M6 0.416 um at 4.32 um,
M7 0.544 um at 5.0 um with pins at both ends, every macro crossed by two M5 straps of each
net. Strap occupancy (``scripts/check_straps.py`` in the CI flow, same grid): M6 26.6% and M7
26.7% of tracks, spacing included, against 30% (counted in tracks by the check as it stands;
the script of that run printed 19.0% and 21.9% of metal width).

The early drop analysis (``dual/flow/ir_early.tcl``), with the cells' power at the timer's
default activity spread over the taps and 52 mW of macro power from the limits file, at TT
(``build/hge_dual/3_pdn_ir.rpt``)::

    TT 0.70 V, cells 56.00 mW over 4232 taps, macros 52.00 mW (16 fakeregfile_128x64, 2 fakeram7_256x32), total 108.00 mW
    VDD worst drop 27.68 mV (3.95%) over 4250 instances, limit 21.0 mV FAIL
    VSS worst drop 27.22 mV (3.89%) over 4250 instances, limit 21.0 mV FAIL

On the first floorplan, with the corner rows still in, it read 26.75 and 26.77 mV over 4,736
taps. In ``hge`` the default activity gives about 2.1 times the workload's cell power
(46.2 mW of cells against 22.0 mW), and ``hge`` reads 22.5 mV in this analysis but 13.5 mV
routed at sign-off (the row ``ir_early`` in ``signoff/pending``). The straps were therefore not changed before routing: the
die is 25.4 um taller than ``hge``'s and carries 24 mW more macro power, so the drop is open
(DD-7) until sign-off measures it on the routed database. If it fails there, wider M5
straps come first, because no target limits M5. M7 takes 26.7% of its tracks, which leaves
about 2.5 tracks a pitch below 30%.

Placement of the frozen RTL
---------------------------

Global placement, timing-driven and routability-driven, at a target density of 0.641
(cells 54.1% of the free rows) took 1,506 s of its session at 1.8 GB. Lane-column densities
after it (``build/hge_dual/4_1_gpl_columns.rpt``)::

    column       x_um cells_um2  free_um2   density
    0          1-35      3072.3    5048.6     0.609
    1         35-69      3009.7    5049.8     0.596
    2         69-103     2982.8    5049.8     0.591
    3        103-137     3016.6    5049.8     0.597
    4        137-160      758.2    1872.3     0.405

Repair (``build/hge_dual/4_place.log``)::

    worst slack max -178.75
    tns max -43784.33
    final |  0 |  3679 |  124 |  16 |  265 |  +0.1% |  10.115 | ... | 0 | u_lanes.lane_slice\[4\].partial_in\[28\]$_DFF_P_/D
    after repair: 141615 cells, 3140 SLVT (2.2%)
    wns_ps 10.1
    tns_ps 0.0
    loop: 11.6   slack (MET)
    loop: 10.1   slack (MET)
    merge: 10.1   slack (MET)
    merge: 13.4   slack (MET)

The five worst ``core_clk`` paths (``build/hge_dual/4_place_paths.rpt``) are the design's
own adders: the copy update loop of lane 2 (``t_newest`` to ``x_result[26]``, +10.06 ps) and
lane 7 (+10.13 ps), the merge adders of lanes 5 and 3 (+10.12 and +10.23 ps), and a tree adder
of lane 1. The scan-enable tree has 448 buffers in 4 levels. The worst, shortened (most of its
stages left out)::

    Startpoint: u_lanes.lane_slice[2].u_copy.t_newest$_DFF_P_
    Endpoint: u_lanes.lane_slice[2].u_copy.x_result[26]$_DFF_P_
    Path Group: core_clk
       0.00    0.00   clock network delay (ideal)
      52.04   52.04 v u_lanes.lane_slice[2].u_copy.t_newest$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      30.37   82.40 v place35706/Y (BUFx6f_ASAP7_75t_L)
      20.94  103.34 ^ _135948_/Y (INVx4_ASAP7_75t_SL)
      ...
      23.17 1162.80 ^ _138299_/Y (OAI21x1_ASAP7_75t_L)
       0.26 1163.06 ^ u_lanes.lane_slice[2].u_copy.x_result[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -40.00 1210.00   clock uncertainty
     -36.88 1173.12   library setup time
              10.06   slack (MET)

This is the copy update loop of ``hge``: the forwarding select feeding the update adder, the
adder and the write-back register, within one cycle.

In runs 1 and 2 the worst path ran from the ``req_valid`` port (450 ps of input budget)
through the accept term and the 32-bit increment of the epoch count to
``u_command.epoch_count[31]`` and ``ended_beats[31]`` (+1.6 ps after repair in run 2, -203.9
before). The RTL now counts from registered copies of accept and take, one edge behind the
ingress (``dual/rtl/hge_dual_command.sv``), which took that path out of the top five and
gave run 3 its +10.1 ps.

Floorplan check of the frozen placement
---------------------------------------

``make dual-check-floorplan`` (``dual/scripts/check_floorplan.py``): 15 of 16 pass, and the
sixteenth is open as listed. The miss::

      lane 0: channel 10.5 to 25.6 um, 246 cells, median x 25.6 um, 50% in the channel
      lane 1: channel 44.5 to 59.7 um, 307 cells, median x 54.0 um, 67% in the channel
      lane 2: channel 78.6 to 93.7 um, 308 cells, median x 95.3 um, 43% in the channel
      lane 3: channel 112.6 to 127.7 um, 308 cells, median x 124.4 um, 71% in the channel
      lane 4: channel 112.6 to 127.7 um, 298 cells, median x 126.6 um, 58% in the channel
      lane 5: channel 78.6 to 93.7 um, 266 cells, median x 88.2 um, 83% in the channel
      lane 6: channel 44.5 to 59.7 um, 266 cells, median x 53.8 um, 74% in the channel
      lane 7: channel 10.5 to 25.6 um, 202 cells, median x 20.8 um, 94% in the channel
    OPEN  each lane's copy logic centred between its two copies (row floorplan_channels_hge_dual in signoff/pending)
          lane 2: median x 95.3 um outside 78.6 to 93.7 um

The check takes the cells that synthesis named after the lane's copy unit (its registers,
mostly); lane 2's merge registers (130 of the 308) lean east towards lane 3, which takes
their partial sums. The CI flow's placement, without timing-driven or routability-driven
global placement, misses it too on the frozen RTL (lane 2 at 98.4 um, CI run of fb92e3b),
where it had passed all 16 on the first RTL. The channel of 15.1 x 33.6 um (507 um2) cannot
hold a lane's update and merge logic (644 um2 of cells for lane 2 in the picture's
extraction) at any density, so the target can only be met in the median, and lane 2 misses that by 1.6 um. The
miss stands as the row ``floorplan_channels_hge_dual`` in ``signoff/pending``, which the
check reads: it still runs and prints the miss, as OPEN, and fails if the row is there but
the check passes. It costs no timing here and is left for the next pass.

The check was seen to fail on bad inputs: on run 1's placement (above), on that placement
with lane 2's set 0 copy turned from MY to R0, where it failed the orientation (``has its
pins west, not east``) and the halos, on run 3's placement with the row left out of the
pending file (``FAIL``, exit 1), and on the CI placement of the first RTL, where the listed
check passes (``passes, but row floorplan_channels_hge_dual in signoff/pending says it fails:
remove the row``, exit 1).

Sign-off's early check
----------------------

``make dual-early`` (``signoff run signoff/hge_dual.toml --early build/hge_dual/4_place.odb
-j 8``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    2 of 2 items passed, 19 s
            note: only taps were judged, by the rows and by the 141615 of 141615 cells that lie on one
    PASS  constrained  19 of 19 items passed, 113 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 113 s
    PASS  sdc          23 of 23 items passed, 113 s
    figures: timed_endpoints=38142 exceptions=18 excepted_endpoints=184 max_delays_ns=1.25
    SIGNOFF PARTIAL hge_dual (not signed off): 5 passed

Not run here: the clock tree, routing and every routed check of sign-off, including
``crossings`` and ``structure``, which need the final database.
