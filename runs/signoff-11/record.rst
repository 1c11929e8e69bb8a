signoff-11: one make signoff from an empty build folder at one commit
=====================================================================

Build
-----

A clean clone of the project at 0950db4 (RTL and flow as at de8e0c4: the
crossbar text of 745ee4d, the ECO's slew buffers placed before its skew
trim, the placement stage's clustered ``scan_en`` tree, the slew stage's
setup guard and net renaming; the commits after de8e0c4 change only
documents, run records, the pending list's text and the throughput script)
with ``build/`` pointing at an empty folder on a newly set-up machine, and
one ``make signoff THREADS=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on
12 threads, 11:53:47 to 15:58:25 UTC (2026-12-26). Nothing in the clone
changed while it ran (``git status`` clean afterwards; ``--record`` rewrote
``runs/signoff.csv`` with the same content as committed).

An earlier start of the same build at c085093 on the machine before this
one reached its sign-off with the same stage results up to the ECO route
and was cut off when that machine was shut down; its build folder went with
the machine, and nothing of it is used here.

Stage times from the stage logs' write times:

============================== =========== ================================================
Stage                          Time        Result
============================== =========== ================================================
synthesis, floorplan, grid     about 3 min 53,191 cells synthesized
placement                      511 s       ``scan_en`` tree as in signoff-10
clock stage                    621 s       setup +0.4 ps at SS, hold +8.1 ps at FF after
                                           repair (2,670 hold buffers, 1.81% of cell area)
route                          3,849 s     detailed route 55:56, 0 violations; extracted
                                           setup -26.5 ps at SS, hold -7.6 ps at FF
ECO passes                     about 6 min func 91 hold buffers; capture none; shift 6
                                           delay cells; threshold swap, setup -2.7 to
                                           +0.4 ps at SS on the route's extraction
ECO route                      about 106   attempt 1 stopped on DRT-1231 (SI pin of
                               min         ``u_vrd_xbar.g_buffer[1].entry[125]``, 13:56),
                                           attempt 2 likewise (SI pin of
                                           ``g_bank[6].u_queue.entry_cmd[83]``, 14:28);
                                           attempt 3, with both nets' wires taken off,
                                           routed clean (detailed route 2,488 s); setup
                                           +3.2 ps at SS, hold +4.7 ps at FF
slew stage, finish             about 4 min 268 nets renamed that bore a cell's name;
                                           extraction again
============================== =========== ================================================

The stage figures, the two DRT-1231 pins and the number of attempts are
those of signoff-10: at a fixed thread count the flow repeats.

Sign-off
--------

``signoff run signoff/fre.toml -j 10 --record`` inside ``make signoff``,
about 15:16 to 15:58 UTC::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 6 s
   N/A   record       38 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Passed: lock, size, structure, design, equiv, bench, placement, crossings,
coverage, lvs, grid, power, macros, parasitics, electrical (25 of 25),
slack (72 of 72), corners, ir, gatesim (24 of 24), rtl, drc, mutants,
routing, clocks, constrained, exceptions, sdc, goals, faults. Not
applicable, as the command reports: frozen, antenna, rebuilt, levels,
record.

``make signoff`` itself ended with status 1, because one own check failed:
``check-clocks``, on the core-clock skew over every sink (below), which is
listed in ``signoff/pending``.

Own checks (``build/signoff/own_checks.log``): ``ir-final`` PASS (linearity
within 0.001 mV), ``views`` PASS (36 model arcs at 18 sample ports a corner
within 0.01 ps; clock to output at the smallest load ss 718.2, tt 512.0, ff
398.1 ps; offsets 1,038, 1,022 and 930 ps at SS), ``views-ir`` PASS,
``scan-sim-final`` PASS (window edges pass, the early switch fails as it
must, one skipped pulse passes), ``reset-sim`` and ``reset-sim-final``
PASS, ``check-cells`` PASS (SLVT 2.94% of the cells, hold buffers 2.10% of
the area, utilization 53.0%, aspect 1.4003), ``hold-classes`` done, and
``check-clocks`` FAIL on one row:

.. code-block:: text

   core_clk skew, every sink   9565   398.4   453.6   485.7   87.3  <= 80.0   FAIL
   core_clk skew, flops        9557   410.2   453.6   485.7   75.6           info

Shift group skews 37.4, 56.8, 72.8 and 37.1 ps; offsets 1,038.3, 1,022.3
and 930.0 ps; ring flops -33.7 ps from group 1; ``scan_en`` at the shift
mux selects 2,523.1 to 2,523.3 ps against 6,600.

The figures (sign-off's own):

=========================================== ===========================================
Figure                                      signoff-11
=========================================== ===========================================
setup WNS, func SS / TT / FF                +4.3 / +232.2 / +282.3 ps
setup WNS, shift SS / TT / FF               +251.6 / +1,516.4 / +2,019.8 ps
setup WNS, capture SS / TT / FF             +1,587.7 / +1,820.8 / +1,949.9 ps
hold WNS, func and shift, SS / TT / FF      +24.7 / +14.3 / +7.0 ps
hold WNS, capture, SS / TT / FF             +24.7 / +14.3 / +5.4 ps
endpoints within 20 ps, func SS setup       5
endpoints within 20 ps, FF hold             func 3,790, shift 3,735, capture 3,910
clock-pin slew at TT                        54.2 ps
cell area, placed cells                     8,475.8 um2, 57,649
power at the workload                       98.56 mW (macros 71.11, clock 8.02,
                                            leakage 1.09)
ir, VDD / VSS                               2.080% / 2.107%
wire length                                 506,402 um
excepted endpoints, exceptions              5,721, 22
DRC                                         0 judged markers (70,223 stock markers)
gatesim, throughput, latency                24 of 24; 3,115 per 1,000 cycles; 9 cycles
=========================================== ===========================================

The slack figures by mode and corner come from
``scripts/signoff_slack_table.py`` on the run's ``timing/MODE/CORNER/sta.tsv``;
mbist reads as func. Every figure above equals signoff-10's. The finish
stage's pictures ``final_signal.png`` and ``final_clock.png`` are byte for
byte those in ``runs/signoff-10/`` (same MD5 sums), so they are not copied
again.
