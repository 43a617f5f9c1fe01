Ussel-HGE integration notes
===========================

Ussel-HGE is closed flat as the level ``hge``, one instance for each memory-side slice. It
is a hard block on the seven-metal ASAP7 stack, with its request lanes on the west edge
and its result stream and APB on the east edge. Its behaviour at the ports is given in the
interface specification, and its floorplan and power grid in the plan.

Views
-----

Every view is built by the Makefile from the same run of the flow.

============ ==========================================================================
view         content
============ ==========================================================================
GDS          layout on M1 to M7
LEF          abstract with the size, the signal and supply pins, and obstructions on M1
             to M7 over the whole block
Liberty      timing model of the routed block for each sign-off corner (SS and FF)
netlist      Verilog of the routed block, with the scan chains stitched
SPEF         parasitics of the routed block for each corner
SDC          constraints of the ``func`` and ``shift`` modes
============ ==========================================================================

The SRAM macros have typical-only timing views, which the block derates by 10%. Figures
that rest on them, including paths through the macros in the Liberty model, are
estimates.

Pins
----

Signal pins are on M4, with at least two free tracks between neighbours. The exact
positions are in the LEF abstract. Buses run from the most significant bit at the north.

========= ======================================================================================
edge      order from north to south
========= ======================================================================================
west      within the band between the macro rows: lanes 0 to ``LANES``/2 - 1, then
          ``req_valid``, ``req_ready``, ``clk``, ``rst_n``, ``scan_en``, then lanes
          ``LANES``/2 to ``LANES`` - 1. The core chains' ``scan_in`` and ``scan_out`` pairs are
          spread along the whole edge.
east      north of the banks: ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,
          ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``irq``, ``apb_paddr``,
          ``apb_pwdata``, ``apb_prdata`` and the APB chain's scan pins. South of the banks:
          ``res_valid``, ``res_ready``, ``res_last``, ``res_data``
========= ======================================================================================

Each lane's pins are kept together in the order ``req_op``, ``req_bin``, ``req_weight``
(bits ``[2k+1:2k]``, ``[8k+7:8k]`` and ``[16k+15:16k]`` for lane k). No signal pin is placed
on the north or south edge.

Metal stack and supply
----------------------

The block uses M1 to M7 only, and its GDS holds no shape on M8, M9, V7 or V8. The LEF
obstructs M1 to M7 over the whole block, so the top routes no signal across it.

The VDD and VSS pins are short M7 shapes at the north and south ends of the block's M7
straps. With no M8 on the chip, the top must feed them by M7 straps of its grid, continuing
the block's straps at the same positions and widths from both the north and the south.
Every pin shape of both nets must be fed. A pin left open raises the drop in its column
above the figure at which the block was signed off.

The block's IR drop is analysed from those pin shapes only, at 3 mW a copy macro and 2 mW
a result bank, and is limited to 3% of the supply on each rail. The drop of the chip's
grid up to the pins adds to the block's own, so in a hierarchy the IR-drop limit has to
be divided between the levels. The block's share is its measured drop, which is
stated here once the sign-off run has measured it. No figure is stated yet.

Clocks and resets
-----------------

- ``clk`` (core_clk, 1.25 ns) and ``pclk`` (apb_clk, 10 ns) are asynchronous to each
  other, and both must run during reset.
- The APB ports are timed against ``pclk`` at the block's pin. If the chip derives
  apb_clk by dividing another clock, the divided clock itself must be brought to ``pclk``.
- ``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each is sampled by
  plain flops in its domain, so it must stay low for at least three cycles of that clock
  to be seen.
- A core reset ends a readout without ``res_last``. The fabric's receive port for this
  block must therefore share ``rst_n``, so that it drops a partial packet.
- After a core reset, ``req_ready`` stays low for the 128-cycle clear of the copies.
- ``scan_en`` is held low in functional operation. The scan chains are kept within one
  clock domain and invert at every flop, because the ASAP7 scan flop has only a QN output.

Port budgets
------------

The budgets are set in the block's SDC against the mean clock arrival at its port
registers. Input delays are the time that the top uses before the pin, and output delays
the time that it needs after the pin.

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

Timing across the hierarchy
---------------------------

The block is flat. It contains no hardened sub-block, so a flat timing check across a
hierarchy does not apply to it. The top times the block from its Liberty model, or
flat from its netlist and SPEF.
