signoff-7: release 1.1, the slew stage and the sign-off on signoff-6's build
============================================================================

``make signoff THREADS=8`` at commit c9a814d in the checkout of
``signoff-6``, on the same build folder, started at 04:46:32 UTC on
2026-12-25. Commit c9a814d differs from signoff-6's 9c14e10 by the slew
stage after the ECO route (``flow/eco_slew.tcl``, ``make eco-slew``), the
finish stage reading its database, the Makefile rules for both,
``runs/signoff.csv`` renewed by ``--record`` on signoff-6's final database,
and records. Make therefore rebuilt nothing before the ECO route's output:
it ran the slew stage (150 s), the finish (final database at 04:49:47),
then ``signoff run signoff/fre.toml -j 8`` and, beside it, the own checks.
This run and ``release-1.1`` are release 1.1.

Verdict, as the tool gave it::

   SIGNOFF FAIL fre (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

and the failing item::

   FAIL  record       39 of 40 items passed, 0 s
           fail excepted_endpoints: 5119, recorded as 5151 (within 0.02)

``make signoff`` exited with status 2 at 05:43 UTC. The figures of
``runs/signoff.csv`` had been renewed for release 1.1 by ``--only
placement,power,routing,parasitics,slack --record`` (signoff-6), which left
the exceptions check's figures at release 1.0's; the count of endpoints
under exceptions moved from 5,151 to 5,119, and a count must match
exactly. The row stands in ``signoff/pending`` since this run; the
renewal, ``signoff run --only exceptions --record``, has not run. Every
other check passed.

The slew stage
--------------

From ``reports/6_eco_slew.rpt``::

   pins over 320 ps at SS                        2          0
   pins over 304 ps at SS                        2          0
   setup WNS at SS (ps)                        9.5        9.5
   hold WNS at FF (ps)                         7.4        7.4

   1 cells moved to a faster flavour
     hold8809: HB1xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_L (pin _79645_/A1)

Sign-off's ``electrical`` then passed 25 of 25 items, where signoff-6
failed four (the same two pins in each mode at SS).

Sign-off checks
---------------

Passed: lock, size, structure, design, equiv, crossings, placement, lvs,
bench, coverage, grid, electrical (25 of 25), parasitics, slack (72 of
72), corners, power (98.41 mW), macros, gatesim (24 of 24, the same twelve
runs on the final and the synthesized netlist as in signoff-5, the BIST
runs with injected SRAM faults among them), ir (2.12% VDD at
``clkbuf_trim_2075792``, 2.29% VSS), drc (0 judged markers on 82 of 408
windows; 70,786 markers in 16 rules that stock blocks break are not
judged), rtl, routing (0 router violations, 503,275 um), mutants (29 of 30
and 20 of 20; survivor 12, bank 0's idle flag at the BIST controller),
exceptions, constrained, clocks, sdc, goals (9 of 9: cell area 8,335.5 of
at most 8,500 um2, power 98.411 of at most 99.2 mW, throughput 3,115,
latency 9, spread 0, die area and aspect) and faults. Failed: record. The
run took 3,074 s; its timing audit of shift at SS alone ran from 05:07 to
about 05:42.

Worst slack and endpoints within 20 ps, by mode and corner, from the
tool's per-endpoint slack rows (``scripts/signoff_slack_table.py`` on
``build/signoff/fre``), in ps::

   mode     corner  setup WNS  hold WNS  setup near  hold near
   func     SS           10.6      27.8          14          0
   func     TT          237.8      16.6           0         42
   func     FF          288.9       8.2           0       4297
   mbist    SS           10.6      27.8          14          0
   mbist    TT          237.8      16.6           0         42
   mbist    FF          288.9       8.2           0       4297
   shift    SS          992.3      25.5           0          0
   shift    TT         1901.7      15.0           0         44
   shift    FF         2028.1       5.6           0       4227
   capture  SS          195.8      19.9           0          1
   capture  TT          705.6      16.6           0         44
   capture  FF          998.9       8.2           0       4535

Own checks
----------

From ``build/signoff/own_checks.log`` of this run, every step passed:

=========================================== ================================= =======
Check                                       Result                            Verdict
=========================================== ================================= =======
drop, functional peak x 1.25                2.02% VDD, 2.18% VSS              pass
drop, shift, every chain toggling           0.67% VDD, 0.61% VSS              pass
drop, half the functional powers            linear within 0.001 mV            pass
drop at 100 mW (the comparison case)        1.95% VDD, 2.14% VSS              n/a
hand-off views and their IR copy            read back; models within 0.02 ps  pass
                                            of the block at 18 ports a corner
scan simulation on the final netlist        window edges pass, switch at      pass
                                            2.5 ns fails as it must; 9,609
                                            flops in 16 chains
four-state reset, RTL and final netlist     no unknown control output         pass
core clock skew at SS                       67.2 ps (80), 366.3 to 433.5 ps   pass
skew per shift group 0 to 3                 35.5, 57.6, 37.5, 41.9 ps         pass
shift offsets 0-1, 1-2, 2-3                 1056.4, 955.0, 977.0 ps           pass
ring flops against group 1                  +1.2 ps (mean 1400.9 ps)          info
SLVT share, hold buffers, utilization       2.96%, 2.12% (release 1.1 goal    pass
                                            4.0%), 52.6%
outline and aspect                          231.768 x 165.510 um, 1.4003      pass
hold buffers by class                       report written                    n/a
=========================================== ================================= =======

The four ``ir_*.png`` maps in this folder are ``make ir-final``'s of this
run, unchanged.

Release 1.1 against release 1.0
-------------------------------

Before is ``signoff-5`` (release 1.0), with three additions measured on
``base-1``, its rebuild with every compared figure equal: the power by
part (``power-1``), the hold buffers by class (``make hold-classes``) and
the endpoints within 20 ps (``signoff run --only parasitics,slack -j 4
--out /var/cache/slack-base`` on base-1's final database, 02:36 to 02:46
UTC on 2026-12-25, whose worst slacks equal signoff-5's table). After is
this run, its power breakdown (``breakdown.txt``: ``scripts/power_breakdown.py``
on this run's ``power/instances.tsv`` and the kinds that
``scripts/hold_classes.tcl`` wrote with ``CLASS_FILE`` on this final
database) and its hold classes.

=========================================== ================ ================
Figure                                      release 1.0      release 1.1
=========================================== ================ ================
standard cells (no fill, tap or decap)      63,704           55,572
clock tree cells                            1,864            1,864
hold buffers, scan-in hop                   7,080            609
hold buffers, functional D                  2,316            1,947
hold buffers, SRAM input                    424              345
hold buffers, mixed classes                 1,290            122
delay cells of the ECO shift pass           54               0
hold buffers and delay cells, area          651.1 um2, 7.39% 176.3 um2, 2.12%
cell area (sign-off)                        8,808.0 um2      8,335.5 um2
SLVT share of the cells (check-cells)       11.05%           2.96%
power at sign-off's workload                99.305 mW        98.411 mW
  clock tree                                8.184            8.172
  clock gates                               0.106            0.106
  flops                                     9.218            9.308
  hold buffers                              0.747            0.278
  delay cells                               0.000            none
  other logic                               9.916            9.417
  macros, Liberty                           23.134           23.130
  macros, stated                            48.000           48.000
standard-cell leakage at TT                 0.113 mW         0.050 mW
  SLVT                                      0.073            0.017
  LVT                                       0.037            0.028
  RVT                                       0.004            0.005
setup WNS func SS / TT / FF (ps)            +7.6/235.4/290.2 +10.6/237.8/288.9
setup WNS shift SS / TT / FF (ps)           +1103/1953/2049  +992/1902/2028
setup WNS capture SS / TT / FF (ps)         +214/728/1023    +196/706/999
hold WNS func SS / TT / FF (ps)             +31.2/18.3/8.3   +27.8/16.6/8.2
hold WNS shift SS / TT / FF (ps)            +20.2/5.3/0.1    +25.5/15.0/5.6
hold WNS capture SS / TT / FF (ps)          +11.6/18.3/8.3   +19.9/16.6/8.2
setup endpoints within 20 ps, func SS       11               14
hold endpoints within 20 ps, func FF        788              4,297
hold endpoints within 20 ps, shift FF       776              4,227
hold endpoints within 20 ps, capture FF     862              4,535
sign-off's ir, VDD / VSS                    2.13% / 2.31%    2.12% / 2.29%
own drop, 1.25 x functional peak            2.04% / 2.22%    2.02% / 2.18%
own drop, shift                             0.69% / 0.62%    0.67% / 0.61%
wire length                                 513,166 um       503,275 um
clock trees stage                           616 s            670 s
route stage                                 6,886 s          7,302 s
ECO passes (hold, then threshold swap)      267 s            343 + 188 s
ECO route                                   attempt 2,       attempt 2,
                                            2,922 s          3,547 s
=========================================== ================ ================

mbist reads as func in both releases. The release 1.0 power and leakage
columns are ``power-1``'s; the stage times are signoff-5's and signoff-6's.

What each change saved, by the parts of the breakdown:

- Re-stitch by clock leaf and the 11 ps route margin: hold buffers 11,110
  to 3,023 and 0.747 to 0.278 mW; the scan-in hops alone 7,080 to 609.
  The flops' own power rose by 0.090 mW (switching 0.957 to 1.051 mW).
  The re-stitch changed the load on most flops' outputs; the rise was not
  traced further.
- The shift pass on FF alone: the 54 delay cells are gone; shift hold at
  FF is +5.6 ps in sign-off (+0.1 ps in release 1.0 with the cells).
- Threshold swap: other logic 9.916 to 9.417 mW (internal 3.816 to 3.423,
  leakage 0.089 to 0.026 mW); standard-cell leakage 0.113 to 0.050 mW at
  TT. The slack it spent: setup endpoints within 20 ps at SS in func 11 to
  14, with the worst at +10.6 ps.
- Together: 99.305 to 98.411 mW, under the goal of 99.2 mW. The hold margin's slack is spent too:
  4,297 hold endpoints at FF lie within 20 ps in func, against 788.

Pictures
--------

The layout is the same as signoff-6's (the slew stage changes no shape):
``runs/signoff-6/final_signal.png`` and ``final_clock.png``.
