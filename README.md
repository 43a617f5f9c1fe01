# Ussel-HGE

Ussel-HGE is the histogram and count-reduction engine of a vision processor. Each core
cycle it accepts one beat of eight request lanes, each with an 8-bit bin, a 16-bit weight
(INT16 or BF16) and an operation, and adds them into 256 bins of 32 bits. Every lane owns a
private copy of the histogram in its own two-port macro, same-bin lanes of a beat are
combined in a tree, and updates of one bin are chained through forwarding. On command a
merge sums the eight copies into one of two result banks, which stream out on a 32-bit
valid/ready port. APB on its own clock holds the commands and status. The block is closed
flat as the level `hge` on a seven-metal ASAP7 stack (M8 and M9 removed) at 1.25 ns, SS.

<img src="runs/place.png" width="300" alt="placed hge: copy rows north and south, result banks at the east end">

The specification is in `doc/` (the plan, the interface specification, the review table and
the integration notes). The block is flat, so timing across a hierarchy does not apply.

## Status

Figures come from the commit named in each row. Nothing is signed off yet: the clock tree,
routing, GDS and the full `signoff run` have not been run on the full RTL.

| target | measured | run, commit |
|---|---|---|
| 8 increments per cycle, uniform and single-bin | 8.000 and 8.000 | bench `workload`, `single_bin`, 3ed20f5 |
| flush within 1,200 cycles | 274 (longest counted, 335 over all runs) | bench, 3ed20f5 |
| long-run rate with a flush every 2,048 beats | 7.054, **open** | bench `long_run`, 3ed20f5 |
| bench runs pass on the RTL | 12 of 12 | `signoff --only bench`, 3ed20f5 |
| mutants | 26 of 30 caught, control draw passed | `signoff --only mutants`, 3ed20f5 |
| coverage, 90% lines and branches | passed | `signoff --only coverage`, 3ed20f5 |
| acceptance to copy write, at most 14 cycles | 8, checked by an RTL assertion | bench, 0e5a814 |
| about 50,000 cells (specification's limit file: 100,000) | 117,217 synthesized, 141,725 placed | `runs/place.rst`, 0e5a814 RTL |
| placed WNS within 5% of 1.25 ns at SS | -61.9 ps (TNS -19.1 ns) | `runs/place.rst` |
| SLVT at most 32% of cells | 4.3% | `runs/place.rst` |
| floorplan 1.2:1 at 56% | 150.3 x 180.4 um core, 55.94% | `runs/place.rst` |
| M6 and M7 straps at most 30% of tracks | 26.8% and 26.5% | `runs/place.rst` |
| static IR drop at most 3% (18.9 mV) | 30.7 mV VDD, 33.2 mV VSS early, **open** | `runs/place.rst` |
| no shapes on M8, M9, V7, V8 | check written, no GDS yet | `scripts/check_layers.py` |
| setup and hold at SS and FF after the tree | trial netlist only: -23.4 ps setup, hold met | `runs/cts_trial.rst` |

Closed: the specification, the reference model and both Murphi models, the full RTL at
eight lanes, the bench with both locked figures met, mutants and coverage in CI, the kit
derivation, synthesis, constraints by mode, floorplan, power grid, scan swap and stitching,
and placement within 5% of the period.

Open, each listed in `signoff/pending` or in the run records:

- Static IR drop. Fed only at the M7 strap ends (the second review's first case), the early
  analysis gives 30.7 and 33.2 mV. No strap share within the 30% limit passes at the
  estimated cell power.
- The long-run rate with periodic flushes is 7.054, because the ingress closes for the
  merge (the second review's third case).
- Cells are 2.3 times the plan's estimate. Six lanes would come nearest 50,000 cells
  (77,776) but give six increments per cycle, so LANES stays 8 (`runs/synth_lanes.rst`).
- The copy update loop is the worst path (-58.4 ps placed), through the buffered forwarding
  select.
- Clock tree, routing, GDS, hand-off views and the full sign-off of both modes are not run
  on the full RTL. RTL freeze is not declared.
- Four mutants survive (`tb/README.rst`). RTL assertions fire before reset from a random
  start, since they are gated by the synchronized reset.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in `$FLOW_HOME`, Python 3
with pytest, and rumur for `make model`.

The test command, as CI runs it:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`,
the flow through placement, the floorplan, SLVT and strap checks, and `signoff run --early`
on the placed database. Other targets: `make model` (Murphi, outside CI), `make place`,
`make signoff` (full flow and sign-off, with the own checks of `make checks`).
