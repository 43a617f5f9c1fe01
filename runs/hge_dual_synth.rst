First synthesis of hge_dual
===========================

Run ``make dual-synth THREADS=8`` on the work tree of 25 December 2026, with the first RTL of
``hge_dual`` (``dual/rtl``) and release 2.0's synthesis settings (``dual/flow/synth.tcl``, a
copy of ``flow/synth.tcl`` with the top as the only change). The copy update loop is
selected as in ``hge`` by the adder output wire ``result`` in ``u_copy``. The merge adders'
output ``merge_result`` is outside that select, so they are mapped with the rest of the
logic. Synthesis took 7 min 28 s on one core.

Result
------

From ``build/hge_dual/1_synth.stat``::

    lanes                8
    cells                128177
    flops                8243
    cell_area_um2        11192.5
    macros               18
    macro_area_um2       5091.0

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (``hge``)
     - ``hge_dual``
     - plan
   * - cells
     - 105,600
     - 128,177
     - about 121,000, ceiling 150,000
   * - flops
     - 7,176 (release 2.0)
     - 8,243
     -
   * - cell area
     - 9,365.2 um2 (release 2.0)
     - 11,192.5 um2
     -
   * - macros
     - 10
     - 18
     - 18

The netlist is 7,200 cells (5.9%) over the plan's estimate and well under the ceiling. The
estimate took about 1,500 cells for each merge adder, but a merge adder is a whole
single-cycle FP32 and INT32 adder like the copy's update adder, and each of the six came to
about 3,250 cells (2,900 of them in the adder's cone). That accounts for the difference.

Cells by unit
-------------

``dual/scripts/unit_area.py`` (``make dual-units``) is ``scripts/unit_area.py`` with rules
for the derivative's names: each lane's merge pipeline and adder are a unit of their own
(``merge k``), and the rules follow the merge registers that Yosys named after the next
lane's ``partial_in``. Every register and port matched a rule, and 658 cells (36.0 um2)
that feed more than one unit are split among them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - cell area (um2)
     - flops
     - adder-cone cells
   * - ingress
     - 221
     - 62.1
     - 211
     -
   * - conflict detection
     - 2,611
     - 327.0
     - 717
     -
   * - trees 0 to 7
     - 17,086; 14,756; 12,302; 10,247; 7,605; 5,247; 2,773; 490 (70,506 in all)
     - 5,764.8 in all
     - 4,652 in all
     - 65,431 in all
   * - copy update units 0 to 7
     - 3,665 to 3,828 each, 29,920 in all
     - 3,001.4 in all
     - 171 each
     - 2,882 to 3,028 each
   * - merge 1 to 6
     - 3,240 to 3,289 each, 19,548 in all
     - 1,526.7 in all
     - 120 to 122 each
     - 2,884 to 2,938 each
   * - merge 0 and 7 (row starts, no adder)
     - 262 and 254
     - 60.1
     - 59 and 56
     - 0
   * - merge stream and join
     - 3,232
     - 260.8
     - 174
     -
   * - readout
     - 651
     - 68.3
     - 125
     -
   * - APB and command
     - 863
     - 92.7
     - 156
     -
   * - clock gates
     - 109
     - 28.6
     -
     -
   * - macros
     - 18
     - 5,091.0 (Liberty)
     -
     -
   * - total
     - 128,195
     - 16,283.5
     - 8,243
     - 106,428

Outline
-------

The outline follows the plan's formula on this netlist and is fixed in
``dual/flow/floorplan.py`` and ``dual/scripts/check_floorplan.py`` from here on. The macro
area is taken from the LEF outlines, as for ``hge``.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - ``hge_dual``
   * - cell area S\ :sub:`c`
     - synthesis
     - 11,192.5 um2
   * - scan flop growth
     - 8,243 flops x (0.3645 - 0.2916) um2
     - 600.9 um2
   * - macro area S\ :sub:`m`
     - 16 x 8.36 x 33.60 + 2 x 8.36 x 42.00
     - 5,196.6 um2
   * - core
     - (S\ :sub:`c` + growth + S\ :sub:`m`) / 0.56 at 1.2:1, in whole sites and rows
     - 159.030 x 190.890 um, 30,357.2 um2, 55.97%, aspect 1.2003
   * - die
     - core + 2 x 1.080 um
     - 161.190 x 193.050 um, 31,117.7 um2
   * - band height
     - core height - 2 x 33.60
     - 123.7 um
   * - lane column
     - (core width - east column of 22.88 um) / 4, in whole sites
     - 34.020 um, of which 15.14 um between the two copies
   * - scan chains
     - flops / 600, rounded up, spare ports to the core
     - 15 core, 1 APB

The die lies within 1 um of the plan's estimate of about 161 x 194 um and is 32% larger than
release 2.0's 23,486.5 um2.

Synthesis at RTL freeze
-----------------------

The placement of the first RTL had its worst path from the ``req_valid`` port through the
32-bit epoch-count increment, so the count was moved one edge behind the ingress (commit
f5a51df, ``runs/hge_dual_place.rst``). ``make dual-place THREADS=8`` synthesized that RTL
again with the same script and settings::

    lanes                8
    cells                127964
    flops                8244
    cell_area_um2        11176.3
    macros               18
    macro_area_um2       5091.0

``dual/scripts/unit_area.py`` on this netlist: 127,982 cells with the shared ones split,
16,267.2 um2 with the macros, 106,326 adder-cone cells; APB and command 858 cells and 158
flops (863 and 156 before); trees 0 to 7 70,343 cells (70,506 before), copy update units
30,129 (29,920), merges 1 to 6 19,311 (19,548), merge stream and join 3,189 (3,232). The
units outside the command changed only in how ABC mapped them this time. 87,150 of the 127,964 standard cells (68.1%) are of fractional
drive. The outline stays as fixed above: the frozen netlist starts at 55.96% in the same
core.
