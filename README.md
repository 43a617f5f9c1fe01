# Ussel-HGE

Ussel-HGE is the histogram and count-reduction engine of a vision processor. Each core
cycle it accepts one beat of eight request lanes, each with an 8-bit bin, a 16-bit weight
(INT16 or BF16) and an operation, and adds them into 256 bins of 32 bits. Every lane owns a
private copy of the histogram in its own two-port macro, same-bin lanes of a beat are
combined in a tree, and updates of one bin are chained through forwarding. On command a
merge sums the eight copies into one of two result banks, which stream out on a 32-bit
valid/ready port. APB on its own clock holds the commands and status. The block is closed
flat as the level `hge` on a seven-metal ASAP7 stack (M8 and M9 removed) at 1.25 ns, SS.

<img src="runs/final.png" width="300" alt="routed hge 2.0 by unit: copy macros north and south, result banks at the east edge, M7 supply pins at the north and south edges">

The specification is in `doc/` (the plan, the interface specification, the review table and
the integration notes). The block is flat, so flat timing across a hierarchy does not apply.

## Status

**Release 2.0 is the product: SIGNOFF OPEN on the long-run goal alone**, like release 1.1.
One `make signoff THREADS=8` in a clean clone (d3dba7e through global routing, continued at
1e2f587 from detailed routing, the stages' content stamps unchanged between them) passed 27
sign-off checks with only `goals` open, and every own check of `make checks` passed
(`runs/release3.rst`). Its hand-off folder is `hge-2.0`, manifest
`runs/hge-2.0.manifest.sha256` (commit 1e2f587). Release 1.1 (d0321e4, `runs/release2.rst`,
folder `hge-1.1` from `make signoff VERSION=1.1`) stays buildable from its commit.

Release 2.0 keeps the function and every target and cuts the area: each combining-tree
adder has a register after its alignment half, so a tree level takes two cycles (the write
lands 11 cycles after acceptance, 13 at ten lanes, limit 14), and everything outside the
copy update loop is mapped with fractional drive cells. The change was reviewed before its
RTL (DR-24 to DR-28 in `doc/design_review.rst`). Synthesized cell and macro area falls from
14,732 to 12,255 um2 (-16.8%), routed cell area from 14,825 to 11,745 um2 (-20.8%), and the
die from 152.442 x 182.520 um (27,823.7 um2) to 140.076 x 167.670 um (23,486.5 um2), 15.6%
less, or 69,392 um2 over the chip's 16 instances. The trials and the choice are in
`runs/area_trials.rst`.

| target | release 1.1 (d0321e4) | release 2.0 (1e2f587) |
|---|---|---|
| 8 increments per cycle, uniform and single-bin | 8.000 and 8.000 | 8.000 and 8.000 |
| flush within 1,200 cycles | 274 counted, 519 longest | 274 counted, 522 longest |
| long-run rate with a flush every 2,048 beats, at least 8 | 7.058, **open** (read-slot bound in the plan) | 7.049, **open** |
| bench on RTL, synthesized netlist | 16 of 16; gatesim 24 of 24 | 16 of 16; gatesim 24 of 24 |
| mutants, coverage | 29 of 30; 99.6% lines, 99.1% branches | 29 of 30 with the extra rounding bench (28 by the main bench); 99.6%, 99.2% |
| equivalence, RTL match, crossings, structure | passed | passed |
| setup at SS, TT, FF (func) | +10.4, +228.4, +336.0 ps | +10.9, +247.2, +346.0 ps |
| hold at SS, TT, FF, 10 ps kept at FF | +43.8, +27.3, +13.5 ps | +45.3, +26.4, +16.0 ps |
| clock latency, arrival spread, port skew at SS | 279.2, 64.2, 29.0 ps | 276.5, 82.7, 35.6 ps |
| clock slew at TT, at most 60 ps | 40.4 ps | 53.6 ps |
| slew, capacitance, port buffers | no violator, every port buffered | no violator, every port buffered |
| routing on M2 to M7, no marker | no router marker | no router marker |
| detailed-route memory, at most 42 GB | 30.1 GB at 8 threads | 26.0 GB at 8 threads |
| DRC, LVS | passed (LVS traces metal to cell pins) | passed (same) |
| static IR drop at most 3% | 12.8 mV, 1.83% at TT, 48.1 mW | 13.5 mV, 1.93% at TT, 50.0 mW; 14.3 mV, 2.27% at SS |
| die area at most 27,824 um2 (2.0 goal 23,487) | 27,823.7 um2 | 23,486.5 um2 |
| no shapes on M8, M9, V7, V8 | none | none |
| SLVT at most 32% of cells | 8.3% | 4.8% |
| M6 and M7 straps at most 30% of tracks | 19.2% and 21.7% | 19.2% and 22.1% |
| scan shift, reset simulation | 16 chains; passed | 16 chains; passed |
| floorplan targets | 12 of 12 | 12 of 12 |
| cells (first estimate 50,000; limit file 100,000) | 116,529 synthesized, 146,918 placed and routed | 105,196 synthesized, 123,218 placed and routed |
| power at TT on the workload | 48.10 mW | 50.01 mW (3,150 more flops, DR-26) |

Figures come from the two release runs (`runs/release2.rst`, `runs/release3.rst`).

Closed in 1.1 and carried into 2.0: the specification with the flush wait, the reference model and both Murphi
models, the RTL, the bench, mutants and coverage in CI, the flow from kit derivation to
GDS with the post-route ECO, the hand-off folder with its own checks, and the integration
notes (`doc/integration.rst`).

Open, with its row in `signoff/pending`:

- The long-run rate with periodic flushes (7.049 in 2.0): one read port a copy leaves no
  read slot for the sweep under full traffic, so a merge closes the ingress for at least 128
  cycles a flush.
- The early IR analysis at the power-grid stage reads 22.5 mV on VDD against 21.0 mV with
  the timer's default activity, about four times the workload's cell power (row
  `ir_early`). Release 1.1 read 34.0 and 35.1 mV. The routed drop of 2.0 passes: 13.5 mV (1.93%) at
  TT, 14.3 mV (2.27%) at SS.

Not run: a bench on the routed netlist (gatesim runs the synthesized one), flat timing of 16
instances at a top, and a table of the 2.0 models' insertion delays and TT/FF port skew (the
integration notes give release 1.1's there).

Weaknesses that pass today but are listed:

- The IR drop of 1.1 at SS was measured on an older database (886b24a) only.
- Detailed routing of 2.0 took 2 h 11 min, 2.3 times that of 1.1, on a denser die.
- The Liberty models carry no clock uncertainty or derates and one clock-to-output a port,
  so hold at the block's outputs must be timed flat at the top.
- One mutant survives (a copy macro's write clock inverted), which needs a timed macro
  model (`tb/README.rst`). A second, in a tree adder's rounding, is caught only by the extra
  testbench, which a release does not count.
- A ten-lane build of 2.0 needs 21 scan chains against 16 ports (DR-25).
- The placed loop report once covered copies 0 and 7 only, since synthesis names most X
  registers after the row links; it now finds them by their gated clock.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in `$FLOW_HOME`, Python 3
with pytest, and rumur for `make model`.

The test command, as CI runs it:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`
(with the extra rounding testbench), the flow through the legalized, scan-stitched
placement (no timing repair, and without timing-driven global placement, whose
single-threaded resizer passes took about 21 of 32 minutes of global placement in a trial),
the floorplan, SLVT and strap checks, and `signoff run --early` on that database. Synthesis
skips Yosys's resource sharing, which found nothing and took 9 of its 15 minutes. A clean
`.ci/run` of 3572aa1 with an empty HOME passed in 1,462 s (24 minutes) at the lowest
priority beside the release 2.0 run, and one of 9b4a03c in 1,252 s; release 1.1's took
1,967 s alone. Other targets: `make model` (Murphi, outside CI), `make place`, `make route`
(global and detailed routing), `make eco` (post-route Vt swaps), `make finish` (GDS), `make
views` (the release folder `build/hge/release/hge-2.0` with GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC of both modes, pin order and manifest), `make picture` (the layout
and congestion pictures of `runs/`), `make signoff` (the whole flow from a clean checkout,
`signoff run --record` and the own checks of `make checks`). Release 1.1's run took 2 h 52
min at `THREADS=8`, 56 minutes of it in detailed routing, which peaked at 30.1 GB; release
2.0's took about 5 h 45 min in two parts, 2 h 11 min of it in detailed routing (26.0 GB): on a 48 GB machine
run nothing large beside it. `scripts/unit_area.py` gives cells and area by
unit from a synthesized netlist, and `scripts/ir_centre.tcl` the drop on a placed database.
