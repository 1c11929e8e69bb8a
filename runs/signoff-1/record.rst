signoff-1: sign-off of the first full pass
==========================================

``signoff run signoff/fre.toml -j 8 --record`` on the ``route-2`` database
(RTL of commit 49523be, flow of commit bb603ee), every check in all four
modes at SS, TT and FF, 31 minutes. The same day the project's own checks
ran on the same database (``make views check-clocks check-cells ir-final
reset-sim scan-sim-final``). The run wrote ``runs/signoff.csv``. Its verdict
was SIGNOFF FAIL on three checks; with their items in ``signoff/pending``
the same command gives SIGNOFF OPEN (run ``signoff-1b``, below).

Sign-off checks
---------------

============ ======== ==============================================================
Check        Verdict  Figures and notes
============ ======== ==============================================================
lock, design pass
bench        pass     throughput 3,115 per 1000 cycles, latency 9, spread 0
coverage     pass     100% lines and branches of the emitted Verilog
mutants      pass     28 of 30, 20 of 20 in control logic
gatesim      pass     synthesized and final netlists, three random starts and all ones
size         pass     51,184 synthesized cells, 47,137 logic cells
equiv, rtl   pass     final netlist against the synthesized one and the RTL
structure    pass
crossings    pass     211 crossings under the four listed schemes
placement    pass     57,792 placed cells, 54.98% utilization
macros, grid pass
routing      pass     0 router violations, 505 mm of wire
lvs          pass     metal traced to the cells' pins; the SRAM by its LEF
drc          pass     0 markers beyond the rules that stock blocks break
power        pass     100.0 mW at the workload (macros 71.1 mW, clock 9.2 mW)
ir           pass     2.25% at the workload's power
corners,     pass
parasitics
sdc,         pass     20 exceptions, 4,868 excepted endpoints
exceptions,
constrained
goals        pass     throughput, latency and spread within their bounds
faults       pass     the moved macro is caught by the floorplan check
slack        fail     see below
clocks       fail     17 clock pins over 60 ps at TT, worst 74.6 ps
electrical   fail     47 pins over the 320 ps Liberty slew at SS
============ ======== ==============================================================

The failing items, as the tool gave them::

   slack:setup/func/SS   -0.016365 ns, g_port_in[0].u_port_in.second_bank[2]$_DFF_P_/QN
                         to g_port_in[3].u_port_in.clock_gate_0/ENA; 2 of 20283 endpoints miss
   slack:hold/func/FF    -0.007713 ns, g_bank[7].u_bist_bank.expected[3]$_DFF_P_/QN
                         to g_bank[7].u_pipe.sram_wdata[102]$_DFF_P_/SI; 36 of 20258 endpoints miss
   slack:hold/shift/FF   -0.030446 ns, ring_rst_n to u_clocking.u_ring_reset_core_sync.u_sync.stage[0]$_DFF_P_/D;
                         11 of 18979 endpoints miss
   slack:hold/capture/SS -0.011087 ns, core_rst_n to u_clocking.u_core_reset_ring_sync.u_sync.stage[0]$_DFF_P_/D;
                         2 of 30017 endpoints miss
   clocks:slew/func/TT   74.625 ps (at most 60), g_bank[1].u_bist_bank.sram_ce$_SDFF_PP0_/CLK; 17 of 9609 pins over
   electrical:slew/func/SS  47 pins over; worst _78566_/C1 0.3599 ns (at most 0.32)

mbist repeats func, and the slews repeat in every mode.

Worst slack by mode and corner (ns):

======== ========= ========= ========= ========= ========= =========
Mode     setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
======== ========= ========= ========= ========= ========= =========
func     -0.016    +0.246    +0.297    +0.014    +0.001    -0.008
mbist    -0.016    +0.246    +0.297    +0.014    +0.001    -0.008
shift    +0.154    +1.442    +2.046    -0.020    -0.028    -0.030
capture  +0.145    +0.656    +0.954    -0.011    +0.000    -0.008
======== ========= ========= ========= ========= ========= =========

Diagnosis
---------

Every failing item is one the ECO stage was written to repair: the two setup
endpoints (resizing fixed the same kind on route-1's database), hold at FF
on scan-in paths, the 9 slow data nets and the slow clock leaves. The ECO
found the same lists on this database (``runs/route-2``) but its detailed
route stopped on DRT-1231, so none of its 381 cells is in this database.
The shift-mode hold items are different: they run from ``ring_rst_n`` into
the first stage of a reset synchronizer, a D pin that ``scan_en``
deselects in shift, so they call for a hold exception from the reset ports
in the shift constraints, with that reason. Sign-off's ``clock_skew_ns`` of
100 ps includes the SRAM clock pins, which the tree clocks 40 to 80 ps ahead
of their flops by design; over the flops alone the skew is 64.9 ps (below).

Project checks
--------------

======================================= ======================= =======
Check                                   Result                  Verdict
======================================= ======================= =======
core clock skew at SS                   64.9 ps (80)            pass
shift group skew, groups 0 to 3         64.9, 40.9, 54.4, 25.3  pass
shift offsets 0-1, 1-2, 2-3             973, 1032, 932 ps       pass
ring flops against group 1              -14.6 ps (+-100)        pass
SLVT share of cells                     12.2% (25%)             pass
hold buffers, share of cell area        3.42% (8%)              pass
utilization of the core                 55.0% (53 +- 3)         pass
drop at 1.25 x functional peak          3.33% VDD, 3.08% VSS    fail
drop in shift, every flop toggling      1.25% VDD, 1.11% VSS    pass
scan simulation, 16 chains              window edges pass       pass
scan simulation, switch at 2.5 ns       fails as it must        pass
four-state reset simulation             no unknown output       pass
hand-off views                          all read back           pass
======================================= ======================= =======

The rows come from ``make check-clocks`` (SS, nominal delays, the route's
SPEF), ``make check-cells``, ``make ir-final``, ``make scan-sim-final``,
``make reset-sim`` and ``make views``; targets in parentheses.

The drop check counts 35 mW of logic and 6 mW a macro, both times 1.25
(103.75 mW), and places each cell's share at its location from OpenROAD's
power at a flat activity of 0.2, so the hot spots follow cell density, not
the workload. Sign-off's own ir at its workload power (100 mW, of which the
macros are 71 mW) gives 2.25%. The worst nodes are M2 rails in the east
band beside the verdict FIFOs, between the bump pads. The maps are
``ir_func_VDD.png``, ``ir_func_VSS.png`` and ``ir_shift_VDD.png``.

signoff-1b
----------

The same command without ``--record``, with ``signoff/pending`` in place, on
the same database, 36 minutes::

   OPEN  electrical   21 of 25 items passed
   OPEN  slack        63 of 72 items passed
   OPEN  clocks       34 of 38 items passed
   PASS  record       39 of 39 items passed
   SIGNOFF OPEN fre (not signed off): 27 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels

Every other check passed again, and the figures agree with
``runs/signoff.csv``.
