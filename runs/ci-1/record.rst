ci-1: sign-off of the sources, bench, coverage and mutants
==========================================================

``signoff run signoff/fre.toml --only lock,design,bench,coverage,mutants``
at commit 36573b9 with eight cores, the first half of what CI runs (the rest,
the flow through placement, the floorplan check and the early run, is
``place-1``). The twelve bench runs took 4.6 s together.

From the run::

   signoff 1.6d: fre (block, asap7); logs in /var/cache/fre-build/signoff/ci
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        17 of 17 items passed, 50 s
           note: no run toggles the clock scan_clk
   PASS  coverage     4 of 4 items passed, 52 s
           note: 1 of 249 points left out, in fre_bist_ctrl: no input leads to an unused state code; the default arm only returns a corrupted state to idle
   PASS  mutants      2 of 2 items passed, 147 s
           note: survivor 11 (all): rtl/fre_delay_line.sv:44: u_clocking.u_scan_delay.g_tap[3].late[5] stuck at 0 at pin A of u_clocking.u_scan_delay.g_tap[3].u_end_inv
           note: survivor 12 (all): rtl/fre.sv:247: u_bist_ctrl.bank_idle[0] stuck at 1
           note: control: set aside by rule, without proof, and redrawn: 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   SIGNOFF PARTIAL fre (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics
   rc=0

Survivor 11 sticks an inverter input in the shift delay line, which the RTL
bench never clocks because scan exists only in the netlist. Survivor 12 holds
bank 0's idle flag high at the BIST controller. No bench run shows it at the
ports: the queue must still drain, and a write-back lost to an early BIST
start would be erased by the clearing that follows every run. That is an
argument, not a proof, so it stays listed. A second draw (``--seed 2``) gave
26 of 30, with a survivor in the ring node's serving flag that the ring
tests do not yet reach.
