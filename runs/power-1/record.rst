power-1: release 1.0's power by part
====================================

``signoff run signoff/fre.toml --only power`` ran on base-1's final
database (release 1.0's commit rebuilt, with signoff-5's cell counts,
63,704 cells and 8,808.0 um2) in 237 s, at sign-off's workload (5,400 ns
of the bench on the final netlist), functional mode, TT, and gave
``power_mw=99.305``, as signoff-5. ``scripts/hold_classes.tcl`` with
``CLASS_FILE`` set wrote every cell's kind, hold buffers and the ECO's delay
cells by the endpoints below them, and ``scripts/power_breakdown.py`` summed
sign-off's power of each instance (``power/instances.tsv``) by kind. The
file lists no stated macro power, so the script adds power.macro_mw (6 mW
a macro) back; the sum is then 99.305 mW, equal to sign-off's. The table is
in ``breakdown.txt``.

================================ ====== ======== ========= ======= ======
Part (mW)                        cells  internal switching leakage total
================================ ====== ======== ========= ======= ======
clock tree                       1,919  4.919    3.257     0.008   8.184
clock gates                      121    0.084    0.022     0.000   0.106
flops                            9,609  8.245    0.957     0.016   9.218
hold buffers, scan-in hop        7,080  0.168    0.161     0.000   0.329
hold buffers, functional D       2,316  0.127    0.109     0.000   0.236
hold buffers, SRAM input         424    0.029    0.040     0.000   0.069
hold buffers, mixed              1,290  0.039    0.074     0.000   0.113
delay cells, scan-in hop         54     0.000    0.000     0.000   0.000
other logic                      40,891 3.816    6.011     0.089   9.916
macros, Liberty                  8      21.380   0.723     1.031   23.134
macros, stated                   8                                 48.000
total                                   38.807   11.354    1.145   99.305
================================ ====== ======== ========= ======= ======

Leakage of the standard cells at TT is 0.113 mW: 0.073 mW SLVT, 0.037 mW
LVT and 0.004 mW RVT. The flops' internal power holds their clock pins'
share, which the instance figures do not split off.

What it says for release 1.1: the 11,110 hold buffers draw 0.75 mW at the
workload, because most sit on scan-in hops whose flops toggle in functional
mode too, and the 54 delay cells of the shift pass draw nothing measurable.
Halving the hold buffers and the threshold swap of leak-1 are each worth a
few tenths of a mW, so the power goal of 99.2 mW is within reach but
narrow.

Own drop check against sign-off's power
---------------------------------------

The own drop check's comparison case loads 100.0 mW, 71.1 mW of it in the
macros (signoff-1's split). Sign-off's figures here give 71.13 mW for the
macros (23.13 mW from Liberty and 48 mW stated) and 28.17 mW for the
standard cells, so the split the check loads matches sign-off's within
0.1 mW, and the 0.2-point gap of release 1.0 (own 1.94% VDD and 2.14% VSS
against sign-off's 2.13% and 2.31%) does not come from the totals or the
macro share. ``make ir-final`` on base-1 (``scripts/ir_final.sh``, which now writes
the power of each instance it loads) was run after this breakdown, once
``5_scan_chains.txt`` had been pointed at release 1.0's own chain file, and
its functional window was summed by the same parts (``--compare``):

================================ ========= =========== ======
Part (mW)                        sign-off  own check   diff
================================ ========= =========== ======
clock tree                       8.184     8.249       +0.065
clock gates                      0.106     0.115       +0.009
flops                            9.218     9.755       +0.538
hold buffers, all classes        0.747     0.801       +0.054
other logic                      9.916     10.102      +0.187
standard cells                   28.171    29.024      +0.853
================================ ========= =========== ======

The own check's window draws 3% more in the standard cells, mostly in the
flops, and it scales its logic to 28.9 mW in the comparison case, so each
part it loads lies within 6% of sign-off's and the parts keep their
shares. Neither the totals, the macro share nor the spread of power over
the parts explains the 0.2 points. What remains is how the two solvers
feed the grid and place the macros' power, which was not compared; the gap
stays listed as unexplained. The drop figures of this ir-final run were not
read into this record.
