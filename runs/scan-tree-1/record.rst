scan-tree-1: rebuilding the scan_en distribution on signoff-9's placed database
===============================================================================

What ran: OpenROAD sessions on ``4_place.odb`` of signoff-9 (2ab5c23) with
the flow constraints at SS and wires estimated from placement; scripts kept
outside the tree, at ``/tmp`` of the session, and not committed. Each took
the 392 BUFx16f (126.0 um2) that the placer's slew repair had put on
``scan_en``, about 9,650 loads, and built the net again. The flow's bound
from ``scan_en`` to the enables (the capture budget of the flow
constraints) had 783.6 ps of slack before; the shortest path to an enable
was 49 ps.

========================================= ========= ========== =============== ==========
Variant                                   Buffers   Area (um2) Bound slack (ps) Worst slew
========================================= ========= ========== =============== ==========
every BUFx16f swapped to BUFx4f in place  392       46.0       -503.3          287 ps
rebuilt by repair_design, BUFx4f at most  400       46.5       -524.6          114 ps
repair_design, fanout at most 24 (*)      949       89.0       +1,502.1        113 ps
repair_design, fanout at most 48 (*)      710       75.0       +1,552.9        123 ps
repair_design, gain buffering 4           586       253.8      +1,597.0        257 ps
clustered tree, groups of 32, 16, 8       336       40.5       +1,665.1        220 ps
clustered tree, groups of 40, 12, 8       274       32.8       +1,703.8        251 ps
========================================= ========= ========== =============== ==========

(*) with every other net of more loads than the bound held untouched.

The clustered tree, groups of 40, 12 and 8 under a BUFx4f each and
``repair_design`` at its top, went into the placement stage (f0bb9eb): the
same steps as the stage, with legalization, gave 32.8 um2 and a bound
slack of +1,738.5 ps. Its shortest path to an enable read 357 ps.
