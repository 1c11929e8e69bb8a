base-1: release 1.0 rebuilt as the baseline of release 1.1
==========================================================

The machine had been replaced, so release 1.0's database was rebuilt to
measure from it. ``make finish THREADS=8`` ran on a clean clone of commit
9f7e787 with an empty build folder, in /work/rel beside the working
checkout, through synthesis, floorplan, grid, placement, clock trees and
the route stage. The ECO stage was then run by hand with the same commands
as the ``eco`` target: the func, capture and shift passes, and the
incremental route as signoff-5's second attempt, that is with the pin of
the first attempt's DRT-1231 already listed, which saved the 36 minutes of
the first attempt. ``make finish`` then wrote the final database.

Every stage figure that was compared equals route-4's and signoff-5's:

=================================== ==============================
Figure                              base-1
=================================== ==============================
clock-stage hold buffers            4,773 (3.24% of cell area)
route stage, cells added            6,237, setup +16.6 ps, hold
                                    +17.2 ps at FF (global route)
extracted, before the ECO           setup +6.9 ps at SS, hold
                                    +8.7 ps at FF
ECO func pass                       42 cells, core skew 83.1 to
                                    64.7 ps without the retapped
                                    flops
ECO capture pass                    68 cells
ECO shift pass                      54 delay cells on 18 SI pins
ECO route                           clean in one run of attempt 2
=================================== ==============================

Times differ from signoff-5's because other runs shared the machine: the
route stage took 9,507 s (detailed route 6,128 s against 4,273 s).

``make check-cells`` of the release 1.1 checkout on the final database
reads the same 63,704 cells, 8,808.0 um2 and 7.39% of hold buffers as
signoff-5, and fails its new release 1.1 row (at most 4.0%) as it must on
this database.

The database serves power-1, hold-corr-1, shift-hold-1, leak-1 and
eco-route-1. No ``signoff run`` of the whole configuration was made on it;
``signoff-5`` stays release 1.0's sign-off.
