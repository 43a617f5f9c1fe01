hge_dual integration notes
==========================

``hge_dual`` is the dual-copy derivative of Ussel-HGE, delivered as release 3.0 (folder
``hge_dual-3.0``). It is closed flat on the same seven-metal ASAP7 stack at 1.25 ns, SS, and
keeps ``hge``'s ports, pin sides, lane pin order, budgets, drivers and loads, clocks, resets
and scan ports. A top built for release 2.2 therefore takes it with the changes below.
Everything that these notes leave out is as in the Ussel-HGE integration notes.

The figures come from the release run of release 3.0 (``runs/hge_dual_release.rst``, last
part at 7783f2a), whose sign-off ended SIGNOFF PASS; the folder's files are those of the
manifest ``runs/hge_dual-3.0.manifest.sha256``.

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
   * - supply straps
     - M5 0.6 um, M7 0.544 um; 28 M7 pairs
     - M5 0.792 um, M7 0.600 um; 32 M7 pairs, pins at both ends as in ``hge``
   * - power at TT on the workload (estimate)
     - 50.02 mW, 28.0 mW of it macros
     - 74.38 mW, 52.07 mW of it macros (3 mW a copy, 2 mW a bank)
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
SS     207.2 to 328.6 ps         53.1 to 61.1 ps
TT     157.6 to 243.1 ps         40.5 to 47.4 ps
FF     128.7 to 197.1 ps         33.0 to 39.7 ps
====== ========================= ========================

The port budgets count from the mean clock arrival at the block's port registers, as for
``hge``. That reference and the port skew, from sign-off:

====== ============ ============ ================================= =============
corner ``core_clk`` ``apb_clk``  core port skew (limit 62.5 ps)    APB port skew
====== ============ ============ ================================= =============
SS     297.0 ps     69.4 ps      24.3 ps                           2.9 ps
TT     220.1 ps     52.2 ps      17.4 ps                           2.8 ps
FF     176.6 ps     42.1 ps      13.9 ps                           3.0 ps
====== ============ ============ ================================= =============

The core reference is 20.3 ps later than ``hge`` 2.2's at SS (276.7 ps), so a top that
clocks the request-side neighbour and the fabric for release 2.2 must move them by that
amount or their budgets by the difference. The register arrivals spread over 110.1 ps at
SS (``hge`` 2.2: 83.1 ps), and the clock slew at TT is 28.4 ps against 60 ps.

Block timing at sign-off: setup +12.6, +249.1 and +338.4 ps at SS, TT and FF in ``func``,
hold +30.6, +17.4 and +11.3 ps, the same hold in ``shift``. The timing models compare with
the block within tolerance at every corner (1,144 arcs of 245 inputs and 86 outputs). As
for ``hge``, they carry no clock uncertainty or derates (up to 78.2 ps more setup on
``res_ready`` and 38.7 ps more hold on ``scan_in[14]`` at SS), and one clock-to-output per
edge, so hold at the block's outputs must be timed flat: the earliest arrival is up to
254.4 ps before the model at SS (``res_valid``), 136.3 ps at FF.

Supplies
--------

The static drop of the block alone, fed at its M7 pin shapes, from sign-off's power and IR
checks on the workload alone (the bench run ``+test=workload``):

======= ====================================== ====================
corner  block drop                             left to the top
======= ====================================== ====================
TT      VDD 13.5 mV (1.93%), VSS 13.2 mV       VDD 1.07%, VSS 1.12%
        (1.88%) at 74.38 mW
SS      VDD 14.5 mV (2.30%), VSS 14.1 mV       VDD 0.70%, VSS 0.75%
        (2.25%) at 71.46 mW
======= ====================================== ====================

The 3% limit holds for the block and the top's grid together, as for ``hge``.

What rests on estimates
-----------------------

- The SRAM macros have typical-only timing views, so paths through them are estimates.
- Macro power is an estimate, 52 of the 74.4 mW, and so is the drop that rests on it.

What was not run
----------------

- A bench on the routed netlist, gate-level runs with delays, and flat timing of several
  instances at a top.
