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

![Routed layout of fre](doc/layout.png)

The layout above is run `route-2`, the first full pass from the RTL to a GDS.
`signoff run` in every mode at SS, TT and FF on that database (run
`signoff-1`) passes 27 checks and ends in SIGNOFF OPEN on slack, clocks and
electrical, whose failing items are listed in `signoff/pending` with their
figures. The block is not signed off.

## RTL freeze

The RTL is frozen at commit 49523be, the last change to `rtl/`, which
registers the bank pipeline's east credit flag and trims the ring test delay
to one cell. From here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained throughput, uniform contexts | 3,000 commands per 1000 cycles | 3,115 | `signoff-1` (bench `+test=workload +seed=1`) |
| Command-to-verdict latency | at most 12 cycles | 9 | `signoff-1` (bench `+test=latency +seed=2`) |
| Latency spread over banks | 0 | 0 | `signoff-1` |
| Setup at SS, every mode, extracted, 5% OCV | met | -16.4 ps on 2 endpoints (func, mbist) | `signoff-1` |
| Hold at SS, TT and FF, every mode | met | -30.4 ps worst (shift, reset input), -7.7 ps (func FF, 36 endpoints) | `signoff-1` |
| Clock-pin slew at TT | 60 ps | 74.6 ps on 17 pins | `signoff-1` |
| Core-clock skew at SS | 80 ps | 64.9 ps | `signoff-1` (`make check-clocks`) |
| Skew per shift group at SS | 80 ps | 64.9, 40.9, 54.4, 25.3 ps | `signoff-1` (`make check-clocks`) |
| Shift-group offset at SS | 1.0 ns within 100 ps | 973, 1032, 932 ps; ring flops -14.6 ps from group 1 | `signoff-1` (`make check-clocks`) |
| SLVT share of cells | at most 25% | 12.2% | `signoff-1` (`make check-cells`) |
| Hold buffers | under 8% of cell area | 3.42% | `signoff-1` (`make check-cells`) |
| Utilization, aspect | 53%, 1.4 | 55.0%, 1.400 (227.556 x 162.540 um) | `signoff-1` (`make check-cells`) |
| Static IR drop, sign-off workload | 3% per rail | 2.25% | `signoff-1` |
| Static IR drop, 1.25 x functional peak | 3% per rail | 3.33% VDD, 3.08% VSS (own model) | `signoff-1` (`make ir-final`) |
| Static IR drop, shift | 3% per rail | 1.25% VDD, 1.11% VSS (own model) | `signoff-1` (`make ir-final`) |
| DRC, LVS, routing | clean | 0 markers, LVS traced, 0 router violations | `signoff-1` |
| Scan chains | 16, within 1% | 600 to 601 flops; shift and capture through all 16 on the routed netlist | `route-2`, `signoff-1` (`make scan-sim-final`) |
| Four-state reset | no unknown control output | none, five planted faults caught | `make reset-sim`, in CI |
| Bench mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | `signoff-1` |
| Coverage | 90% lines and branches | 100% and 100% | `signoff-1` |
| Cells | about 51,000 placed | 57,792 placed without taps (51,184 synthesized) | `signoff-1` |

Figures from the SS corner rest on the macro's typical-only timing view
with a 10% derate, so they are estimates, and so are the drop figures,
which rest on the macros' stated power. Run records are in `runs/`, with one
table of all runs in `runs/README.rst`.

## What is closed and what is open

Closed: the specification, the full-size RTL (frozen), the models and the
testbench; synthesis, floorplan, grid, scan, placement, clock trees and
routing of the full design; the GDS and the hand-off views (`make views`:
LEF abstract, netlist, SPEF, one SDC per mode, Liberty at SS, TT and FF,
each corner in a session of its own, and the scan chain and group file);
and the project's own checks, each
seen to fail on a bad input (`make reset-sim-fault`, `check-clocks-fault`,
`check-cells-fault`, `views-fault`, `ir-final-fault`, and the 2.5 ns switch
in the scan simulation).

Open, all in `signoff/pending` with their figures:

- Setup at SS misses by 16.4 ps on 2 endpoints, hold at FF by 7.7 ps on 36
  scan-in endpoints, 47 pins exceed the Liberty slew and 17 clock pins the
  60 ps clock slew. The ECO stage (`flow/eco.tcl`, `make eco`) finds and
  repairs all of these, but its incremental detailed route stopped with
  DRT-1231 on a pin it had not touched, and its retry routed every net again,
  so it was stopped and sign-off ran on the routed database without it
  (`runs/route-2`). `make finish` and `make signoff` go through the ECO stage
  and so do not complete yet.
- Hold in shift from `ring_rst_n` into a reset synchronizer's first stage
  (-30 ps), a D pin that `scan_en` deselects; the shift constraints need a
  hold exception from the reset ports for it. At FF nine more shift-mode
  endpoints miss hold by up to 7.7 ps and are left to the ECO stage.
- Our own drop model gives 3.33% VDD and 3.08% VSS at 1.25 times the
  functional peak, over the 3% target, while sign-off's ir at its workload
  power gives 2.25%. The model spreads logic power by a flat activity.

Known weaknesses: bank 0's idle flag held high at the BIST controller
survives in the bench. The drain also waits for every queue slot to come
home, which happens only after the bank's last command has written its
record, so the stuck flag just starts the march two core cycles early while
that verdict is still on its way to the east buffer. The documents give no
exact drain time, so no check at the ports can tell the two apart. A shift
delay tap stuck high is caught by the test-mode pause of the reset test,
because its group is then clocked when `scan_en` rises, but a tap stuck low
or a wrong delay is seen only by the scan simulation. The scan simulation's
one-skipped-pulse variant passes because its model has no scan-enable wire
delay, so it does
not show the tester-window case that two skipped pulses fix. In shift and
capture the timer drops the rising CLK to GCLK arc of every ICG whose SE is
held at 1, so our own clock check holds the clock-mux selects at their pins
instead of the ports; sign-off times those registers itself. The reset
simulation runs one reset sequence on the RTL only.

## Outline at 53%

The measured cell area is 8,474.0 um2 of standard cells, 165.6 um2 of taps
and 11,235.8 um2 of macros, 19,875.4 um2 in all (`signoff-1`). At 53%
utilization the core is 37,501 um2. With the present 1.08 um margin on
each side and the die 1.4 times as wide as it is tall, the die is 231.7 x
165.5 um (core 229.6 x 163.4 um). The present outline, 227.556 x
162.540 um, gives 55.0%.

## Building

Tools: `signoff` (the project's sign-off command, which must be installed on
the machine; only its SIGNOFF PASS signs the block off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 with
numpy and scipy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/fre/` |
| `make cts`, `make route` | clock trees with repair, then global, antenna and detailed routing |
| `make eco`, `make finish` | repair on the routed database, then fill, netlist, DEF and GDS (the ECO does not complete yet) |
| `make signoff` | every stage, the views, the project's checks and `signoff run` in every mode and corner |
| `make views` | LEF abstract, netlist, SPEF, SDC by mode, Liberty per corner and the scan chain and group file into `build/fre/views/` |
| `make check-clocks`, `make check-cells` | skew and shift offsets at SS; SLVT share, hold buffers, utilization and aspect |
| `make ir-final`, `make drop` | static drop on the routed database in both modes, and on the grid before placement |
| `make scan-sim`, `make scan-sim-final` | shift and capture through every chain on the placed or routed netlist |
| `make reset-sim` | four-state reset simulation of the RTL in Icarus |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make bench`, `make early` | `signoff run` of the lock, design and bench checks; `--early` on the placed database |
| `make model` | the Murphi models and their counterexample cases |
| `make ci` | what CI runs |

Each check of our own has a fault target (`make reset-sim-fault`,
`check-clocks-fault`, `check-cells-fault`, `views-fault`, `ir-final-fault`)
that must fail on a bad input. The sign-off command is not ours and is not
wrapped or tested here.

The test command, run by `.ci/run`, is `make ci`: `signoff run
signoff/fre.toml --only lock,design,bench,coverage,mutants`, the four-state
reset simulation and its faults, the flow through
placement (which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan
check and `signoff run --early` on the placed database.

Synthesis, floorplan, grid and placement rebuild when the content of their
inputs changes, not their dates, so `build/` can be a link to a cache
folder; the later stages follow file dates.

## Documents

- `doc/specification.rst`: the plan, with its floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers, words, protocols, resets and BIST as seen from outside
- `doc/integration.rst`: bumps, link resets and tester rules for the DPU top
- `doc/design_review.rst`: the review findings and what covers each
