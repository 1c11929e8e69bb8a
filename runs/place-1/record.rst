place-1: first placement of the full-size netlist
=================================================

The full RTL at ``QUEUE_DEPTH`` 6 with second-entry dispatch, synthesized
hierarchically (51,153 cells with the macros, 17.3% SLVT), placed on the
228 x 163 um floorplan with the macro row, scan swapped and stitched. Made by
``make place`` and ``make check-floorplan`` with four threads, 9 min 19 s in
all (global placement 269 s).

Results
-------

============================== ===========================================
Figure                         Value
============================== ===========================================
Setup WNS at SS, core_clk      +41.7 ps, TNS 0
Setup WNS, ring_clk            +4,368 ps
Setup WNS, scan_clk            +490.6 ps
Crossing bounds (max delay)    +396.4 ps
Hold, ideal clocks             +13.8 ps
Instances                      56,265 (5,678 taps, 8 macros, 50,579 cells)
Cell area                      7,695 um2 movable, 53% utilization
Repair buffers                 3,272
Global route                   no overflow, 20.9% usage, M6 12.9%
Scan chains                    16, 600 to 601 flops, four per group
Floorplan check                69 checks, 0 failed
============================== ===========================================

From the timing report::

   path group                 slack (ps)     TNS (ps) violations
   core_clk                         41.7          0.0          0
   ring_clk                       4368.3          0.0          0
   scan_clk                        490.6          0.0          0
   path delay                      396.4          0.0          0

   41.7    14     3  g_port_in[2].u_port_in   g_port_in[0].u_port_in
      g_port_in[2].u_port_in.second_bank[0] -> g_port_in[0].u_port_in.second_cmd[12]/D

Diagnosis
---------

The worst paths are the ARB stage at the west: a port's second-entry bank
bits go through the per-bank arbiter and come back as the take of another
port's buffer. The UPDATE stage, which the plan expected to be the tightest,
is not among the worst 25 endpoints at this stage; it will move once the
macros' clock pins are scheduled and the wires are real. Cells gather round
the macro row and leave the north and south bands light, and the congestion
map is highest in the four channels, as expected from the SRAM-facing logic
that sits there.

Not checked here: clock trees, hold with real clocks, the FF corner, and
routed parasitics.

Pictures: ``place.png`` (placement) and ``congestion.png`` (global-route
estimate).
