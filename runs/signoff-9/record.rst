signoff-9: the mended verdict crossbar at its final text, from an empty build folder
=====================================================================================

Build
-----

A clean clone of the project at 2ab5c23 (the crossbar text of 745ee4d, the
constraints and flow of 84f70c6, the pending list under its project key)
with ``build/`` pointing at an empty folder; every stage, the sign-off
command and the own checks ran at that commit on 12 threads (``make`` by
stage targets, then ``make signoff THREADS=12 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record``), 2026-12-25 19:11 to 23:07 UTC.

============================== =========== ================================================
Stage                          Time        Result
============================== =========== ================================================
synthesis, floorplan, grid     about 5 min 53,199 cells, 18,275.6 um2 with the macros
placement                      586 s       setup +8.7 ps at SS, ideal clocks
clock stage                    670 s       2,685 hold buffers; setup +0.4 ps, hold +8.5 ps
                                           at FF after repair
route: global route and repair 396 s       setup -39.4 to +15.3 ps at SS, hold +0.5 to
                                           +11.0 ps at FF, 328 cells, no overflow
route: detailed route          3,490 s     0 violations; extracted setup +11.6 ps at SS,
                                           hold -1.9 ps at FF
ECO passes                     about 8 min func 129 cells; capture 0; shift 5 delay cells
                                           (4 nets); threshold swap 16,185 cells, SLVT
                                           11.96% to 3.05% of the cells, setup +11.6 to
                                           +12.4 ps
ECO route                      about 80 min attempt 1 stopped on DRT-1231 (no access point
                                           on ``g_bank[5].u_queue.entry_cmd[268]``'s SE
                                           pin); attempt 2, with that net's wires taken
                                           off, routed with 0 violations in 2,498 s; setup
                                           +12.4 ps at SS, hold +4.1 ps at FF (flow
                                           constraints)
slew stage, finish             about 3 min one AO221x1 at 304+ ps moved to LVT
============================== =========== ================================================

Sign-off
--------

``signoff run signoff/fre.toml -j 10 --record`` inside ``make signoff``::

   OPEN  goals        8 of 9 items passed, 0 s
         fail cell_area_um2: 8570.7 (at most 8500) [open: ...]
   PASS  faults       1 of 1 items passed, 6 s
   N/A   record       38 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed (lock, size, structure, design, equiv, bench,
crossings, coverage, grid, lvs, macros, placement, power, parasitics,
electrical, slack, corners, gatesim, rtl, ir, drc, mutants, routing,
exceptions, constrained, clocks, sdc). ``record`` wrote the run's figures
to ``runs/signoff.csv`` (committed with this record) and compared none.

Own checks (``build/signoff/own_checks.log``): ``ir-final`` PASS (2.07/1.98%
at 1.25 times the functional peak, 0.61/0.56% in shift), ``views`` PASS,
``views-ir`` PASS, ``scan-sim-final`` PASS (window edges pass, the early
switch fails as it must), ``reset-sim`` and ``reset-sim-final`` PASS,
``check-cells`` PASS (SLVT 3.35% of the cells, hold buffers 2.13% of the
area, 3,128, utilization 53.3%), ``hold-classes`` done, and
``check-clocks`` FAIL on two rows:

- shift group 2 skew 81.2 ps against 80 (2,384.6 to 2,465.8 ps; groups 0,
  1 and 3: 36.5, 57.7, 37.5 ps);
- core-clock skew over every sink 95.5 ps against 80 (SRAM clock pins
  409.1 to 424.5 ps, flops 423.5 to 504.6 ps; flops alone 81.2 ps).

Offsets 1,035.3, 1,025.8 and 924.2 ps; ring flops -36.0 ps from group 1;
scan_en at the shift mux selects 2,123.1 to 2,124.4 ps against 6,600.

Cause of the shift group 2 miss
-------------------------------

The two latest flops of group 2 (``g_bank[6].u_bist_bank.fail`` and its
neighbour, 504.6 ps; the next are at 493.5 ps) hang behind
``clkbuf_slew_09696``, the one clock-slew buffer that the ECO's func pass
placed for two clock pins over 60 ps at SS. That pass trims the core-clock
skew and moves the clock stage's slew buffers up their branch first, and
places its own slew buffers after, so nothing measured their loads: the
buffer adds about 40 ps (its own delay and the wire from the leaf driver,
52.3 ps with the derates). Without those two flops group 2 spans 70.0 ps.
The ECO stage's own figure (70.5 ps at SS) was taken before the buffer.

The flow now places the slew buffers before the skew trim, so that the
trim moves them up their branch like the clock stage's
(``flow/eco.tcl``, the commit after 2ab5c23). This layout was not built
with that order; the block as built misses the group 2 skew by 1.2 ps.

The figures (sign-off's own):

=========================================== ===========================================
Figure                                      signoff-9
=========================================== ===========================================
setup WNS, func SS / TT / FF                +12.4 / +227.6 / +277.9 ps
setup WNS, shift SS / TT / FF               +247.8 / +1,515.2 / +2,014.1 ps
setup WNS, capture SS / TT / FF             +541.4 / +1,004.2 / +1,267.5 ps
hold WNS, every mode, SS / TT / FF          +19.4 / +14.4 / +4.1 ps
endpoints within 20 ps, func SS setup       4
endpoints within 20 ps, FF hold             func 3,913, shift 3,793, capture 4,117
clock-pin slew at TT                        46.6 ps
worst data slew at SS                       295.7 ps
cell area, placed cells                     8,570.7 um2, 57,835
power at the workload                       98.61 mW
ir, VDD / VSS                               2.094% / 2.106%
wire length                                 511,227 um
excepted endpoints, exceptions              5,721, 22
DRC                                         0 judged markers (70,321 stock markers)
gatesim, mutants                            24 of 24; 29 of 30 and 20 of 20
=========================================== ===========================================

The slack figures by mode and corner come from
``scripts/signoff_slack_table.py`` on the run's ``timing/MODE/CORNER/sta.tsv``.
The pictures ``final_signal.png`` and ``final_clock.png`` are the finish
stage's, from this build.
