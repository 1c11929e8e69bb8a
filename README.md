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

![Placed fre at the fixed outline](runs/pass-3/place.png)

The picture is the placement of pass-3 at the fixed outline (231.768 x
165.510 um): the row of eight SRAMs across the middle with their facing
pairs and channels, the west band with the command ports and arbiters, the
east band with the verdict buffers, the command pins on the west edge, the
verdict pins on the east, the ring on the north and the scan ports at the
south. The routed layout of the first full pass is `doc/layout.png`.

The block is not signed off. The first full pass (run `route-2`, at an
earlier outline of 227.556 x 162.540 um) was signed off in every mode at SS,
TT and FF (run `signoff-1`): 27 checks pass and it ends in SIGNOFF OPEN on
slack, clocks and electrical, whose failing items are listed in
`signoff/pending` with their figures. The third pass (`pass-3`) carries the
fixes for those items and has reached the clock trees at the fixed outline;
it has not been routed yet, so every routed and sign-off figure below is
still that of `route-2` and `signoff-1` (commit 49523be for the RTL, c9631f9
for the flow).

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
| Utilization, aspect | 53%, 1.4 | 55.0%, 1.400 (227.556 x 162.540 um) routed; 52.9%, 1.4003 (231.768 x 165.510 um) after the clock stage | `signoff-1` (`make check-cells`); `pass-3` |
| Static IR drop, sign-off workload | 3% per rail | 2.25% | `signoff-1` |
| Static IR drop, 1.25 x functional peak | 3% per rail | 3.07% VDD, 3.46% VSS (own check, measured activity) | `ir-final-1` on `route-2`, commit 8d8078c |
| Static IR drop, shift | 3% per rail | 1.47% VDD, 1.31% VSS (own check, all chains toggling) | `ir-final-1` on `route-2`, commit 8d8078c |
| DRC, LVS, routing | clean | 0 markers, LVS traced, 0 router violations | `signoff-1` |
| Scan chains | 16, within 1% | 600 to 601 flops; shift and capture through all 16 on the routed netlist | `route-2`, `signoff-1` (`make scan-sim-final`) |
| Four-state reset | no unknown control output | none on the RTL (5 planted faults caught, in CI) and on the routed netlist of `route-2` (3 caught) | `make reset-sim`, `make reset-sim-final`, commit 7d31fae |
| Bench mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `mutants-2`, commit 076e771 |
| Coverage | 90% lines and branches | 100% and 100% | `signoff-1` |
| Cells | about 51,000 placed | 51,184 synthesized; 50,663 placed before the clock tree; 57,303 after it (1,864 tree cells, 4,773 hold buffers); 57,792 routed in `route-2` | `pass-3`, `signoff-1` |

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

Open, all in `signoff/pending` with their figures from `signoff-1`:

- Setup at SS misses by 16.4 ps on 2 endpoints (a west clock-gate enable,
  clocked about 90 ps before the flops that launch into it), hold at FF by
  7.7 ps on 36 scan-in endpoints, hold from the reset pins in shift and
  capture by up to 30 ps, 47 pins exceed the Liberty slew and 17 clock pins
  the 60 ps clock slew. Pass-3 addresses each at its cause: every repair now
  sees the sign-off derates (which route-2's did not), `repair_design`
  keeps 20% slew margin, the tree's leaves are at most 12 sinks within
  30 um with a leaf-slew step behind them, the reset pins' hold from
  `scan_clk` is repaired in the flow, and the route stage repairs setup and
  hold at SS and FF on global-route parasitics with margins from route-2's
  correlation. After the clock stage pass-3 reads +0.9 ps setup and +9.5 ps
  hold at FF, derated. Routing, the ECO and sign-off of pass-3 have not run.
- The ECO's detailed route now runs in fresh sessions
  (`scripts/eco_route.sh`), ripping up the nets of any pin that DRT-1231
  names; it has not run on a database yet, so `make finish` and `make
  signoff` are not shown to complete.
- The own drop check, now solved by OpenROAD's `analyze_power_grid` with
  power from the bench workload's activity on the routed netlist, gives
  3.07% VDD and 3.46% VSS at 1.25 times the functional peak on route-2's
  grid (`ir-final-1`), hot in the logic channels of the macro band. At
  sign-off's 100 mW it gives 2.91% and 3.29% where sign-off's `ir` gave
  2.25%, and the cause of that gap is not found. No grid change has been
  tried.
- The outline goals of the limits (die area 38,100 to 38,600 um2) are not
  met by route-2 (36,987 um2); pass-3's outline gives 38,359.9 um2.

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
simulation runs one reset sequence, on the RTL and on the routed netlist at
zero delay.

## Outline at 53%

The outline is fixed in the floorplan at 231.768 x 165.510 um, with the core
229.608 x 163.350 um (4,252 sites by 605 rows) 1.08 um inside it. It comes
from the area measured at RTL freeze (`signoff-1`): 8,474.0 um2 of standard
cells, 165.6 um2 of taps and 11,235.8 um2 of macros, 19,875.4 um2 in all,
at 53%. `make check-floorplan` holds the placed block to 51.2% within one
point (before the clock trees and hold buffers) and `make check-cells` the
routed one to 53% within one point, both to the fixed outline. Pass-3 reads
51.2% placed and 52.9% after the clock stage.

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
| `make eco`, `make finish` | repair on the routed database and its detailed route in fresh sessions, then fill, netlist, DEF and GDS (the ECO has not run since its rewrite) |
| `make signoff` | every stage, the views, the project's checks and `signoff run` in every mode and corner |
| `make views` | LEF abstract, netlist, SPEF, SDC by mode, Liberty per corner and the scan chain and group file into `build/fre/views/` |
| `make check-clocks`, `make check-cells` | skew and shift offsets at SS; SLVT share, hold buffers, utilization and aspect |
| `make ir-final`, `make drop` | static drop on the routed database in both modes with `analyze_power_grid` and simulated activity, and on the grid before placement |
| `make scan-sim`, `make scan-sim-final` | shift and capture through every chain on the placed or routed netlist |
| `make reset-sim`, `make reset-sim-final` | four-state reset simulation of the RTL, and of the routed netlist, in Icarus |
| `make hold-classes` | hold buffers by endpoint class (scan-in hop, D pin, SRAM input) |
| `make views-ir` | copies the drop maps, report and bump list into the views |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make bench`, `make early` | `signoff run` of the lock, design and bench checks; `--early` on the placed database |
| `make model` | the Murphi models and their counterexample cases |
| `make ci` | what CI runs |

Each check of our own has a fault target (`make reset-sim-fault`,
`reset-sim-final-fault`, `check-clocks-fault`, `check-cells-fault`,
`views-fault`, `ir-final-fault`, `hold-classes-fault`)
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
