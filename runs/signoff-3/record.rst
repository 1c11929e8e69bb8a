signoff-3: sign-off of the route-4 routes without their ECO
===========================================================

The ECO's incremental route on ``route-4`` was still running, so the routed
database itself went through finish (``FINISH_DB=build/fre/6_route.odb``,
commit 0159289, which connects the clock-tree cells to the supplies) in a
separate checkout of the same commit, and then through the steps of ``make
signoff``: ``signoff run signoff/fre.toml -j 4 --record`` beside the
project's own checks. Because that checkout had no lock folder beside it,
the ``lock`` check reported N/A rather than comparing the limits file; it
passed in ``signoff-2`` with the same file. ``runs/signoff.csv`` is this
run's record.

Verdict, as the tool gave it::

   SIGNOFF OPEN fre (not signed off): 26 passed; open: slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, record

Sign-off checks
---------------

Pass: size, structure, design, equiv, crossings, placement, lvs, grid,
bench, macros, parasitics, corners, power, coverage, routing, ir, rtl,
gatesim (24 of 24), drc (0 judged markers on 82 of 408 windows), mutants
(29 of 30, 20 of 20; survivor 12, bank 0's idle flag at the BIST
controller) and the constraint checks. Open: slack and electrical, each
item on the pending list.

The gate-level simulation ran the bench's twelve tests on the synthesized
and on the final netlist, each from all ones and three random starts,
among them the BIST runs, clean (``+test=bist +seed=3``) and with an SRAM
fault injected (bank 3 row 17 and bank 6 row 255). From the final
netlist's log of the bank 6 run::

   test bist seed 10 core period 1.000 ns ring period 10.050 ns phase 2.995 ns
   FIGURE bist_cycles 10585
   BIST start takes effect 9.0 core cycles after the ring edge of its write
   BENCH PASS

Worst slack by mode and corner (ns, from the tool's timing reports):

======== ========= ========= ========= ========= ========= =========
Mode     setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
======== ========= ========= ========= ========= ========= =========
func     +0.008    +0.236    +0.291    +0.028    +0.018    +0.009
mbist    +0.008    +0.236    +0.291    +0.028    +0.018    +0.009
shift    +1.103    +1.965    +2.053    +0.019    +0.004    -0.004
capture  +0.227    +0.734    +1.026    -0.026    -0.004    +0.000
======== ========= ========= ========= ========= ========= =========

The open items, as the tool gave them::

   slack:hold/shift/FF    -0.003958 ns, scan_in[3] to u_cmd_xbar.lane_cmd[246]$_DFF_P_/SI; 2 of 18955 endpoints miss
   slack:hold/capture/SS  -0.025982 ns, ring_in_data[14] to u_regs.held_address[2]$_DFFE_PP_/D; 25 of 30017 endpoints miss
   slack:hold/capture/TT  -0.003537 ns, ring_in_data[13] to u_ring_node.held_address[1]$_DFFE_PP_/D; 2 of 30017 endpoints miss
   electrical:slew/*/SS   9 pins over; worst _78426_/A2 0.4213 ns (at most 0.32)

Against signoff-2 on the same routes, ``grid`` and ``ir`` now pass: the
1,864 clock-tree cells are on the supplies. Sign-off's drop is 2.13% VDD
and 2.31% VSS at 99.3 mW.

Own checks
----------

=========================================== ================================= =======
Check                                       Result                            Verdict
=========================================== ================================= =======
drop, functional peak x 1.25                3.34% VDD, 3.59% VSS              fail
drop, shift, every chain toggling           1.42% VDD, 1.30% VSS              pass
drop at sign-off's workload                 3.24% VDD, 3.50% VSS              n/a
solver floor, func and shift                1.31/1.37%, 0.73/0.68%            n/a
core clock skew at SS                       83.1 ps (80), 367.7 to 450.8 ps   fail
skew per shift group 0 to 3                 38.8, 57.8, 62.5, 41.6 ps         pass
shift offsets 0-1, 1-2, 2-3                 1054.3, 955.3, 980.2 ps           pass
ring flops against group 1                  -3.7 ps                           pass
SLVT share, hold buffers, utilization       11.08%, 7.29%, 53.9%              pass
outline and aspect                          231.768 x 165.510 um, 1.4003      pass
hand-off views and their IR copy            read back, model arcs within      pass
                                            0.1 ps of the block at 108 arcs
scan simulation on the final netlist        window edges pass, switch at      pass
                                            2.5 ns fails as it must
four-state reset, RTL and final netlist     no unknown control output         pass
hold buffers by class                       below                             info
=========================================== ================================= =======

The own drop rose from signoff-2's 2.79% and 2.56% because the clock-tree
cells now draw their current from the grid. The map (``ir_func_VSS.png``)
is hot along the west band, between the command ports and the first
macro, which is farthest from the six bumps of each rail. Of the functional
figure, 1.31 and 1.37 points are the solver's floor with every cell at
about 1e-15 W; at sign-off's workload power the own check reads 3.24% and
3.50%, about 1.1 points above sign-off's ``ir``, which matches that floor.
The maps of both modes and both rails, with the same figures on the ECO'd
database, are in ``runs/signoff-4``.

Hold buffers by class
---------------------

``make hold-classes`` follows each hold buffer to the pins it reaches
(cells that are in the routed database and not in the placed one):

================================ ======= ========= =====================
Endpoint class                   Buffers Area um2  Share of cell area
================================ ======= ========= =====================
scan-in hop                      7,034   410.2     4.66%
functional D                     2,261   131.9     1.50%
SRAM input                       424     24.7      0.28%
mixed classes                    1,282   74.8      0.85%
total                            11,001  641.6     7.29%
================================ ======= ========= =====================

Of the scan-in hops behind hold buffers, 5,651 run between different clock
leaves and take 6,479 buffers (377.9 um2); 748 within one leaf take 508.
Of all 9,609 hops, 6,964 cross leaves. That is the class that the
re-stitch by clock leaf cuts (``restitch-1``: 1,259 crossings). Without the
buffers, the estimate at FF is 1,292 scan-in endpoints short by up to
49.5 ps, 513 functional D pins by up to 47.8 ps and 208 SRAM inputs by up
to 19.1 ps. The report times the flow constraints at SS and FF in one
session, so it has no per-mode breakdown; the per-mode hold is sign-off's
table above.
