Runs
====

One row a run that decided something. Timing is setup at SS with 5% OCV and
30 ps of uncertainty; before the clock trees the clocks are ideal and the
parasitics are estimated from placement. Area is standard cells without taps
and macros. Overflow is the global route's.

============== ======= ============ ======== ======== ========== ======== ===== ========== ===========
Run            Commit  Stage        WNS (ps) TNS (ps) Hold (ps)  Overflow DRC   Area (um2) Cells
============== ======= ============ ======== ======== ========== ======== ===== ========== ===========
place-1        b5ce90b placement    +41.7    0        +13.8      0        n/a   7,695      50,579
drop-1         b5ce90b power grid   n/a      n/a      n/a        n/a      n/a   n/a        n/a
ci-1           36573b9 RTL bench    n/a      n/a      n/a        n/a      n/a   n/a        n/a
route-1        b5ce90b routing      -15.2    -28.3    -0.0       0        0     n/a        n/a
scan-sim-1     b5ce90b placement    n/a      n/a      n/a        n/a      n/a   n/a        n/a
signoff-0      b5ce90b sign-off     -14.2    -26.2    -2981      0        254   n/a        n/a
route-2        49523be routing      -16.4    -17.6    +14.3      0        0     8,474      57,792
signoff-1      49523be sign-off     -16.4    -17.6    -30.4      0        0     8,474      57,792
ir-final-1     8d8078c own drop     n/a      n/a      n/a        n/a      n/a   n/a        n/a
mutants-2      076e771 RTL bench    n/a      n/a      n/a        n/a      n/a   n/a        n/a
pass-3         8866a78 placement    +33.9    0        +13.8      0        n/a   7,791      50,663
pass-3         8866a78 clock trees  +0.9     0        +9.5       n/a      n/a   8,434      57,303
route-3        f106a78 routing      +6.9     0        +8.7       0        0     8,798      63,540
signoff-2      f106a78 sign-off     met      0        -26.0      0        0     8,798      63,540
restitch-1     c7179f9 clock trees  +9.8     0        +9.1       n/a      n/a   n/a        n/a
route-4        0159289 routing      +6.9     0        +8.7       0        0     8,798      63,540
signoff-3      0159289 sign-off     +8.0     0        -26.0      0        0     8,798      63,540
signoff-4      0159289 sign-off     +7.6     0        +0.1       0        0     8,808      63,704
ir-floor-1     0c93c80 own drop     n/a      n/a      n/a        n/a      n/a   n/a        n/a
signoff-5      9f7e787 sign-off     +7.6     0        +0.1       0        0     8,808      63,704
release-1.0    9f7e787 release      +7.6     0        +0.1       0        0     8,808      63,704
base-1         9f7e787 routing      +6.9     0        +8.7       0        0     n/a        n/a
icg-arc-1      e7fc4cc ICG case     n/a      n/a      n/a        n/a      n/a   n/a        n/a
hold-corr-1    93b1a5b routing      n/a      n/a      n/a        n/a      n/a   n/a        n/a
shift-hold-1   93b1a5b routing      n/a      n/a      +3.6       n/a      n/a   n/a        n/a
route-5        52b7090 clock trees  +9.8     0        +9.1       n/a      n/a   n/a        n/a
route-5        93b1a5b global route +15.5    0        +10.2      0        n/a   n/a        n/a
leak-1         6c832df ECO          +7.9     0        +31.7      n/a      n/a   n/a        n/a
eco-route-1    9f7e787 ECO route    n/a      n/a      n/a        n/a      n/a   n/a        n/a
power-1        a51a110 power        n/a      n/a      n/a        n/a      n/a   8,808      63,704
hold-corr-2    9c14e10 routing      n/a      n/a      n/a        n/a      n/a   n/a        n/a
signoff-6      9c14e10 sign-off     +10.6    0        +5.6       0        0     8,335      55,572
signoff-7      c9a814d sign-off     +10.6    0        +5.6       0        0     8,335      55,572
release-1.1    c9a814d release      n/a      n/a      n/a        n/a      n/a   n/a        n/a
verdict-hold-1 73b83c8 RTL bench    n/a      n/a      n/a        n/a      n/a   n/a        n/a
xbar-equiv-1   745ee4d equivalence  n/a      n/a      n/a        n/a      n/a   n/a        n/a
signoff-8      84f70c6 sign-off     +10.1    0        +6.5       0        0     8,566      57,493
signoff-9      2ab5c23 sign-off     +12.4    0        +4.1       0        0     8,571      57,835
eco-order-1    (text)  ECO pass     n/a      n/a      n/a        n/a      n/a   n/a        n/a
eco-order-2    c7b3b7e ECO, finish  +12.3    0        +4.1       n/a      0     8,571      57,837
scan-tree-1    (text)  placement    n/a      n/a      n/a        n/a      n/a   n/a        n/a
signoff-10     de8e0c4 sign-off     +4.3     0        +5.4       0        0     8,476      57,649
throughput-1   a0830bc RTL bench    n/a      n/a      n/a        n/a      n/a   n/a        n/a
signoff-11     0950db4 sign-off     +4.3     0        +5.4       0        0     8,476      57,649
============== ======= ============ ======== ======== ========== ======== ===== ========== ===========

Each run's record is ``runs/NAME/record.rst``. The sign-off rows give the
worst figures over every mode and corner from ``signoff run``; the hold of
signoff-0 is the shift-mode miss that the exception list had left open, and
its DRC count is the M4 markers at the macro edges. ``runs/signoff.csv`` is
written by ``signoff run --record``: from signoff-4 until release 1.0,
and for release 1.1 by ``--only placement,power,routing,parasitics,slack
--record`` on signoff-6's final database. signoff-1b, the
command of signoff-1 with ``signoff/pending`` in place, ended in SIGNOFF
OPEN.

From pass-3 on, every repair and every stage's timing carries the sign-off
derates, so its WNS figures are derated where the earlier rows are not.
pass-3's hold is the FF figure after the clock stage's repair. ir-final-1
ran the own drop check on route-2 (3.07% VDD, 3.46% VSS at 1.25 times the
functional peak; 1.47% and 1.31% in shift), and mutants-2 the bench,
coverage and mutants after the test-mode pause (29 of 30).

route-3 and route-4 are the same build from the same commits, route-4 from
an empty build folder on a new machine; route-4 adds the ECO passes, whose
incremental route routed clean in its second attempt. signoff-2 read no sign-off
setup figure into its record, only that setup passed. signoff-3 signs off
route-4's routes without the ECO, and its hold column is the capture-mode
miss at SS; signoff-4 signs off route-4 after the ECO, and its hold column
is the shift-mode figure at FF.

ir-floor-1 found the own drop check's zero-load figure to be the solver's
own power (51.6 mW from the session's activity), added to the powers that
the check sets; on signoff-4's database the check of commit 0c93c80, which
takes each case against its zero-load solve, reads 2.04% VDD and 2.22% VSS
at 1.25 times the functional peak and 0.69% and 0.62% in shift.

signoff-5 is one ``make signoff THREADS=8`` on a clean clone of commit
9f7e787 with an empty build folder on a new machine: every stage to GDS,
the ECO stage (its incremental route clean in the second attempt, as in
route-4), ``signoff run`` and the own checks, SIGNOFF PASS with
``signoff/pending`` empty; every figure equals route-4's and signoff-4's
but for the own drop and the hold-buffer share, which the checks of commit
0c93c80 changed. release-1.0 is ``signoff run --release`` on the same
build folder, also SIGNOFF PASS. Both are release 1.0.

The rows from base-1 on belong to release 1.1. base-1 rebuilt release
1.0's commit as the baseline (its figures equal route-4's); hold-corr-1,
shift-hold-1 (its hold column is the worst shift hold at FF with FF loaded
alone, before the ECO), leak-1, eco-route-1 and power-1 measure on its
databases. route-5 is the release 1.1 flow on the same placement, through
global route only; its global-route row is on global-route parasitics.

signoff-6 is the first build of the release 1.1 flow, one ``make signoff
THREADS=8`` on a clean clone of commit 9c14e10 with an empty build folder:
every stage to GDS (the ECO route again clean in its second attempt), then
a sign-off that failed ``electrical`` on one net over the slew limit at SS
and was stopped by hand; its figures are those of the sign-off checks that
had reported (slack, placement, routing, power). hold-corr-2 measured
global-route against extracted hold on its route stage's output.
signoff-7 is ``make signoff THREADS=8`` at commit c9a814d on the same
build folder, which ran only the new slew stage, the finish and the
sign-off with the own checks: SIGNOFF FAIL on ``record`` alone (the count
of excepted endpoints, which the record run had not renewed), every other
check and every own check passed. release-1.1 is ``signoff run --release``
on that build, stopped before its end once signoff-7's record failure was
seen. signoff-6's figures are those of the record run on its final
database, signoff-7's those of its own report; the slew stage changed one
cell's flavour between them.

The last rows belong to the verdict crossbar mend. verdict-hold-1 runs the
bench on the mended crossbar at queue depths 4, 6 and 8, and the new test on
the former one, where it fails. signoff-8 is the layout of the mend from an
empty build folder on 14 threads: the stages through the clock trees at
73b83c8, the route at 88c3a62 and the ECO, slew stage and finish at
84f70c6 (the record lists the starts that stopped and why), then ``signoff
run --record`` and the own checks at 745ee4d, whose crossbar text
xbar-equiv-1 proves equivalent to the one that was synthesized. Its hold
column is the worst hold of every mode and corner (func, mbist, shift and
capture at FF).

signoff-9 is the same mend built from an empty folder at 2ab5c23 (the
committed crossbar text) on 12 threads, every stage and ``make signoff``
(with ``--record``) at that commit: SIGNOFF OPEN on the cell-area goal,
and the own clock check misses the skew of shift group 2 by 1.2 ps.
eco-order-1 runs the ECO's func pass with its slew buffers placed before
its skew trim on signoff-9's routed database, without the route. eco-order-2
runs that ECO stage through its route and the finish on signoff-9's route;
its timing is the flow's own, and only the own clock and cell checks ran.

scan-tree-1 tried the placement stage's ``scan_en`` tree on signoff-9's
placed database before it was committed (rebuilds of the tree with
``repair_design`` under a fanout bound or with gain buffering, and the
clustered tree at leaf groups of 32 and 40; the figures are in the commit
message of f0bb9eb). signoff-10 is the layout with that tree from an empty
build folder (``make signoff`` started at f0bb9eb, the slew stage and what
follows run again at de8e0c4 on the same folder; the record says why):
SIGNOFF FAIL on ``goals`` alone, whose one failing item was the pending
row of the cell-area goal that the block now meets. signoff-10b is
``signoff run`` on the same build with that row removed; it was ended by
the session's stop and gave no verdict.

throughput-1 measures the bench's workload throughput at queue depth 6 with
every core returning its verdict credits one, two or three cycles after
each verdict, on the mended crossbar and on release 1.1's.

signoff-11 is one ``make signoff`` from an empty build folder at one
commit (0950db4, whose RTL and flow are those of de8e0c4), on 12 threads:
SIGNOFF PASS, 29 checks passed, with every figure equal to signoff-10's.
The project's clock check fails on the core-clock skew over every sink,
87.3 ps against 80, which ``signoff/pending`` lists.
