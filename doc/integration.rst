Integration notes
=================

These notes are for the DPU top owner who places four ``fre`` blocks, one per
core cluster, between their neighbours in the cluster row. The ports and the
protocols are given in the Cicely-FRE interface document.

Placement and pins
------------------

The block is a rectangle 1.4 times as wide as it is tall, with commands and
their credits on the west edge, verdicts on the east edge, the register ring
on the north edge and the scan ports, ``core_clk`` and ``core_rst_n`` on the
south edge. Signals use M1 to M7 only. M8 and M9 inside the outline carry the
block's power grid.

Power and bumps
---------------

The grid and its drop analysis assume one bump array over the block on a
50 um pitch with VDD and VSS alternating (a checkerboard), so that the bumps
of one rail are about 71 um apart, each bump a pad about 16 um wide on M9.
The analysis takes that array at its worst alignment to the block. A sparser
array, or one that puts a single rail's bumps over the macro row, needs a new
drop analysis. The block's share of the static drop is 3% per rail, and the
top owner adds the package and top-level drop to it.

Link resets
-----------

Both ends of every command and verdict link must reset with ``core_rst_n``.
After a core reset a core holds no command credits. It receives four credit
pulses on each command link once the records have been cleared, about 260
cycles after the reset ends, and it must be ready for four verdicts on each
verdict link. Commands in flight at a core reset are dropped without a
verdict, so the core must forget them too.

Register ring
-------------

The ring master addresses an engine by hop count, so the four engines need no
strap pins. Each node serves one access at a time and answers busy to a
second one, so the master must retry on a busy status. ``ring_rst_n`` must be
held for at least 4 ring cycles and ``core_rst_n`` for at least 32 core
cycles.

Tester rules
------------

============================ ==================================================
Rule                         Reason
============================ ==================================================
``test_mode`` changes only   it selects the clock of every register
with ``core_clk``,
``ring_clk`` and
``scan_clk`` stopped low
``scan_en`` changes 5.5 to   it also switches the group clocks, which must all
7 ns after a rising edge of  be low, and the scan-enable tree needs time before
``scan_clk``                 the next edge
two ``scan_clk`` pulses are  the next edge then comes 12 ns after the last, so
skipped at each ``scan_en``  a change at 7 ns has 5 ns to settle
change
``scan_clk`` at most 250 MHz the groups are staggered by 1.0 ns within its period
============================ ==================================================

Sixteen chains run from ``scan_in[c]`` to ``scan_out[c]``, four in each shift
group, and the chain file of the hand-off lists every flop in order. The
chains pass through ``SDFH`` flops, which have only an inverted output, so a
bit is inverted once for every flop that it passes. The chain file gives the
length of each chain, from which the tester computes the polarity of each
position. ``scan_out`` is held low while ``test_mode`` is 0.
