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

**Not signed off.** The first full pass reached GDS and a full `signoff run` of both modes
at every corner, which ended SIGNOFF FAIL with every miss listed in `signoff/pending`. The
figures below come from that run (`runs/signoff.rst`): RTL of 0e5a814, flow of 330d2da,
bench of d56f7b0, recorded in `runs/signoff.csv`.

**RTL freeze** is declared on the RTL of 0e5a814 (the files of `rtl/`, unchanged since). Later
RTL changes need a reason from a report, a review or a failing test. At freeze the design has
117,217 synthesized cells, 145,083 placed cells with 14,640.4 um2 of cell area and ten macros
of 2,949.4 um2, a core of 150.282 x 180.360 um (27,104.9 um2), a die of 152.442 x 182.520 um
(27,823.7 um2), 55.94% starting and 65.4% final utilization.

| target | measured | run |
|---|---|---|
| 8 increments per cycle, uniform and single-bin | 8.000 and 8.000 | bench `workload`, `single_bin` |
| flush within 1,200 cycles | 274 (longest counted, 335 over all runs) | bench |
| long-run rate with a flush every 2,048 beats | 7.054, **open** | bench `long_run` |
| bench on RTL, synthesized and routed netlists | 12 of 12 runs; gatesim 24 of 24 | `runs/signoff.rst` |
| mutants, coverage | 29 of 30 caught, control draw passed; coverage passed | `runs/signoff.rst` |
| equivalence and RTL match of the routed netlist | passed (scan_en = 0) | `runs/signoff.rst` |
| clock-domain crossings, structure | passed, with listed schemes and reserved APB bits | `runs/signoff.rst` |
| setup at SS, TT, FF (func) | -26.0 ps **open**, +213.3 ps, +318.8 ps | `runs/signoff.rst` |
| hold at SS, TT, FF (func and shift) | +11.0, +7.2, +4.1 ps | `runs/signoff.rst` |
| clock latency, skew, port skew at SS | 281.9 ps, 83.6 ps, 43.6 ps | `runs/signoff.rst` |
| clock slew at TT, at most 60 ps | 75.8 ps on two pins, **open** | `runs/signoff.rst` |
| slew, capacitance, port buffers | scan_en unbuffered (4,084 pins), 37 ports without buffer, **open** | `runs/signoff.rst` |
| routing on M2 to M7, no marker | 29 M3 spacing markers, **open** | `runs/route.rst` |
| DRC, LVS | passed (LVS traces metal to cell pins, since the kit has no LVS deck) | `runs/signoff.rst` |
| static IR drop at most 3% | 12.3 mV, 1.75% at 48.1 mW (macro power an estimate) | `runs/signoff.rst` |
| no shapes on M8, M9, V7, V8 | none in the GDS | `make checks` |
| SLVT at most 32% of cells | 9.3% | `make checks` |
| M6 and M7 straps at most 30% of tracks | 19.2% and 21.7% | `make checks` |
| scan shift through every chain | 16 chains on the routed netlist | `make checks` |
| four-state reset simulation | 18 of 18 on the routed netlist | `make checks` |
| floorplan 1.2:1 at 56% and the other floorplan targets | 10 of 10 | `make checks` |
| about 50,000 cells (specification's limit file: 100,000) | 117,217 synthesized | `runs/synth_lanes.rst` |

Closed: the specification, the reference model and both Murphi models, the full RTL at
eight lanes, the bench, mutants and coverage in CI, the flow from kit derivation through
synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS to hand-off
views, and the own checks.

Open, each listed in `signoff/pending`:

- Setup at SS misses by 26.0 ps on 229 endpoints, at the inputs of the upper tree adders,
  where a full FP32 addition fills the cycle. The routed database was not repaired again.
- scan_en has no buffer tree, so its slew fails in both modes and its wires make most of the
  29 routing markers. Both flow SDCs hold it constant, which keeps repair_design off it.
  37 input ports have no buffer.
- Clock slew of 75.8 ps at TT on two clock pins of lane 0's copy.
- The detailed router stops after eight iterations, because the next one ran out of the
  machine's 47 GB at ten threads.
- The long-run rate with periodic flushes is 7.054, because the ingress closes for the
  merge (the second review's third case).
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
`make finish` (GDS), `make views` (LEF, Liberty for SS and FF, netlist, SPEF, SDC),
`make signoff` (the whole flow from a clean checkout, `signoff run` and the own checks of
`make checks`). The full flow takes about three hours on 8 to 10 threads and needs about
36 GB of memory in detailed routing.
