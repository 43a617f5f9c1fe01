# Ussel-HGE

Ussel-HGE is the histogram and count-reduction engine of a vision processor. Each core
cycle it accepts one beat of eight request lanes, each with an 8-bit bin, a 16-bit weight
(INT16 or BF16) and an operation, and adds them into 256 bins of 32 bits. Every lane owns a
private copy of the histogram in its own two-port macro, same-bin lanes of a beat are
combined in a tree, and updates of one bin are chained through forwarding. On command a
merge sums the eight copies into one of two result banks, which stream out on a 32-bit
valid/ready port. APB on its own clock holds the commands and status. The block is closed
flat as the level `hge` on a seven-metal ASAP7 stack (M8 and M9 removed) at 1.25 ns, SS.

<img src="runs/final.png" width="300" alt="routed hge: copy macros north and south, result banks at the east edge">

The specification is in `doc/` (the plan, the interface specification, the review table and
the integration notes). The block is flat, so flat timing across a hierarchy does not apply.

## Status

**Not signed off.** `make signoff` from a clean checkout of 886b24a built hge from
synthesis to GDS and hand-off views in 3 hours at `THREADS=8` and ran a full `signoff run`
of both modes at every corner, which ends SIGNOFF OPEN: 24 checks pass and every check that
fails is listed in `signoff/pending`. Setup and hold pass at every corner. The figures below
come from that release run (`runs/signoff.rst`, "Release run from a clean checkout"): RTL of
0e5a814, flow of 9c21f89, bench of d56f7b0. They equal the second sign-off's row in
`runs/signoff.csv` (the `record` check passed 18 of 18), and the routed netlist is
byte-identical to the second pass's.

**RTL freeze** is declared on the RTL of 0e5a814 (the files of `rtl/`, unchanged since). Later
RTL changes need a reason from a report, a review or a failing test. In the release run the
design has 117,217 synthesized cells, 145,487 placed cells with 14,703.2 um2 of cell area and
ten macros of 2,949.4 um2, a core of 150.282 x 180.360 um (27,104.9 um2), a die of 152.442 x
182.520 um (27,823.7 um2), 55.94% starting and 65.6% final utilization.

| target | measured | run |
|---|---|---|
| 8 increments per cycle, uniform and single-bin | 8.000 and 8.000 | bench `workload`, `single_bin` |
| flush within 1,200 cycles | 274 (longest counted, 335 over all runs) | bench |
| long-run rate with a flush every 2,048 beats | 7.054, **open** | bench `long_run` |
| bench on RTL, synthesized and routed netlists | 16 of 16 items; gatesim 24 of 24 | `runs/signoff.rst` |
| mutants, coverage | 29 of 30 caught, control draw passed; 99.6% lines, 99.1% branches | `runs/signoff.rst` |
| equivalence and RTL match of the routed netlist | passed (scan_en = 0) | `runs/signoff.rst` |
| clock-domain crossings, structure | passed, with listed schemes and reserved APB bits | `runs/signoff.rst` |
| setup at SS, TT, FF (func) | +10.2 ps, +269.2 ps, +359.8 ps | `runs/signoff.rst` |
| hold at SS, TT, FF (func and shift) | +25.1, +13.2, +0.07 ps (FF: no margin, see below) | `runs/signoff.rst` |
| clock latency, skew, port skew at SS | 281.6 ps, 83.9 ps, 41.6 ps (port skew at most 62.5 ps) | `runs/signoff.rst` |
| clock slew at TT, at most 60 ps | 74.3 ps on five pins, **open** | `runs/signoff.rst` |
| slew, capacitance | one hold buffer at 336 ps against 320 ps, **open** | `runs/signoff.rst` |
| port buffers | inputs buffered; 22 outputs without a buffer, **open** | `runs/signoff.rst` |
| routing on M2 to M7, no marker | 7 M3 spacing markers on scan_en's tree, **open** | `runs/signoff.rst` |
| DRC, LVS | passed (LVS traces metal to cell pins, since the kit has no LVS deck) | `runs/signoff.rst` |
| static IR drop at most 3% | 12.3 mV, 1.76% at 48.2 mW (macro power an estimate) | `runs/signoff.rst` |
| no shapes on M8, M9, V7, V8 | none in the GDS | `make checks` |
| SLVT at most 32% of cells | 9.6% | `make checks` |
| M6 and M7 straps at most 30% of tracks | 19.2% and 21.7% | `make checks` |
| scan shift through every chain | 16 chains on the routed netlist | `make checks` |
| four-state reset simulation | 18 of 18 on the routed netlist | `make checks` |
| floorplan 1.2:1 at 56% and the other floorplan targets | 10 of 10 | `make checks` |
| about 50,000 cells (specification's limit file: 100,000) | 117,217 synthesized | `runs/synth_lanes.rst` |

Closed: the specification, the reference model and both Murphi models, the full RTL at
eight lanes, the bench, mutants and coverage in CI, the flow from kit derivation through
synthesis, floorplan, power grid, scan, placement, clock tree, routing, the post-route ECO
and GDS to hand-off views, and the own checks. Setup at SS, which missed by 26.0 ps in the
first pass, passes after the ECO's Vt swaps (`runs/eco.rst`, `runs/second_pass.rst`).
scan_en now has a buffer tree, and every input port a buffer.

**Flow after the release run.** Commits 959ad76, c7be80a and 68a4943 change placement, the
clock tree and global routing for three of the misses below: output ports get buffers,
registers that the tree builder left on a trunk net move to a leaf, macro clock buffers
hang on branches of their own, and global routing repairs hold to 20 ps and then slew. On
global routes they take the worst register clock slew at SS from 110.1 to 74.3 ps, FF hold
from +8.1 to +18.4 ps and the slew violators from one to none, at a cost of 2.4 ps of setup
at SS before the ECO (`runs/third_pass.rst`). Routed in detail, through the ECO and to GDS
in the same build, it ends at +10.1 ps of setup at SS and +7.6 ps of hold at FF on the
flow's own extraction (against +10.2 and +0.1 for 886b24a's flow), with 12 router markers
against 7, and detailed routing peaked at 47.6 GB. bcbec7f makes the floorplan check trace
scan_out through its new port buffer; `.ci/run` on a clean clone of bcbec7f with an empty
HOME passed. That flow has **not** been signed off: the figures and the verdict above are
those of 886b24a's flow, and the open items below are its misses.

Open, each listed in `signoff/pending`:

- Clock slew of 74.3 ps at TT on five clock pins of one level-2 trunk net of the tree, led
  by a flop of lane 0's copy: the tree builder left two flops on that net, which also drives
  ten leaf buffers and, hung on it by the flow, three macro clock buffers, over 78 x 76 um.
- One hold buffer drives two write-data pins of lane 5's copy macro at 336 ps of slew
  against 320 ps: hold repair on global routes follows the slew repair, and the routed
  database gets no slew repair.
- 22 outputs (apb_prdata, apb_pslverr and others) have no output buffer; placement buffers
  the inputs only.
- 7 M3 spacing markers, each between VSS and a net of scan_en's tree driven by a BUFx24.
  The detailed router stops after eight iterations, and its guided-tile iterations peaked
  at 46.3 GB of the machine's 48.3 GB at 8 threads (46.6 GB at 10).
- The long-run rate with periodic flushes is 7.054, because the ingress closes for the
  merge (the second review's third case).

Weaknesses that pass today but are listed:

- Hold at FF passes by 0.07 ps (lane 4's tree input register to its first stage). Repair
  kept 8.1 ps on global routes, and the routed wires took it. Flat timing at a chip's top
  can read hold a few picoseconds worse than the block alone, so this path needs margin
  before hand-off.
- Cells are 2.3 times the plan's estimate. Six lanes would come nearest 50,000 cells
  (77,776) but give six increments per cycle, so LANES stays 8 (`runs/synth_lanes.rst`).
- One mutant survives (a copy macro's write clock inverted), which needs a timed macro model
  (`tb/README.rst`). RTL assertions fire before reset from a random start, since they are
  gated by the synchronized reset.
- The early IR analysis at placement read 30.7 mV against 18.9 mV at an estimated 66.9 mW;
  the routed drop at the workload's power passes.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in `$FLOW_HOME`, Python 3
with pytest, and rumur for `make model`.

The test command, as CI runs it:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`,
the flow through placement, the floorplan, SLVT and strap checks, and `signoff run --early`
on the placed database. Other targets: `make model` (Murphi, outside CI), `make place`,
`make route` (global and detailed routing), `make eco` (post-route Vt swaps),
`make finish` (GDS), `make views` (LEF, Liberty for SS and FF, netlist, SPEF, SDC),
`make signoff` (the whole flow from a clean checkout, `signoff run` and the own checks of
`make checks`). The full flow took 3 hours from a clean checkout at `THREADS=8`, 80
minutes of it in detailed routing, which peaked at 46.3 GB of memory at 8 threads: on a
48 GB machine run nothing large beside it.
