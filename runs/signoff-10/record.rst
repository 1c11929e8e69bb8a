signoff-10: the scan_en tree, from an empty build folder
========================================================

Build
-----

A clean clone of the project at f0bb9eb (the crossbar text of 745ee4d, the
ECO's slew buffers placed before its skew trim since d9e0f02, and the
placement stage's clustered ``scan_en`` tree) with ``build/`` pointing at an
empty folder, and one ``make signoff THREADS=12 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on 12 threads from 02:18 UTC. Two commits moved the
clone while it ran, each changing only the slew stage and what reads its
output:

- ffd61f5 (pulled at 04:15, during the ECO route, before the slew stage had
  run): the slew stage's setup guard.
- de8e0c4: the finish stage's netlist of the first pass failed to read in
  the sign-off command (Yosys: "Cannot add cell scan_en_tree_0_0 because a
  signal with the same name was already created"), because the ``scan_en``
  tree names each net after its buffer. That sign-off was stopped at 06:14;
  the slew stage now renames such nets and extracts the renamed database
  again into ``6_eco_slew.spef``. ``make signoff`` was run again at
  de8e0c4 in the same build folder at 06:15: only the slew stage, the
  finish, the sign-off and the own checks ran again, since no input of an
  earlier stage had changed.

So every stage ran once from empty at the content of de8e0c4, but for the
slew stage and what follows it, which ran twice, the second time at
de8e0c4.

============================== =========== ================================================
Stage                          Time        Result
============================== =========== ================================================
synthesis, floorplan, grid     about 4 min 53,199 cells, 18,275.6 um2 with the macros
placement                      518 s       ``scan_en`` tree: 392 buffers out, 244 + 21 + 3
                                           BUFx4f in; cell area 7,935.8 um2 (8,028.8 in
                                           signoff-9)
clock stage                    657 s       setup +0.4 ps at SS, hold +8.1 ps at FF after
                                           repair; cell area 8,448.2 um2
route                          4,144 s     detailed route 3,647 s, 0 violations;
                                           extracted setup -26.5 ps at SS (bank 6,
                                           ``upd_forward`` to ``wr_verdict``), hold -7.6
                                           ps at FF
ECO passes                     about 9 min func 98 cells (91 hold buffers); capture 0;
                                           shift 6 delay cells; threshold swap 16,475
                                           cells, SLVT 11.97% to 2.67%, setup -2.7 to
                                           +0.4 ps on the route's extraction
ECO route                      about 124 min attempts 1 and 2 stopped on DRT-1231 (SI pins of
                                           ``u_vrd_xbar.g_buffer[1].entry[125]`` and
                                           ``g_bank[6].u_queue.entry_cmd[83]``); attempt
                                           3, with both nets' wires taken off, routed
                                           clean; setup +3.2 ps at SS, hold +4.7 ps at FF
slew stage, finish             about 4 min one AO221x1 over 320 ps moved to LVT; setup
                                           guard: none needed (+3.2 ps against its 3 ps);
                                           268 nets renamed; extraction again
============================== =========== ================================================

Sign-off
--------

``signoff run signoff/fre.toml -j 10 --record`` inside ``make signoff`` at
de8e0c4, 06:19 to 07:12 UTC::

   FAIL  goals        9 of 10 items passed, 0 s
         fail pending/cell_area_um2: nothing fails under the pending row fre:goals:cell_area_um2: remove the row
   PASS  faults       1 of 1 items passed, 8 s
   N/A   record       38 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fre (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

Every goal item passed (cell area 8,475.8 um2 at most 8,500, power 98.561
mW at most 99.2, throughput 3,115, latency 9, spread 0, die area and
aspect); the one failing item is the pending row of the cell-area goal,
which the block now meets. Every other check passed (lock, size, structure,
design, equiv, bench, crossings, coverage, grid, lvs, macros, placement,
power, parasitics, electrical, slack, corners, gatesim, rtl, ir, drc,
mutants, routing, exceptions, constrained, clocks, sdc). ``record`` wrote
the run's figures to ``runs/signoff.csv`` (committed with this record).
The row was then removed from ``signoff/pending``, and ``signoff run
signoff/fre.toml -j 12 --record`` ran on the same build from 07:13 UTC
(run signoff-10b). It had not ended when this record was written.

Own checks (``build/signoff/own_checks.log``): ``ir-final`` PASS (2.05/1.98%
at 1.25 times the functional peak, 0.61/0.57% in shift; linearity within
0.001 mV), ``views`` PASS (108 model arcs within 0.01 ps, offsets 1,038,
1,022 and 930 ps at SS), ``views-ir`` PASS, ``scan-sim-final`` PASS (window
edges pass, the early switch fails as it must), ``reset-sim`` and
``reset-sim-final`` PASS, ``check-cells`` PASS (SLVT 2.94% of the cells,
hold buffers 2.10% of the area, 3,054, utilization 53.0%), ``hold-classes``
done, and ``check-clocks`` FAIL on one row: core-clock skew over every sink
87.3 ps against 80 (SRAM clock pins 398.4 to 424.5 ps, flops 410.2 to 485.7
ps; flops alone 75.6 ps). Shift group skews 37.4, 56.8, 72.8 and 37.1 ps
(group 2: 81.2 ps in signoff-9), offsets 1,038.3, 1,022.3 and 930.0 ps,
ring flops -33.7 ps from group 1; ``scan_en`` at the shift mux selects
2,523.1 to 2,523.3 ps against 6,600.

The figures (sign-off's own):

=========================================== ===========================================
Figure                                      signoff-10
=========================================== ===========================================
setup WNS, func SS / TT / FF                +4.3 / +232.2 / +282.3 ps
setup WNS, shift SS / TT / FF               +251.6 / +1,516.4 / +2,019.8 ps
setup WNS, capture SS / TT / FF             +1,587.7 / +1,820.8 / +1,949.9 ps
hold WNS, func and shift, SS / TT / FF      +24.7 / +14.3 / +7.0 ps
hold WNS, capture, SS / TT / FF             +24.7 / +14.3 / +5.4 ps
endpoints within 20 ps, func SS setup       5
endpoints within 20 ps, FF hold             func 3,790, shift 3,735, capture 3,910
``scan_en`` bound, capture SS               slack 4,075.4 to 4,075.6 ps
clock-pin slew at TT                        54.2 ps
worst data slew at SS                       293.4 ps
cell area, placed cells                     8,475.8 um2, 57,649
power at the workload                       98.56 mW
ir, VDD / VSS                               2.080% / 2.107%
wire length                                 506,402 um
excepted endpoints, exceptions              5,721, 22
DRC                                         0 judged markers (70,223 stock markers)
gatesim, mutants                            24 of 24; 29 of 30 and 20 of 20
=========================================== ===========================================

The slack figures by mode and corner come from
``scripts/signoff_slack_table.py`` on the run's ``timing/MODE/CORNER/sta.tsv``.
mbist reads as func. The pictures ``final_signal.png`` and
``final_clock.png`` are the finish stage's, from this build.

Against signoff-9: cell area -94.9 um2 (the ``scan_en`` tree -93.0 at
placement), setup at SS +12.4 to +4.3 ps (the route of this build came out
38 ps worse at SS, on bank 6's update path, which the ECO mended), hold +4.1 to
+5.4 ps at FF, capture setup at SS +541.4 to +1,587.7 ps (both on paths from
``scan_en`` to scan enables), clock-pin slew 46.6 to 54.2 ps at TT,
core-clock skew over every sink 95.5 to 87.3 ps, shift group 2 81.2 to 72.8
ps, ``scan_en`` at the shift mux selects 2,123 to 2,523 ps (they now sit at
the leaves of the clustered tree).
