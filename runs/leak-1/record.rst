leak-1: threshold swap on slack, tried on release 1.0's ECO database
====================================================================

The ECO's leakage pass (``flow/eco_leakage.tcl``, commit 6c832df) moves
combinational cells and data buffers to a higher threshold class where the
setup slack at SS allows: to RVT with 150 ps or more through the cell, and
from SLVT to LVT with 60 ps or more. Paths that then fall under 20 ps take
their swapped cells back, round by round, and the extracted SPEF is read
again after every round. Flops, clock gates and the clock trees keep their
class. ASAP7's three classes share one footprint and the same pin shapes,
so a swap needs no new wires.

The pass ran on the database that release 1.0's ECO passes left before
their incremental route (base-1, identical to signoff-5's), with the route
stage's SPEF, the flow constraints and the sign-off derates, on two
threads, in 183 s. Leakage was then read with ``report_power`` at TT on
both databases, with the functional constraints and OpenSTA's default
activity, not the workload.

============================================ ========== ==========
Figure                                       before     after
============================================ ========== ==========
SLVT cells                                   7,040      1,552
LVT cells                                    19,943     13,013
RVT cells                                    42,470     54,888
SLVT share of the cells                      10.14%     2.23%
setup WNS at SS, flow constraints            +6.9 ps    +7.9 ps
setup endpoints within 20 ps at SS           13         9
hold WNS at SS                               +31.7 ps   +31.7 ps
combinational leakage at TT                  89.5 uW    26.0 uW
all leakage at TT (macros 1,031 uW)          1,144.6 uW 1,081.1 uW
combinational internal power, default act.   10.10 mW   9.30 mW
============================================ ========== ==========

Of 20,043 candidates, 16,670 were swapped and 765 taken back in two
rounds: 10,417 LVT to RVT, 3,487 SLVT to LVT and 2,001 SLVT to RVT. WNS
rose because the cells taken back include those on the paths that were
already under 20 ps. Slower data cells can only add to hold, and hold did
not move. The larger saving at TT is internal power, since the RVT cells
switch less charge; leakage of the standard cells is a small part of the
total at TT.

Not done
--------

- Setup was held under the flow constraints only; the capture, shift and
  BIST modes and the TT and FF corners are judged by sign-off, which has not
  run on a swapped database yet.
- The figures are before the ECO's incremental route, and the power is not
  at sign-off's workload; power-1's breakdown is the baseline for that.
