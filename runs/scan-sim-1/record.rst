scan-sim-1: shift and capture through every chain
=================================================

``make scan-sim`` on the placed database of ``place-1`` (279 s, three
simulations in Icarus side by side). The netlist is written from the
database, the cell models come from the SS Liberty files, and only the cells
of the shift delay line have delays (97 ps per buffer, 15 ps per inverter,
1.00 ns a tap), so the four groups shift 1 ns apart while everything else is
ideal.

Each chain is loaded, captured once and unloaded, with ``scan_en`` switched
at the ends of the tester window (falling 7 ns and rising 5.5 ns after the
last edge) and two ``scan_clk`` pulses skipped at each change. A pure shift
checks each chain's length and polarity against the chain file, and the
captured state must equal a second capture from the same load.

======== ========================== ====== =================================================================
Case     ``scan_en`` change         Result What it shows
======== ========================== ====== =================================================================
window   7 ns and 5.5 ns, 2 skipped PASS   16 chains, 600 or 601 flops, 0 mismatches
early    2.5 ns, 2 skipped          FAIL   groups 1 and 2 one bit off, group 3 lost its last edge (expected)
one_skip 7 ns, 1 skipped            PASS   not shown by this model (no scan-enable delay)
======== ========================== ====== =================================================================

From the run::

   scan_sim: shift delay line of 10 HB4 and 2 INV cells a tap
   scan_sim: 9601 scan flops in 16 chains
   scan_sim: window_edges  PASS  expected PASS ok    271.38 s, 370964 kB
   scan_sim: early_switch  FAIL  expected FAIL ok    154.21 s, 370968 kB
   scan_sim: one_skip      PASS  expected any  ok    157.49 s, 371056 kB
   scan_sim: 279 s in all, logs in build/scan_sim

The early case is the failure that the tester rule prevents (R7), and the
script requires it to fail. The one-skip case (S3) passes here because the
scan-enable wiring has no delay in this model, so the shortened window
before the capture edge is not visible; the capture-mode constraints time
that path instead. Not checked: hold and setup on the shift paths (ideal
clocks), and logic fed by the SRAMs, which read zero in this model.
