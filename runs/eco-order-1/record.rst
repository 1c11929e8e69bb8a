eco-order-1: the ECO's clock-slew buffers ahead of its skew trim
=================================================================

Why
---

In ``signoff-9`` the own clock check measured 81.2 ps of skew in shift
group 2 against 80 (2,384.6 to 2,465.8 ps at SS). The two latest flops of
the group, ``g_bank[6].u_bist_bank.fail`` and its neighbour, arrive at
504.6 ps on the core clock; the next flop of the group at 493.5 ps. Their
clock path (``report_checks -format full_clock_expanded`` on the final
database and its SPEF, func constraints, SS) ends::

   clkbuf_3_4__f_g_bank[6].u_bist_bank.bank_clk/Y (BUFx12)   30.5   477.4
   clkbuf_slew_09696/Y (BUFx12)                               52.3   529.7
   g_bank[6].u_bist_bank.fail$_SDFFE_PP0P_/CLK                 0.2   529.8

(derated times). ``clkbuf_slew_09696`` is the one buffer that the func
pass of the ECO placed for two clock pins over 60 ps at SS. The pass first
moves the clock stage's slew buffers up their branches and trims early
flops (its report: "core clock skew: 70.5 ps at SS, 67.1 ps without the 64
flops behind 8 retapped slew buffers"), and only then places its own slew
buffers, so nothing measured the loads of those.

Change
------

``flow/eco.tcl`` places the slew buffers before the skew trim, so that the
trim treats them as it treats the clock stage's: each moves up its leaf
driver's branch to the net that gives its loads about the driver's own
arrival.

Run
---

The func pass alone (``BUILD_DIR`` a scratch folder holding links to
``signoff-9``'s ``6_route.odb`` and ``6_route.spef``; 4 threads), at the
commit that makes the change. Its lines::

   clock slew: 2 pins over 60 ps at SS, 1 buffers
   core clock skew: 70.5 ps at SS, 67.1 ps without the 66 flops behind 9 retapped slew buffers; 0 flops over 70 ps early, 0 buffers
   eco: 131 cells added, 0 resized or moved, 0 removed, 131 nets rerouted

against ``signoff-9``'s own func pass: 8 retapped buffers over 64 flops,
129 cells added. The pass's own slew buffer is now the ninth retapped one,
with its two flops. Hold repair started from the same worst endpoint
(-20.7 ps with the 8 ps margin) and ended at +8.0 ps with 126 hold
buffers, against 124.

What was not run: the capture and shift passes, the threshold swap, the
incremental route, the finish and any sign-off on this order. So the
arrival of the two flops after the move, with the moved buffer's wire
extracted, is not known; the prediction that chooses the tap counts 0.3 ps
a um of wire.

``make check-clocks``'s script on the pass's database with the route's SPEF
(``BUILD_DIR`` the scratch folder, ``SPEF_FILE`` ``6_route.spef``) stops, as
it must on parasitics that do not cover the netlist: "614 drivers lack
parasitics and 122 have them in part". No skew figure of this order exists.
