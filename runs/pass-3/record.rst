pass-3: placement and clock trees at the fixed outline
======================================================

The third pass runs the frozen RTL (commit 49523be) through ``make place``
and ``make cts`` at eight threads with the flow of commit 07d7809 and the
reset-pin constraint of commit 8866a78. It stops after the clock stage:
routing, the ECO, finish and sign-off were not run in this pass, so every
sign-off figure in the README still comes from ``signoff-1`` on ``route-2``.

What changed against route-2
----------------------------

- The outline is fixed in the floorplan at 231.768 x 165.510 um (core
  229.608 x 163.350 um), derived once in the specification from the freeze
  area, in place of an outline sized from each netlist.
- Every repair sees the sign-off derates (5% on cells and nets, 10% on the
  macro). Route-2's repairs ran without them, and the -16.4 ps setup miss at
  the west clock gate and the FF hold misses were the difference.
- ``repair_design`` keeps 20% slew and capacitance margin.
- The tree builder makes leaves of at most 12 sinks within 30 um, and a new
  leaf-slew step buffers any clock pin still over 50 ps at SS.
- The reset pins' hold from ``scan_clk`` is timed in the flow constraints,
  so the clock stage puts delay on the reset inputs.
- The route stage now repairs setup and hold at SS and FF on global-route
  parasitics before detailed routing. It was written from the correlation
  below and has not run yet.

Figures
-------

========================================= ================= =================
Figure                                    route-2           pass-3
========================================= ================= =================
die                                       227.556 x 162.540 231.768 x 165.510
placed utilization (cells, taps, macros)  53%               51.2%
placed WNS at SS, ideal clocks            +27.4 ps          +33.9 ps (derated)
placed standard cells                     n/a               50,663, 7,791 um2
global route at placement                 no overflow       no overflow, 20.3%
core clock skew after leaf trim, SS       62.9 ps           51.1 ps
leaf-slew buffers                         none              8 (57 pins)
tree cells                                2,114             1,864, 4.2% of area
hold repair                               4,976, 3.36%      4,773, 3.24%
setup WNS after repair, SS                +9.3 ps           +0.9 ps (derated)
hold WNS after repair, SS and FF          +21.4, +9.9 ps    +11.5, +9.5 ps
cells after the clock stage               n/a               57,303, 8,434 um2
utilization after the clock stage         55%               52.9%
========================================= ================= =================

The clock report gives these arrivals, with the derates in place::

   group 0         2402     436.5     37.2               227.4     22.8
   group 1         2327     445.2     58.0               229.6     38.9
   group 2         2402     435.7     51.0               225.7     29.7
   group 3         2402     438.7     40.0               227.4     22.7
   core_clk        9533     439.0     75.6               227.5     45.5
   test mode at SS: group 1 flops 452.6 ps, ring flops 455.5 ps, ring later by 2.9 ps

Before repair the clock stage saw -97.4 ps of setup and -103.8 ps of hold at
SS; most of the hold misses are the reset pins and scan-in hops, and the
setup misses are the clock-gate enables of the west buffers, whose gates are
clocked about 90 ps before the flops that launch into them.

Correlation of global route and extraction
------------------------------------------

To set the margins of the new repair before detailed routing, route-2's
global-route database and its extracted one were timed in the same way (SS
and FF, flow constraints, sign-off derates). Over the 409 endpoints within
30 ps of hold at FF, extraction moved hold by -2.1 ps on average and by up
to -15.8 ps (worst endpoint 4.1 to -6.3 ps at a bank 0 SRAM input). Setup at
SS moved by -12.6 to +30.2 ps, median -6.7 ps, on the clock-gate enables.
The route stage therefore repairs with 15 ps of setup and 20 ps of hold
margin.

Failed and unchecked
--------------------

- The first clock-stage run stopped when the constraints were read the
  second time: the sign-off SDC helper refuses a plain input delay on a port
  that already has one with a reference pin (the new ``scan_clk`` delay on
  the reset pins). Commit 8866a78 gives the reset pins' functional delays a
  reference pin too, and the rerun passed.
- A ``make -n signoff`` ran the sign-off command for real, because the
  recipe calls ``$(MAKE)``, on a build folder that mixed route-2's routed
  database with this pass's bump list. It ended in SIGNOFF FAIL: ``ir``
  could not place the new bump list on the old grid, and ``lock`` found the
  repository's limits file older than the locked one (since updated). It is
  not a sign-off of either database and no figure is taken from it.
- The leaf-slew step and the clustering were judged on placement
  parasitics only. Clock slew at TT is known only after routing.
- The grid was not changed. The own drop check (``ir-final-1``) puts the
  functional peak at 3.07% VDD and 3.46% VSS on route-2's grid, and the new
  outline's bump list has 6 pads a rail where route-2's had 8 and 7.
