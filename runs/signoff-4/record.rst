signoff-4: sign-off of route-4 after its ECO
============================================

The steps of ``make signoff`` on the finished ``route-4`` database after its
ECO (RTL 49523be, flow of commit 0159289): ``signoff run signoff/fre.toml
-j 8 --record`` beside the project's own checks, run by hand on the build
folder because make would compare file dates only. ``runs/signoff.csv`` is
this run's record.

Verdict, as the tool gave it::

   SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off checks
---------------

Every check passed that applies: lock, size, structure, design, equiv,
bench, placement, coverage, lvs, grid, crossings, macros, rtl, power,
parasitics, electrical (25 of 25), slack (72 of 72), corners, ir (2.13% VDD,
2.31% VSS at 99.3 mW), gatesim (24 of 24, the BIST runs with and without an
injected SRAM fault among them, on the synthesized and the final netlist),
drc (0 judged markers on 82 of 408 windows; 71,508 markers in 17 rules
that stock blocks break are not judged), routing, mutants (29 of 30 and 20
of 20; survivor 12, bank 0's idle flag at the BIST controller) and the
constraint checks. The verdict names no row of ``signoff/pending``, whose one
row is the project's own drop miss below, so that miss stands beside the
tool's PASS.

Worst slack by mode and corner (ns, from the tool's timing reports):

======== ========= ========= ========= ========= ========= =========
Mode     setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
======== ========= ========= ========= ========= ========= =========
func     +0.008    +0.235    +0.290    +0.031    +0.018    +0.008
mbist    +0.008    +0.235    +0.290    +0.031    +0.018    +0.008
shift    +1.104    +1.953    +2.049    +0.020    +0.005    +0.000
capture  +0.214    +0.728    +1.023    +0.012    +0.018    +0.008
======== ========= ========= ========= ========= ========= =========

Against signoff-3 on the same routes before the ECO, capture hold went from
-26.0 to +11.6 ps at SS, shift hold at FF from -4.0 to +0.1 ps, and the 9
slow pins are gone. The shift figure has almost no margin: the ECO's shift
pass could mend SI pins only, since its own timer shows false misses behind
the clock gates (``runs/route-4``).

Own checks
----------

=========================================== ================================= =======
Check                                       Result                            Verdict
=========================================== ================================= =======
drop, functional peak x 1.25                3.34% VDD, 3.59% VSS              fail
drop, shift, every chain toggling           1.42% VDD, 1.30% VSS              pass
drop at sign-off's workload                 3.24% VDD, 3.50% VSS              n/a
solver floor, func and shift                1.31/1.37%, 0.73/0.68%            n/a
core clock skew at SS                       65.2 ps (80), 368.2 to 433.4 ps   pass
skew per shift group 0 to 3                 39.8, 56.8, 34.7, 41.3 ps         pass
shift offsets 0-1, 1-2, 2-3                 1054.7, 954.2, 980.3 ps           pass
ring flops against group 1                  -3.9 ps                           pass
SLVT share, hold buffers, utilization       11.05%, 7.36%, 53.9%              pass
outline and aspect                          231.768 x 165.510 um, 1.4003      pass
hand-off views and their IR copy            read back                         pass
scan simulation on the final netlist        window edges pass, switch at      pass
                                            2.5 ns fails as it must
four-state reset, RTL and final netlist     no unknown control output         pass
=========================================== ================================= =======

The core clock skew fell from 83.1 to 65.2 ps: the ECO moved the six
leaf-slew buffers of the clock stage up their branches, and group 1's
latest flop went from 450.8 to 433.4 ps. The cell check counts hold
buffers by their ``hold<n>`` names, so the ECO's 54 delay cells
(``holdfix_<n>``, about 3.2 um2) are not in its 7.36%; with them the share
is 7.39%.

The drop figures equal signoff-3's, and the maps of both modes and both
rails are in this folder. The functional map is hot along the west band,
between the command ports and the first macro, farthest from the six bumps
of each rail. No grid change has been tried, so this miss stays open.
