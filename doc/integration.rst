Ussel-HGE integration notes
===========================

Ussel-HGE is closed flat as the level ``hge`` and is delivered as a hard block on the
seven-metal ASAP7 stack (M1 to M7, no M8 or M9). The chip uses 16 instances of it. Its
request lanes are on the west edge, its result stream and APB on the east edge, and its
supply pins on M7 at the north and south edges. Its behaviour at the ports is given in the
interface specification, and its floorplan and power grid in the plan.

These notes describe release 2.2 (folder ``hge-2.2``), which is release 2.1 with the
refusal cause in ``STATUS`` added in metal alone, on the spare cells that release 2.1
carries. It keeps every cell, the fill, the clock tree, the pins and the outline of release
2.1. Figures marked *2.2 release run* come from release 2.2's release run of 6a7bc3a from
an empty build folder (``runs/release5.rst``, manifest of 6a7bc3a), which rebuilt releases
2.0 and 2.1 and then made the ECO. They equal those of the first ECO run, on release 2.1's
final database from the release 2.1 run (manifest of 4c29db1), figure for figure. Release 2.1 is release 2.0 with the
flush-wait interrupt added by an ECO on its routed database. The ECO
keeps every placed cell, the clock tree, the pins and the outline of release 2.0 (folder
``hge-2.0``, manifest of commit 1e2f587), with its two cycles for each tree level and its
outline of 140.076 x 167.670 um, and adds 42 clusters of spare cells. Figures marked
*2.1 run* come from the release 2.1 run (``runs/release4.rst``). Release 1.1 (152.442 x 182.520 um, chains of 260 to 267 flops) is built from d0321e4 with ``make signoff
VERSION=1.1``; the pins, the interface and the budgets are the same in both.

Figures marked *release run* come from the release 2.0 run: ``make signoff`` in a clean
clone (d3dba7e through global routing, 1e2f587 from detailed routing, with the stages'
inputs unchanged between them), which built the block from synthesis to its release folder
(views written from the final database) and then ran sign-off and ``make checks``
(``runs/release3.rst``). Figures marked *release 1.1* come from release 1.1's second
release run and were not measured again on 2.0. Clock
arrival, skew, slew, hold slack and IR drop are taken from sign-off's report, insertion
delays from the timing models as written, and the scan chains from the flow's chain list.
Figures marked *first release run* come from the views of the first release run (4ae8c6f)
and were not measured again: the model differences, the constraints' missing margins and
the earliest output path.

Release folder
--------------

``make views`` writes one folder per release, ``$(BUILD)/release/hge-VERSION`` (``VERSION``
is 2.0 unless given), from the final database. Every file in it is generated.

=================== ===========================================================================
file                content
=================== ===========================================================================
``hge.gds``         layout, streamed with the seven-metal layer map, no shape on M8, M9, V7, V8
``hge.lef``         abstract: size, signal pins, VDD and VSS pins on M7, obstructions
``hge_slow.lib``    timing model at SS, written in a session with only SS loaded
``hge_typical.lib`` timing model at TT, the corner of sign-off's power and IR analysis
``hge_fast.lib``    timing model at FF
``hge.v``           routed netlist with the scan chains stitched (no fill, tap or decap cells)
``hge_*.spef``      parasitics for each corner, identical because the kit has one rule set
``hge_func.sdc``    constraints of the functional mode, as written by the timer
``hge_shift.sdc``   constraints of the scan shift mode
``hge_pins.csv``    pin order, written when the pins were placed
``manifest.sha256`` sha256 of every file above, the commit and the files that differed from it
=================== ===========================================================================

The manifest can be checked with ``sha256sum --check manifest.sha256`` in the folder. Its
commit is that of the work tree when the folder was filled, and the files listed as
modified were not committed at that time. A release must be built from a clean checkout,
so that the list is empty.

Outline and orientation
-----------------------

================== ===================================
item               value
================== ===================================
outline (die)      140.076 x 167.670 um
core               137.916 x 165.510 um, 1.080 um in
origin             lower-left corner of the outline
metal              M1 to M7
================== ===================================

The block is placed in R0 or MX. Both keep the request pins on the west and the result
and APB pins on the east, and MX also keeps the M7 supply pins at the same x positions.
MX reverses the north-to-south pin order that the pin file gives. MY and R180 move the
request pins to the east edge and are not intended.

The LEF obstructs M1 to M7, and the implant layers, over the whole outline, so the top
routes nothing across the block. Every signal pin is a 0.192 x 0.024 um M4 shape at the
west or east edge.

Placing the 16 instances
------------------------

- No two instances abut. The west and east edges hold the signal pins, which need the
  top's routing on M4 and above right at the edge.
- The north and south edges hold the supply pins. Two instances stacked north to south
  can face each other across a channel, but not share an edge. With no metal above M7,
  a block is fed only at its strap ends, and a stacked block would draw its current
  through its neighbour's straps. The channel must hold the top's own supply straps that
  feed both rows of pins (see Supplies).
- The request-side neighbour sits to the west and the fabric to the east, because the
  port budgets below assume short routes to them.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers. An input
budget is the time that the top uses before the pin, an output budget the time that it
needs after the pin. The request-side neighbour must therefore deliver ``req_*`` within
450 ps of that reference and can use 500 ps after the pin for ``req_ready``. The fabric
must deliver ``res_ready`` within 550 ps and can use 600 ps for the result outputs.

======================================================= ======================
ports                                                   budget
======================================================= ======================
``req_valid``, ``req_bin``, ``req_weight``, ``req_op``  input 450 ps
``req_ready``                                           output 500 ps, 4 fF
``res_ready``                                           input 550 ps
``res_valid``, ``res_data``, ``res_last``               output 600 ps, 10 fF
APB inputs                                              input 4.0 ns
APB outputs, ``irq``                                    output 4.5 ns, 10 fF
other ports in ``shift``                                2.5 ns each way
driver at every input                                   ``BUFx4_ASAP7_75t_L``
======================================================= ======================

The reference (mean clock arrival at the port registers and the port skew, *2.2 release run*;
release 2.1 read 276.7, 60.9 and 35.0 ps at SS):

====== ============ ============ ===========================
corner ``core_clk`` ``apb_clk``  core port skew (limit 62.5)
====== ============ ============ ===========================
SS     276.7 ps     61.8 ps      35.5 ps
TT     204.9 ps     46.2 ps      26.1 ps
FF     163.9 ps     37.4 ps      21.1 ps
====== ============ ============ ===========================

The top must clock the neighbour's and the fabric's registers at that arrival, or move
their budgets by the difference.

Pins
----

Signal pins are on M4, with at least two free tracks between neighbours. The pin file
``hge_pins.csv`` is written by the floorplan stage from the same positions that it places,
and the release folder takes a copy. ``scripts/check_pin_order.py`` compares it with the
pins of the final database and of the LEF.

========== ===================================================================
column     content
========== ===================================================================
``port``   port name, bus bits as ``name[bit]``
``side``   ``west`` or ``east``
``layer``  ``M4``
``x_um``   x of the pin centre, um from the origin
``y_um``   y of the pin centre, um from the origin
``index``  position along its edge, 1 at the north end
========== ===================================================================

========= ======================================================================================
edge      order from north to south
========= ======================================================================================
west      within the band between the macro rows: lanes 0 to 3, then ``req_valid``,
          ``req_ready``, ``clk``, ``rst_n``, ``scan_en``, then lanes 4 to 7. The 15 core
          chains' ``scan_in`` and ``scan_out`` pairs are spread along the whole edge, so some
          fall between the lane pins.
east      north of the banks: ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,
          ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``irq``, ``apb_paddr``,
          ``apb_pwdata``, ``apb_prdata``, ``scan_in[15]``, ``scan_out[15]``. South of the banks:
          ``res_valid``, ``res_ready``, ``res_last``, ``res_data``
========= ======================================================================================

Each lane's pins are kept together in the order ``req_op``, ``req_bin``, ``req_weight``
(bits ``[2k+1:2k]``, ``[8k+7:8k]`` and ``[16k+15:16k]`` for lane k), most significant bit
first. The west edge holds 243 pins and the east edge 121.

Supplies
--------

VDD and VSS are M7 pins, 0.544 um wide and 1.080 um long, at the north and south ends of
the block's M7 straps (28 per net on this outline, *release run*). The LEF gives each pin as two
rectangles, the pin itself and a 0.032 um strip at the outline edge inside it, so it lists
112 rectangles per net. The top must continue every strap with an M7 strap of its own grid
at the same position and width, from both the north and the south, and feed those straps
from its M6 straps in the channel. A pin left open raises the drop in its column above the
figures below.

Static IR drop is limited to 3% of the supply for the block and the top's grid together,
because their drops add. The block's share is its own drop, analysed with the grid fed at
its pin shapes only.

======= ================================ ===================== ===========================
corner  block drop                       left to the top       run
======= ================================ ===================== ===========================
TT      VDD 13.53 mV (1.93%), VSS 11.4  VDD 1.07%, VSS 1.38%  sign-off, *2.2 release run*
        mV (1.62%) at 50.02 mW                                 (2.0 and 2.1 the same
                                                               within 0.01%)
SS      VDD 14.31 mV (2.27%), VSS 12.0  VDD 0.73%, VSS 1.10%  power and IR at SS,
        mV (1.91%) at 46.87 mW                                 *2.2 release run* (2.0
                                                               the same within 0.05 mW)
======= ================================ ===================== ===========================

The top's grid, from its bumps to the block's pins,
must stay within the share left at each corner, and SS leaves the smaller share.

The SS row was measured on the release database by sign-off's power and IR checks alone,
run from a copy of the sign-off configuration with the power corner set to SS.

Clocks
------

- ``clk`` (core_clk, 1.25 ns) and ``pclk`` (apb_clk, 10 ns) are asynchronous to each
  other, and both must run during reset.
- ``pclk`` may stop while ``STATUS`` busy reads 0, outside reset.
- The APB ports are timed against ``pclk`` at the block's pin. If the chip derives apb_clk
  by dividing another clock, the divided clock itself must be brought to ``pclk``.

Insertion delay of the rising edge, as the timing models of ``hge-2.2`` carry it (*2.2 release
run*), for the top's clock balancing. The two cause flops on a ``pclk`` leaf add up to
1.0 ps to ``pclk`` against release 2.1 (48.5 to 54.5 ps at SS), and ``clk`` is unchanged
within 0.1 ps:

====== ========================= ========================
corner ``clk`` min to max        ``pclk`` min to max
====== ========================= ========================
SS     208.9 to 304.3 ps         49.5 to 55.2 ps
TT     156.4 to 229.5 ps         37.5 to 42.4 ps
FF     126.5 to 186.5 ps         30.8 to 35.3 ps
====== ========================= ========================

The register clock arrivals in sign-off's timing spread over 83.1 ps at SS (*2.1 run*;
82.7 ps in release 2.0;
64.2 ps in release 1.1). The clock slew at TT is 53.8 ps against the limit of 60 ps
(*2.1 run*; 53.6 ps in 2.0, 40.4 ps in release 1.1).

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each is synchronized
in its own domain and must be held low for at least three cycles of its clock.

============================== ===========================================================
reset alone                    effect at the ports
============================== ===========================================================
``rst_n``                      ``req_ready`` and ``res_valid`` fall just after the second
                               rising ``clk`` edge after ``rst_n`` falls and stay low until
                               the 128-cycle clear ends. A readout ends without
                               ``res_last``. APB keeps working, a command write is refused
                               and a pending command is reported dropped.
``presetn``                    ``apb_pready`` falls at the second rising ``pclk`` edge
                               after ``presetn`` falls and rises at the fourth rising edge
                               after it rises. ``IRQ_STATUS`` is cleared, so ``irq`` goes
                               low. The request and result ports carry on.
============================== ===========================================================

Because a core reset can end a readout mid-bank, the fabric's receive port for this block
must share ``rst_n``, so that it drops the partial packet. The details are in the interface
specification, Resets.

Scan
----

The block has 16 chains, each within one clock domain. Every chain inverts at each flop,
because the ASAP7 scan flop has only a QN output.

============ ============================== ============== ============
chains       ports                          flops          clock
============ ============================== ============== ============
0 to 14      ``scan_in``/``scan_out`` 0-14, 471 to 477     core_clk
             west edge                      (chain 4: 478
                                            in 2.1)
15           ``scan_in[15]``,               27 (32 in 2.1, apb_clk
                                            34 in 2.2)
             ``scan_out[15]``, east edge
============ ============================== ============== ============

Shift is timed at 100 MHz on both clocks (the ``shift`` SDC). ``scan_en`` drives a buffer
tree to every scan flop and must be held low and static in functional operation. The
``func`` SDC sets it to 0 by case analysis, so it carries no timing in that mode.

Timing model
------------

Each model is written by ``write_timing_model`` from the functional SDC without
``set_driving_cell``, with the clock source latency at zero. ``scripts/check_timing_model.py``
compares each model with OpenSTA on the routed netlist and the same corner's SPEF:

- setup and hold of every clocked input, within 5 ps,
- clock-to-output of every output at its SDC load, within 30 ps.

The model's clock-to-output is built from the output driver's table rather than from the
path, which puts it up to 26.7 ps from the path at SS. On the *first release run* views the
largest differences are:

====== ============ ============ ========================================
corner setup        hold         clock-to-output
====== ============ ============ ========================================
SS     0.0 ps       0.0 ps       -26.7 ps (``req_ready`` fall, model early)
TT     0.0 ps       0.0 ps       -21.1 ps (``req_ready`` fall)
FF     0.0 ps       0.0 ps       -18.0 ps (``req_ready`` fall)
====== ============ ============ ========================================

All three corners passed, with 1,086 arcs of 244 inputs and 59 outputs compared at each,
on the first release run's views, on release 1.1's second run and on the release 2.0 views
(*release run*; the largest differences of the later runs were not printed by the check).

The top must note what the models leave out:

- The constraints carry neither the clock uncertainty nor the 5% derates (10% on the
  macros). With them, the block's own timing asks up to 80.4 ps more setup
  (``res_ready``) and 39.7 ps more hold (``scan_in[1]``) at SS (*first release run*). The top
  must apply its own uncertainty and derates to the block's arcs.
- An output has one clock-to-output per edge, the latest. The earliest path to
  ``res_valid`` is 279.1 ps sooner at SS and 191.2 ps sooner at FF (*first release run*), so
  hold at the top on outputs of the block must be timed flat, from ``hge.v`` and the
  SPEF.
- The setup arcs of ``rst_n`` and ``presetn`` subtract the clock latency, while the block
  bounds both to 1.25 ns without it. The top must constrain them as asynchronous inputs.
- Hold inside the block passes at FF by 14.2 ps in both modes (*2.2 release run*; 14.0 ps in
  release 2.1, 16.0 ps in release 2.0). The five worst hold paths at FF are the ECO's new APB paths (from
  ``apb_pwdata[2]`` and between the new flops, 14.0 to 19.6 ps). Flat timing
  at a top can read hold a few picoseconds worse than the block alone.

Register change in release 2.1
------------------------------

Release 2.1 adds one interrupt source and changes no port, pin, budget or timing. The
interface specification, Registers, gives the rules.

================ ======== ============================================================
register         bit      release 2.1
================ ======== ============================================================
``ID``           all      reads 0x48474502 (release 2.0: 0x48474501)
``IRQ_STATUS``   2, wait  W1C, set once for every flush that waits for its result bank
``IRQ_ENABLE``   2, wait  enables the wait interrupt on ``irq``, resets to 0
================ ======== ============================================================

Software written for release 2.0 sees no new interrupt as long as it writes 0 to the bits
of ``IRQ_ENABLE`` that release 2.0 does not list. A driver that writes all ones there (as
0xFFFFFFFD does) enables the wait interrupt, and a handler that clears only bits 0 and 1
then leaves ``irq`` high.

Register change in release 2.2
------------------------------

Release 2.2 adds one read-only field and changes no port, pin or budget. The models gain
arcs on ``apb_prdata[5]`` and ``[6]``, which release 2.1 drove from a constant, from
``pclk`` and from ``apb_paddr``. The interface specification, Registers, gives the rules.

================ ======== ============================================================
register         bit      release 2.2
================ ======== ============================================================
``ID``           all      reads 0x48474503 (release 2.1: 0x48474502)
``STATUS``       [6:5]    cause of the last refused ``COMMAND`` write since the last
                          accepted one or APB reset: 0 none, 1 op field, 2 a command
                          pending, 3 core not ready
================ ======== ============================================================

Software written for an earlier release that compares ``STATUS`` as a whole word must mask
bits [6:5]. A driver that waits for ``STATUS`` to read exactly 0x2 hangs after a write
refused during a core reset, because cause 3 stays until the next accepted write (DR-35).
The worst read path, ``apb_paddr[10]`` to ``apb_prdata[5]``, keeps 817.4 ps of the 4.5 ns
output budget at SS (*2.2 release run*).

Spare cells
-----------

Release 2.1 carries 1,344 spare cells for later metal-only fixes, in 42 clusters of the
same mix: three INVx2, three BUFx2, five NAND2xp5, five NOR2xp33, four AOI21xp5, four
OAI21xp5, two AOI22xp5, two OAI22xp5, one NAND3xp33, one NOR3xp33 and two SDFHx1 scan
flops. Their inputs, the flops' clock, data, scan-in and scan-enable pins included, are tied
low by 168 TIELOx1 cells, at most 20 pins a tie. The gates and ties are dont_touch and the
flops are not. The clusters lie on a 27 um grid and in the gaps that the macros leave, so
that every point of the core outside the macros has a cluster within 20 um (*2.1 run*:
the farthest free point, at 113.1 by 1.1 um, lies 17.7 um from a cluster's centre). A spare flop takes the clock of a neighbouring leaf when it is used.

Release 2.2 uses 23 spare gates and both spare flops of clusters 29 and 35 (*2.2 release run*),
so 1,319 spare cells stay free, among them 82 flops. ``runs/hge-2.2.spares.csv`` lists
every spare cell with its position (lower-left corner, um from the origin) and, for those
in use, the nets on its pins or the register that it holds, as ``eco/metal/patch.py``
wrote it. ``runs/hge-2.1.spares.csv`` is the list of release 2.1. The cluster centres
are:

======= ========= ========= ======= ======= ========= ========= =======
cluster x (um)    y (um)    cells   cluster x (um)    y (um)    cells
======= ========= ========= ======= ======= ========= ========= =======
0       12.7      12.7      36      21      81.7      84.0      36
1       37.4      11.1      36      22      104.5     83.9      36
2       59.4      13.5      36      23      114.0     83.6      36
3       85.8      13.0      36      24      12.6      107.8     36
4       99.8      12.8      36      25      35.6      107.7     36
5       127.9     12.8      36      26      58.7      107.6     36
6       11.9      33.2      36      27      81.5      107.6     36
7       35.5      36.3      36      28      104.3     107.5     36
8       59.2      36.7      36      29      127.6     106.8     36
9       81.7      37.3      36      30      12.4      131.3     36
10      104.2     36.9      36      31      36.7      131.1     36
11      127.6     36.4      36      32      59.1      130.7     36
12      12.8      59.9      36      33      81.6      130.5     36
13      35.8      60.5      36      34      104.6     130.7     36
14      58.7      60.2      36      35      127.9     131.3     36
15      81.4      60.2      36      36      13.0      154.7     36
16      104.7     59.6      36      37      35.4      154.4     36
17      128.1     60.2      36      38      59.1      155.0     36
18      15.2      83.3      36      39      86.0      154.5     36
19      37.3      83.6      36      40      100.1     154.0     36
20      58.5      83.9      36      41      127.5     154.7     36
======= ========= ========= ======= ======= ========= ========= =======

What rests on estimates
-----------------------

- The SRAM macros have typical-only timing views, which the block derates by 10% at every
  corner. Paths through the macros, in the block and in its models, are estimates.
- Macro power is an estimate (3 mW a copy macro, 2 mW a result bank, 28.0 mW of the
  50.01 mW at TT), and so is the IR drop that rests on it.

What was not run
----------------

- Gate-level runs of release 2.1's new wait tests with delays, and a bench on the routed
  netlist.
- Flat timing of the 16 instances at the top.
- The models' combinational arcs (APB address to read data) are not compared with the
  block, and the LEF obstructions and the GDS are not compared shape for shape.
- ``make checks`` passed on the *release run* views (``hge-2.0``) and again in the 2.1 run
  and the 2.2 release run,
  and ``make eco-checks`` passed on ``hge-2.1`` (*2.1 run*, and again in the *2.2 release
  run*): SLVT share 4.7%, straps 26.8%
  and 27.0% of tracks, no M8, M9, V7 or V8 shape, 364 pins with no difference, 1,090 model arcs at
  each corner within tolerance, scan shift through all 16 chains (chain 4 with 478 flops,
  chain 15 with 32), the reset simulation, 12 of 12 floorplan checks and the spares'
  reach. Sign-off of both releases' databases ends SIGNOFF OPEN: every check passes but goals, which is open on the long-run rate.
- On ``hge-2.2`` (*2.2 release run*) ``make metal-checks`` passed: SLVT 4.7%, straps 26.8% and 27.0% of tracks, no M8, M9, V7 or V8 shape, 364
  pins with no difference, 1,094 model arcs at each corner within tolerance, scan shift
  through all 16 chains (chain 15 with 34 flops), the reset simulation, 12 of 12 floorplan
  checks with the two used spare flops in chain 15, and the spares' reach.
- The IR drop at SS was not measured on release 2.1.
