shift-hold-1: the 54 delay cells of release 1.0's shift pass
============================================================

Release 1.0's ECO shift pass put three HB1xp67 delay cells on each of 18 SI
pins (``holdfix_*``, 54 cells). Its report showed hold at FF of -861.8 ps
(TNS -636 ns) before repair, and each of its three rounds found the same 18
SI pins still under the 8 ps margin, so the cells never closed what the
pass saw. Sign-off passed shift hold with them at +0.1 ps worst
(``signoff-5``). This run asks whether sign-off's view of the routed
database fails at those pins without the cells.

It timed the route stage's database and SPEF of a rebuild of release 1.0's
commit (identical to route-4), before any ECO cell, under the committed
shift constraints with the sign-off derates, in two ways: with SS and FF in
one session, as the ECO pass loads them, and with FF loaded alone, as
sign-off times each mode and corner in a session of its own. In each, the
18 pins were timed first under the constraints as written and then with the
clock gates' SE pins held at 0 in the timer (run icg-arc-1). The script
is ``tests/icg_arc/shift_pins.tcl``; the two-corner timing loaded SS and FF
with ``define_corners`` and read the SPEF for each, as the ECO pass does.

Results
-------

Hold slack at FF without the delay cells, ps:

================================================ ============== ==============
SI pin                                           SS and FF      FF alone
================================================ ============== ==============
``u_cmd_xbar.lane_cmd[375]``                     -669.5         +10.3
``u_regs.u_request_sync.stage[0]``               -664.0         +15.8
``g_bank[2].u_bist_bank.signature[1]``           -657.6         +22.2
``g_bank[3].u_bist_bank.signature[23]``          -654.4         +25.4
``g_bank[2].u_bist_bank.fail_pulse``             -654.2         +25.6
``g_bank[2].u_bist_bank.sram_ce``                -651.4         +28.4
``g_bank[2].u_bist_bank.check``                  -651.1         +28.7
``g_bank[3].u_bist_bank.check_row[3]``           -647.1         +32.7
``g_bank[5].u_pipe.upd_cmd[14]``                 -643.2         +36.7
``u_regs.held_address[3]``                       -759.4         +20.6
``u_regs.held_address[2]``                       -757.2         +22.8
``u_clocking.u_core_reset_ring_sync.u_sync.out`` -754.2         +25.8
``u_regs.held_address[0]``                       -754.0         +26.0
``u_regs.held_write``                            -752.9         +27.1
``u_regs.held_address[1]``                       -751.7         +28.3
``u_regs.held_start``                            -745.5         +34.5
``u_ring_node.ring_out_data[16]``                -739.4         +40.7
``u_clocking.u_core_reset_ring_sync.u_sync.stage[0]``
                                                 -732.8         +47.3
worst shift hold of the block                    -861.8         +3.6
================================================ ============== ==============

Figures are with the gate SE pins held at 0. Under the constraints as
written, 121 gate arcs are disabled and 14 of the 18 pins, those behind a
clock gate, are untimed; the four others read the same as in the table.

With FF alone every one of the 18 pins passes by 10 to 47 ps without the
cells, so sign-off's own view does not need them. The misses come from the
two-corner session, not from the clock gates: the shift group clocks are
generated clocks on the group muxes, and with two corners loaded their
latency mixes the corners, which puts the capture edge of these ring and
group 1 hops about 700 ps late. The clock gate arc is a second, separate
effect: it leaves the gated registers untimed under the written
constraints, and holding the gates' SE pins at 0 in the timer restores it.

What the flow does
------------------

The shift pass now loads FF alone, keeps the mode's constraints, holds every
clock gate's SE pin at 0 in the timer, stops if any gate arc is still
disabled, and puts a delay cell only on an SI pin whose hold is below zero.
The capture and functional constraints have no generated clocks, so their
passes keep both corners.

Not done
--------

- The routed database without the cells was not routed again and put
  through ``signoff run``; the figures above are OpenSTA on the route
  stage's SPEF with the committed constraints and sign-off's derates, one
  corner loaded, which is how sign-off times a mode, but not its run.
- Hold at SS and TT in shift was not timed here.
