# Ussel-HGE

Ussel-HGE is the histogram and count-reduction engine of a vision processor. Each core
cycle it accepts one beat of eight request lanes, each with an 8-bit bin, a 16-bit weight
(INT16 or BF16) and an operation, and adds them into 256 bins of 32 bits. Every lane owns a
private copy of the histogram in its own two-port macro, same-bin lanes of a beat are
combined in a tree, and updates of one bin are chained through forwarding. On command a
merge sums the eight copies into one of two result banks, which stream out on a 32-bit
valid/ready port. APB on its own clock holds the commands and status. The block is closed
flat as the level `hge` on a seven-metal ASAP7 stack (M8 and M9 removed) at 1.25 ns, SS.

<img src="runs/final.png" width="300" alt="routed hge by unit: copy macros north and south, result banks at the east edge, M7 supply pins at the north and south edges">

The specification is in `doc/` (the plan, the interface specification, the review table and
the integration notes). The block is flat, so flat timing across a hierarchy does not apply.

## Status

**Not signed off: SIGNOFF OPEN on the long-run goal alone.** Release 1.1 is the database
of the second release run, one `make signoff THREADS=8` from a clean checkout of d0321e4
with the specification's limits beside it (17:34 to 20:26 UTC, 2 h 52 min): synthesis to
GDS, the hand-off folder, `signoff run --record` of both modes at every corner and `make
checks`. Sign-off ended FAIL only because two rows of `signoff/pending` had nothing left
under them (clock slew and routing markers now pass); once they were removed (cfe62b3), a
second `signoff run` of the same database ended **SIGNOFF OPEN**: every check passes but
`goals`, which is open on the long-run rate with its row and the read-slot bound of the
plan. Every own check of `make checks` passed. The figures below come from that run
(`runs/release2.rst`), RTL of 8243391, flow of d0321e4. The hand-off views are the folder
`build/hge/release/hge-1.1`, written by `make views VERSION=1.1` at cfe62b3 from that
database. Release 1.0 (4ae8c6f, `runs/release.rst`) is superseded.

**RTL freeze** is on the RTL of 8243391. The flush waits for a free result bank with the
ingress open (the only RTL change after the freeze of 0e5a814, from the second review's
third case and the review of the flush wait, DR-18 to DR-23 in `doc/design_review.rst`).
The die is frozen at 152.442 x 182.520 um and is a fixed input of the floorplan.

| target | measured | run |
|---|---|---|
| 8 increments per cycle, uniform and single-bin | 8.000 and 8.000 | bench `workload`, `single_bin` |
| flush within 1,200 cycles | 274 counted, 519 longest (a flush waiting behind a streaming bank) | bench |
| long-run rate with a flush every 2,048 beats, at least 8 | 7.058, **open** (read-slot bound in the plan) | bench `long_run` |
| bench on RTL, synthesized and routed netlists | 16 of 16 items; gatesim 24 of 24 | release run |
| mutants, coverage | 29 of 30 caught; 99.6% lines, 99.1% branches | release run |
| equivalence, RTL match, crossings, structure | passed | release run |
| setup at SS, TT, FF (func) | +10.4 ps, +228.4 ps, +336.0 ps | release run |
| hold at SS, TT, FF (func and shift), 10 ps kept at FF | +43.8, +27.3, +13.5 ps | release run |
| clock latency, register arrival spread, port skew at SS | 279.2 ps, 64.2 ps, 29.0 ps (port skew at most 62.5) | release run |
| clock slew at TT, at most 60 ps | 40.4 ps, no pin over | release run |
| slew, capacitance, port buffers | no violator, every port buffered | release run |
| routing on M2 to M7, no marker | no router marker | release run |
| detailed-route memory, at most 42 GB | 30.1 GB at 8 threads, 56 min | release run |
| DRC, LVS | passed (LVS traces metal to cell pins, since the kit has no LVS deck) | release run |
| static IR drop at most 3% | 12.8 mV, 1.83% at TT and 48.1 mW (macro power an estimate) | release run |
| die area at most 27,824 um2 | 27,823.7 um2 (152.442 x 182.520 um, frozen) | release run |
| no shapes on M8, M9, V7, V8 | none in the release GDS | `make checks` |
| SLVT at most 32% of cells | 8.3% | `make checks` |
| M6 and M7 straps at most 30% of tracks | 19.2% and 21.7% | `make checks` |
| scan shift through every chain, reset simulation | 16 chains; passed | `make checks` |
| floorplan targets, pin order, timing models | 12 of 12; no difference; SS, TT, FF within tolerance | `make checks` |
| about 50,000 cells (specification's limit file: 100,000) | 116,529 synthesized | release run |

Closed: the specification with the flush wait, the reference model and both Murphi models,
the RTL, the bench (17 runs in 12 entries), mutants and coverage in CI, the flow from kit
derivation to GDS with the post-route ECO, the hand-off folder with its own checks, and
the integration notes. The second release run fixed the misses of the first: the router
markers (53 to 0, with stacks from the M2 rails to the M5 straps two cuts wide, so that
they no longer bar M3 across every strap), the clock slew (62.6 to 40.4 ps at TT, with leaf
clock buffers moved to their registers), and it brought the register arrival spread at SS
from 88.5 to 64.2 ps (one delay buffer off the ungated registers' branch, 2,207 hold
buffers after the tree against 2,443). Trials and before-and-after figures are in
`runs/fifth_pass.rst` and `runs/release2.rst`.

Open, with its row in `signoff/pending`:

- The long-run rate with periodic flushes is 7.058: one read port a copy leaves no read
  slot for the sweep under full traffic, so a merge closes the ingress for at least 128
  cycles a flush.

Weaknesses that pass today but are listed:

- The early IR analysis at the power grid stage reads 34.0/35.1 mV (VDD/VSS) against 21.0
  mV with the timer's default activity, which gives about four times the workload's cell
  power (`runs/ir.rst`, row `ir_early`); the routed drop passes at 1.83%.
- The IR drop at SS was measured on an older database (886b24a) only
  (`doc/integration.rst`).
- The Liberty models carry no clock uncertainty or derates and one clock-to-output a port,
  so hold at the block's outputs must be timed flat at the top (`doc/integration.rst`).
- One mutant survives (a copy macro's write clock inverted), which needs a timed macro
  model (`tb/README.rst`).
- The comment in `flow/route.tcl` still gives scan_en's big buffers as the markers' cause;
  the cause was the supply via stacks (`runs/fifth_pass.rst`). It was left unchanged so as
  not to rerun detailed routing for a comment.
- CI takes about 33 minutes against an aim of 20.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in `$FLOW_HOME`, Python 3
with pytest, and rumur for `make model`.

The test command, as CI runs it:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`,
the flow through the legalized, scan-stitched placement (no timing repair), the floorplan,
SLVT and strap checks, and `signoff run --early` on that database. A clean `.ci/run` of
8099fa8 with an empty HOME passed in 33 minutes (1,967 s, on its own), against an aim of
20: global placement alone takes about 16 minutes. Other targets: `make model` (Murphi,
outside CI), `make place`, `make route` (global and detailed routing), `make eco`
(post-route Vt swaps), `make finish` (GDS), `make views` (the release folder
`build/hge/release/hge-1.1` with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of
both modes, pin order and manifest), `make picture` (the layout and congestion pictures of
`runs/`), `make signoff` (the whole flow from a clean checkout, `signoff run --record` and
the own checks of `make checks`). The second release run took 2 h 52 min at `THREADS=8`, 56 minutes of it in detailed routing, which peaked at 30.1 GB: on a 48 GB machine run nothing large beside it.
