Cicely-FRE specification
========================

Cicely-FRE merges byte-range fragments into per-context reassembly records for
one core cluster of the DPU. Four cores send insert-fragment commands on four
credit links at the west edge. Each command is a read-modify-write of one
128-bit record in one of eight single-port SRAM banks, and every command is
answered with a verdict on one of four verdict links at the east edge. The
block is one flat level, ``fre``, in ASAP7 at 1.0 GHz at the SS corner
(0.63 V, 100 C), with full scan on four staggered shift-clock groups.

What is seen at the ports and registers (word layouts, the record update
rules, credits, ordering, resets, the ring and BIST) is given in the
Cicely-FRE interface document. This document explains how the block is built
and why its sizes and margins are what they are.

Units
-----

=================== ====================== ====== ==================================================
Unit                Module                 Copies Job
=================== ====================== ====== ==================================================
Port registers      ``fre_port_in``        4      input register, four-entry command buffer, credit return
Command crossbar    ``fre_cmd_xbar``       1      per-bank round-robin arbiters, queue-slot credits, eight lane registers
Conflict queue      ``fre_conflict_queue`` 8      ``QUEUE_DEPTH`` entries, same-context order, issue select
Bank pipeline       ``fre_bank_pipe``      8      issue, update with forwarding, write back, verdict, east credits
Record update       ``fre_record_update``  8      combinational merge of one command into one record
Verdict crossbar    ``fre_vrd_xbar``       1      six-entry verdict buffer per bank, oldest entry whose link holds a credit and whose context has no older entry, per-link arbiters
Verdict ports       ``fre_port_out``       4      output register, verdict credit counter
Ring node           ``fre_ring_node``      1      ring stage, hop count, busy answers
Registers           ``fre_regs``           1      register file and the ring-to-core handshake
BIST controller     ``fre_bist_ctrl``      1      March C- sequencer, drain and record clearing
BIST bank           ``fre_bist_bank``      8      background expansion, compare, signature
Clocking            ``fre_clocking``       1      group clock muxes, shift delay line, reset synchronizers
=================== ====================== ====== ==================================================

The SRAM, clock gates, clock muxes, the delay line and the synchronizers sit
behind the wrappers ``fre_sram``, ``fre_clock_gate``, ``fre_clock_mux``,
``fre_delay_line``, ``fre_sync`` and ``fre_reset_sync``, so that the flow
finds them by module and the RTL names no technology cell outside them.

``QUEUE_DEPTH`` is the sizing parameter (4 to 8). It sets the bank queues,
which are the largest share of the flops after the record registers.

Pipeline
--------

A command that meets no contention takes the same stages in every bank.

===== ====== ============ =====================================================
Cycle Stage  Where        Work
===== ====== ============ =====================================================
t     (core) west pins    the core drives ``cmdN_valid`` and ``cmdN_data``
t+1   IN     west edge    input register, written into the command buffer
t+2   ARB    west band    buffer head or second entry, bank decode, per-bank
                          round robin against queue-slot credits, lane register
t+3   LANE   west to bank the lane crosses up to about 210 um and is written into
                          the bank's queue
t+4   ISSUE  bank         oldest issuable entry selected, SRAM read started, or a
                          forward scheduled
t+5   UPDATE bank         read data or forwarded record merged, result registered
t+6   WRITE  bank         new record written back, verdict enters the east lane
t+7   VLANE  bank to east the verdict crosses into its bank's east buffer
t+8   VARB   east band    per-link round robin among bank buffers, output register
t+9   (core) east pins    ``vrdN_valid`` and ``vrdN_data``
===== ====== ============ =====================================================

The latency is nine cycles for every bank, three under the limit of twelve,
so closure can add a register on a lane if it needs one. No arbiter makes a
round trip across the die in one cycle: the west arbiters count queue slots
locally and the east buffers return their credits through a register.

Credit loops
~~~~~~~~~~~~

Each loop is sized so that it never limits a stream of one command a cycle.

================== ==================================================== ======= =======
Loop               Path                                                 Cycles  Credits
================== ==================================================== ======= =======
command link       buffer pop, credit register, core, IN, buffer write   4       4
queue slot         dispatch, lane, queue write, issue, return register   4       ``QUEUE_DEPTH``
east buffer        issue, update, write, lane, buffer, pop, register     6       6
verdict link       output register, core, credit input register          3       4
================== ==================================================== ======= =======

The east loop is the one that shapes the design. A bank needs an east credit
to issue, and six cycles pass before that credit comes back, so a forwarding
stream of one update a cycle needs six entries per bank. With four, such a
stream ran at two thirds of an update a cycle.

Bank pipeline and forwarding
----------------------------

A bank reads and then writes its single SRAM port, so it completes an update
every two cycles. When the command chosen in ISSUE has the context of the
command in UPDATE, it takes that command's new record from the UPDATE result
register in the next cycle instead of reading the SRAM, and the bank then
completes one update a cycle. There is no forward from WRITE. A command whose
context is still in WRITE waits and reads after the write has landed, and the
queue never issues a read for a context with a write still in the pipeline.
The SRAM port is busy in every cycle in which WRITE holds a command, so only
forwards issue then.

A forwarding stream could starve another command in the same bank. Take a
queue holding X0, X1, D, X2, X3 and X4, all X for one context. X0 reads, X1
forwards, and from then on WRITE always holds an X, so D never finds the port
free while the links keep sending X. The queue bounds this: once the oldest entry is
blocked only by the port, at most two younger entries may forward past it.
Then forwarding stops, the port frees two cycles later, and the oldest entry
reads.

Throughput
----------

The bank side offers 4.0 updates a cycle (eight banks at one every two
cycles), so the sustained rate over uniform contexts is set by head-of-line
blocking at the four command buffers and by the credit loops. The cycle model
in ``model/`` measures it against ``QUEUE_DEPTH`` and the dispatch policy
(commands a cycle, three seeds of 40,000 cycles each):

============================ ======= ======= ======= ======= =======
Dispatch                     depth 4 depth 5 depth 6 depth 7 depth 8
============================ ======= ======= ======= ======= =======
head only                    2.804   2.945   3.039   3.101   3.140
head or second entry         2.920   3.024   3.095   3.139   3.166
============================ ======= ======= ======= ======= =======

Head-only dispatch meets 3.0 at depth 6 by about 1%, and the bench's
workload window fell below 3,000 on 3 of 100 seeds. A port therefore may
dispatch its second buffered command when its head's bank queue is full and
the second command's bank has room. The second command always goes to a
different bank from the head, so a context never sees its commands reordered.
This costs about 1,800 cells at the west and gives about 3% of margin.

Memory BIST and record clearing
-------------------------------

March C- has ten operations a row, so one background takes 2,560 cycles on
256 rows and the four backgrounds take 10,240. The controller runs all eight
macros in parallel and sends only the operation, the row and the background
step across the die. Each BIST bank expands the background next to its macro,
compares the read word in the following cycle and folds it into its
signature. The backgrounds come from a four-bit Johnson counter (a twisted
ring counter, as in the reference on twisted-ring counters for test-set
embedding), and the complements that March C- writes cover the other four
states of that counter.

The last March C- writes leave the complement pattern of background 3 in
every row, and a macro powers up with any contents. The sequencer therefore
clears every record after each core reset and after each BIST run. Clearing
writes one row a cycle in all macros at once, about 260 cycles. The command
links get their credits only after the clearing that follows a reset, so the
first command always finds an empty record.

Clocks and modes
----------------

============ ================== ============ ==========================
Clock        Source             Period       Used in
============ ================== ============ ==========================
``core_clk`` pin, south centre  1.0 ns       func, mbist
``ring_clk`` pin, north         10 ns        func, mbist (asynchronous)
``scan_clk`` pin, south         4.0 ns       shift, capture
============ ================== ============ ==========================

============ ============= =========== ===========================================
Mode         ``test_mode`` ``scan_en`` Clocks at the flops
============ ============= =========== ===========================================
func         0             0           core_clk and ring_clk
mbist        0             0           core_clk and ring_clk, BIST owns the SRAMs
shift        1             1           group g gets scan_clk delayed by g x 1.0 ns
capture      1             0           every group gets scan_clk, aligned
============ ============= =========== ===========================================

The flops are split into four groups of equal count, as four strips from west
to east. Each group has a clock mux for its core flops, and group 1, which
holds the ring node, has a second mux for the ring flops. A mux passes the
functional clock while ``test_mode`` is 0. In test mode it passes
``scan_clk`` in capture and its tap of ``fre_delay_line`` in shift. The delay
line sits ahead of the muxes, so the group trees, which are balanced to each
other on the core clock, do not change the offsets. The ring tree is about
0.2 ns shorter than a group tree, so the ring mux's test input has a short
delay of its own, one HB4 cell between two inverters (about 0.15 ns at SS).
It was trimmed from two HB4 cells after the first routed trial, which clocked
the ring flops 90 ps after group 1, and now puts them within about 30 ps of
group 1.

Staggering the groups by a quarter of the shift period spreads the shift
current of the 10,000 or so flops over four instants. Every chain stays
inside its group, so no chain crosses a group and no lockup latch is needed.

``scan_en`` also switches the muxes between the taps and ``scan_clk``, so it
may change only while every tap is low. With the last rising edge at 0 ns,
tap g is high from g to g + 2 ns, so every tap is low from 5 ns until the next
rising edge. The tester changes ``scan_en`` between 5.5 and 7 ns and skips two
``scan_clk`` pulses at each change, so the next rising edge is at 12 ns. A
change at 7 ns then has 5 ns, less clock latency, to reach every scan-enable
pin before the capture edge. With one skipped pulse it would have only about
1 ns, which is less than a scan-enable tree can be trusted to meet. A
``set_max_delay`` from ``scan_en`` to the mux selects keeps the switch inside
the window.

Resets
------

No ASAP7 scan flop has an asynchronous reset, so each reset pin passes
through a two-flop synchronizer in its own domain and resets that domain
synchronously. The core synchronizer drives one register per group, so every
group leaves reset in the same cycle. In test mode the synchronized resets
are held inactive.

The ring and core domains meet only in ``fre_regs``, through a four-phase
level handshake. Each reset is also synchronized into the other domain. The
minimum lengths follow from that crossing. A core reset must be seen by the
ring side, whose synchronizer needs up to three ring edges (30 ns), so it is
held for 32 core cycles. A ring reset must outlast the node's stage, the
ring-side handshake registers and two core edges, so four ring cycles (40 ns)
are enough.

Floorplan
---------

The die is a rectangle 1.4 times as wide as it is tall, and its size was
fixed once at RTL freeze from the area that the first full pass measured on
its routed block (run signoff-1):

=============================================== ==============
Part                                            Area (um2)
=============================================== ==============
standard cells, with clock trees and repair     8,474.0
taps                                            165.6
macros (eight of 16.72 by 84 um)                11,235.8
total                                           19,875.4
=============================================== ==============

At 53% the core needs 37,501 um2. The core sits 1.08 um (four rows) inside
the die on every side, and its edges fall on whole rows (0.27 um) and sites
(0.054 um). The nearest grid point at an aspect of 1.4 gives:

=============================================== ==================================
Figure                                          Value
=============================================== ==================================
core                                            229.608 x 163.350 um (4,252 sites, 605 rows)
die                                             231.768 x 165.510 um, 38,359.9 um2
aspect, wide to tall                            1.4003
utilization of the routed block at freeze area  53.0%
=============================================== ==================================

The floorplan uses these numbers as they stand and does not derive the
outline from the netlist, so repairs change the utilization and not the
outline. The placed block, before the clock trees and hold buffers
(686 um2 in the first full pass, 1.8 points), reads about 51.2%. The project's
checks hold the routed block to 53% within one point and the placed block to
51.2% within one point.

The eight macros stand upright in one row across the middle, in bank order
from west to east. All their pins lie on the left edge on M4, so pairs face
each other: bank 0 is mirrored with its pins to the east, bank 1 unmirrored
with its pins to the west, and so on. Each pair shares a channel of about
16 um that holds only the SRAM-facing logic of its two banks (address and
write-data drivers, the forward mux, the record update and the UPDATE
registers). The queues and the rest of each pipeline sit above and below the
row. The backs of neighbouring pairs abut. The row takes about 198 um of the
width, which leaves a west band for the command ports and arbiters and an east
band for the verdict buffers.

M4 and below are blocked over the macros and M5 and M7 run north to south, so
every lane that crosses the row does it on M6. At a 64 nm pitch, 84 um holds
about 1,300 M6 tracks, against about 460 command-lane wires (eight lanes of
58 bits) and 330 verdict-lane wires (eight of 42 bits), less the M6 power
straps.

Pins follow the data flow: commands and their credits on the west edge, link
0 at the north end, verdicts in the same order on the east edge, the ring on
the north edge, and the scan ports with ``core_clk`` and ``core_rst_n`` at the
south.

Power
-----

Signals route on M1 to M7. The grid uses the M1 and M2 rails, M5 and M6
straps, M7 straps and M8 and M9 straps that meet the bumps. Each macro's M4
supply pins are picked up by M5 straps over it.

The peak functional draw is all four links at full rate over every bank,
about 35 mW of logic and 48 mW of macros (6 mW each) at TT. At 1.25 times
that, about 104 mW or 150 mA flows into about 0.037 mm2. The macro row is
denser, about 4.3 W/mm2, because 60 mW of macros and the update logic share a
strip 84 um tall, so the grid is designed for the row.

The bumps form one array on a 50 um pitch with VDD and VSS alternating, as
a checkerboard. Bumps of one rail are then about 71 um apart, one per
5,000 um2, so the block sees about seven bumps per rail and about 20 mA per
bump at the functional peak. The grid and the drop analysis take that array
at its worst alignment to the block. The drop limit is 3% per rail (21 mV at
0.7 V), both at 1.25 times the functional peak and in shift with every chain
toggling. In shift each macro counts 0.3 mW.

Timing budget
-------------

The bank pipeline and lane registers are LVT scan flops (``SDFHx1`` at SS,
about 75 ps clock to QN and 26 ps setup). Other flops are RVT (about 100 ps
and 36 ps). SLVT is spent on the record update and the lanes first, within
25% of all cells. With 30 ps of setup uncertainty and 5% OCV, an LVT
flop-to-flop stage leaves about 830 ps for logic and wire.

UPDATE is the tightest stage, from the macro's clock to the UPDATE registers.

============================================================= ============
Part                                                          Budget at SS
============================================================= ============
SRAM clock to output (218 ps typical, 10% for a typical view) 240 ps
forward mux and pin wiring                                    60 ps
``fre_record_update``                                         540 ps
setup, uncertainty and OCV                                    100 ps
skew and wire growth                                          60 ps
total                                                         1,000 ps
============================================================= ============

Everything that depends only on the command (the empty-fragment test, the
last flag) is computed in ISSUE, so UPDATE starts from registered fields. The
SRAM inputs need 50 ps of hold. Clocking the macros a little ahead of the bank
flops removes most hold buffers there and gives the read path more time, and
the skew figures then state the macro pins apart from the 80 ps register
skew.

The lanes cross up to 210 um of buffered M6 in one cycle from an LVT register
to a queue entry or an east buffer, which leaves a wide margin.
