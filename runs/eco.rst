Post-route timing ECO
=====================

Trial on the first pass's routed database
-----------------------------------------

The first full sign-off (``signoff.rst``) missed setup at SS by 26.0 ps on 229 endpoints,
at the inputs of the upper tree adders. The ECO stage (``flow/eco.tcl`` and
``flow/eco.py``) was tried on that pass's routed database (``6_route.odb`` of RTL 0e5a814,
flow 330d2da), with its rounds run by hand at two threads and the functional constraints
(scan_en held at 0, as that database was built).

Each round extracts the routed wires with the kit's OpenRCX rules, lists every LVT cell on
the worst setup path of each endpoint under 10 ps of slack at SS, keeps a cell out if any
hold path through it has under 20 ps, and swaps the rest to their SLVT twins outside the
timing session. The twins were compared in ``flow/eco.py``: all 212 pairs have the same
size, pins, pin shapes and routing-layer obstructions, and differ only in the threshold
implant layers, so the routed wires still meet the pins and nothing is placed or routed
again.

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS at SS (ps)
     - failing endpoints
     - hold WNS SS / FF (ps)
     - cells swapped after the round
   * - 1 (as routed)
     - -26.0 / -1,203.3
     - 229
     - +10.1 / +4.1
     - 4,564 (79 held back for hold)
   * - 2
     - -0.4 / -0.4
     - 1
     - +10.1 / +4.1
     - 251
   * - 3
     - +6.2 / 0
     - 0
     - +10.1 / +4.1
     - (27 listed under the 10 ps target, not applied)

The extraction of round 1 read the same figures as sign-off's timing of that database
(-26.0 ps, -1.203 ns in all, 229 endpoints). The trial's database was not signed off: its
figures come from the stage's own extraction and timing only.

The geometry check of ``flow/eco.py`` refused a swap of a NAND2x1 LVT cell to NAND2x2 SLVT
(exit 1, "differs in size or pin shapes") and applied the matching NAND2x1 SLVT swap.

Resizer on the routed database
------------------------------

OpenROAD's ``repair_timing`` was tried first on the same database and is not used:

- with ``global_route -start_incremental`` before the repair, the resizer stopped with
  RSZ-0074 (a tree built from an incomplete global route of a routed net);
- with a full global route first, ``repair_design`` stopped with the same error;
- with no global route, the first Vt swap crashed in the global router's database callback
  (SIGSEGV in ``GlobalRouter::addDirtyNet``), also with every net's guides cleared.
