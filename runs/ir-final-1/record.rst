ir-final-1: static drop of the routed grid from measured activity
=================================================================

``make ir-final`` ran on the ``route-2`` database (``6_final.odb``, its
netlist ``6_final.v`` and ``6_route.spef``, the last full routed pass) with
the bump list that route-2's grid stage wrote (``IR_BUMPS`` set to route-2's
``bumps.toml``, the same list as sign-off run signoff-1 used). The check now
solves the grid with OpenROAD's ``analyze_power_grid`` instead of the project's own
resistor model, and takes the cell power from simulated activity instead of a
flat activity. It took 763 s on two threads and fails on the functional case
of both rails.

How the figures are made
------------------------

The bench's workload test (seed 1, all four command links at full rate over
every bank) runs with Verilator on the final netlist, with the cells'
functions from the TT Liberty files and the bench's own macro model, at zero
delay. It passes there with 3,115 commands in 1000 cycles, as on the RTL. The
nets are dumped over core cycles 2,300 to 4,300, inside the 4,000 cycles over
which the bench measures its throughput. For shift, a small bench fills all
sixteen chains with an alternating pattern and dumps 200 cycles of
``scan_clk`` at 4 ns, and every ``scan_out`` must toggle on every cycle of
the window. OpenSTA reads each dump with ``read_vcd`` (all 211,372 cell pins
annotated) and the SPEF, under ``fre_func.sdc`` or ``fre_shift.sdc``, and
gives every cell its power at TT.

The solver feeds each rail at the M9 points of the bump list (144 VDD points
under 8 pads, 120 VSS points under 7), each as a 2 um square at 0.7 V or 0 V.
Every cell draws its own power, and each macro a fixed figure on its own
pins. M8 and M9 take the extraction rules' 8.45e-3 and 8.89e-3 kohm/um
rather than the flow's 1.0e-2, because the same rules extracted the SPEF and
this is the routed database. M1 to M7 keep the platform's values.

============ ==================================== ==========
Case         Power                                Total
============ ==================================== ==========
func         1.25 x 29.65 mW logic, 8 x 7.5 mW    97.1 mW
compare      28.9 mW logic, 8 x 8.89 mW           100.0 mW
shift        20.25 mW logic, 8 x 0.3 mW           22.6 mW
============ ==================================== ==========

================ ============ ========== ======================
Part (STA, TT)   Workload     Shift      Previous own model
================ ============ ========== ======================
Sequential       9.85 mW      7.85 mW
Combinational    10.55 mW     8.55 mW
Clock            9.25 mW      3.85 mW
Logic in all     29.65 mW     20.25 mW   35 mW func, 3.56 mW shift
================ ============ ========== ======================

The macros' Liberty power (22.6 mW for all eight at the workload) is not
used. The compare case scales the same logic distribution to sign-off's
figures.

Results
-------

=========== ======================== ======================== ========
Case        VDD worst                VSS worst                Verdict
=========== ======================== ======================== ========
func        21.5 mV, 3.07%           24.2 mV, 3.46%           fail
shift       10.3 mV, 1.47%           9.17 mV, 1.31%           pass
compare     20.4 mV, 2.91%           23.0 mV, 3.29%           reference
=========== ======================== ======================== ========

The report's lines::

   func     VDD      21.50       3.07   3.0%   21.45 mV at   10.26   98.01 um M1   OVER THE LIMIT
   func     VSS      24.20       3.46   3.0%   24.23 mV at  180.22   55.08 um M1   OVER THE LIMIT
   compare  VDD      20.40       2.91   3.0%   20.38 mV at   10.26   98.01 um M1   reference
   compare  VSS      23.00       3.29   3.0%   23.00 mV at  180.22   55.08 um M1   reference
   shift    VDD      10.30       1.47   3.0%   10.32 mV at  213.03   96.93 um M1   ok
   shift    VSS       9.17       1.31   3.0%    9.17 mV at  213.08  116.10 um M1   ok

The previous own model gave 3.33% VDD and 3.08% VSS at 103.75 mW, and 1.25% and
1.11% in shift with the flops alone. Shift now counts the clock trees and the
logic that the toggling flops drive, so it is higher, and still half the
limit.

The maps are ``ir_func_VDD.png``, ``ir_func_VSS.png``, ``ir_shift_VDD.png``
and ``ir_shift_VSS.png``. Each shows the worst cell supply drop in every half
micron, from blue at zero to red at that case's worst drop, with the macros
outlined in white and the supply points of each pad in black. The worst
cells are no longer on the M2 rails of the east band. The VDD worst is on
the M1 rail at the west edge (10.3, 98.0 um), west of the first macro column
and 37 um from the nearest VDD pad. The VSS worst is in the logic channel
between the last two macro columns (180.2, 55.1 um). In every map the
channels between the macro columns are the hot band, and the drop is low
under the pads.

Comparison with sign-off
------------------------

At sign-off's workload power (100 mW, 71.1 mW of it macros) this check gives
2.91% and 3.29%, where sign-off's ``ir`` check gave 2.25%. The power agrees:
the bench workload at TT gives 29.65 mW of logic against sign-off's 28.9 mW,
and 9.25 mW of clock against 9.2 mW. The difference is therefore in the model
of the grid, the sources or the placement of the current, which was not
looked into on sign-off's side. This check's worst nodes are M1 rails in logic, 18 nm
wide and fed through the V1 to V4 stacks every 5.4 um, and both worst points
carry logic current, not macro current. A model that spreads the logic
evenly, as the floorplan model does, gives 1.89% and 2.48% at 91.75 mW on the
same grid, so the placement of the logic current alone can account for a gap
of this size. The 1.25 times figure is the one to act on, because it
follows the cells' own power and the extracted grid.

Sensitivity, on the functional case: a 4 um source square instead of 2 um
lowers the drop by 0.2 mV on both rails, and M8 and M9 at the flow's
1.0e-2 kohm/um raise it to 22.7 mV (3.24%) and 25.3 mV (3.61%).

Open points
-----------

Both functional rails are over 3%, VDD by 0.5 mV and VSS by 3.2 mV. The grid
was not changed. The excess sits in the logic channels of the macro band
(y 39 to 123 um), where the M6 straps run at half density and the M1 and M2
rails are fed only by the core M5 straps at 5.4 um. The next trial would be M5 straps at
2.7 um in those channels and along the west and east ends of the band, with
this check on a copy of the grid, before choosing between M5 and M6. There is
no breakdown of the drop by layer, so that choice is not backed by a figure
yet.

The simulation is at zero delay, so glitch power is not counted. The power
is at TT and the drop is static. The solver prints the worst drop to three
digits (0.1 mV steps). The bench file was being edited in the working tree
at the time of the run, and the run used that copy.

``make ir-final-fault`` feeds each rail at its first two pads and fails as it
must, with shift over the limit as well (9.13% VDD and 7.37% VSS in shift,
25.1% and 20.1% in functional mode), in 310 s on the dumps of this run. The
shift bench fails when the chains are not filled (``+fill=10``). The 95%
limit on annotated pins was not tried on a bad dump.
