ir-floor-1: the zero-load drop of the own drop check
====================================================

signoff-4 left the own drop check over 3% at 1.25 times the functional peak
(3.34% VDD, 3.59% VSS) while sign-off's ``ir`` gave 2.13% and 2.31% at its
workload's 99.3 mW on the same grid and bumps, and the check's own case at
that power gave 3.24% and 3.50%. The same session solved a zero-load case,
every set power at about 1e-15 W, and got 1.31% and 1.37%: a drop without
current. This run finds where that drop comes from.

What was run
------------

OpenROAD sessions on route-4's ``6_final.odb`` after its ECO (the signoff-4
database), each loading what ``scripts/ir_final.tcl`` of commit 4e4e548
loads (the database, M8 and M9 at the extraction rules' resistance,
``fre_func.sdc``, ``6_eco.spef``, the workload window's VCD; 29.024 mW of
logic in 62,840 cells from STA), then solving VDD with the same supply points
and these set powers:

============ ============================================= =========== ========
Solve        Set powers                                    Solver mV   Drop
============ ============================================= =========== ========
s1_unset     none                                          9.17        1.31%
s2_floor     every cell and macro at about 1e-15 W         9.17        1.31%
s3_logic1    cells at 1.0 x their STA power, macros 1e-15  16.59       2.37%
s4_logic2    cells at 2.0 x, macros 1e-15                  24.02       3.43%
s5_macros    cells 1e-15, macros 7.5 mW each               14.64       2.09%
============ ============================================= =========== ========

With nothing set the solver reports 51.6 mW of total power, which is STA's
total for the session: 29.0 mW of logic and 22.6 mW of the macros' own
Liberty power. s1 and s2 are equal at every terminal (within the voltage
file's 1 uV), so the powers that the check sets do not replace the solver's
own; they add to it. s3 minus s2 and s4 minus s3 are equal at every terminal
within 1 uV (7.51 mV worst each), so the solve is linear and the drop of the
set powers alone is each terminal's voltage against the zero-load solve. A
first session without the SDC and the VCD, with every cell and macro at
1e-15 W, solved 91% of drop: the solver's own power there came from default
activity, which confirms that the solver computes a power of its own
whatever is set.

So the zero-load figure is no solver error and no floor of the grid: it is
the solver's own estimate of the workload's power, counted once more under
the check's powers. The check's functional case solved about 148 mW, not
the 96.3 mW it set.

ir-grid-1 had measured the same floor on route-2 and left its source open.
Two of its observations fit this explanation: the floor halved with the
supply doubled (the solver turns its own power into current at the set
supply), and it followed what the session had loaded (SDC, SPEF, VCD), not
the set powers. A third does not obviously fit and was not repeated here:
there, ``set_power_activity -global -activity 0`` in a session with the SDC
alone raised the floor. The subtraction below does not depend on it, since
it takes the zero-load solve of the same session, whatever that holds.

Fix
---

``scripts/ir_final.py`` takes each case node by node against its mode's
zero-load solve in the same session, and ``scripts/ir_final.tcl`` adds a
case at half the functional powers; the report fails unless twice the half
case equals the full case within 1% of its worst drop at every terminal.
Nothing else in the check changed: the same activity, factor, macro
figures, bumps and sheet resistances.

Results on the same database
----------------------------

The check of the fixed commit (``scripts/ir_final.sh`` with the windows of
signoff-4 reused, 615 s on two threads):

=========== ================= ================= ===========================
Case        VDD               VSS               Note
=========== ================= ================= ===========================
func        14.31 mV, 2.04%   15.51 mV, 2.22%   1.25 x peak, verdict ok
func_half   7.16 mV, 1.02%    7.75 mV, 1.11%    linear within 0.001 mV
compare     13.55 mV, 1.94%   14.95 mV, 2.14%   sign-off's 100 mW
shift       4.80 mV, 0.69%    4.37 mV, 0.62%    verdict ok
=========== ================= ================= ===========================

At sign-off's workload power the check now reads 1.94% and 2.14% where
sign-off's ``ir`` read 2.13% and 2.31% (signoff-4). The remaining 0.2
points are within what the two set-ups differ in: this check gives M8 and
M9 the extraction rules' 0.338 and 0.356 ohm a square, and spreads the
macro power and logic power by its own split; sign-off's own set-up was not
read. The worst functional terminals are a clock buffer at 133.1, 107.2 um (VDD)
and one at 83.2, 110.7 um (VSS), in the channels between macro pairs; the
maps keep their shape, with the west band between the command ports and the
first macro as warm as those channels.

Bad inputs (windows reused, same database):

- two pads a rail, the former ``make ir-final-fault``: func 10.72% VDD and
  9.02% VSS fail, but shift reads 2.83% and 2.53% and passes, so that target
  no longer saw the shift verdict fail;
- one pad a rail, ``make ir-final-fault`` from now on: func 14.45% and
  15.86%, shift 3.80% and 4.25%, all four over the limit; the target passes
  (571 s);
- the half case replaced by the full one, ``make ir-final-linearity-fault``
  (the report step alone, seconds): the linearity test fails on both rails
  at 100% of the worst drop, as it must.

Open
----

- The own figures count no wire delay in the activity (zero-delay
  simulation) and no glitch power.
- The 0.2-point difference to sign-off's ``ir`` is not explained in detail.
