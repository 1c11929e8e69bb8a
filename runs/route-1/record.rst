route-1: first clock trees, routing and GDS
===========================================

The ``place-1`` database taken through ``flow/cts.tcl``, ``flow/route.tcl``
and ``flow/finish.tcl`` with four threads, in a trial folder. The clock stage
that was routed is the version before the last change to how each macro's
clock feed point is chosen; the committed ``cts.tcl`` has been rerun only
through the clock stage. Sign-off was not run on this database.

Clock trees
-----------

===================================== =============== ===============
Figure                                SS              FF
===================================== =============== ===============
core clock insertion, mean            518 ps          272 ps
skew per group 0, 1, 2, 3             53, 41, 67, 67  29, 26, 43, 40
skew over the whole core clock        85.5 ps         46.7 ps
ring clock insertion, skew            279, 37 ps      147, 27 ps
setup WNS after repair                +0.2 ps         +283.7 ps
hold WNS after repair                 +17.2 ps        +7.8 ps
===================================== =============== ===============

Hold repair added 6,188 cells (4.2% of cell area, limit 8%) and the trees
1,863 cells. The macros are clocked 10 to 50 ps ahead of their bank flops at
SS (36 to 67 ps in the rerun with the new feed-point choice).

Routing
-------

Global route: 38 s, no overflow, 22% usage, setup WNS -38.5 ps estimated.
Detailed route: 8,423 s, violations 19,994, 3,346, 2,570, then 0; no
antenna violation. Finish: 489,834 fill cells and a GDS with the macros as
black boxes (the platform has no layout for them).

After extraction, at SS::

   path group                 slack (ps)     TNS (ps) violations
   core_clk                        -15.2        -28.3          2
   ring_clk                       4389.4          0.0          0
   scan_clk                        512.4          0.0          0
   path delay                      308.0          0.0          0

   -15.2  g_bank[3].u_pipe.credit_count[0] -> g_bank[3].u_pipe.upd_cmd[44]/D
   -13.1  g_bank[1].u_pipe.credit_count[0] -> g_bank[1].u_queue.clock_gate_4/ENA

Diagnosis and next steps
------------------------

The two misses start at a bank pipeline's east credit counter, whose
non-zero test gates the queue's issue select and fans out to the issue
register and a clock-gate enable. Registering the credit-available flag
(the counter already knows a cycle ahead whether it will be empty) takes it
off the path; that is an RTL change for the first full pass. The core-clock
skew misses 80 ps by 5.5 ps between groups, which are each within target,
because the group balancing inserts whole buffer stages of about 22 ps. In
test mode the ring flops arrive about 90 ps after group 1 at SS, because the
ring delay line drives a long wire to the ring mux, so the ring delay-cell
count needs a trim. Not run: FF timing after routing, sign-off, DRC and LVS.
Detailed routing took 2 h 20 min and 26 GB.
