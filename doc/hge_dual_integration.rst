hge_dual integration notes
==========================

``hge_dual`` is the dual-copy derivative of Ussel-HGE, to be delivered as release 3.0 (folder
``hge_dual-3.0``). It is closed flat on the same seven-metal ASAP7 stack at 1.25 ns, SS, and
keeps ``hge``'s ports, pin sides, lane pin order, budgets, drivers and loads, clocks, resets
and scan ports. A top built for release 2.2 therefore takes it with the changes below.
Everything that these notes leave out is as in the Ussel-HGE integration notes.

The figures come from the first full pass of ``hge_dual`` (build of 3b76ebc, sign-off in
``runs/hge_dual_signoff.rst``), not from the release run, which has reached global routing
with every database equal to this build's (``runs/hge_dual_release.rst``). They will be
replaced by the release run's. Release 3.0 is not signed off: two router markers remain
(``signoff/pending``).

What differs from hge
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``hge`` 2.2
     - ``hge_dual``
   * - macros
     - 10: 8 ``fakeregfile_128x64``, 2 ``fakeram7_256x32``
     - 18: 16 ``fakeregfile_128x64`` (two copies a lane), 2 ``fakeram7_256x32``
   * - outline
     - 140.076 x 167.670 um (23,486.5 um2)
     - 161.190 x 193.050 um (31,117.7 um2), 32.5% more
   * - core
     - 137.916 x 165.510 um
     - 159.030 x 190.890 um, 1.080 um in
   * - M7 supply straps
     - 28 a net
     - 32 a net, pins at both ends as in ``hge``
   * - power at TT on the workload (estimate)
     - 50.02 mW, 28.0 mW of it macros
     - 61.56 mW, 52.02 mW of it macros (3 mW a copy, 2 mW a bank)
   * - ``ID``
     - 0x48474503
     - 0x48474430
   * - ``EPOCH_BEATS`` (0x014)
     - none
     - beats of the epoch that the last reported command ended
   * - ``req_ready`` in a flush or clear
     - low while the merge reads the copies
     - high; only ``rst_n`` lowers it
   * - long-run rate over a flush period, a flush after every 2,048 full beats
     - 7.038 increments a cycle, 280 closed cycles a flush (the bench's window of three
       flushes averages 7.049)
     - 8.000
   * - scan chains
     - 15 core chains of 471 to 478 flops, chain 15 of 34
     - 15 core chains of 534 to 546 flops, chain 15 of 66 (``apb_clk``)

The pins stay on M4 at the west and east edges. On the taller die the west edge holds the
lane pins and all 15 core scan pairs within the band between the macro rows (y from 35.7 to
157.4 um), and the east edge keeps ``hge``'s order north and south of the banks.
``hge_dual_pins.csv`` gives every position.

Software
--------

- A flush or a clear ends the current epoch at one core edge after the command is taken,
  and the ingress stays open throughout. Beats accepted after that edge belong to the next
  epoch, so the results of a flush hold exactly the beats that ``EPOCH_BEATS`` reports.
  ``EPOCH_BEATS`` is valid from ``STATUS`` busy reading 0 until the next accepted command
  is reported done.
- Software that counted beats itself to find a flush's contents can read ``EPOCH_BEATS``.
- A flush completes within 1,200 core cycles of its write when its bank is empty on arrival
  or the result stream takes a beat in every cycle until it is:
  328 cycles with a free bank and 552 at most in the bench, where the ingress is idle and
  both banks are full (``runs/hge_dual_bench.rst``).
- A ``COMMAND`` write while busy is refused with cause 2 also during the merge and the
  clearing of the ending epoch. Everything else is release 2.2's register map. The
  interface specification, section "The dual-copy derivative (hge_dual)", gives the rules.

Clocks and timing
-----------------

``pclk`` may stop while ``STATUS`` busy reads 0, outside reset.

Insertion delay of the rising edge as the timing models carry it
(``min_clock_tree_path`` and ``max_clock_tree_path``):

====== ========================= ========================
corner ``clk`` min to max        ``pclk`` min to max
====== ========================= ========================
SS     192.2 to 340.9 ps         54.0 to 62.1 ps
TT     146.2 to 258.1 ps         41.5 to 48.2 ps
FF     119.5 to 211.6 ps         34.0 to 40.6 ps
====== ========================= ========================

The port budgets count from the mean clock arrival at the block's port registers, as for
``hge``. That reference and the port skew, from sign-off:

====== ============ ============ ================================= =============
corner ``core_clk`` ``apb_clk``  core port skew (limit 62.5 ps)    APB port skew
====== ============ ============ ================================= =============
SS     304.8 ps     68.6 ps      45.2 ps                           2.5 ps
TT     225.6 ps     51.8 ps      32.6 ps                           2.3 ps
FF     180.3 ps     42.2 ps      25.5 ps                           2.6 ps
====== ============ ============ ================================= =============

The core reference is 28.1 ps later than ``hge`` 2.2's at SS (276.7 ps), so a top that
clocks the request-side neighbour and the fabric for release 2.2 must move them by that
amount or their budgets by the difference. The register arrivals spread over 137.9 ps at
SS (``hge`` 2.2: 83.1 ps), and the clock slew at TT is 25.7 ps against 60 ps.

Block timing at sign-off: setup +6.1, +225.1 and +332.6 ps at SS, TT and FF in ``func``,
hold +40.8, +23.8 and +12.6 ps, the same hold in ``shift``. The timing models compare with
the block within tolerance at every corner (1,144 arcs of 245 inputs and 86 outputs). As
for ``hge``, they carry no clock uncertainty or derates (up to 82.4 ps more setup on
``res_ready`` and 35.5 ps more hold on ``scan_in[13]`` at SS), and one clock-to-output per
edge, so hold at the block's outputs must be timed flat: the earliest arrival is up to
255.1 ps before the model at SS (``apb_pslverr``).

Supplies
--------

The static drop of the block alone, fed at its M7 pin shapes, from sign-off's power and IR
checks on the workload:

======= ====================================== ====================
corner  block drop                             left to the top
======= ====================================== ====================
TT      VDD 13.2 mV (1.88%), VSS 12.6 mV       VDD 1.12%, VSS 1.20%
        (1.80%) at 61.56 mW
SS      VDD 14.5 mV (2.31%), VSS 13.9 mV       VDD 0.69%, VSS 0.79%
        (2.21%) at 61.19 mW
======= ====================================== ====================

The 3% limit holds for the block and the top's grid together, as for ``hge``.

What rests on estimates
-----------------------

- The SRAM macros have typical-only timing views, so paths through them are estimates.
- Macro power is an estimate, 52 of the 61.6 mW, and so is the drop that rests on it.

What was not run
----------------

- The release run's detailed route and the stages after it, so the hand-off folder and its
  manifest are not committed yet.
- A bench on the routed netlist, gate-level runs with delays, and flat timing of several
  instances at a top.
