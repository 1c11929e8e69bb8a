signoff-6: the release 1.1 flow from an empty build folder
==========================================================

The first build of the release 1.1 flow: a clean clone of commit 9c14e10
(RTL 49523be, the flow changes of issue 14) with ``build/`` linked to an
empty folder, and one command, ``make signoff THREADS=8``, started at
23:58:31 UTC on 2026-12-24. It rebuilt every stage to GDS and started
``signoff run`` and the own checks. The sign-off run failed ``electrical``
on two pins over the slew limit at SS, so the run was stopped by hand at
04:46 UTC, 19 minutes into the sign-off step, to put the fix in
(commit c9a814d, run ``signoff-7``). The verdict line was therefore not
written; what the tool printed up to then is below.

Stages
------

==================================== =========== ================================
Stage                                Ended (UTC) Time
==================================== =========== ================================
synthesis                            00:00:35    2 min
floorplan, power grid                00:02:38    2 min
placement                            00:10:32    463 s
clock trees, re-stitch, repair       00:21:57    670 s (re-stitch 25 s)
route                                02:23:59    7,302 s: global route 104,
                                                 timing 31, repair at global
                                                 route 324, antenna 15,
                                                 detailed route 6,734,
                                                 checks 13, extraction 81
ECO passes func, capture, shift      02:30:25    196, 81 and 66 s
ECO threshold swap                   02:33:43    188 s
ECO route, attempt 1                 03:26:31    stopped on DRT-1231
ECO route, attempt 2                 04:25:53    3,547 s (detailed route 3,448)
finish (database, GDS, pictures)     04:26:46    53 s
==================================== =========== ================================

Every stage up to the route's global route equals route-5 (the same
placement, 2,486 hold buffers at the clock stage, setup +9.8 ps after its
repair; 346 cells at global route, setup +15.5 ps and hold +10.2 ps at
FF). The detailed route took 6,734 s against 4,482 s in signoff-5 and
left 0 violations. Extracted, before the ECO, the flow's own timing read
setup +8.3 ps at SS and hold -0.5 ps at FF. The ECO passes added 130
(func), 80 (capture) and 0 (shift) cells: the shift pass, which now loads
FF alone, found hold +8.1 ps at FF and put no delay cell anywhere. The
threshold swap moved 16,311 cells (10,154 LVT to RVT, 3,340 SLVT to LVT,
2,021 SLVT to RVT) and took 796 back: SLVT 11.42% to 2.68% of the cells,
setup at SS +8.3 to +10.2 ps, endpoints within 20 ps at SS 20 to 15, hold
at SS unchanged. The incremental route stopped in attempt 1 on the same
pin as in every build of release 1.0,
``g_bank[1].u_queue.entry_cmd[293]$_DFF_P_/D``, at the start of its
second optimization iteration, and routed clean in attempt 2. After it,
in the flow's own timing: setup +9.5 ps at SS, hold +7.4 ps at FF, and
two slew and capacitance violators.

Sign-off, as far as it ran
--------------------------

Passed: lock, size, structure, design, bench, equiv, crossings, coverage,
grid, lvs, placement, macros, parasitics, corners, slack (72 of 72) and
power. Not applicable: rebuilt, frozen, antenna. Failed::

   FAIL  electrical   21 of 25 items passed, 642 s
           fail slew/func/SS: 2 pins over; worst _79645_/A1 0.3283 ns (at most 0.32), hold8809/Y 0.3268 ns (at most 0.32)

and the same two pins in mbist, shift and capture. Both lie on one net:
``hold8809``, a ``HB1xp67`` hold buffer of the route stage, in RVT, drives
one input of ``_79645_`` (``OA21x2``). The flow's own timing showed them as
the two violators left after the ECO route. The threshold swap holds setup
but not the slew limit; the ECO's slow-net repair of the func pass runs
before it. Record, gatesim, drc, ir, clocks, sdc, constrained, exceptions,
goals, faults and levels had not reported when the run was stopped; the
record check would have failed in any case, because the figures had moved
and ``runs/signoff.csv`` still held signoff-4's.

Own checks: ``make ir-final`` finished (func 2.02% VDD and 2.18% VSS at
1.25 times the functional peak, shift 0.67% and 0.61%, half-power case
linear within 0.001 mV); ``make views`` was stopped; the rest had not run.

What followed
-------------

- ``signoff run --only placement,power,routing,parasitics,slack --record``
  on this final database (04:27 to 04:40 UTC, from a clone at 9c14e10 on
  the same build folder) renewed the figures of ``runs/signoff.csv``:
  cell area 8,335.5 um2, wire length 503,275 um, power 98.41 mW, setup
  slack +10.6 ps and hold slack +5.6 ps, the worst over every mode and
  corner. Those five checks passed.
- Commit c9a814d adds a stage after the ECO route, ``flow/eco_slew.tcl``
  (``make eco-slew``), which moves the driver of every net with a pin over
  304 ps at SS to the next faster flavour of the same cell, with no wire
  change, and fails if a pin stays over 320 ps or setup or hold falls below
  zero. On this run's ECO database it moved ``hold8809`` to LVT: 0 pins over
  304 ps, setup +9.5 ps at SS and hold +7.4 ps at FF unchanged (218 s on two
  threads). ``signoff-7`` is ``make signoff`` at that commit on this build
  folder.
- Release 1.1's root cause stays open: the threshold swap itself should
  take back a swap that puts a pin over the slew target. That change
  reruns the ECO stage (about two hours) and was not made.

Pictures
--------

``final_signal.png`` and ``final_clock.png`` are this run's finish-stage
pictures, scaled from 2,483 to 1,000 pixels wide with Pillow. The slew
stage changes no shape, so ``signoff-7``'s layout looks the same.
