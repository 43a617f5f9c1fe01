Release 2.2 metal-only ECO
==========================

Release 2.2 adds the refusal cause (``STATUS`` bits [6:5]) and changes ``ID`` to
0x48474503. It is made in metal alone on release 2.1's final database, fill included: every
cell keeps its master, place and orientation, and the logic is built from the spare cells
that release 2.1 placed for this purpose. Only wires and vias change, the way a fix reaches
a block whose base masks are already made. The interface specification gives the register
rules and marks what 2.2 adds.

Releases 2.0 and 2.1 keep their RTL, patches, testbench, scripts and sign-off
configurations, so ``make`` rebuilds both with unchanged content stamps.

Sources
-------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL change in ``hge_apb``, applied after release 2.1's patches
   * - ``bench.patch``
     - the testbench change, written from the specification apart from the RTL patch
   * - ``design.json``
     - the patched copy's design file for sign-off
   * - ``patch.py``
     - maps the changed cones onto free spare cells and rewires them, proves the result
   * - ``route.tcl``
     - checks hold on placement parasitics, then routes the touched nets in one detailed
       route
   * - ``finish.tcl``
     - writes the final database and the GDS, without new fill
   * - ``bench.rst``
     - the testbench change and its checks

``make metal-src`` copies ``rtl/`` and ``tb/`` to ``build/metal/src`` and applies release
2.1's two patches and then these two. ``signoff/hge_metal.toml`` runs the bench, gate
simulation, mutants, coverage and six planted faults of the new logic on that copy.

Flow
----

The stages run from ``make metal-route``, ``make metal-finish`` and ``make metal-views``,
each restarting only when the content of its inputs changes:

1. The patched RTL is synthesized with release 2.0's script and settings
   (``build/hge_metal/1_synth.v``).
2. ``patch.py`` compares it with release 2.1's synthesized netlist endpoint by endpoint,
   as release 2.1's ECO does. The changed endpoints are the two new registers and
   ``apb_prdata[0]``, ``[5]`` and ``[6]``. Endpoints that only differ in structure are
   proven equal to the old netlist by ABC ``&cec`` and left as they are.
3. The new registers take the free spare flops nearest to the registers that feed them.
   Each joins the ``pclk`` leaf and the scan-enable net of the nearest APB register, and
   both are appended to the APB chain.
4. The changed cones are traced back from their endpoints in the new netlist and cut at the
   first net whose function the database already has. The function is compared by random
   simulation of both netlists from the same register and port values. Port nets and nets
   of the clock and scan trees are never used. What lies between the cut and the endpoints
   is mapped by ABC onto the spare cell types alone, and each gate takes the nearest free
   spare of its type.
5. The spares' inputs leave their tie nets for the new connections, and each changed port
   buffer input leaves its old net. The ties and the gates that are left without a load
   stay where they are. The script stops if any cell was added, removed, resized or moved.
6. The changed endpoints are proven equal to the new netlist, traced back in the patched
   database to registers and ports, by Yosys ``sat`` and ABC ``&cec``. The spare flops are
   taken under the names of the registers that they hold.
7. Every net that gained or lost a pin loses its wire and guides. Release 2.1's
   ``guides.py`` then gives each of them a guide over its pins' box, because no cell moved
   and the incremental global route would reroute none of them.
8. ``route.tcl`` times hold at FF on placement parasitics and stops if an endpoint on a
   touched net has less than 10 ps. A repair would put a spare buffer in front of that pin.
   It then runs one detailed route and fails on any open net.
9. ``finish.tcl`` writes the database and streams the GDS. The views and the release
   folder ``hge-2.2`` come from release 2.0's ``flow/views.tcl``.

The list of used spares, with what each does and the nets on its pins, is
``build/hge_metal/spares_used.csv``, and the whole edit is in ``6_1_patch.rpt``.

Sign-off
--------

``signoff/hge_metal.toml`` includes ``signoff/hge_metal.limits.toml``, with the same limits
as ``hge``. Its ``[frozen]`` table starts from release 2.1's ``7_final.odb`` and keeps ports,
pins, pin order, outline, placement, base layers and the clock tree. The only exceptions are
the two spare flops that joined a clock leaf. Goals hold cells added, removed, resized and
moved at 0. Equivalence proves the final netlist against the resynthesized patched RTL.
