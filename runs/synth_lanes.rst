Synthesis at 6, 8 and 10 lanes
==============================

We synthesized ``hge`` once at each lane count that the requirements accept, with the
first synthesis script (ABC mapping for least delay, no delay target, LVT at SS), to size
the block and to show that the padded trees elaborate at 6 and 10 lanes (DR-12).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - cell area (um2)
     - macros
     - macro area (um2)
   * - 6
     - 77,776
     - 3,012
     - 7,872
     - 8
     - 2,339
   * - 8
     - 127,562
     - 4,022
     - 12,783
     - 10
     - 2,890
   * - 10
     - 189,963
     - 6,027
     - 18,995
     - 12
     - 3,440

Figures from ``make synth LANES=N`` on the RTL of this record's commit (``1_synth.stat``).

- The cell count is about 2.5 times the plan's first estimate of 50,000 at 8 lanes. The
  37 FP32/INT32 adders (28 tree, 8 copy update, 1 join) take most of it, about 3,100
  cells each with this mapping.
- 6 lanes comes nearest 50,000 cells, but it gives six increments per cycle. The
  requirements ask for eight sustained, and the specification's locked goal is at least
  8, so LANES stays at 8. The cell count is then reduced by synthesis settings instead.
- 10 lanes exceeds 1.5 times the specification's planned cells (100,000), the size
  check's bar, so it is out.
