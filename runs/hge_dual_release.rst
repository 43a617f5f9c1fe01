Release 3.0 run (hge_dual)
==========================

The release run of ``hge_dual`` is ``make signoff SIGNOFF_LEVELS=3.0 THREADS=8`` with
``--record`` in a clean clone (``/work/rel30``) whose build folder started empty. Releases
2.0 to 2.2 are not rebuilt in it: no commit of release 3.0 touches their sources, stage
scripts or constraints (``rtl/``, ``flow/``, ``constraints/``, ``eco/``), so their content
stamps stay as their own release runs left them (``runs/release5.rst``). The own-check
scripts that they share with release 3.0 (``scripts/scan_shift.sh``, ``reset_sim.sh``,
``check_timing_model.py`` and the scan and reset benches) gained a top name and a register
read-back whose defaults keep their behaviour for ``hge``; they are not stage inputs. The run is carried
on in stage-sized parts in the same folder.

Part 1: synthesis to global route
---------------------------------

``make dual-grt THREADS=8`` at 1b1a1ba, from 22:12 to 23:53 on 25 December 2026 (1 h 41 min,
the global route's stage 3,287 s of it), beside the first detailed route of the
development build. Every database it wrote equals the development build's byte for byte::

    1_synth.v        74156a2d958f    (first 12 hex digits of the md5 sum, both builds)
    2_floorplan.odb  7897dba03029
    3_pdn.odb        524d7f631467
    4_place.odb      6bd5f16b1851
    5_cts.odb        f9bd3839a13c
    6_1_grt.odb      4074495a902a
    after repair slow: setup wns -82.1 tns -44834.2, hold wns 40.9 tns 0.0
    after repair fast: setup wns 292.2 tns 0.0, hold wns 12.3 tns 0.0

So the stages repeat exactly at eight threads, and the development build's later figures
(``runs/hge_dual_route.rst``, ``runs/hge_dual_signoff.rst``) stand for the run's remaining
stages until they are run there.

Still to run
------------

Detailed route, ECO, marker repair, GDS, views, sign-off with ``--record`` (which writes the
row of ``hge_dual`` in ``runs/signoff.csv``) and the own checks, about 3 h 30 min with the
route's hour and a half and the repair's hour. They are not run beside another detailed
route or sign-off, since two of them do not fit in 48 GB.
