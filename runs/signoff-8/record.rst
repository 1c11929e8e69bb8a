signoff-8: the mended verdict crossbar, from an empty build folder
===================================================================

Build
-----

A clean clone of the project with ``build/`` pointing at an empty folder,
``make finish THREADS=14``, then the sign-off command and the own checks.
The stages ran at these commits:

============================== ======== ==================================================
Stages                         Commit   Note
============================== ======== ==================================================
synthesis to the clock stage   73b83c8  their inputs are the same at 84f70c6
route                          88c3a62  two earlier starts, at 73b83c8 and dc32ccc, stopped
                                        in ``repair_design`` on a crossbar net that drives a
                                        clock gate's enable (RSZ-3006); 88c3a62 lets the
                                        gates go for it
ECO, slew stage, finish        84f70c6  a first ECO at 88c3a62 was stopped by hand in its
                                        incremental route: its shift pass, which mended SI
                                        pins only, left the ring reset's core-side
                                        synchronizer 3.9 ps short of hold at FF on its D
                                        pin; 84f70c6 mends such pins too
============================== ======== ==================================================

The crossbar was then rewritten with constant indices for Icarus Verilog
(745ee4d); ``xbar-equiv-1`` proves that text equivalent to the one this
layout was synthesized from, and sign-off's ``equiv`` check below holds the
committed RTL against this layout's netlist.

============================== =========== ================================================
Stage                          Time        Result
============================== =========== ================================================
synthesis, floorplan, grid     about 3 min 53,123 cells, 18,273.8 um2 with the macros
placement                      557 s       setup -2.3 ps at SS, ideal clocks (the crossbar's
                                           offer and the verdict ports' credit counters)
clock stage                    638 s       2,158 hold buffers; setup +0.8 ps after repair
route: global route and repair 505 s       setup -38.1 to +15.1 ps at SS, hold -1.1 to
                                           +10.9 ps at FF, 310 cells, no overflow
route: detailed route          4,154 s     0 violations; extracted setup +9.1 ps at SS
ECO passes                     about 7 min func 122 cells; capture 0; shift 1 delay cell
                                           (the synchronizer's D pin); threshold swap
                                           15,870 cells, SLVT 11.60% to 2.93% of the cells,
                                           setup +9.1 to +9.5 ps
ECO route                      3,222 s     routed in its first attempt, 0 violations; setup
                                           +9.1 ps at SS, hold +6.5 ps at FF (flow
                                           constraints)
slew stage, finish             about 3 min no pin over 304 ps at SS, no cell moved
============================== =========== ================================================

The routed block has 57,493 standard cells without taps, fill and decaps,
8,566.0 um2 by the sum of their outlines (release 1.1's ``signoff-7``:
55,572 cells, 8,335.5 um2 by sign-off's figure).

Sign-off
--------

``signoff run signoff/fre.toml -j 12 --record`` at 745ee4d on this build
(its configuration and pending list as of 745ee4d) recorded
``runs/signoff.csv`` and failed three checks:

- ``crossings``: in shift, core_rst_n's first synchronizer stage feeds
  ``g_core_reset[1].copy`` along its scan chain as well as its second
  stage. 5304c3e gives the reset pins an entry of their own in shift and
  capture (scheme ``other``; there they are timed inputs), and ``signoff
  run --only crossings`` then passed (13 of 13).
- ``goals``: cell area 8,566.0 um2 against release 1.1's 8,500; listed in
  ``signoff/pending`` by 5304c3e.
- ``record``: the release 1.1 row of ``signoff/pending`` had nothing left to
  fail under it; 5304c3e removes it.

Every other check passed. Then ``signoff run signoff/fre.toml -j 12`` on
the same build with 5304c3e's configuration, pending list and record gave::

   PASS  exceptions   3 of 3 items passed, 3189 s
   PASS  constrained  33 of 33 items passed, 3190 s
   PASS  clocks       38 of 38 items passed, 3190 s
   PASS  sdc          40 of 40 items passed, 3191 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        8 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 10 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF OPEN fre (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels

Own checks on the build (745ee4d): ``make views`` PASS (models within 0.01
ps of the block at 18 sample ports a corner; the read-back notes STA-1551
on the capture bound), ``views-ir`` PASS, ``ir-final`` PASS (2.01/1.99% at
1.25 times the functional peak, 0.68/0.56% in shift), ``scan-sim-final``
PASS (window edges pass, the early switch fails as it must), ``reset-sim``
and ``reset-sim-final`` PASS, ``check-cells`` PASS (SLVT 3.23% of the
cells, hold buffers 1.75% of the area, 2,565, utilization 53.2%),
``hold-classes`` done, ``check-clocks`` FAIL on the core-clock skew over
every sink alone (98.4 ps; flops 49.4 ps; shift groups 39.4, 46.0, 46.4,
45.9 ps; offsets 1012.8, 964.8, 1012.0 ps; scan_en at the selects 2,583 to
2,691 ps against 6,600), and ``check-clocks-fault`` fails on both bad inputs
as it must. A CI dry run (``.ci/run`` on a clean clone of 745ee4d with an
empty HOME): ``ci: 7 passed, 0 failed``.

The figures (sign-off's own):

=========================================== ===========================================
Figure                                      signoff-8
=========================================== ===========================================
setup WNS, func SS / TT / FF                +10.1 / +241.6 / +290.4 ps
setup WNS, shift SS / TT / FF               +1108.7 / +1857.4 / +1984.2 ps
setup WNS, capture SS / TT / FF             +178.7 / +725.3 / +1036.4 ps
hold WNS, every mode, SS / TT / FF          +18.3 to +18.6 / +11.9 / +6.5 ps
endpoints within 20 ps, func SS setup       14
endpoints within 20 ps, FF hold             func 4,328, shift 4,141, capture 4,402
scan_en bound at the select inverters       slack 4,028 to 4,033 ps, capture SS
clock-pin slew at TT                        53.2 ps
worst data slew at SS                       297.7 ps (a crossbar clock gate's ENA)
cell area, placed cells                     8,566.0 um2, 57,493
power at the workload                       98.85 mW
ir, VDD / VSS                               2.114% / 2.073%
wire length                                 527,409 um
excepted endpoints, exceptions              5,679, 22
DRC                                         0 judged markers (69,970 stock markers)
gatesim, mutants                            24 of 24; 29 of 30 and 20 of 20
=========================================== ===========================================

The slack figures by mode and corner come from
``scripts/signoff_slack_table.py`` on the run's ``timing/MODE/CORNER/sta.tsv``.
In shift at FF the crossbar's entries, behind the clock gates that
synthesis added, are timed (7,914 slack rows), and in capture the BIST bank
registers behind their gates (3,487 rows at FF).
