signoff-5: one make signoff from an empty build folder
======================================================

The run that closure asked for: a clean clone of commit 9f7e787 (RTL
49523be) with ``build/`` linked to an empty folder on a new machine, and
one command, ``make signoff THREADS=8``, started at 05:44 UTC. It rebuilt
every stage to GDS, went through the ECO stage and its incremental route,
ran ``signoff run signoff/fre.toml -j 8`` and, beside it, the project's
own checks. This is the build of release 1.0; ``release-1.0`` is the
``--release`` run on the same build folder.

Verdict, as the tool gave it::

   SIGNOFF PASS fre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make signoff`` exited 0, and ``signoff/pending`` holds no row.

Stages
------

==================================== =========== ================================
Stage                                Ended (UTC) Time
==================================== =========== ================================
synthesis                            05:45:58    2 min
floorplan, power grid                05:47:34    2 min
placement                            05:53:45    364 s
clock trees                          06:04:14    616 s
route                                07:59:15    6,886 s: global route 78,
                                                 timing 21, repair at global
                                                 route 2,217, antenna 12,
                                                 detailed route 4,482, checks 8,
                                                 extraction 68
ECO passes func, capture, shift      08:04:18    134, 60 and 73 s
ECO route, attempt 1                 08:40:47    stopped on DRT-1231
ECO route, attempt 2                 09:29:44    2,922 s (detailed route 2,835)
finish (database, GDS, pictures)     09:30:27    36 s
``signoff run`` and own checks       10:07       2,175 s
==================================== =========== ================================

The first ECO route attempt stopped on the same pin as in ``route-4``::

   [ERROR DRT-1231] Pin g_bank\[1\].u_queue.entry_cmd\[293\]$_DFF_P_/D does not have access point

and the second, in a fresh session with that net's wires removed too,
routed clean (1 net on blocked pins routed again, 281 nets without wires,
0 violations left). The stage figures equal ``route-4``'s: 6,228 hold
buffers at the route stage; before the ECO +6.9 ps setup at SS and +8.7 ps
hold at FF; after it, in the flow's own timing, setup +6.6 ps at SS and
+295.1 ps at FF, hold +31.2 ps at SS and +8.3 ps at FF, no slew violators.
The ECO passes added 42, 68 and 54 cells as in ``route-4``. The runs repeat
at a fixed count of eight threads.

Sign-off checks
---------------

Every check that applies passed: lock, size, structure, design, equiv,
bench, coverage, crossings, grid, lvs, placement, macros, power,
electrical (25 of 25), parasitics, corners, slack (72 of 72), ir (2 of 2,
99.3 mW), gatesim (24 of 24, the BIST runs with and without an injected
SRAM fault among them, on the synthesized and the final netlist), routing,
drc (0 judged markers on 82 of 408 windows; 71,508 markers in 17 rules
that stock blocks break are not judged), rtl, mutants (survivor 12, bank
0's idle flag at the BIST controller), constrained, clocks, exceptions,
sdc, goals, faults and record (40 of 40: the figures agree with
``runs/signoff.csv`` of ``signoff-4``, which is therefore kept).

Worst slack by mode and corner (ns, from the tool's report):

======== ========= ========= ========= ========= ========= =========
Mode     setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
======== ========= ========= ========= ========= ========= =========
func     +0.008    +0.235    +0.290    +0.031    +0.018    +0.008
mbist    +0.008    +0.235    +0.290    +0.031    +0.018    +0.008
shift    +1.103    +1.953    +2.049    +0.020    +0.005    +0.000
capture  +0.214    +0.728    +1.023    +0.012    +0.018    +0.008
======== ========= ========= ========= ========= ========= =========

These equal ``signoff-4``'s but for shift setup at SS, +1.103 against
+1.104 ns in that record, a difference in the last rounded digit. The
shift hold at FF is +0.107 ps.

The gate-level line, as the tool gave it::

   PASS  gatesim      24 of 24 items passed, 1093 s

Its items on the final netlist are ``final/test=workload,seed=1``,
``latency,seed=2``, ``collide,seed=3``, ``backpressure,seed=4``,
``reset,seed=5``, ``reset,seed=6,ring_period_ns=10.08``,
``ring,seed=7,ring_period_ns=9.93``, ``bist,seed=3,ring_period_ns=9.948``,
``bist,seed=9,sram_fault_bank=3,sram_fault_row=17``,
``bist,seed=10,sram_fault_bank=6,sram_fault_row=255,ring_period_ns=10.05``,
``random,seed=11`` and ``random,seed=12,ring_period_ns=9.96``, and the same
twelve on the synthesized netlist.

Bench figures, from the tool's figures line: 3,115 commands in 1000
cycles, latency 9 cycles with spread 0, 15,622 commands and verdicts with
none dropped, BIST 10,531 cycles.

Own checks
----------

From ``build/signoff/own_checks.log`` of this run:

=========================================== ================================= =======
Check                                       Result                            Verdict
=========================================== ================================= =======
drop, functional peak x 1.25                2.04% VDD, 2.22% VSS              pass
drop, shift, every chain toggling           0.69% VDD, 0.62% VSS              pass
drop, half the functional powers            1.02% VDD, 1.11% VSS; twice it    pass
                                            equals the full case within
                                            0.001 mV (limit 1% of worst)
drop at sign-off's workload                 1.94% VDD, 2.14% VSS              n/a
core clock skew at SS                       65.2 ps (80), 368.2 to 433.4 ps   pass
skew per shift group 0 to 3                 39.8, 56.8, 34.7, 41.3 ps         pass
shift offsets 0-1, 1-2, 2-3                 1054.7, 954.2, 980.3 ps           pass
ring flops against group 1                  -3.9 ps                           pass
SLVT share, hold buffers, utilization       11.05%, 7.39%, 53.9%              pass
outline and aspect                          231.768 x 165.510 um, 1.4003      pass
hand-off views and their IR copy            read back; models within 0.02 ps  pass
                                            of the block at 18 ports a corner
scan simulation on the final netlist        window edges pass, switch at      pass
                                            2.5 ns fails as it must
four-state reset, RTL and final netlist     no unknown control output         pass
hold buffers by class                       report written                    n/a
=========================================== ================================= =======

The drop check is the one of commit 0c93c80 (``ir-floor-1``): each case is
taken against the zero-load solve of its session. Its worst terminals are
a clock trim buffer at 133.11, 107.19 um (VDD) and a clock buffer over bank
0 at 83.16, 110.70 um (VSS). The cell check now counts the ECO's 54
``holdfix_<n>`` delay cells among the 11,164 hold buffers (651.1 um2).

The hold-class report: scan-in hops 7,080 buffers (4.69% of the cell
area), functional D pins 2,316 (1.53%), SRAM inputs 424 (0.28%).

Pictures
--------

``final_signal.png`` (the routed block without supply nets) and
``final_clock.png`` (the clock nets) are the finish stage's pictures of this
run, scaled from 2,483 to 1,000 pixels wide with Pillow for the
repository. The four ``ir_*.png`` maps are ``make ir-final``'s of this run,
unchanged; the functional maps are warmest over the macro channels and the
west band, all under 2.3%.
