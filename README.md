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

![Routed fre without its supply nets](runs/signoff-5/final_signal.png)

The picture is the routed block of release 1.0 (`signoff-5`) after its
ECO, at the fixed outline (231.768 x 165.510 um) with the supply nets
hidden: the row of eight SRAMs across the middle with the M4 and M5 wiring
of the channels between the macro pairs, the cell bands north and south of
the row, the command pins on the west edge, the verdict pins on the east,
the ring on the north and the scan ports on the south. The clock nets alone
are in `runs/signoff-5/final_clock.png`.

The block is signed off. One `make signoff` from a clean checkout of commit
9f7e787 with an empty build folder rebuilt every stage to GDS through the
ECO stage and gave SIGNOFF PASS at `fre` (run `signoff-5`; RTL 49523be):
setup, hold, slew, grid, drop, DRC, LVS, equivalence, the bench on the
final netlist and every other check pass in every mode at SS, TT and FF,
`signoff/pending` is empty, and every project check passes on the same
database. `signoff run signoff/fre.toml --release` on that build gave
SIGNOFF PASS too (run `release-1.0`).

## Release 1.0

Release 1.0 is commit 9f7e787. From a clean checkout of it with an empty
build folder, `make signoff THREADS=8` rebuilt every stage to GDS and gave
SIGNOFF PASS (run `signoff-5`), and `signoff run signoff/fre.toml
--release` on the same build gave SIGNOFF PASS too (run `release-1.0`);
both are recorded in `runs/`. Every figure in this README was compared with
those runs. Commits after 9f7e787 change only records and documents.

Known limits of the release: the SRAM has a typical-only timing view under
a 10% derate, so the SS timing figures are estimates, and the drop figures
rest on the macros' stated power; the weaknesses listed under "What is
closed and what is open" stay.

## Release 1.1 (in progress)

Release 1.1 takes out cells that do no work and leakage that slack allows,
at the same outline, with the RTL and every release 1.0 target unchanged.
Its goals are in `signoff/fre.toml` (cell area at most 8,500 um2, power at
most 99.2 mW) and in `make check-cells` (hold buffers and delay cells at
most 4.0% of the cell area). The flow changes are in, and have run as far
as global route; the release build itself has not run yet.

| Change | State | Run |
|---|---|---|
| Chains re-stitched by clock leaf in the clock stage; every consumer reads `5_scan_chains.txt` | in the flow; clock-stage hold buffers 4,773 to 2,486 | `route-5` |
| Route stage's hold margin from the correlation of global-route and extracted hold | 20 to 11 ps; cells added at global route 6,237 to 346 | `hold-corr-1`, `route-5` |
| ECO shift pass on FF alone, with the clock gate arcs kept | in the flow; release 1.0's 54 delay cells were not needed | `shift-hold-1`, `icg-arc-1` |
| Threshold swap on slack after the hold repair | in the flow; SLVT 10.1% to 2.2% of cells on release 1.0's ECO database | `leak-1` |
| Power breakdown by part | release 1.0's database measured | `power-1` |
| ECO route in one attempt | cause not found; the retry stays and is reported | `eco-route-1` |
| CI count from the steps' results | in `make ci` | this README |

To rebuild release 1.0, check out commit 9f7e787 into an empty checkout,
point `build/` at an empty folder and run `make signoff THREADS=8` (about
four and a half hours on this machine); `runs/signoff-5` lists what that
build gives.

## RTL freeze

The RTL is frozen at commit 49523be, the last change to `rtl/`, which
registers the bank pipeline's east credit flag and trims the ring test delay
to one cell. From here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

## Targets and results

Figures of the routed block come from `signoff-5`, the release build: one
`make signoff` at commit 9f7e787 from an empty build folder (RTL 49523be),
unless the row names another run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained throughput, uniform contexts | 3,000 commands per 1000 cycles | 3,115 | `signoff-5` (bench `+test=workload +seed=1`) |
| Command-to-verdict latency | at most 12 cycles | 9 | `signoff-5` (bench `+test=latency +seed=2`) |
| Latency spread over banks | 0 | 0 | `signoff-5` |
| Setup, every mode, SS, TT and FF, extracted, 5% OCV | met | met; worst +7.6 ps (func, SS) | `signoff-5` |
| Hold, every mode, SS, TT and FF | met | met; worst +0.1 ps (shift, FF), +8.3 ps (func, FF), +11.6 ps (capture, SS) | `signoff-5` |
| Clock-pin slew at TT | 60 ps | met | `signoff-5` |
| Data slew at SS | 320 ps (Liberty) | met | `signoff-5` |
| Core-clock skew at SS | 80 ps | 65.2 ps (368.2 to 433.4 ps) | `signoff-5` (`make check-clocks`) |
| Skew per shift group at SS | 80 ps | 39.8, 56.8, 34.7, 41.3 ps | `signoff-5` (`make check-clocks`) |
| Shift-group offset at SS | 1.0 ns within 100 ps | 1054.7, 954.2, 980.3 ps; ring flops -3.9 ps from group 1 | `signoff-5` (`make check-clocks`) |
| SLVT share of cells | at most 25% | 11.05% | `signoff-5` (`make check-cells`) |
| Hold buffers | under 8% of cell area | 7.39% (11,110 hold buffers and the ECO's 54 delay cells) | `signoff-5` (`make check-cells`) |
| Utilization, aspect, outline | 53% within 1 point, 1.39 to 1.41, 231.768 x 165.510 um | 53.9%, 1.4003, 231.768 x 165.510 um (38,359.9 um2) | `signoff-5` (`make check-cells`) |
| Static IR drop, sign-off workload | 3% per rail | 2.13% VDD, 2.31% VSS at 99.3 mW | `signoff-5` |
| Static IR drop, 1.25 x functional peak | 3% per rail | 2.04% VDD, 2.22% VSS (own check, measured activity) | `signoff-5` (`make ir-final`) |
| Static IR drop, shift | 3% per rail | 0.69% VDD, 0.62% VSS (own check, all chains toggling) | `signoff-5` (`make ir-final`) |
| DRC, LVS, routing | clean | 0 judged markers (the deck on 82 of 408 windows; 71,508 markers in 17 rules that stock blocks break are not judged); LVS traced; 0 router violations | `signoff-5` |
| BIST on the final netlist | passes, fault-injected runs included | `PASS  gatesim      24 of 24 items passed`: `final/test=bist,seed=3`, `final/test=bist,seed=9,sram_fault_bank=3,sram_fault_row=17` and `final/test=bist,seed=10,sram_fault_bank=6,sram_fault_row=255` among them, and the same runs on the synthesized netlist | `signoff-5` |
| Scan chains | 16, within 1% | 600 to 601 flops; shift and capture through all 16 on the routed netlist | `signoff-5` (`make scan-sim-final`) |
| Four-state reset | no unknown control output | none, on the RTL and on the routed netlist | `signoff-5` (`make reset-sim`, `make reset-sim-final`) |
| Bench mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor is bank 0's idle flag held high at the BIST controller | `signoff-5` |
| Coverage | 90% lines and branches | passes, 1 of 250 points excluded with its reason | `signoff-5` |
| Cells | about 51,000 placed | 51,184 synthesized; 50,663 placed before the clock tree; 57,303 after it (1,864 tree cells, 4,773 hold buffers); 63,704 routed after the ECO (1,864 tree cells, 11,110 hold buffers and 54 delay cells) | `pass-3` (placed, after the tree), `signoff-5` (synthesized, routed; placed 50,663, 1,864 tree cells and 4,773 hold buffers again) |

Figures from the SS corner rest on the macro's typical-only timing view
with a 10% derate, so they are estimates, and so are the drop figures,
which rest on the macros' stated power. Run records are in `runs/`, with one
table of all runs in `runs/README.rst`.

## What is closed and what is open

Closed: the specification, the full-size RTL (frozen), the models and the
testbench; synthesis, floorplan, grid, scan, placement, clock trees,
routing and the ECO stage of the full design at the fixed outline, rebuilt
by one `make signoff` from an empty build folder (`signoff-5`) with the
same figures as the stage-by-stage build before it (`route-4`,
`signoff-4`); the GDS and the hand-off views (`make views`: LEF abstract,
netlist, SPEF, one SDC per mode, Liberty at SS, TT and FF, each corner in a
session of its own, the scan chain and group files and the drop maps), read
back in `signoff-5`; and the project's own checks, each seen to fail on a
bad input (`make reset-sim-fault`, `reset-sim-final-fault`,
`check-clocks-fault`, `check-cells-fault`, `views-fault`, `ir-final-fault`,
`ir-final-linearity-fault`, `hold-classes-fault`, and the 2.5 ns switch in
the scan simulation). Setup and hold are met in every mode and corner, and
so are slew, the clock targets, the grid, both drop analyses in both modes,
routing, DRC, LVS and the outline. The ECO stage repairs hold in capture
and shift from the input ports, buffers a long data net that the earlier
repairs missed, and moves the clock stage's leaf-slew buffers up their
branches, which took the core-clock skew from 83.1 to 65.2 ps.

Open: nothing is listed in `signoff/pending`. The known weaknesses below
stay.

Known weaknesses:

- Bank 0's idle flag held high at the BIST controller survives in the
  bench. The drain also waits for every queue slot to come home, which
  happens only after the bank's last command has written its record, so
  the stuck flag just starts the march two core cycles early while that
  verdict is still on its way to the east buffer. The documents give no
  exact drain time, so no check at the ports can tell the two apart.
- A shift delay tap stuck high is caught by the test-mode pause of the
  reset test, because its group is then clocked when `scan_en` rises, but a
  tap stuck low or a wrong delay is seen only by the scan simulation.
- The scan simulation's one-skipped-pulse variant passes because its model
  has no scan-enable wire delay, so it does not show the tester-window case
  that two skipped pulses fix.
- In shift and capture the timer drops the rising CLK to GCLK arc of every
  ICG whose SE is held at 1 (`icg-arc-1`), so the project's own clock check
  holds the clock-mux selects at their pins instead of the ports; sign-off
  times those registers itself. Release 1.0's ECO shift pass put 54 delay
  cells on 18 SI pins against misses that came from loading two corners in
  one session (`shift-hold-1`); the release 1.1 flow's shift pass loads FF
  alone.
- Shift hold at FF passes with only 0.1 ps to spare.
- The reset simulation runs one reset sequence, on the RTL and on the
  routed netlist at zero delay.
- In release 1.0 the hold buffers are 17% of the routed cells, most of
  them from the route stage's 20 ps hold margin. Release 1.1's flow
  re-stitches the chains and uses an 11 ps margin (`route-5`), but has not
  been routed in full yet.
- The ECO's incremental route needs its retry in every build of release
  1.0, on one pin whose cause was not found (`eco-route-1`).
- The timing models carry no OCV beyond the 5% derates, and the SRAM has a
  typical view only, under a 10% derate, so every SS figure is an
  estimate.
- The own drop check takes each case against the solver's zero-load solve
  in the same session, since the solver adds its own power from the loaded
  activity to the powers that the check sets (`ir-floor-1`). That rests on
  the solve being linear, which the check tests on every run with a case at
  half power (within 0.001 mV on `signoff-5`). At sign-off's 100 mW the own
  check reads 1.94% VDD and 2.14% VSS where sign-off's `ir` reads 2.13% and
  2.31%; the 0.2-point gap is not explained. The activity comes from a
  zero-delay simulation, so glitch power is not in either mode's figure.

## Outline at 53%

The outline is fixed in the floorplan at 231.768 x 165.510 um, with the core
229.608 x 163.350 um (4,252 sites by 605 rows) 1.08 um inside it. It comes
from the area measured at RTL freeze (`signoff-1`): 8,474.0 um2 of standard
cells, 165.6 um2 of taps and 11,235.8 um2 of macros, 19,875.4 um2 in all,
at 53%. `make check-floorplan` holds the placed block to 51.2% within one
point (before the clock trees and hold buffers) and `make check-cells` the
routed one to 53% within one point, both to the fixed outline. Pass-3 reads
51.2% placed and 52.9% after the clock stage, and the routed block of
`signoff-5` 53.9%, near the upper edge, because the route stage's hold repair
added 6,228 buffers (`runs/route-3`).

## Building

Tools: `signoff` (the project's sign-off command, which must be installed on
the machine; only its SIGNOFF PASS signs the block off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 with
numpy and scipy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/fre/` |
| `make cts`, `make route` | clock trees, the scan re-stitch by clock leaf and repair, then global, antenna and detailed routing (`ROUTE_STOP=global` stops before detailed routing, `ROUTE_FROM=detail` starts there) |
| `make eco`, `make finish` | repair on the routed database in func, capture and shift, the threshold swap on slack, and the detailed route in fresh sessions, then fill, netlist, DEF, GDS and pictures |
| `make signoff` | every stage, the views, the project's checks and `signoff run` in every mode and corner |
| `make views` | LEF abstract, netlist, SPEF, SDC by mode, Liberty per corner and the scan chain and group file into `build/fre/views/` |
| `make check-clocks`, `make check-cells` | skew and shift offsets at SS; SLVT share, hold buffers, utilization and aspect |
| `make ir-final`, `make drop` | static drop on the routed database in both modes with `analyze_power_grid` and simulated activity, and on the grid before placement |
| `make scan-sim`, `make scan-sim-final` | shift and capture through every chain on the clock-stage or routed netlist, in the chain order that the clock stage writes |
| `make reset-sim`, `make reset-sim-final` | four-state reset simulation of the RTL, and of the routed netlist, in Icarus |
| `make hold-classes` | hold buffers by endpoint class (scan-in hop, D pin, SRAM input) |
| `make views-ir` | copies the drop maps, report and bump list into the views |
| `make check-floorplan` | holds the placed and the clock-stage databases to the floorplan and scan targets, and the re-stitched chains to the placement's flops, ends and groups |
| `make bench`, `make early` | `signoff run` of the lock, design and bench checks; `--early` on the placed database |
| `make model` | the Murphi models and their counterexample cases |
| `make ci` | what CI runs |

Each of the project's own checks has a fault target (`make reset-sim-fault`,
`reset-sim-final-fault`, `check-clocks-fault`, `check-cells-fault`,
`views-fault`, `ir-final-fault`, `ir-final-linearity-fault`,
`hold-classes-fault`, `check-floorplan-fault`) that must fail on a bad input. The sign-off command is not ours and is not
wrapped or tested here.

The test command, run by `.ci/run`, is `make ci`. It runs seven steps and
counts those that pass and fail from their exit statuses: `signoff run
signoff/fre.toml --only lock,design,bench,coverage,mutants`, the four-state
reset simulation and its faults, the flow through placement (which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan check on the placed and the
clock-stage databases, its fault on a damaged chain file, and `signoff run
--early` on the placed database.

Synthesis, floorplan, grid and placement rebuild when the content of their
inputs changes, not their dates, so `build/` can be a link to a cache
folder; the later stages follow file dates.

## Documents

- `doc/specification.rst`: the plan, with its floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, registers, words, protocols, resets and BIST as seen from outside
- `doc/integration.rst`: bumps, link resets and tester rules for the DPU top
- `doc/design_review.rst`: the review findings and what covers each
