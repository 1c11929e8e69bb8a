signoff-2: sign-off of route-3
==============================

``make signoff THREADS=8`` on the route-3 final database (RTL 49523be, flow
of commit f106a78). The machine that ran it was replaced before the
results were committed; the figures below were read from the command's
output and the own checks' log at the time. ``runs/signoff.csv`` was not
re-recorded from this run.

Sign-off checks
---------------

Pass: lock, size, structure, design, placement, crossings, equiv, bench,
coverage, lvs, power, macros, parasitics, corners, gatesim (24 of 24), rtl,
routing, drc, mutants.

============ ======== ==============================================================
Check        Verdict  Figures and cause
============ ======== ==============================================================
grid         fail     3,728 supply pins on no net: the 1,864 clock-tree cells, which
                      finish's ``global_connect`` skipped as do-not-touch
ir           error    the same floating pins
electrical   open     slew at SS on 9 pins of one net, ``_35233_`` (412 to 421 ps
                      against 320), every mode
slack        fail     hold/capture/SS -26.0 ps, ``ring_in_data[14]`` to
                      ``u_regs.held_address[2]`` D, 25 endpoints;
                      hold/capture/TT -3.5 ps, 2 endpoints;
                      hold/shift/FF -4.0 ps, ``scan_in[3]`` to
                      ``u_cmd_xbar.lane_cmd[246]`` SI, 2 endpoints;
                      setup passes in every mode and corner ("pending/setup/*/SS:
                      nothing fails, remove the row")
============ ======== ==============================================================

Cause: the ECO stage of commit f106a78 repaired hold under the flow
constraints only, where the ports are timed against ``core_clk``; in capture
and shift the tester drives them against ``scan_clk``. Commit c7179f9 adds a
capture and a shift pass to the ECO stage.

Own checks
----------

=========================================== ================================= =======
Check                                       Result                            Verdict
=========================================== ================================= =======
drop, functional peak x 1.25                2.79% VDD, 2.56% VSS              pass
drop, shift                                 1.11% VDD, 1.10% VSS              pass
drop at sign-off's workload                 2.73% VDD, 2.54% VSS              n/a
solver floor, func and shift                1.06/0.99%, 0.57/0.57%            n/a
core clock skew at SS                       83.1 ps (80), 367.7 to 450.8 ps   fail
skew per group 0 to 3                       38.8, 57.8, 62.5, 41.6 ps         pass
shift offsets 0-1, 1-2, 2-3                 1054.3, 955.3, 980.2 ps           pass
ring flops against group 1                  -3.7 ps                           pass
cells: SLVT, hold buffers, utilization      11.08%, 7.29%, 53.9%              pass
hand-off views and their IR copy            read back                         pass
scan simulation on the final netlist        window edges pass, switch at      pass
                                            2.5 ns fails as it must
=========================================== ================================= =======

The core skew grew from 51.1 ps after the clock stage (placement
parasitics, pass-3) to 83.1 ps on the extracted wires; each group stays
within 63 ps, and the spread is between group 1's latest flops (450.8 ps)
and the earliest of the others. The reset simulation on the final netlist
and the hold classes had not ended when the run's record was read.
