Release 3.0 run (hge_dual)
==========================

The release run of ``hge_dual`` is ``make signoff SIGNOFF_LEVELS=3.0 THREADS=8`` with
``--record`` in a clean clone (``/work/rel30``) whose build folder started empty. Releases
2.0 to 2.2 are not rebuilt in it: no commit of release 3.0 touches their sources, stage
scripts or constraints (``rtl/``, ``flow/``, ``constraints/``, ``eco/``), so their content
stamps stay as their own release runs left them (``runs/release5.rst``). The own-check
scripts that they share with release 3.0 are not stage inputs. The run is carried on in
stage-sized parts in the same folder.

An earlier start at 1b1a1ba built synthesis to global route on release 2.0's grid, byte for
byte equal to the development build of the first full pass. That grid was replaced
(``runs/hge_dual_grid.rst``), so the run began again on a new machine.

Part 1: synthesis to global route
---------------------------------

``make dual-repair THREADS=8`` in a clean clone of 44a9f59 (grid and power workload), pulled
to da71f04 (marker repair routes only when the route left a marker) before that stage was
reached. Synthesis, floorplan, placement and clock tree were first built at b036dd1 from
13:22 on 26 December 2026, and their databases equal the first full pass's byte for byte
(``1_synth.v`` 74156a2d958f, ``2_floorplan.odb`` 7897dba03029, ``4_place.odb``
6bd5f16b1851, ``5_cts.odb`` f9bd3839a13c, first 12 hex digits of the md5 sum). From the
power grid on, the stages ran again at 44a9f59 from 14:15:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - power grid
     - 14:16
     - M5 53.5%, M6 26.6%, M7 29.1% of tracks taken; early drop at TT with the timer's
       default activity 24.48 mV VDD, 24.27 mV VSS (limit 21.0 mV)
   * - placement
     - 14:52
     - setup +8.6 ps at SS, 141,741 cells, 2.4% SLVT
   * - clock tree
     - 15:04
     -
   * - global route
     - 16:27
     - no overflow; M5 20.3% of its capacity (17.3% on release 2.0's grid). Setup -149.2 ps
       before repair, -80.7 ps after (TNS -44,194.6 ps); hold +32.1 ps at SS and +12.3 ps
       at FF after the hold repair, which took about 50 minutes

Part 2: detailed route to sign-off
----------------------------------

The same ``make dual-repair THREADS=8`` went on:

- Detailed route, 16:27 to 18:16: 6,478 s at 8 threads, peak 32.1 GB, guided iterations 0 to
  7. Markers by iteration 46,862, 9,614, 8,157, 478, 45, 23, 12 and 12 (the first full pass:
  37,541 to 3). Wire 527,279 um.
- ECO, 18:16 to 18:26: routed setup -23.3 ps at SS (TNS -366.9 ps), +12.5 ps after 1,282 Vt
  swaps in three rounds (1,248, 34, 0). Hold +30.6 ps at SS and +11.3 ps at FF.
- Marker repair: stopped at once with "marker with no signal net to clear", because three of
  the twelve markers are M3 spacing within one clock net
  (``clknet_0_u_lanes.lane_slice[1].u_tree.stage[2].u_gate.gated_clk``, at 55.13, 117.48 um),
  and the stage reroutes signal nets only.

The twelve markers of the route (``6_route_drc.rpt``)::

    Metal Spacing     M3  3 within the clock net above
    Metal Spacing     M3  2 between VSS and u_lanes.lane_slice[1].u_copy.update_bin[2] (48.44, 166.84)
    Lef58EolKeepOut   M2  3 between _030153_ and u_lanes.lane_slice[1].u_copy.update_bin[3]
    Metal Spacing     M1  1 between _113665_ and _113708_ (10.24, 144.83)
    Short             M2  1 between _081333_ and _082177_ (54.97, 117.52)
    Corner Spacing    M3  1 between _096566_ and _096649_
    Corner Spacing    M1  1 between _042894_ and _081503_

Power and drop on the workload alone
------------------------------------

Sign-off's own power and ir checks, run alone (``--only power,ir``) from a one-off
configuration that differs from ``signoff/hge_dual.toml`` only in its database, on a copy of
the ECO's database whose new cells were joined to VDD and VSS by ``global_connect`` (the
finish stage does this, and the ir check refused the ECO database without it: "the current
of rebuffer40768 ... cannot be counted"):

.. list-table::
   :header-rows: 1

   * - corner
     - power (cells, macros)
     - VDD
     - VSS
     - limit
   * - TT, 0.70 V
     - 74.38 mW (22.32, 52.07)
     - 13.5 mV (1.93%)
     - 13.2 mV (1.88%)
     - 21.0 mV, passed
   * - SS, 0.63 V
     - 71.46 mW (19.40, 52.06)
     - 14.5 mV (2.30%)
     - 14.1 mV (2.25%)
     - 18.9 mV, passed

The workload ran 6,970.6 ns. The cells draw 2.3 times their power of the first pass's
combined entry (9.54 mW at TT) and less than the 22.6 mW at SS that the placed database's
pin activity gave, so the early analysis behind the grid was on the safe side. These are
not sign-off's verdicts on release 3.0, which needs the whole run on the finished
database.

Still to run
------------

The repair stage now reads the report's net names with their escapes (a list parse had
dropped them, so no bracketed name was found) and clears a clock net whose marker holds no
signal net (ccfce3c). Started again at 18:54 in the same folder, it parted four abutted
pairs and cleared the clock net, 24 signal nets and the scan-enable net of
``dual/flow/reroute.txt``; its detailed route had not ended when the working stretch did.
The repair, fill, GDS, views, sign-off with ``--record`` and the own checks are still to
run.
