route-4: pass-3 rebuilt from an empty build folder, with the new ECO stage
===========================================================================

The machine of route-3 was replaced, so ``make finish THREADS=8`` rebuilt
every stage from the committed files into an empty build folder (RTL
49523be, front end and route stage as in route-3, ECO stage of commit
0159289). Synthesis, placement, the clock stage and the route stage gave
exactly route-3's figures, so the runs repeat at a fixed thread count.

Route stage
-----------

================================== ==========
Step                               Time
================================== ==========
global route                       90 s
timing at global route             26 s
repair at global route             2,533 s
detailed route                     4,273 s
extraction and timing              70 s
total                              7,010 s
================================== ==========

At global route, before repair: setup -39.0 ps at SS, hold +5.3 ps at SS
and -3.2 ps at FF. The repair added 6,237 cells (6,228 hold buffers) and
left +16.6 ps setup and +17.2 ps hold at FF. Detailed route: 0 violations,
peak 29.6 GB. Extracted, derated: setup +6.9 ps at SS (``g_bank[1].u_pipe``
forward flag into the write data), hold +28.0 ps at SS and +8.7 ps at FF.

ECO passes
----------

The ECO repairs under three constraint sets in turn, each in a session of
its own on the routed wires and their SPEF.

========= ======================================================= ==========
Pass      Found and done                                          Cells
========= ======================================================= ==========
func      net ``_35233_`` over 90% of its slew limit, a BUFx4 at   42
          its driver; core clock skew 83.1 ps at SS, 64.7 ps
          without the 50 flops behind 6 leaf-slew buffers, which
          are retapped up their branch; hold under 8 ps
capture   hold at SS -33.3 ps, TNS -497.4 ps (the ports against    68
          ``scan_clk``), FF -3.3 ps
shift     18 SI pins under 8 ps, three delay cells each            54
========= ======================================================= ==========

The first shift pass ran ``repair_timing -hold`` under the shift
constraints and met hold misses down to -861.8 ps at FF (TNS -272.6 ns).
They are not real: every ICG has its SE pin on ``test_mode`` or
``scan_en``, which shift holds at 1, and the timer then times the
registers behind the gates against the wrong clock edge (clock
reconvergence pessimism of -1,920 ps on one such path). Sign-off times
those registers itself and found 2 endpoints 4.0 ps short in shift on the
same routes (``signoff-2``). The pass put 1,130 cells on ENA, SRAM and D
pins before it was stopped, and was run again from the routed database.
Holding the clock mux selects and the flops' SE pins in place of the two
ports, as the clock check does, left the false misses in place (-810.2 ps,
TNS -524.0 ns), so the shift pass now mends SI pins only. That it put
three delay cells on each of its 18 endpoints suggests that these are
false misses too; the endpoints were not listed, and this is not resolved.

ECO detailed route
------------------

The incremental route runs in fresh sessions (``scripts/eco_route.sh``).
Its first attempt ran 40 minutes, with 1,492 violations after the first
iteration and 1,060 after the second, and stopped on::

   [ERROR DRT-1231] Pin g_bank\[1\].u_queue.entry_cmd\[293\]$_DFF_P_/D does not have access point

The second attempt, with that net's wires removed too, routed clean: 281
nets without wires, 0 violations left, 3,042 s of detailed route. Extracted
again, with the sign-off derates:

======================= =========== ===========
Figure                  before ECO  after ECO
======================= =========== ===========
setup at SS             +6.9 ps     +6.6 ps
hold at SS              +28.0 ps    +31.2 ps
setup at FF             +295.0 ps   +295.1 ps
hold at FF              +8.7 ps     +8.3 ps
slew violators          9           0
======================= =========== ===========

These are the flow constraints' figures. Finish then wrote the final
database and GDS (42 s). ``signoff-3`` had by then signed off the routes
without the ECO in a separate checkout, and ``signoff-4`` signs off this
one.

Pictures
--------

``final_signal.png`` is the routed block without the supply nets: the SRAM
row with the M4 and M5 wiring of the channels between the macro pairs, the
cell bands north and south of the row, and the pins on all four edges.
``final_clock.png`` shows the clock nets alone. Both are of the final
database after the ECO, which ``signoff-4`` signed off.
