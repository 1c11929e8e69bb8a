route-5: clock stage with the re-stitch and global route with the new margin
============================================================================

First run of the release 1.1 flow, on the placement of release 1.0's commit
(copied from the base-1 build, the same as pass-3 and signoff-5). The clock
stage of commit 52b7090 re-stitches the chains by clock leaf after the
leaf-slew step and writes ``5_scan_chains.txt``; the route stage of commits
295fc76 and 93b1a5b ran global route, repair and antenna repair and stopped
before detailed routing (``ROUTE_STOP=global``), first with a 10 ps hold
margin and then with 11 ps from run hold-corr-1. Both stages ran on four
threads. Detailed routing and the later stages have not run.

Clock stage
-----------

The re-stitch gives the figures of restitch-1 exactly: 1,259 of 9,593 hops
cross leaves (6,964 before), 28,531 um of scan wire (33,501), setup
-132.9 ps at SS before repair from 619 endpoints on the new QN loads, and
+9.8 ps after it. ``make check-floorplan`` passes on the placed and the
clock-stage databases (74 checks on the latter, among them the same flops,
first and last flop and group for each chain, and 9,609 of 9,609 SI pins
fed as the file says); ``make check-floorplan-fault`` fails on a chain file
with swapped flops and a moved chain end, as it must; ``make scan-sim`` on
the clock-stage netlist passes (window edges PASS, early switch FAIL as
expected, 348 s).

================================== ============ ============
Figure                             signoff-5    route-5
================================== ============ ============
clock-stage hold buffers           4,773        2,486
their area                         3.24%        1.71%
core clock skew after leaf trim    51.1 ps      51.1 ps
setup at SS after repair           +9.8 ps      +9.8 ps
hold at SS and FF after repair     +15.2, +9.1  +15.2, +9.1
clock stage time                   616 s        775 s
================================== ============ ============

signoff-5's hold-buffer count is its own; the other signoff-5 figures of
the clock stage are pass-3's, as restitch-1 gives them. Skew is at SS on
placement parasitics, without derates.

Global route
------------

::

   before repair          ss setup WNS -64.0 ps, ff hold WNS +0.5 ps
   margin 10 ps, after    235 cells added, ss setup +15.5 ps, ff hold +10.0 ps
   margin 11 ps, after    346 cells added, ss setup +15.5 ps, ff hold +10.2 ps
   release 1.0 (20 ps)    6,237 cells added (6,228 hold buffers), 3,131 s

Global route left no overflow (21.3% usage), and the repair at global route
took 308 s where release 1.0's took 2,533 to 3,131 s. Nine slew and
capacitance violators remain at global route, as in release 1.0, for the
ECO's repair_design.

Not done
--------

Detailed routing, the ECO stage with the new shift pass and the leakage
pass, finish, the views, the own checks and ``signoff run`` have not run on
this flow. The hold that extraction leaves to the ECO, and whether the ECO's
incremental route then needs its retry, are not known yet.
