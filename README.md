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

![Routed fre without its supply nets](runs/signoff-10/final_signal.png)

The picture is the routed block of run `signoff-11` after its ECO (the
finish stage's picture, byte for byte the one of `signoff-10`, in whose
folder it lies), at the fixed outline (231.768 x 165.510 um) with the
supply nets hidden: the row of eight SRAMs across the middle with the M4
and M5 wiring of the channels between the macro pairs, the cell bands north
and south of the row, the command pins on the west edge, the verdict pins
on the east, the ring on the north and the scan ports on the south. The
clock nets alone are in `runs/signoff-10/final_clock.png`; release 1.0's
pictures are in `runs/signoff-5/` and release 1.1's in `runs/signoff-6/`.

The current layout is `signoff-11`: the verdict crossbar mend (below) with
the placement stage's clustered `scan_en` tree, laid out from an empty
build folder by one `make signoff THREADS=12` at commit 0950db4, with
nothing changed while it ran (`runs/signoff-11/record.rst`). Its sign-off:
SIGNOFF PASS, 29 checks passed. The block meets every timing, electrical,
layout and function check in every mode and corner and both release 1.1
goals; it misses the core-clock skew over every sink (87.3 ps at SS
against 80), which the project's clock check measures and fails on, listed
in `signoff/pending`, so `make signoff` ends with status 1 on that one own
check. Every figure of `signoff-11` equals that of `signoff-10`, the same
flow built in two passes. `signoff-11` was not run with `--release`: release
1.0 (commit 9f7e787, `signoff-5`, SIGNOFF PASS) stays the last release.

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

Release 1.1 was built (`signoff-6`, from an empty build folder at
9c14e10, and `signoff-7`, its sign-off at c9a814d on that build) and not
signed off: `signoff-7` failed `record` alone, on one figure that the
re-recording of `runs/signoff.csv` had left out. Its flow carries on,
unchanged but for the items below, in the build of the verdict crossbar
mend (`signoff-8` to `signoff-11`).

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

## Verdict crossbar mend

A verdict that waited for its link's credit held back every later verdict
of its bank, on every link, because each bank's east buffer let only its
oldest entry leave. Now an entry leaves once its link holds a credit and
no older entry of its context waits in that buffer; of those the oldest
goes, one a bank a cycle (`rtl/fre_vrd_xbar.sv`). A link whose core
withholds its verdict credits holds back only its own verdicts and the
later verdicts of their contexts; the interface document (Latency and
throughput) says what it can still fill. The same change made the shift
and capture constraints time every flop behind a clock gate, bound
`scan_en` to the shift mux selects in the project's clock check, and
measure the core-clock skew over every sink, the SRAM clock pins included.

| Item | Result | Run |
|---|---|---|
| Bench test `verdict_hold` (the backpressure run starts with it; the bench may hold twelve runs) | fails on the former crossbar at queue depths 4, 6 and 8 (no verdict for context 1308 on link 0 while link 3 withheld its credits with context 1980 waiting), passes on the mended one; every bench run passes at depths 6 and 8, and at depth 4 all but the workload run, whose 3,000 throughput check fails at 2,915 before and after the mend, as the specification's depth-4 figure (2.92) says | `verdict-hold-1` |
| Mutants | 29 of 30 and 20 of 20; the test's order cases kill the two crossbar mutants that survived its first versions | `verdict-hold-1`, `signoff-10`, `signoff-11` |
| Crossbar area at synthesis | 1,044.0 to 1,250.7 um2 (six row comparators a bank, the entries' age and same-context relations) | `verdict-hold-1` |
| Shift and capture constraints | every clock gate's SE pin held at 0 in shift and the eight BIST bank gates' in capture, so no gate arc is disabled (the ECO passes stop if one is) | `signoff-9`, `signoff-10`, `signoff-11` |
| `scan_en` to the shift mux selects | sign-off times the bound at the select inverters' inputs: slack 4,075.4 to 4,075.6 ps in capture at SS; `make check-clocks`: latest arrival 2,523.1 to 2,523.3 ps at the B2 selects and inverter inputs against 6,600 ps | `signoff-10`, `signoff-11` |
| Core-clock skew over every sink | 87.3 ps at SS over the flops and the eight SRAM clock pins (SRAMs 398.4 to 424.5 ps, flops 410.2 to 485.7 ps): missed, listed in `signoff/pending`; the flops alone 75.6 ps (95.5 and 81.2 ps in `signoff-9`) | `signoff-10`, `signoff-11` |
| Shift group 2 skew | 72.8 ps at SS (81.2 ps in `signoff-9`): the ECO's func pass places its clock-slew buffers before its skew trim, which then moves them up their branch like the clock stage's | `eco-order-2`, `signoff-10`, `signoff-11` |
| Cell area | 8,475.8 um2 against release 1.1's goal of 8,500 (8,570.7 in `signoff-9`): the placement stage takes out the 392 BUFx16f that the placer's slew repair had strung in chains along `scan_en` and builds a clustered tree (at most 40 loads a BUFx4f, then 12 and 8): 268 BUFx4f and the few larger buffers that `repair_design` puts at its top; cell area at placement 8,028.8 to 7,935.8 um2 against `signoff-9`'s; on `signoff-9`'s placed database, with estimated wires, the tree took `scan_en` to the enables in 0.54 ns after the input delay, against 1.5 ns (`scan-tree-1`) | `scan-tree-1`, `signoff-10`, `signoff-11` |
| Flow | the route and ECO stages let the clock gates go for `repair_design` (a crossbar net drives a gate's enable); the ECO shift pass mends D pins that shift times as well as SI pins; the slew stage guards setup at SS (cells on paths under 3 ps to the next faster flavour; none needed in `signoff-10`, which came out of the ECO route at +3.2 ps) and renames nets that bear a cell's name, then extracts the database again | `signoff-8`, `signoff-9`, `signoff-10`, `signoff-11` |

`signoff-11` is one build from an empty folder at one commit (0950db4)
with the committed crossbar text (745ee4d, which spells the logic of
84f70c6 with constant indices for Icarus Verilog; `xbar-equiv-1` proves the
two equivalent) and the flow of de8e0c4, and `runs/signoff.csv` holds its
figures. `signoff-8`, `signoff-9` and `signoff-10` (the same flow in two
passes, with the same figures) are kept as records.

## RTL freeze

The RTL was frozen at commit 49523be, which registers the bank pipeline's
east credit flag and trims the ring test delay to one cell. Since then it
changed once, at 73b83c8, in the verdict crossbar, for a defect with a
failing test. An RTL change needs a reason from a report, a review or a
failing test, written in its commit.

## Targets and results

Figures of the routed block come from `signoff-11` (the layout of the
verdict crossbar mend with the `scan_en` tree, one `make signoff` from an
empty build folder at 0950db4), unless the row names another
run. Release 1.0's figures are in
`runs/signoff-5/record.rst` and release 1.1's in
`runs/signoff-7/record.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained throughput, uniform contexts | 3,000 commands per 1000 cycles | 3,115 | `signoff-11` (bench `+test=workload +seed=1`) |
| Throughput, every core returning each verdict credit two (three) cycles after its verdict | none stated | 2,816 to 2,845 (2,324 to 2,375) per 1000 cycles, seeds 1 to 3; the former crossbar 2,686 to 2,734 (2,162 to 2,216) | `throughput-1` (`scripts/throughput_late.sh`) |
| Command-to-verdict latency | at most 12 cycles | 9 | `signoff-11` (bench `+test=latency +seed=2`) |
| Latency spread over banks | 0 | 0 | `signoff-11` |
| A link without verdict credits holds back no other link's verdict of another context | uncontended latency | 9 cycles in every case, every bank | `verdict-hold-1`, `signoff-11` (bench `+test=backpressure +seed=4`) |
| Setup, every mode, SS, TT and FF, extracted, 5% OCV | met | met; worst +4.3 ps (func, SS) | `signoff-11` |
| Hold, every mode, SS, TT and FF, every flop timed (the clock gates' arcs kept in shift and capture) | met | met; worst +5.4 ps (capture, FF), +7.0 ps at FF in func, mbist and shift, +24.7 ps at SS | `signoff-11` |
| `scan_en` to the shift mux selects, capture, SS | within the 6.6 ns bound | sign-off times the bound at the select inverters' inputs: slack 4,075.4 to 4,075.6 ps in capture at SS; `make check-clocks`: latest arrival 2,523.1 to 2,523.3 ps at the B2 selects and inverter inputs against 6,600 ps | `signoff-11` |
| Clock-pin slew at TT | 60 ps | 54.2 ps | `signoff-11` |
| Data slew at SS | 320 ps (Liberty) | met; worst 293.4 ps | `signoff-11` |
| Core-clock skew at SS, every sink | 80 ps | 87.3 ps at SS over the flops and the eight SRAM clock pins (SRAMs 398.4 to 424.5 ps, flops 410.2 to 485.7 ps): missed, listed in `signoff/pending`; the flops alone 75.6 ps | `signoff-11` (`make check-clocks`) |
| Skew per shift group at SS | 80 ps | 37.4, 56.8, 72.8, 37.1 ps | `signoff-11` (`make check-clocks`) |
| Shift-group offset at SS | 1.0 ns within 100 ps | 1038.3, 1022.3, 930.0 ps; ring flops -33.7 ps from group 1 | `signoff-11` (`make check-clocks`) |
| SLVT share of cells | at most 25% | 2.94% | `signoff-11` (`make check-cells`) |
| Hold buffers | under 8% of cell area; release 1.1 goal at most 4.0% | 2.10% (3,054 hold buffers; 2.12% in release 1.1, 7.39% in release 1.0) | `signoff-11` (`make check-cells`) |
| Cell area | release 1.1 goal at most 8,500 um2 | 8,475.8 um2 (8,570.7 in `signoff-9`, 8,335.5 in release 1.1, 8,808.0 in release 1.0) | `signoff-11` |
| Power at sign-off's workload | release 1.1 goal at most 99.2 mW | 98.56 mW | `signoff-11` |
| Utilization, aspect, outline | 53% within 1 point, 1.39 to 1.41, 231.768 x 165.510 um | 53.0%, 1.4003, 231.768 x 165.510 um (38,359.9 um2) | `signoff-11` |
| Static IR drop, sign-off workload | 3% per rail | 2.08% VDD, 2.11% VSS at 98.56 mW | `signoff-11` |
| Static IR drop, 1.25 x functional peak | 3% per rail | 2.05% VDD, 1.98% VSS (own check, measured activity) | `signoff-11` (`make ir-final`) |
| Static IR drop, shift | 3% per rail | 0.61% VDD, 0.57% VSS (own check, all chains toggling) | `signoff-11` (`make ir-final`) |
| DRC, LVS, routing | clean | 0 judged markers (70,223 markers in the rules that stock blocks break are not judged); LVS traced; 0 router violations | `signoff-11` |
| BIST on the final netlist | passes, fault-injected runs included | `gatesim` 24 of 24: the twelve runs on the final and the synthesized netlist, the BIST runs with injected SRAM faults among them | `signoff-11` |
| Scan chains | 16, within 1% | 16 chains of 602 to 603 flops (9,633); shift and capture through all 16 on the routed netlist (window edges pass, the early switch fails as it must) | `signoff-11` (`make scan-sim-final`) |
| Four-state reset | no unknown control output | none, on the RTL and on the routed netlist | `signoff-11` (`make reset-sim`, `make reset-sim-final`) |
| Bench mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor is bank 0's idle flag held high at the BIST controller | `signoff-11` |
| Coverage | 90% lines and branches | 100% lines and branches, 1 point excluded with its reason | `signoff-11` |
| Cells | about 51,000 placed | 53,191 synthesized; 57,649 routed after the ECO | `signoff-11` |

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
the scan simulation). Setup and hold are met in every mode and corner, with every flop
timed in shift and capture, and so are slew, the shift-group skews and
offsets, the grid, both drop analyses in both modes, routing, DRC, LVS and
the outline, and both release 1.1 goals (`signoff-11`, SIGNOFF PASS). The ECO stage repairs hold in capture and shift
from the input ports, buffers a long data net that the earlier repairs
missed, and moves the clock stage's leaf-slew buffers up their branches.

Open: the core-clock skew over every sink, 87.3 ps at SS against 80 (the
flops alone 75.6 ps), in `signoff/pending` (`signoff-11`); the project's
clock check fails on it, so `make signoff` ends with status 1 although the
sign-off command gives SIGNOFF PASS.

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
- The timer drops the rising CLK to GCLK arc of an ICG whose SE is held at
  1 (`icg-arc-1`), so the shift constraints hold every gate's SE pin at 0
  and the capture constraints the eight BIST bank gates'. The timer warns
  on reading them that each such pin's constraint differs from the value
  propagated from the port (STA-1521; 121 pins in shift, 8 in capture),
  which is their purpose.
- The capture constraints bound `scan_en` at the input of each shift mux's
  select inverter. The timer warns on reading them that these pins are no
  valid endpoints (STA-1551) and still times the bound there as internal
  path endpoints (`signoff-11`). The selects themselves sit behind the
  constants that keep the shift muxes on `scan_clk`, so `make
  check-clocks` measures the B2 selects and the inverter inputs with the
  tap inputs held low instead; the inverter's own delay is in neither.
- With every core returning its verdict credits two cycles late the
  mended crossbar sustains 2.82 to 2.85 commands a cycle (three cycles
  late: 2.32 to 2.38), under the 3.02 and 2.47 that the defect report gives
  for the scheme it proposes, in which each link takes its own oldest
  eligible entry from each bank's buffer. The committed crossbar has each
  bank offer one entry, and a bank whose offer its link does not take pops
  nothing that cycle (`throughput-1`; the cause was reasoned from the
  crossbar's text, not traced).
- At queue depth 4 the workload run's throughput check fails (2,915 per
  1,000 cycles against the 3,000 required at depth 6), before and after the
  crossbar mend (`verdict-hold-1`).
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
- The clock stage clocks each SRAM's clock pin about 45 to 60 ps ahead of
  its bank's pipeline flops at SS by design, for the hold of the SRAM
  inputs and the read data's time into UPDATE, so the core-clock skew over
  every sink, SRAM clock pins included, misses 80 ps (87.3 ps at SS against
  80 in `signoff-10` and `signoff-11`, where the flops alone spread 75.6 ps; 95.5 ps in
  `signoff-9`; 98.4 ps in `signoff-8`, where the flops alone spread 49.4
  ps). A smaller lead costs hold buffers at the SRAM inputs and read time;
  it has not been tried.
- The placement stage's `scan_en` tree names each net after its buffer, and
  only the slew stage renames them (`_net`) before the netlist is written;
  the names should differ from the start, which changes the placement stage
  and so waits for the next layout from synthesis. The tree is built by
  the flow's own clustering, not by the clock tree builder, and its
  arrivals are not balanced: the enables see `scan_en` between the hold
  and setup bounds of capture, with hold at least +24.7 ps at SS and +5.4
  ps at FF over every endpoint in `signoff-11`.
- The ECO route needed three attempts in `signoff-10` and again in
  `signoff-11` (DRT-1231 on the same two SI pins, a different one in each
  of the first two; about 60 of its 106 minutes), where it had needed two
  in every earlier build; the script allows four. The cause of DRT-1231
  was not found.
- The crossing check takes the reset pins in shift and capture on the
  reason of their entry alone (scheme `other`, not verified): there the
  tester drives them as timed inputs and each synchronizer's first stage
  also feeds the next flop of its chain, which the reset entry of the
  functional modes would refuse. In `signoff-8` core_rst_n's first stage
  feeds `g_core_reset[1].copy` along its chain.

- The timing models carry no OCV beyond the 5% derates, and the SRAM has a
  typical view only, under a 10% derate, so every SS figure is an
  estimate.
- The own drop check takes each case against the solver's zero-load solve
  in the same session, since the solver adds its own power from the loaded
  activity to the powers that the check sets (`ir-floor-1`). That rests on
  the solve being linear, which the check tests on every run with a case at
  half power (within 0.001 mV on `signoff-5`, `signoff-7`,
  `signoff-8` to `signoff-11`). At 100 mW the own check reads
  1.93% VDD and 1.94% VSS where sign-off's `ir` reads 2.08% and 2.11% at
  98.56 mW (`signoff-11`, as `signoff-10`; 1.94/1.94 against 2.09/2.11 in `signoff-9`); the
  gap of 0.1 to 0.25 points is not explained. The power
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
| `make place` | synthesis, floorplan, power grid, scan, placement and the clustered `scan_en` tree into `build/fre/` |
| `make cts`, `make route` | clock trees, the scan re-stitch by clock leaf and repair, then global, antenna and detailed routing (`ROUTE_STOP=global` stops before detailed routing, `ROUTE_FROM=detail` starts there) |
| `make eco`, `make eco-slew`, `make finish` | repair on the routed database in func, capture and shift, the threshold swap on slack, and the detailed route in fresh sessions; the slew stage (drivers of pins over 304 ps at SS, then the cells of paths under 3 ps of setup at SS, to a faster flavour, no wire change; nets that bear a cell's name renamed and the database extracted again into `6_eco_slew.spef`); then fill, netlist, DEF, GDS and pictures |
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
| `scripts/bench_depth.sh DEPTH [PLUSARGS]` | the bench in Verilator at another queue depth (every bench run without PLUSARGS) |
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
