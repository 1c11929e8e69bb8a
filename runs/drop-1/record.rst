drop-1: static drop of the grid on the floorplan
================================================

The project's own resistive model of the VDD and VSS grid (``make drop``, 12 s), on
``build/fre/3_pdn.odb`` of ``place-1``'s inputs, before placement. Each macro
draws 6 mW on its footprint in functional mode and 0.3 mW in shift, and the
logic power is spread over the core rows. The bump array is one 50 um
checkerboard of VDD and VSS at the offset that gives the largest drop
(10, 35 um), each bump a 16 um pad feeding the M9 straps under it.

============ ============ ===================== =====================
Mode         Power        VDD worst drop        VSS worst drop
============ ============ ===================== =====================
functional   91.75 mW     13.21 mV (1.89%)      17.39 mV (2.48%)
shift        5.96 mW      0.73 mV (0.10%)       0.98 mV (0.14%)
============ ============ ===================== =====================

The functional logic power is 1.25 times 35 mW. The shift power counts every
flop and clock gate toggling each cycle at 250 MHz, from the TT Liberty
energies, and leaves out the logic that the flops drive, so it is low. The
limit is 3% per rail, of which the DPU top takes its own share.

Left out: placement density (logic current is spread evenly), the macros'
internal grid, the M1 rails (folded into M2) and the V1 vias. Maps:
``ir_drop_func.png`` and ``ir_drop_shift.png`` (full scale 3% of 0.7 V).
