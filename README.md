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

**Not signed off.** Release 1.0 is commit 4ae8c6f (tag `v1.0`). Its release run, one
`make signoff THREADS=8` from a clean checkout with the specification's limits beside it,
built hge from synthesis to GDS and the hand-off folder in 2 h 44 min and ran `signoff run
--record` of both modes at every corner. It ended **SIGNOFF FAIL**: 25 checks pass, the
routing markers and the long-run goal are open with their rows, and the clock slew at TT
missed (62.6 ps against 60) with no row, since the third pass had passed it. The row was
added in 4b2228c, and a second `signoff run` of the same database from that commit
ended **SIGNOFF OPEN**: 26 checks pass, `record` 18 of 18, and routing, clocks and goals are open with their rows. Every own check of `make checks` passed on the release database. The figures
below come from that run (`runs/release.rst`), RTL of 8243391, flow of 4ae8c6f. The
hand-off views are in the run's `build/hge/release/hge-1.0` folder, with a manifest naming
4ae8c6f. They are delivered from this best routed database, although it is not signed
off, because of the three misses below.

**RTL freeze** is on the RTL of 8243391. The flush now waits for a free result bank with
the ingress open (the only RTL change after the freeze of 0e5a814, from the second review's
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
| setup at SS, TT, FF (func) | +10.8 ps, +230.9 ps, +327.6 ps | release run |
| hold at SS, TT, FF (func and shift), 10 ps kept at FF | +43.3, +28.2, +13.6 ps | release run |
| clock latency, skew, port skew at SS | 279.9 ps, 88.5 ps, 54.0 ps (port skew at most 62.5) | release run |
| clock slew at TT, at most 60 ps | 62.6 ps on 8 of 4,025 pins, **open** | release run |
| slew, capacitance, port buffers | no violator, every port buffered | release run |
| routing on M2 to M7, no marker | 53 router markers (50 judged), **open** | release run |
| detailed-route memory, at most 42 GB | 33.3 GB at 8 threads, 60 min | release run |
| DRC, LVS | passed (LVS traces metal to cell pins, since the kit has no LVS deck) | release run |
| static IR drop at most 3% | 12.3 mV, 1.76% at TT and 48.5 mW (macro power an estimate) | release run |
| die area at most 27,824 um2 | 27,823.7 um2 (152.442 x 182.520 um, frozen) | release run |
| no shapes on M8, M9, V7, V8 | none in the release GDS | `make checks` |
| SLVT at most 32% of cells | 13.3% | `make checks` |
| M6 and M7 straps at most 30% of tracks | 19.2% and 21.7% | `make checks` |
| scan shift through every chain, reset simulation | 16 chains; passed | `make checks` |
| floorplan targets, pin order, timing models | 12 of 12; no difference; SS, TT, FF within tolerance | `make checks` |
| about 50,000 cells (specification's limit file: 100,000) | 116,529 synthesized | release run |

Closed: the specification with the flush wait, the reference model and both Murphi models,
the RTL, the bench (17 runs in 12 entries), mutants and coverage in CI, the flow from kit
derivation to GDS with the post-route ECO, the hand-off folder with its own checks, and
the integration notes. The release run fixed these misses of the first release run:
slew and capacitance, port buffers, hold margin at FF (+0.07 to +13.6 ps), and the
detailed route's memory (47.6 to 33.3 GB).

Open, each with its row in `signoff/pending`:

- Routing markers: 53, of which 47 lie between VSS and the leaf nets of scan_en's tree on
  M3. Building the tree from small buffers removed every BUFx24 but not the markers, so
  the cause is the access to the scan flops' SE pins beside the supply via stacks. The
  router now ends after its guided iterations, which keeps it at 33 GB but no longer
  clears part of them.
- Clock slew of 62.6 ps at TT on 8 pins (lane 4's tree registers). The tree is repaired to
  40 ps on estimated wires, which was enough on the third pass's netlist (58.8 ps).
- The long-run rate with periodic flushes is 7.058: one read port a copy leaves no read
  slot for the sweep under full traffic, so a merge closes the ingress for at least 128
  cycles a flush.

Weaknesses that pass today but are listed:

- Skew is 88.5 ps at SS. The ungated registers' branch carries one delay buffer too many:
  removing it takes 21 ps off the latest arrival in a trial (`runs/fourth_pass.rst`), but
  it is not in the flow yet.
- Placement's setup repair stopped at -56.4 ps on the release netlist (+4.2 ps on the
  third pass's). The post-route Vt swaps closed it, with SLVT at 13.3%.
- The early IR analysis at placement reads 31.2 mV against 21.0 mV with the timer's
  default activity, which gives about four times the workload's cell power
  (`runs/ir.rst`); the routed drop passes.
- The Liberty models carry no clock uncertainty or derates and one clock-to-output a port,
  so hold at the block's outputs must be timed flat at the top (`doc/integration.rst`).
- One mutant survives (a copy macro's write clock inverted), which needs a timed macro
  model (`tb/README.rst`).

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in `$FLOW_HOME`, Python 3
with pytest, and rumur for `make model`.

The test command, as CI runs it:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`,
the flow through the legalized, scan-stitched placement (no timing repair), the floorplan,
SLVT and strap checks, and `signoff run --early` on that database. A clean `.ci/run` of
4ae8c6f with an empty HOME passed in 28 minutes beside a full flow run, against an aim of
20: global placement alone takes about 16 minutes. Other targets: `make model` (Murphi,
outside CI), `make place`, `make route` (global and detailed routing), `make eco`
(post-route Vt swaps), `make finish` (GDS), `make views` (the release folder
`build/hge/release/hge-1.0` with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of
both modes, pin order and manifest), `make picture` (the layout and congestion pictures of
`runs/`), `make signoff` (the whole flow from a clean checkout, `signoff run --record` and
the own checks of `make checks`). The release run took 2 h 44 min at `THREADS=8`, 60 minutes of it in detailed routing, which peaked at 33.3 GB: on a 48 GB machine run nothing large beside it.
