ir-grid-1: where the own drop check's figure comes from
=======================================================

ir-final-1 put the functional drop at 3.07% VDD and 3.46% VSS, over the 3%
limit, and 2.91% and 3.29% at sign-off's 100 mW, where sign-off's ``ir``
check gives 2.25%. Before a grid change, this run asks which layers
carry the drop and why the two solvers disagree. It ran OpenROAD's
``analyze_power_grid`` in short sessions on route-2's routed database with
the cell powers of ir-final-1's workload window (written once from the
SPEF and VCD session, times 1.25, 56,928 cells) and 7.5 mW a macro, 91.4 mW
in all at SS. The scripts are beside this record (``var.tcl``,
``runvars.sh``, ``grid.tcl`` and ``pdn_grid.tcl``). They read route-2's
database and pass-3's clock database from the build folder, which is not in
the repository, so they are kept as the record of what ran rather than as
a make target.

The solver has a floor
----------------------

With every cell and macro set to about 1e-15 W (0.49 nW in all), the solver
still reports 6.98 mV on VDD and 5.85 mV on VSS. With the supply set to
1.4 V instead of 0.7 V the same case gives 3.49 mV and 2.92 mV, half as
much on both rails, so the solver draws a current of roughly P/V from a
source that the session does not set. Above the floor the drop is linear in
the set power:

============================== ============ ============ ============
Session contents               Power        VDD worst    VSS worst
============================== ============ ============ ============
SDC only, SS                   0 (1e-15 W)  6.98 mV      5.85 mV
SDC only, SS                   91.4 mW      15.9 mV      19.0 mV
SDC only, SS                   182.8 mW     27.2 mV      32.2 mV
SDC, SPEF and VCD, SS          0            7.22 mV      8.48 mV
SDC, SPEF and VCD, SS          91.4 mW      18.6 mV      21.7 mV
SDC, SPEF and VCD, SS          182.8 mW     29.9 mV      34.8 mV
SDC only, SS, activity 0       0            7.95 mV      7.47 mV
SDC only, TT                   91.4 mW      16.7 mV      19.6 mV
SDC, SPEF and VCD, TT          91.4 mW      19.9 mV      22.8 mV
============================== ============ ============ ============

Every extra 91.4 mW adds 11.3 mV on VDD and 13.1 to 13.2 mV on VSS in
both kinds of session, and the intercept is the floor (7.3 mV and 8.6 mV
with SPEF and VCD loaded, against a measured 7.22 mV and 8.48 mV). The
session of ``make ir-final`` loads the SPEF and VCD at TT, the case with the
highest floor. This run did not find the source of this current. Its size follows
what the session has loaded, not the powers that were set, and without an SDC the
solver gave 116 mV of average drop at the same powers, so this record treats it as a
property of the tool. Taking the floor out of ir-final-1's figures leaves 13.0 mV (1.86%)
on VDD and 14.6 mV (2.09%) on VSS at 1.25 times the peak (figures below),
which is close to sign-off's 2.25% at 100 mW. This is the
best explanation found of the gap to sign-off, and it is an estimate: the floor
and the load do not add exactly at one node, since the worst node moves.

Setting every activity to zero (``set_power_activity -global -activity
0``) raised the floor rather than removing it, so the floor is not the
cells' own switching power counted a second time.

From this run on, ``make ir-final`` solves a zero-load case in each session
beside the real ones and prints it as a reference row (``func_floor``,
``shift_floor``). The verdict still uses the full figure, floor included. Rerun on
route-2's database with ir-final-1's activity dumps (435 s), the check
reproduces ir-final-1's figures exactly and gives these floors::

   func     VDD      21.50       3.07   3.0%   21.45 mV at   10.26   98.01 um M1   OVER THE LIMIT
   func     VSS      24.20       3.46   3.0%   24.23 mV at  180.22   55.08 um M1   OVER THE LIMIT
   func_floor VDD       8.50       1.21   3.0%    8.50 mV at   10.26   98.01 um M1   reference
   func_floor VSS       9.62       1.37   3.0%    9.62 mV at  180.22   55.08 um M1   reference
   shift_floor VDD       5.26       0.75   3.0%    5.26 mV at  213.03   96.93 um M1   reference
   shift_floor VSS       4.65       0.66   3.0%    4.65 mV at  213.08  116.10 um M1   reference

The floor's worst node is the functional case's worst node on both rails.
Without it the functional case would read 13.0 mV (1.86%) and 14.6 mV
(2.09%).

Which layers carry the drop
---------------------------

One layer's resistance at a time was halved in the SDC-only session at SS
(base 15.9 mV and 19.0 mV):

=========== =========== =========== ============================
Halved      VDD worst   VSS worst   Share of the VSS drop
=========== =========== =========== ============================
none        15.9 mV     19.0 mV
M1          15.4        17.7        14%
M2          15.2        17.2        19%
M5          14.5        17.4        17%
M6          15.1        18.3        7%
M7          15.1        18.5        5%
M8          14.6        16.9        22%
M9          14.5        17.5        16%
every via   14.4        16.9        22%
V1 alone    15.6        18.2        8%
V4 alone    15.7        18.8        2%
V6 alone    15.8        18.9        1%
=========== =========== =========== ============================

The share is twice the change, the part of the drop that the layer carries
if the drop is linear in its resistance. No layer carries more than about a
fifth. The rails (M1, M2 and V1) carry about 40% of the VSS worst and 15%
of the VDD worst, M8 and M9 together about a third of each.

Channel straps
--------------

ir-final-1's map showed the channels between the macro pairs as the hot
band, so extra M5 pairs were tried halfway between the core ones over every
channel and over both end bands of the macro row (2 or 3 pairs in each of
six spans, ``pdn_grid.tcl``), on pass-3's clock database with its own bump
list (6 pads a rail) and route-2's cell powers matched by name (55,323
cells):

=================== =========== ===========
Grid                VDD worst   VSS worst
=================== =========== ===========
as built (pass-3)   15.8 mV     16.0 mV
extra M5 in spans   15.3 mV     16.1 mV
=================== =========== ===========

The worst VDD node moved from the west band (11.8, 80.2 um) to the east
edge (229.8, 75.3 um) and the worst VSS node from the channel between
banks 2 and 3 (83.7, 76.7 um) to the west band (5.0, 65.9 um), at the same
drop. The channel straps take 0.5 mV off VDD and nothing off VSS, so they
were not put in the flow. pass-3's outline with 6 pads a rail reads no
worse than route-2's (15.8 and 16.0 mV against 15.9 and 19.0 mV in the same
kind of session), although the cell powers are route-2's and only
approximately placed.

What was not done
-----------------

No blanket change was tried (M5 at 2.7 um everywhere, wider M8 and
M9), since the sensitivity table shows no single layer that would take the
3.46% under 3% alone. ``make ir-final`` was not run with the floor case
on a routed database of the fixed outline in this run. The source of the
solver's floor is unknown.
