restitch-1: scan chains re-stitched by clock leaf, clock stage only
===================================================================

The placement stitch orders each chain by location, before the clock trees
exist, so about three of four hops run between flops on different leaf
nets. Such a hop sees the skew between two leaves, and the clock stage pays
for it in hold buffers on the SI pins. This trial re-stitches every chain
after the leaf-slew step of the clock stage (``flow/scan_reorder.tcl``): it
keeps each chain's first and last flop, so the port hops and the group of
every flop stay as placed, and takes the flops between them leaf by leaf,
along a short path. It ran on the pass-3 placement rebuilt from the same
commits (identical to pass-3 in every figure below), with the clock stage of
commit c7179f9 plus the re-stitch, on four threads, 640 s. It was not routed.

====================================== ============= =============
Figure                                 pass-3        restitch-1
====================================== ============= =============
hops between leaves, of 9,593          6,964         1,259
scan wire, QN to SI                    33,501 um     28,531 um
hold buffers of the clock stage        4,773         2,486
their share of cell area               3.24%         1.71%
setup at SS before repair              -97.4 ps      -132.9 ps
endpoints short of setup before repair 107           619
setup at SS after repair               +0.9 ps       +9.8 ps
hold at SS and FF after repair         +11.5, +9.5   +15.2, +9.1
core clock skew after leaf trim        51.1 ps       51.1 ps
====================================== ============= =============

Figures are on placement parasitics with the sign-off derates. The worst
setup before repair is a new long hop out of
``g_port_in[3].u_port_in.head_bank[2]``, where a chain leaves one leaf for a
distant one; the repair closes it.

What was not done: the routed stages, and the two consumers that read
``scan_chains.txt`` against the placed database (``make scan-sim`` and
``make check-floorplan``), which need a chain file of their own once the
clock stage rewrites it. The re-stitch is therefore not in the flow, and
the chain order of the signed-off database is the placement stitch.
