mutants-2: bench, coverage and mutants after the test-mode pause
================================================================

``signoff run signoff/fre.toml --only bench,coverage,mutants -j 2`` on the
working tree of commit 076e771 (RTL 49523be), with the reset test's new
test-mode pause, and ``--only gatesim`` beside it.

========== ========================================== =====================
Check      Result                                     Before (signoff-1)
========== ========================================== =====================
bench      pass, 17 of 17 items, 110 s                pass
coverage   100% lines, 100% branches                  100%, 100%
mutants    29 of 30 caught, 20 of 20 control          28 of 30, 20 of 20
gatesim    pass, 24 of 24 items, 985 s                pass
========== ========================================== =====================

Mutant 11 (shift delay tap 3 stuck high) is now caught by
``+test=reset +seed=6 +ring_period_ns=10.08``: with both clocks stopped, the
bench enters test mode and raises ``scan_en``, and no output may change. The
stuck tap clocks group 3 at that moment, and the outputs move. A tap stuck
low or a wrong delay is still seen only by the scan simulation.

Mutant 12 (bank 0's idle flag held high at the BIST controller) survives.
The drain waits for every queue slot to come home, which happens only after
the bank's last command has written its record, so the stuck flag starts
the march two core cycles early while that verdict crosses to the east
buffer. In a traced run the first march start moved from cycle 14,734 to
14,732 and every check passed. No document fixes the drain-to-march time,
so no check at the ports can tell the two apart.
