route-2: the first full pass, placement to GDS
==============================================

The RTL of commit 49523be (registered east credit flag, ring test delay of
one cell) through ``make place``, ``make cts`` and ``make route`` with eight
threads, then ``flow/finish.tcl`` on the routed database. The ECO stage was
started and stopped (below), so the signed-off database ``6_final.odb`` is
the routed one with fill, written with ``FINISH_DB=build/fre/6_route.odb``.

Placement and clock trees
-------------------------

============================================ ===================================
Figure                                       Value
============================================ ===================================
Setup WNS at SS, placed, ideal clocks        +27.4 ps, TNS 0
Hold at SS, ideal clocks                     +13.8 ps
Core clock insertion, SS mean                492.3 ps (placement parasitics)
Core clock skew, SS                          63.2 ps (93.9 before the leaf trim)
Skew per group 0 to 3, SS                    59.4, 34.9, 53.1, 22.7 ps
Ring flops against group 1 in test mode      29.3 ps early
Tree cells                                   2,114 (284 for group balance and trim)
Hold repair                                  4,976 cells, 3.36% of cell area
Setup and hold after repair, SS              +9.3 ps, +21.4 ps
Hold after repair, FF                        +9.9 ps
============================================ ===================================

The leaf trim is new in this pass (commit 72833dd): flops clocked more than
15 ps before the core clock's mean get one more buffer, shared by the early
loads of their leaf net, in two rounds. It added 266 buffers and took the
skew from 93.9 to 62.9 ps before repair.

Routing
-------

Global route: no overflow, 22.4% usage (M2 34.5%, M3 33.9%, M6 13.5%),
setup -19.7 ps estimated. Detailed route: 4,869 s on eight threads, 20,298
violations after the first pass, then 3,418, 2,624, and 0 after the sixth
stubborn-tiles pass. The first attempt was killed by the kernel's OOM killer
while a trial ECO shared the machine, and was started again alone.

After extraction at SS, from the flow's own report::

   path group                 slack (ps)     TNS (ps) violations
   core_clk                        -16.4        -17.6          2
   ring_clk                       4391.6          0.0          0
   scan_clk                        151.1          0.0          0
   path delay                      314.9          0.0          0

   -16.4  g_port_in[0].u_port_in.second_bank[2] -> g_port_in[3].u_port_in.clock_gate_0/ENA
    -1.2  g_port_in[0].u_port_in.second_bank[2] -> g_port_in[3].u_port_in.clock_gate_1/ENA

The worst paths now run from one link's second-entry bank field into the
clock-gate enable of another link's buffer, the cross-link dispatch check
of the west arbiter.

ECO stage
---------

``flow/eco.tcl`` read the routed database with its SPEF at SS and FF and
found, before repair::

   ss setup WNS   -16.4 ps  TNS     -17.6 ps
   ss hold  WNS    14.3 ps  TNS       0.0 ps
   ff setup WNS   305.4 ps  TNS       0.0 ps
   ff hold  WNS    -7.8 ps  TNS    -162.8 ps
   slew and capacitance violators: 47
   clock pins over 60 ps at SS: 38

It added 12 buffers on 9 slow nets, 6 clock buffers for the 38 slow clock
pins and 363 hold buffers (381 cells, 376 nets to reroute). Its detailed
route stopped ten minutes in::

   [ERROR DRT-1231] Pin u_cmd_xbar.lane_cmd\[42\]$_DFF_P_/SE does not have access point

The retry read the session's log for the pins, found none because the
logger had not written the line yet, and the second ``detailed_route`` in the
same session then routed every net from the start (20,331 violations after
its first pass). A full route would have taken another 80 minutes, so the
ECO was stopped and sign-off started on the routed database as it was. The
retry now waits for the log and clears the pins' preferred access points as
well, which has not been tried. A fix that avoids the full reroute is open.

To look for the cause, the ECO was run again in a scratch folder up to the
incremental global route and its database written before detailed routing.
There the flop's ``SE`` pin is still on its old net (``net565``, driven by
``load_slew565``, 29 pins) with its wire and one access point, and no new
cell sits in its row within 1.5 um; its left neighbour is a hold buffer of
the clock stage. So the pin was neither touched nor crowded by the ECO, and
why the router finds no access point for it is not known yet.

Finish
------

486,993 fill cells, the DEF, the netlist and the GDS with the SRAMs as
outlines, 26 s in all. The picture is ``final.png``.

Project checks on this database
-------------------------------

From ``make check-clocks`` and ``make check-cells`` (SS, the route's SPEF,
nominal delays):

===================================== ============ =============
Figure                                Measured     Target
===================================== ============ =============
core clock skew                       64.9 ps      80 ps
shift group skew 0, 1, 2, 3           64.9, 40.9,  80 ps
                                      54.4, 25.3
shift offsets 0-1, 1-2, 2-3           973, 1032,   1000 +- 100 ps
                                      932
ring flops against group 1            -14.6 ps     +- 100 ps
SLVT share of standard cells          12.2%        25%
hold buffers, share of cell area      3.42%        under 8%
utilization of the core               55.0%        53%
die                                   227.556 x    aspect 1.4
                                      162.540 um
===================================== ============ =============

Cell area is 8,474.0 um2 of standard cells (57,792 cells without fillers,
decaps, taps and macros), 165.6 um2 of taps and 11,235.8 um2 of macros.
