Clock tree of the full RTL
==========================

Run ``make cts BUILD=build/main THREADS=8`` on the placed database of ``place.rst`` (same
RTL and synthesis), with ``flow/cts.tcl`` of commit bfb64c3. The copy and bank clock pins
were taken off ``clk`` before ``clock_tree_synthesis`` and hung on the register tree after
it; the func SDC was read again with ``clock_tree_built`` set; setup, then hold with a 10 ps
margin, were repaired with the slow and fast corners loaded. Stage time 714 s (tree 75 s).

Insertion delay and skew are our own measurement (``5_cts.rpt``): each register's clock
arrival, midway between early and late, as signoff's port budgets count it; the macros are
left out of the mean and reported on their own (``5_cts_macros.rpt``).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - core_clk mean insertion delay
     - 299.3 ps
     - 176.9 ps
   * - core_clk register arrivals, min / 5% / 95% / max
     - 265.4 / 274.2 / 326.2 / 348.2 ps
     - 158.9 / 163.8 / 190.7 / 211.0 ps
   * - core_clk skew (latest minus earliest register)
     - 82.9 ps
     - 52.1 ps
   * - apb_clk mean insertion delay, skew
     - 59.3 ps, 0.6 ps
     - 35.0 ps, 0.7 ps
   * - macro clock pins
     - 327.8 to 380.1 ps
     - 189.5 to 230.9 ps
   * - setup WNS / TNS
     - -15.2 / -898.8 ps
     - +310.4 / 0 ps
   * - hold WNS
     - +23.2 ps
     - +9.3 ps

Cells: 605 tree buffers, 10 macro clock buffers, 2,503 hold buffers; 149,568 instances, of
which 9,469 SLVT.

The first version of the stage fed all ten macro buffers from the root of the register tree
(``clknet_0_clk_regs``). The buffers and their wires to the die edge slowed the tree's first
level: register arrivals at SS spread to 296-392 ps (5th to 95th percentile, max 430 ps,
measured on ``5_1_tree.odb``), and hold repair left a scan path at -81.9 ps (RSZ-0064). Each
macro buffer is now fed from the net above its nearest ungated leaf buffer. The macros then
arrive 29 to 81 ps after the registers' mean at SS. That delays the read paths, which had
+809.7 ps at placement, and gives the write paths into the macros the same amount; hold at
the macro inputs was repaired with the rest.

A tree-only trial with the flags ``-balance_levels`` or ``-delay_buffer_derate 0.5`` gave the
same register arrivals as the default (276-322 ps, 5th to 95th percentile, before the macros),
so neither was kept.
