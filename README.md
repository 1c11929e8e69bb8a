# Cicely-FRE

Cicely-FRE is the fragment-reassembly atomic engine of a multi-core DPU. Four
cores send insert-fragment commands on four 56-bit credit links at the west
edge; each command is a read-modify-write of one 128-bit reassembly record in
one of eight 256 x 128 single-port SRAM banks, and each command is answered
with a verdict on one of four 40-bit verdict links at the east edge. A 100 MHz
register ring on the north edge starts memory BIST and reads its results, and
every flop is on one of sixteen scan chains in four staggered shift-clock
groups. The block is one flat level, `fre`, in ASAP7 at 1.0 GHz at the SS
corner, with about 51,000 placed cells and eight `fakeram_256x128` macros.

![Placement of fre](doc/layout.png)

The layout above is run `place-1` (placement, before clock trees and
routing). A first routed trial (`route-1`) misses setup by 15 ps; the block
is not signed off, and `signoff run` has not yet been run on a routed
database.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained throughput, uniform contexts | 3,000 commands per 1000 cycles | 3,115 | bench `+test=workload +seed=1` (RTL) |
| Command-to-verdict latency | at most 12 cycles | 9 | bench `+test=latency +seed=2` (RTL) |
| Latency spread over banks | 0 | 0 | bench `+test=latency +seed=2` (RTL) |
| Setup at SS, placed (ideal clocks, 5% OCV) | WNS no worse than -50 ps at this stage | +41.7 ps | `place-1` |
| Cells | about 51,000 placed | 50,600 placed without taps, 51,153 synthesized | `place-1` |
| Utilization | 53% | 53% | `place-1` |
| Scan chains | 16, within 1% | 600 to 601 flops; shift and capture simulated through all 16 | `place-1`, `scan-sim-1` |
| Bench mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 | `ci-1` |
| RTL coverage | 90% lines and branches | 99.5% lines, 99.4% branches (one default arm excluded) | `ci-1` |
| Static IR drop, functional at 1.25 x peak | 3% per rail | 1.89% VDD, 2.48% VSS (floorplan model) | `drop-1` |
| Static IR drop, shift | 3% per rail | 0.10% VDD, 0.14% VSS (floorplan model, flops only) | `drop-1` |
| Setup at SS after routing and extraction (flow's own report) | met | -15.2 ps on 2 endpoints, 0 DRC markers from the router | `route-1` |
| Core-clock skew at SS | 80 ps | 85.5 ps (groups 41 to 67 ps) | `route-1` |
| Hold buffers | under 8% of cell area | 4.2% | `route-1` |
| Setup and hold in every mode at SS and FF, signed off | met | sign-off not run yet | |
| Skew, group offsets, SLVT share, hold buffers | see the specification | not measured on a clock tree yet | |

Figures from the SS corner rest on the macro's typical-only timing view
with a 10% derate, so they are estimates. Run records are in `runs/`.

## What is closed and what is open

Closed: the interface specification, the full-size RTL of every unit, the
reference, cycle and Murphi models, the self-checking testbench, the mode
constraints, and the flow through placement with scan stitched, checked in CI.

Open: clock trees, routing, GDS and the hand-off views; sign-off in every mode
on a routed database; the four-state reset simulation and the skew and
offset script. Nothing is in `signoff/pending` yet, because no check that CI
runs fails; the checks that need a routed database have not been run.

Known weaknesses: two mutants survive. One sticks a cell of the shift delay
line, which only the scan simulation on the netlist exercises; the other
holds bank 0's idle flag high at the BIST controller, which no bench run has
shown at the ports (the clearing after each run would erase a write-back lost
that way, but that is an argument, not a proof). The scan simulation's
one-skipped-pulse variant passes because its model has no scan-enable wire
delay, so it does not show the tester-window case that two skipped pulses
fix. The drop figures come from our own grid model on the floorplan, with
logic power spread evenly and the shift power counting flops only.

## Building

Tools: `signoff` (the project's sign-off command, which must be installed on
the machine; only its SIGNOFF PASS signs the block off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 with
numpy and scipy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/fre/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make drop` | static IR drop of the grid in both modes |
| `make bench` | `signoff run` of the lock, design and bench checks |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models and their counterexample cases |
| `make scan-sim` | shift and capture through every chain on the placed netlist |
| `make ci` | what CI runs |

The test command, run by `.ci/run`, is `make ci`: `signoff run
signoff/fre.toml --only lock,design,bench,coverage,mutants`, the flow through
placement (which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan
check and `signoff run --early` on the placed database.

Stages rebuild when the content of their inputs changes, not their dates, so
`build/` can be a link to a cache folder.

## Documents

- `doc/specification.rst`: the plan, with its floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers, words, protocols, resets and BIST as seen from outside
- `doc/integration.rst`: bumps, link resets and tester rules for the DPU top
- `doc/design_review.rst`: the review findings and what covers each
