Clock tree and global route of the trial netlist
================================================

Run on the placed trial database (``place_trial.rst``), 8 threads, with the clock tree stage
under development (``flow/cts.tcl``, not yet part of the committed flow). The copy and bank
clock pins were taken off before ``clock_tree_synthesis`` and hung on the register tree
after it. The func SDC was read again with ``clock_tree_built`` set, and setup and hold were
repaired with the slow and fast corners loaded.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tree buffers, macro clock buffers
     - 612, 10
   * - hold buffers
     - 2,338
   * - core_clk mean insertion delay, SS / FF
     - 305.1 / 179.7 ps
   * - apb_clk mean insertion delay, SS / FF
     - 67.2 / 39.5 ps
   * - setup WNS / TNS at SS
     - -23.4 / -1,513 ps
   * - hold WNS at SS / FF
     - +20.0 / +9.5 ps
   * - cells
     - 161,293, of which 7,526 SLVT
   * - stage time
     - 21 min (tree 99 s)

Insertion delay is the mean clock arrival at the registers from our own report
(``5_cts_latency_*.rpt``).

Global route on M2 to M7 after the tree::

    [INFO GRT-0096] Final congestion report:
    Total          3336364        903199           27.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 734136 um

No overflow on any layer. Detailed routing, the GDS and sign-off were not reached in this
session.
