route-3: routing of pass-3, with repair on global-route parasitics
=================================================================

``make route THREADS=8`` on the pass-3 clock-stage database (RTL 49523be,
flow of commit f106a78, front end of commit 8866a78), 6,747 s in all: global
route 72 s, the repair on global-route parasitics 2,278 s, detailed route
4,283 s. Then ``make eco`` with the ECO stage of that commit, and ``make
finish``. The machine that ran it was replaced before the results were
committed; the figures below were read from its logs and reports at the
time, and the databases are gone. The same committed inputs at the same
thread count are rebuilt in ``route-4``.

Global route and its repair
---------------------------

Global route: no overflow, 21.57% usage. Before the repair, with the
sign-off derates: setup at SS -39.0 ps, hold at SS +5.3 ps, hold at FF
-3.2 ps. The repair, with the 15 ps setup and 20 ps hold margins that
pass-3 took from route-2's correlation, added 6,237 cells, 6,228 of them
hold buffers, and left setup at SS +16.6 ps and hold at FF +17.2 ps.

Detailed route and extraction
-----------------------------

Detailed route: 0 violations. After extraction, derated:

======================= =========== ===========
Figure                  global route extracted
======================= =========== ===========
setup at SS             +16.6 ps    +6.9 ps
hold at SS              n/a         +28.0 ps
setup at FF             n/a         +295 ps
hold at FF              +17.2 ps    +8.7 ps
======================= =========== ===========

So the stages moved setup by -9.7 ps and FF hold by -8.5 ps, within the
margins that the repair kept: the detailed route started clean and stayed
clean.

One data net broke the 320 ps slew limit at SS on 9 pins: ``_35233_``,
driven by the AO21x1 ``_78150_`` at (11.7, 81.9) in the west band, with 8
loads about 60 um away, 412 to 421 ps. ``repair_design`` did not see it at
global route, nor in the ECO, whose repair has no wire parasitics
(EST-0027).

ECO and finish
--------------

The ECO stage of commit f106a78 found nothing to repair under the flow
constraints and added 0 cells. Finish wrote the GDS; its ``global_connect``
skipped the clock-tree cells, which the repairs mark do-not-touch, so 1,864
tree cells (3,728 supply pins) were left on no supply net. Sign-off found
that (``signoff-2``), and commit c7179f9 clears the marks before
``global_connect`` and fails the stage on any floating supply pin.

Cells on the final database (``make check-cells``)
-------------------------------------------------

63,540 standard cells, 8,798.4 um2; hold buffers 11,001 cells, 7.29% of the
cell area (limit 8%); utilization 53.9% (53 +- 1); SLVT 11.08% of the cells.
The same figures came from the global-route database.

The hold buffers are 17% of the cells, most of them from the 20 ps global
route margin; extraction moved hold at FF by -8.5 ps, so a margin near 12
ps would have served. Lowering it and re-stitching the chains by clock leaf
(``restitch-1``) are the next changes to the front of the route stage.
