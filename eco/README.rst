Release 2.1 ECO
===============

Release 2.1 adds the flush-wait interrupt (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2, ``ID``
0x48474502) to release 2.0. The change reaches the block the way a late fix does: as an ECO
on release 2.0's routed and Vt-swapped database, which keeps every placed cell, the clock
tree, the pins and the outline. The interface specification gives the register rules and
marks what 2.1 adds.

Release 2.0's RTL, testbench, scripts, constraints and sign-off configuration are not
edited, so ``make`` rebuilds release 2.0 with every content stamp unchanged and
``signoff/hge.toml`` still signs it off.

Sources
-------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL change (``hge_command`` raises ``waited``, ``hge_apb`` synchronizes it and
       sets bit 2)
   * - ``bench.patch``
     - the testbench change, written from the specification apart from the RTL patch
   * - ``design.json``
     - the patched copy's design file for sign-off
   * - ``netlist.py``
     - copies the changed cones of the resynthesized netlist into the database
   * - ``spares.py``
     - adds the spare-cell clusters, and reports their reach
   * - ``diff.py``
     - lists cells added, removed, resized and moved, and the nets whose pins changed
   * - ``route.tcl``
     - legalizes the added cells, repairs hold on the changed nets, and routes them
   * - ``reroute.txt``
     - pins whose nets are routed again because the router found them without access
   * - ``guides.py``, ``complete.tcl``
     - guides and a second detailed route for the nets that the first one left open
   * - ``bench.rst``
     - the testbench change and its checks

The bench change and its checks are described in ``bench.rst``. ``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies both patches.
``signoff/hge_eco.toml`` runs the bench, gate simulation, mutants and coverage on that copy.

Flow
----

The stages run from ``make eco-route``, ``make eco-finish`` and ``make eco-views``, each
restarting only when the content of its inputs changes:

1. The patched RTL is synthesized with release 2.0's script and settings
   (``build/hge_eco/1_synth.v``).
2. ``netlist.py`` compares the two synthesized netlists endpoint by endpoint. Each
   register or output whose next-state cone changed gets the new cone, copied gate for gate
   into release 2.0's ``6_eco.odb``. Cone inputs join the existing register outputs and
   port buffers, new flops are scan flops on the clock leaf of a neighbour and join the
   chains, and the old gates that are left without a load are removed.
3. ``spares.py`` adds the spare clusters. A cluster holds 32 gates and flops (inverters,
   buffers, NAND2, NOR2, NAND3, NOR3, AOI21, OAI21, AOI22, OAI22 and two scan flops) with
   their inputs tied low in groups of 20 pins a tie cell. Clusters sit on a 27 um grid and
   in the gaps left by the macros, so that every point of the core outside the macros has
   one within 20 um. Spare gates and ties are dont_touch, and the flops are not.
4. ``route.tcl`` opens an incremental global route, locks every cell of release 2.0 and
   legalizes the added cells into free sites. It fails if any cell of release 2.0 moved.
   Endpoints on the changed nets with less than 25 ps of hold at FF get a delay buffer in
   front of the flop pin, which is the only timing repair. The nets whose pins changed lose
   their old wires and are routed again, globally and in detail.
5. The incremental global route reroutes only the nets of cells that moved, so nets of
   the change whose cells were legal where ``netlist.py`` put them got no guide, and the
   first detailed route left them open (53 in the release run). ``guides.py`` gives each
   such net a guide over its pins' box on M2 to M5, and ``complete.tcl`` routes the
   database again and fails if any net is left without wires.
6. Fill, GDS, views and the release folder ``hge-2.1`` are made by release 2.0's own
   scripts (``flow/finish.tcl``, ``flow/views.tcl``) in ``build/hge_eco``.

Sign-off
--------

``signoff/hge_eco.toml`` includes ``signoff/hge_eco.limits.toml``, which holds the same
limits as ``hge``. Its ``[frozen]`` table starts from release 2.0's ``6_eco.odb`` and keeps
ports, pins, pin order, outline, placement and clock tree. Equivalence proves the final
netlist against the resynthesized patched RTL.
