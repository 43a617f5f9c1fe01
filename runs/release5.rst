Release 2.2: the refusal cause as a metal-only ECO on release 2.1
=================================================================

Release 2.2 adds ``STATUS`` bits [6:5], the cause of the last refused ``COMMAND`` write, and
``ID`` 0x48474503. It is built from the spare cells that release 2.1 placed, on release
2.1's final database with its fill, and changes only wires and vias
(``eco/metal/README.rst``). This record has three parts: the build fixes, the ECO run on
release 2.1's database, and the release run from an empty build folder, which was carried
on in parts over two working stretches and has ended.

Build fixes
-----------

The release 2.1 run found two faults in the build itself (``runs/release4.rst``). Both are
fixed in e52a9a2, which changes no stage input other than ``flow/kit.py``.

- The kit's stamp named each input by its absolute path and ended with the build folder's
  path, so a build folder only stayed current at one clone path. The stamp now names the
  platform's files relative to the platform and the script by its repository path. The
  ``.lyt``, which must hold the folder's own path, is written again when the folder moves,
  and the stamp stays as it was. The other stamps already held relative paths.
- Two makes in one build folder wrote the same ``.new`` file, and one stamp came out
  truncated. Each stamp is now written through a file named after the writing process and
  renamed over the old one. Make also runs itself again under ``flock`` on the build folder
  and refuses to start while another make holds it.

Each was seen to work once:

::

   $ python3 flow/kit.py /tmp/kt1; cp -r /tmp/kt1 /tmp/kt2/moved; python3 flow/kit.py /tmp/kt2/moved
   kit: wrote /tmp/kt2/moved (removed LAYER V7, LAYER M8, ...)
   $ diff /tmp/kt1/stamp /tmp/kt2/moved/stamp          (no difference; the stamp kept its date)
   $ python3 flow/kit.py /tmp/kt2/moved
   kit: /tmp/kt2/moved is up to date

   $ make -n views        (second clone /work/rel6b, on the release run's folder while part 1 ran)
   make: refused, another make holds build/.make.lock
   make: *** [Makefile:14: locked] Error 75

The stamp of every stage after the kit is tested by the release run itself, whose parts run
from different clone paths (below).

ECO run on release 2.1's database
---------------------------------

The stages ran by hand with the commands of the ``metal-*`` targets, in a development
folder that holds release 2.1's final database, netlist and chain list from the release 2.1
run (the folder of ``runs/release4.rst``), because that folder's kit stamp predates the build
fix. The patch and the route ran with the scripts of 19b6b73, finish and views with those
of 64a0c8c, sign-off with the configuration of eb1b66e. The patch was run again with
64a0c8c's ``patch.py``, which only adds the free spares to the list, and gave the same edit.

The patch
~~~~~~~~~

``patch.py`` found 2 new registers and 3 changed outputs (``apb_prdata[0]``, ``[5]``,
``[6]``), and 4,543 endpoints that synthesis had only restructured, which ABC ``&cec``
proved equal to release 2.1's netlist (95,083 and 95,255 cells). The cones were cut at 22
nets that the database already has, one of them inverted, and the 14 netlist cells between
the cut and the endpoints were mapped onto the spare types. ABC's delay script gave 23
gates and its area script 27, and the stage took the 23:

======================= ===== ==================================================
spare cells             count job
======================= ===== ==================================================
cluster 29 (127, 107)   16    both cause flops, their next state, the ID and
                              ``STATUS`` decode, ``apb_prdata[6]``
cluster 35 (128, 130)   9     the rest of the decode, ``apb_prdata[0]`` and ``[5]``
======================= ===== ==================================================

The flops sit on ``clknet_1_0__leaf_pclk`` and ``scan_en_net_1_334`` from
``u_apb.u_sync_bank_full_0.first``, 7.9 and 8.3 um away, and were appended to the APB chain
(``scan_in[15]``, 32 to 34 flops, ``scan_out[15]`` now from ``spare_29_SDFHx1_0``). The
old drivers of the three ports (``eco_apb_prdata[0]`` and the tie net ``_099527_``) are left
without a load and stay. 58 nets changed their pins, 25 of them new. Yosys ``sat`` and ABC
``&cec`` proved the five endpoints equal to the resynthesized netlist, traced back in the
patched database (44 and 88 cells). A rerun of the stage gave the same edit.

The route
~~~~~~~~~

Hold on placement parasitics found no endpoint of a touched net under 10 ps, so no spare
buffer was needed. Every other net kept its wire and guides. One detailed route at six
threads read the whole die, as release 2.1's did:

::

   nets without wires: 57
       elapsed time = 00:35:24, memory = 26718.84 (MB).
   [INFO DRT-0199]   Number of violations = 447.
   [INFO DRT-0199]   Number of violations = 254.
   [INFO DRT-0199]   Number of violations = 253.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   drc_violations 0, antenna_violations 0, detailed_route_seconds 5798, peak_memory_mb 28541

The trajectory is that of release 2.1's second ECO route (545, 316, 325, 1, 0). The router
changed the wires of 185 nets, the 57 of the change and 128 neighbours.

Sign-off
~~~~~~~~

``signoff run signoff/hge_metal.toml -j 6`` on that database ended with 29 checks passed,
``goals`` failed on the long-run rate alone (7.049, now listed in ``signoff/pending``) and
``record`` failed because ``runs/signoff.csv`` had no row for ``hge_metal`` yet (see the
end of this record for the run with ``--record``). ``frozen``
passed every item: ports, pins, pin order, outline, placement and base layers unchanged,
the clock tree changed only by the two listed spare flops. The six planted faults of the
new logic were all caught.

===================================== ================= =================
figure                                release 2.1 run   release 2.2 (ECO)
===================================== ================= =================
setup SS, TT, FF (ps)                 +10.7, +247.9,    +10.5, +248.1,
                                      +347.3            +347.7
hold SS, TT, FF (ps)                  +41.4, +23.9,     +41.7, +24.2,
                                      +14.0             +14.2
``apb_prdata`` output setup at SS     not reported      +817.4 (``[5]``)
clock latency, spread, port skew, SS  276.7, 83.1, 35.0 276.7, 83.1, 35.5
clock slew at TT (ps)                 53.8              53.8
power at TT (mW)                      50.02             50.02
IR drop at TT                         13.5 mV, 1.93%    13.5 mV, 1.93%
cells added, removed, resized, moved  1,598, 10, 0, 0   0, 0, 0, 0
nets rerouted                         1,212             185 (bound 232)
router markers, DRC, LVS              0, pass, pass     0, pass, pass
===================================== ================= =================

Worst paths of release 2.2 (sign-off, func mode):

::

   setup SS  +10.5 ps  u_lanes.lane_slice[4].u_copy.t_newest -> .partial[27]   (unchanged core paths)
             +11.0 ps  lane_slice[0] level_node[7] held_int_sum[19] -> level_node[3] b[30]
             +11.3 ps  lane_slice[0] addend[161] -> level_node[6] held_int_sum[13]
             +11.5 ps  lane_slice[4] t_newest -> partial[31]
             +11.5 ps  lane_slice[5] t_newest -> lane_slice[4].partial_in[23]
   hold FF   +14.2 ps  apb_pwdata[2] -> u_apb.irq_enable[2]/D                (release 2.1's)
             +14.6 ps  u_sync_core_waited.first -> core_waited_sync/SI
             +15.3 ps  waited_previous -> irq_enable[2]/SI
             +15.7 ps  lane_slice[1].partial[21] -> copy macro wdata_in[21]
             +15.7 ps  lane_slice[1].partial[21] -> copy macro wdata_in[53]

   new paths SS  +817.4 ps apb_paddr[10] -> apb_prdata[5], +858.2 ps -> [0], +868.3 ps -> [6]
                 +5.49 ns apb_paddr[10] -> cause flops D
   new paths FF  hold +16.6 ps irq_status[2] -> spare_29_SDFHx1_1/SI, +21.4 ps between the
                 two spares, +30.2 and +42.3 ps on their D pins, +45.0 ps scan_out[15]

What failed or went unchecked
-----------------------------

- The first patch took the port net ``apb_prdata[10]``, whose function equals
  ``apb_prdata[8]``'s, as an internal signal for ``apb_prdata[0]``. Port nets and the nets
  of the clock and scan trees are now excluded from the cut, and the run above used the
  fixed script.
- ``record`` needed a run with ``--record``. A second whole sign-off of the same database
  with ``--record`` wrote the 16 figures of ``hge_metal`` to ``runs/signoff.csv`` and ended
  **SIGNOFF OPEN**: 29 passed, only ``goals`` open on the long-run rate, now in
  ``signoff/pending``. The release run compares its own figures with these.
- Power and drop at SS (``signoff/hge_metal_ss.toml --only power,ir``): 46.87 mW, VDD 14.3
  mV (2.27%), VSS 12.0 mV (1.91%), both passed.
- The own checks ran by hand with the commands of ``make metal-checks`` (the development
  folder has no stamps for ``make``) and passed: SLVT 4.7%, straps 26.8% and
  27.0% of tracks, spacing included (counted in tracks by the check as it stands; the script
  of that run printed 19.2% and 22.1% of metal width), no
  shape on M8, M9, V7 or V8, 364 pins with no difference in the database and the LEF,
  1,094 model arcs at each corner within tolerance, scan shift through 16 chains (chain 15
  with 34 flops), the reset simulation, 12 of 12 floorplan checks, and the spares' reach
  (17.7 um). The floorplan check was seen to fail on a bad input: with release 2.1's chain
  list on release 2.2's database it reports both used spare flops as spares whose pins are
  not tied.
- The ECO run used release 2.1's database from the release 2.1 run, not one rebuilt in this
  release run.

Release run from an empty build folder
--------------------------------------

The release run builds releases 2.0, 2.1 and 2.2 in one new build folder and signs off all
three (``make signoff THREADS=8`` with ``--record``). It takes longer than a working
stretch, so it is carried on in stage-sized parts at unchanged content stamps.

========== ========================================= ============= ======================
part       what ran                                  commit, clone result
========== ========================================= ============= ======================
1          ``make views THREADS=8``, 22:13 to 02:17  e52a9a2,      synthesis 22:21,
           UTC                                       /work/rel6    placement 23:02, tree
                                                                   23:17, global route
                                                                   00:41; detailed route
                                                                   killed (below)
check      ``make grt THREADS=8``                    0100a2d,      every stage up to date,
                                                     /work/rel6b   nothing ran
========== ========================================= ============= ======================

- The detailed route of release 2.0 was killed by the kernel's out-of-memory killer at
  02:17, 1 h 35 min in, with 25.4 GB resident. The ECO's own sign-off ran beside it at six
  threads, and the two did not fit in 47 GB. Its content stamp was written and its database
  was not, so the next part starts at the detailed route. A detailed route must run with
  nothing large beside it.
- The second line is the test of the stamp fix: a clone at another path, at a later
  commit that changes no stage input, found the kit and every stage through global routing
  current in the folder that the first clone filled.
- The rebuilt synthesized netlist, pin file and chain list equal release 2.0's of the
  release 2.1 run byte for byte, and the pin file matches the hash in
  ``runs/hge-2.0.manifest.sha256``.
- Before the next part, the machine was replaced and its cache folder, with the build
  folder of part 1, was lost. The release run started again from an empty build folder
  (below).

Second start, from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clone ``/work/rel7`` of 6a7bc3a, build folder ``/var/cache/rel7-build`` (empty at the
start), 8 threads, on a new machine of the same kind (15 cores, 47 GB). Later commits change
only records and documents, no stage input.

========== ============================================= ===================================
part       what ran (UTC, 25 December)                   result
========== ============================================= ===================================
A          ``make views THREADS=8``, 03:04 to 07:25      release 2.0 to its hand-off folder:
           (4 h 21 min, largest 27.2 GB)                 synthesis 03:09, placement 03:40,
                                                         tree 03:57, global route 05:02
                                                         (3,744 s), detailed route 07:12
                                                         (7,668 s, peak 26.5 GB, 0
                                                         violations), ECO 07:15, GDS 07:18,
                                                         views 07:25
B          ``make -j3 signoff-2.0 eco-synth              ``hge``: SIGNOFF OPEN, 27 passed,
           metal-synth THREADS=8``, 07:28 to 07:51       only ``goals`` open (long-run rate,
           (largest process 12.4 GB)                     pending row); 16 figures written
                                                         with ``--record``, equal to the
                                                         committed ``runs/signoff.csv``;
                                                         the two ECO syntheses (105,401 and
                                                         105,600 cells)
C          ``make checks THREADS=8``, 07:51 to 07:57     12 of 12 floorplan checks, SLVT
                                                         4.8%, straps 26.8/27.0%, no M8/M9/
                                                         V7/V8 shapes, pin order 364 pins no
                                                         difference, timing models 1,086
                                                         arcs within tolerance at each
                                                         corner, scan shift 16 chains, reset
                                                         simulation: all pass
D          ``make eco-views THREADS=8``, 08:50 to 11:49  release 2.1 to its hand-off folder:
           (2 h 59 min, next session of the same         cone copy 08:51 (86 added, 10
           machine; the cache folder was still there)    removed), spares and legalization
                                                         08:57 (1,598 cells added, none
                                                         moved, 314 nets touched), first
                                                         detailed route 10:19 (4,734 s, peak
                                                         28.2 GB, markers 2,185, 1,135,
                                                         1,110, 111, 7, 0; 53 nets left
                                                         open, as in the release 2.1 run),
                                                         guides and second route 11:37
                                                         (4,549 s, peak 27.0 GB, markers
                                                         545, 316, 325, 1, 0; no net open),
                                                         GDS 11:38, views 11:49
E          ``make metal-views THREADS=8``, 11:49 to      release 2.2 to its hand-off folder:
           13:12 (1 h 23 min)                            patch 11:50 (23 spare gates, 2
                                                         spare flops, 58 nets touched, the
                                                         ECO run's edit), guides 11:56 (57
                                                         nets without wires), no endpoint
                                                         under the 10 ps hold margin,
                                                         detailed route 13:01 (3,726 s,
                                                         peak 28.8 GB, markers 447, 254,
                                                         253, 1, 0), GDS 13:01, views 13:12
F          ``make signoff-2.2 THREADS=8``, 13:12 to      ``hge_metal``: SIGNOFF OPEN, 29
           13:54                                         passed, only ``goals`` open
                                                         (long-run rate, pending row); 16
                                                         figures written with ``--record``,
                                                         equal to the committed
                                                         ``runs/signoff.csv``
G          ``make -k metal-checks THREADS=8``, 13:54 to  SLVT 4.7%, straps 26.8/27.0%, no
           14:01; beside it, ``signoff run               M8/M9/V7/V8 shapes, pin order 364
           signoff/hge_metal_ss.toml --only power,ir``   pins no difference, timing models
           (own ``--out``)                               1,094 arcs within tolerance at each
                                                         corner, scan shift 16 chains
                                                         (chain 15: 34 flops), reset
                                                         simulation, 12 of 12 floorplan
                                                         checks, spares' reach 17.7 um: all
                                                         pass. Power and drop at SS: 46.87
                                                         mW, VDD 14.3 mV (2.27%), VSS 12.0
                                                         mV (1.91%), both passed, as in the
                                                         ECO run
H          ``make signoff-2.1 THREADS=8``, 14:01 to      ``hge_eco``: SIGNOFF OPEN, 28
           14:27                                         passed, only ``goals`` open
                                                         (long-run rate, pending row); 17
                                                         figures written with ``--record``,
                                                         equal to the committed
                                                         ``runs/signoff.csv``
I          ``make -k eco-checks THREADS=8``, 14:27 to    SLVT 4.7%, straps 26.8/27.0%, no
           14:35                                         M8/M9/V7/V8 shapes, pin order 364
                                                         pins no difference, timing models
                                                         1,090 arcs within tolerance at each
                                                         corner, scan shift 16 chains
                                                         (chain 4: 478, chain 15: 32 flops),
                                                         reset simulation, 12 of 12
                                                         floorplan checks, spares' reach
                                                         17.7 um: all pass
========== ============================================= ===================================

Release 2.0 of this run, from the sign-off (``signoff run signoff/hge.toml -j 8 --record``,
part B): setup SS/TT/FF +10.9/+247.2/+346.0 ps, hold +45.3/+26.4/+16.0 ps (func and shift),
105,196 synthesized and 123,218 placed cells, 11,745.4 um2 of cells, die 23,486.5 um2,
417,560 um of wire, power 50.01 mW, IR drop 13.5 mV (1.93%) at TT, 0 router markers and 0
DRC. These are release 2.0's recorded figures.

Comparison of the rebuilt ``hge-2.0`` folder with ``runs/hge-2.0.manifest.sha256``
(``sha256sum -c``): 8 of 12 files are equal byte for byte (``hge.lef``, ``hge.v``,
``hge_pins.csv``, ``hge_func.sdc``, ``hge_shift.sdc``, and the three timing models). 4
differ:

- ``hge.gds``: the stream holds its write time in the library and in every structure
  header (25 December 2026, 07:18:21 here).
- ``hge_slow.spef``, ``hge_typical.spef``, ``hge_fast.spef`` (one file under three names):
  the header's ``*DATE`` line holds the extraction time.

The earlier files are not on this machine, so their contents without the dates were not
compared. The timing models, which are written from that SPEF, and the netlist are equal,
and the sign-off's figures equal the recorded ones.

Comparison of the rebuilt ``hge-2.1`` folder with ``runs/hge-2.1.manifest.sha256`` (part
D): the same 8 of 12 files are equal byte for byte, and the same 4 differ for the same
reasons: the GDS holds its write time (25 December 2026, 11:38:29 here) and the SPEF its
``*DATE`` line (11:40:58). The release 2.1 run's files are not on this machine either, so
their contents without the dates were not compared.

Release 2.2 of this run, from its sign-off (``signoff run signoff/hge_metal.toml -j 8
--record``, part F), gave every figure of the ECO run again: setup SS/TT/FF
+10.5/+248.1/+347.7 ps, hold +41.7/+24.2/+14.2 ps (func and shift), clock latency 276.7 ps,
register arrival spread 83.1 ps and port skew 35.5 ps at SS (26.1 ps at TT, 21.1 ps at FF),
clock slew 53.8 ps at TT, power 50.02 mW and IR drop 13.5 mV (1.93%) at TT, 105,600
synthesized and 124,806 placed cells, 0 router markers, DRC and LVS passed. ``frozen``
passed with 0 cells added, removed, resized or moved and 185 nets rerouted (bound 232), and
the six planted faults were caught. The 16 figures that ``--record`` wrote equal those of
the ECO run in ``runs/signoff.csv``. The detailed route ran at 8 threads in 3,726 s, with
the ECO run's marker trajectory (447, 254, 253, 1, 0; the ECO run took 5,798 s at 6
threads).

Comparison of the rebuilt ``hge-2.2`` folder with the ECO run's manifest (commit 4c29db1):
the same 8 of 12 files are equal byte for byte, and the GDS (write time 13:01:50) and the
SPEF (``*DATE`` 13:04:07) differ. The spare list of this run
(``build/hge_metal/spares_used.csv``) equals ``runs/hge-2.2.spares.csv`` byte for byte, and
the layout and congestion pictures, drawn from this run's database with the commands of
``make metal-picture``, equal ``runs/final.png`` and ``runs/congestion.png`` byte for byte.
``runs/hge-2.2.manifest.sha256`` now holds this run's manifest (commit 6a7bc3a); it differs
from the ECO run's in the GDS and SPEF lines alone.

So that a later rebuild can compare the SPEF without its date, the hashes of this run's
SPEF without the ``*DATE`` line (``grep -v '^\*DATE' hge_slow.spef | sha256sum``) are:

::

   hge-2.0  ace29c252a4efa991d340db9cb18707e59b3a5a5a5db0b428edf2681d6851662
   hge-2.1  209cb92f11ffcd003b3833c128beccbd9a1d743b3c32ac3d9d3db77711aa95d0
   hge-2.2  7a417896203185d25b53b475b8b2649751521de746455da1abed18853dc777e7

Release 2.1 of this run, from its sign-off (part H), gave the release 2.1 run's figures:
setup SS/TT/FF +10.7/+247.9/+347.3 ps, hold +41.4/+23.9/+14.0 ps, clock latency 276.7 ps,
arrival spread 83.1 ps and port skew 35.0 ps at SS, clock slew 53.8 ps at TT, power 50.02 mW
and IR drop 13.5 mV (1.93%) at TT, 105,401 synthesized and 124,806 placed cells, 0 router
markers, DRC and LVS passed, ``frozen`` passed.

The build folder is copied after each part to ``/work/rel7-build-save``, outside the
repository (``/work`` kept its contents through the last machine change), so that the
next part can carry on from the same contents and stamps if the cache folder is lost
again.

CI time
-------

Release 2.1's CI took 1,424 s against the aim of 20 minutes. In its log the power grid
stage took 4.5 minutes, 3 of them in the early drop analysis, and placement 7 minutes, most
of it in the routability rounds of global placement. CI now skips both (``flow/ci_pdn.tcl``,
``flow/ci_place.tcl``), which the flow's own stages keep. Run alone at four threads on
release 2.0's floorplan, the power grid took 1.6 minutes and placement 1.5, and the
placement passed the floorplan check (12 of 12) and ``signoff run --early``. A clean
``.ci/run`` of 0100a2d with an empty HOME, release 2.2's bench included, passed in 1,103 s.
On the new machine, a clean ``.ci/run`` of aec6020 with an empty HOME passed in 708 s.
