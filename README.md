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

![Routed fre without its supply nets](runs/signoff-6/final_signal.png)

The picture is the routed block of release 1.1 (`signoff-6`, the same
layout in `signoff-7`) after its ECO, at the fixed outline (231.768 x
165.510 um) with the supply nets hidden: the row of eight SRAMs across the
middle with the M4 and M5 wiring of the channels between the macro pairs,
the cell bands north and south of the row, the command pins on the west
edge, the verdict pins on the east, the ring on the north and the scan
ports on the south. The clock nets alone are in
`runs/signoff-6/final_clock.png`; release 1.0's pictures are in
`runs/signoff-5/`.

Release 1.1 is built but not yet signed off. The sign-off of its build
(`signoff-7`) passed 29 checks, every one that judges the design, and
failed only `record`: one figure of `runs/signoff.csv`, the count of
excepted endpoints (5,119 against release 1.0's 5,151), was not renewed
when the file was re-recorded for release 1.1. The row stands in
`signoff/pending`. Release 1.0 (commit 9f7e787, `signoff-5` and
`release-1.0`, SIGNOFF PASS) stays the signed-off release.

## Release 1.0

Release 1.0 is commit 9f7e787. From a clean checkout of it with an empty
build folder, `make signoff THREADS=8` rebuilt every stage to GDS and gave
SIGNOFF PASS (run `signoff-5`), and `signoff run signoff/fre.toml
--release` on the same build gave SIGNOFF PASS too (run `release-1.0`);
both are recorded in `runs/`, with release 1.0's figures. The release 1.1
work starts at commit 52b7090. How to rebuild release 1.0 is at the end of
the next section.

Known limits of both releases: the SRAM has a typical-only timing view under
a 10% derate, so the SS timing figures are estimates, and the drop figures
rest on the macros' stated power; the weaknesses listed under "What is
closed and what is open" stay.

## Release 1.1

Release 1.1 takes out cells that do no work and leakage that slack allows,
at the same outline, with the RTL (49523be) and every release 1.0 target
unchanged. Its goals are in `signoff/fre.toml` (cell area at most 8,500
um2, power at most 99.2 mW) and in `make check-cells` (hold buffers and
delay cells at most 4.0% of the cell area).

Release 1.1 is not released yet. Its build is `signoff-6` and
`signoff-7`: one `make signoff THREADS=8` from an empty build folder at commit 9c14e10
rebuilt every stage to GDS (`signoff-6`); its sign-off failed `electrical`
on one net over the slew limit at SS, which the threshold swap had left,
and was stopped. Commit c9a814d adds a scripted slew stage on the routed
database (`make eco-slew`, one cell moved to a faster flavour, no wire
changed) and `runs/signoff.csv` with the moved figures; `make signoff
THREADS=8` at that commit on the same build folder ran that stage, the
finish and the whole sign-off: SIGNOFF FAIL, 29 passed, failed: record (excepted_endpoints 5,119 against the recorded 5,151; the row is now in `signoff/pending`), not applicable: frozen, antenna, rebuilt, levels (`signoff-7`). `signoff run
signoff/fre.toml --release` on that build: not run to its end: it had passed 25 checks when it was stopped, since its record check would fail in the same way (`release-1.1`).
Between the two commits only the slew stage, the finish stage's input
name, the Makefile rule for them, `runs/signoff.csv` and records changed;
no stage before the ECO route's output was rebuilt. A build from an empty
folder at c9a814d itself has not run.

| Change | Result | Run |
|---|---|---|
| Chains re-stitched by clock leaf in the clock stage; every consumer reads `5_scan_chains.txt` | clock-stage hold buffers 4,773 to 2,486; 1,259 of 9,593 hops between leaves (6,964) | `route-5`, `signoff-6` |
| Route stage's hold margin from the correlation of global-route and extracted hold | 20 to 11 ps; cells added at global route 6,237 to 346; 11 ps covers 99% of the endpoints within 30 ps on this flow's own routes (98.8% in capture) | `hold-corr-1`, `hold-corr-2`, `signoff-6` |
| ECO shift pass on FF alone, with the clock gate arcs kept | no delay cell (54 in release 1.0); shift hold +8.1 ps at FF in the pass | `shift-hold-1`, `icg-arc-1`, `signoff-6` |
| Threshold swap on slack after the hold repair | 16,311 cells swapped, SLVT 11.4% to 2.7% of the cells; setup at SS +8.3 to +10.2 ps | `leak-1`, `signoff-6` |
| Slew stage after the ECO route | one RVT hold buffer that the swap left at 327 ps moved to LVT | `signoff-6`, `signoff-7` |
| Power breakdown by part | 99.305 to 98.41 mW | `power-1`, `signoff-7` |
| ECO route in one attempt | not reached: attempt 1 stops on the same pin in every build, at the start of the second optimization iteration; the retry routes it and is reported | `eco-route-1`, `signoff-6` |
| CI count from the steps' results | in `make ci` | this README |

Release 1.1 against release 1.0 (`signoff-7` against `signoff-5`; the
full table with power by part, leakage by class, slack by mode and corner
and stage times is in `runs/signoff-7/record.rst`):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Standard cells | 63,704 | 55,572 |
| Hold buffers and delay cells | 11,164 (7.39% of the cell area) | 3,023 (2.12%) |
| Cell area | 8,808.0 um2 | 8,335.5 um2 |
| Power at sign-off's workload | 99.3 mW | 98.4 mW |
| Standard-cell leakage at TT | 0.113 mW | 0.050 mW |
| SLVT share of the cells | 11.05% | 2.96% |
| Worst setup (func, SS) | +7.6 ps | +10.6 ps |
| Worst hold (shift, FF) | +0.1 ps | +5.6 ps |
| Hold endpoints within 20 ps, func FF | 788 | 4,297 |
| Sign-off's ir, VDD / VSS | 2.13% / 2.31% | 2.12% / 2.29% |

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

Figures of the routed block come from `signoff-7`, the release 1.1
sign-off (make signoff at commit c9a814d on the build folder that
`signoff-6` built from empty at 9c14e10; RTL 49523be), unless the row names
another run. Release 1.0's figures are in `runs/signoff-5/record.rst`, and
`runs/signoff-7/record.rst` sets the two side by side.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained throughput, uniform contexts | 3,000 commands per 1000 cycles | 3,115 | `signoff-7` (bench `+test=workload +seed=1`) |
| Command-to-verdict latency | at most 12 cycles | 9 | `signoff-7` (bench `+test=latency +seed=2`) |
| Latency spread over banks | 0 | 0 | `signoff-7` |
| Setup, every mode, SS, TT and FF, extracted, 5% OCV | met | met; worst +10.6 ps (func, SS) | `signoff-7` |
| Hold, every mode, SS, TT and FF | met | met; worst +5.6 ps (shift, FF), +8.2 ps (func, FF), +19.9 ps (capture, SS) | `signoff-7` |
| Clock-pin slew at TT | 60 ps | met | `signoff-7` |
| Data slew at SS | 320 ps (Liberty) | met (after the slew stage; `signoff-6` had one net at 327 ps) | `signoff-7` |
| Core-clock skew at SS | 80 ps | 67.2 ps (366.3 to 433.5 ps) | `signoff-7` (`make check-clocks`) |
| Skew per shift group at SS | 80 ps | 35.5, 57.6, 37.5, 41.9 ps | `signoff-7` (`make check-clocks`) |
| Shift-group offset at SS | 1.0 ns within 100 ps | 1056.4, 955.0, 977.0 ps; ring flops +1.2 ps from group 1 | `signoff-7` (`make check-clocks`) |
| SLVT share of cells | at most 25% | 2.96% (11.05% in release 1.0) | `signoff-7` (`make check-cells`) |
| Hold buffers | under 8% of cell area; release 1.1 goal at most 4.0% | 2.12% (3,023 hold buffers, no delay cells; 7.39% in release 1.0) | `signoff-7` (`make check-cells`) |
| Cell area | release 1.1 goal at most 8,500 um2 | 8,335.5 um2 (8,808.0 in release 1.0) | `signoff-7` |
| Power at sign-off's workload | release 1.1 goal at most 99.2 mW | 98.41 mW (99.3 in release 1.0) | `signoff-7` |
| Utilization, aspect, outline | 53% within 1 point, 1.39 to 1.41, 231.768 x 165.510 um | 52.6%, 1.4003, 231.768 x 165.510 um (38,359.9 um2) | `signoff-7` (`make check-cells`) |
| Static IR drop, sign-off workload | 3% per rail | 2.12% VDD, 2.29% VSS at 98.4 mW | `signoff-7` |
| Static IR drop, 1.25 x functional peak | 3% per rail | 2.02% VDD, 2.18% VSS (own check, measured activity) | `signoff-7` (`make ir-final`) |
| Static IR drop, shift | 3% per rail | 0.67% VDD, 0.61% VSS (own check, all chains toggling) | `signoff-7` (`make ir-final`) |
| DRC, LVS, routing | clean | 0 judged markers (the deck on 82 of 408 windows; 70,786 markers in 16 rules that stock blocks break are not judged); LVS traced; 0 router violations | `signoff-7` |
| BIST on the final netlist | passes, fault-injected runs included | `PASS  gatesim      24 of 24 items passed`: the same twelve runs on the final and the synthesized netlist as in release 1.0, the BIST runs with injected SRAM faults among them | `signoff-7` |
| Scan chains | 16, within 1% | 600 to 601 flops; shift and capture through all 16 on the routed netlist | `signoff-7` (`make scan-sim-final`) |
| Four-state reset | no unknown control output | none, on the RTL and on the routed netlist | `signoff-7` (`make reset-sim`, `make reset-sim-final`) |
| Bench mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor is bank 0's idle flag held high at the BIST controller | `signoff-7` |
| Coverage | 90% lines and branches | passes, 1 of 250 points excluded with its reason | `signoff-7` |
| Cells | about 51,000 placed | 51,184 synthesized; 50,663 placed before the clock tree; 55,572 routed after the ECO (1,864 tree cells, 3,023 hold buffers, no delay cells; 63,704 with 11,110 hold buffers and 54 delay cells in release 1.0) | `signoff-6` (placed), `signoff-7` (synthesized, routed) |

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

Open: release 1.1's sign-off (`signoff-7`) fails `record` on one figure
that its re-recording left out (excepted endpoints, 5,119 against the
recorded 5,151); that row is in `signoff/pending`, and the next step is
`signoff run signoff/fre.toml --only exceptions --record`, then `signoff
run --release` on the same build. The ECO route's first attempt still
stops on one pin (item 6 of release 1.1). The known weaknesses below stay.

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
- Shift hold at FF passes with 5.6 ps to spare in release 1.1 (0.1 ps in
  release 1.0), and the smaller route-stage margin leaves more endpoints
  near zero: 4,297 hold endpoints within 20 ps at FF in func, against 788
  in release 1.0 (`signoff-7`, `signoff-5`).
- The reset simulation runs one reset sequence, on the RTL and on the
  routed netlist at zero delay.
- The ECO's incremental route needs its retry in every build of release
  1.0 and 1.1, on the same pin, whose cause was not found (`eco-route-1`,
  `signoff-6`): the first attempt stops at the start of the router's second
  optimization iteration, and the second, with that net's wires removed,
  routes clean. It costs about 50 minutes a build.
- The threshold swap holds setup at SS but not the slew limit. In
  `signoff-6` it left one hold buffer at 327 ps against 320 ps; the slew
  stage after the ECO route catches such pins (`signoff-7`), but the swap
  itself does not take them back.
- Release 1.1's sign-off (`signoff-7`) ran at commit c9a814d on the build
  folder of `signoff-6`, which was built from empty at 9c14e10; the two
  commits differ only in the slew stage and the finish stage's input, which
  `signoff-7` ran. A build from an empty folder at c9a814d has not run.
- The timing models carry no OCV beyond the 5% derates, and the SRAM has a
  typical view only, under a 10% derate, so every SS figure is an
  estimate.
- The own drop check takes each case against the solver's zero-load solve
  in the same session, since the solver adds its own power from the loaded
  activity to the powers that the check sets (`ir-floor-1`). That rests on
  the solve being linear, which the check tests on every run with a case at
  half power (within 0.001 mV on `signoff-5` and `signoff-7`). At 100 mW
  the own check reads 1.95% VDD and 2.14% VSS where sign-off's `ir` reads
  2.12% and 2.29% at 98.4 mW (`signoff-7`; 1.94/2.14 against 2.13/2.31 in
  `signoff-5`); the gap of 0.15 to 0.2 points is not explained. The power
  that the check loads was compared by part with sign-off's (`power-1`,
  each part within 6%); the solvers' feeds and the macros' power placement
  were not. The activity comes from a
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
added 6,228 buffers (`runs/route-3`); release 1.1's routed block reads 52.6%
(`signoff-7`).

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
| `make eco`, `make eco-slew`, `make finish` | repair on the routed database in func, capture and shift, the threshold swap on slack, and the detailed route in fresh sessions; the slew stage (drivers of pins over 304 ps at SS to a faster flavour, no wire change); then fill, netlist, DEF, GDS and pictures |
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
