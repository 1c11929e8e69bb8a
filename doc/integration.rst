Integration notes
=================

These notes are for the DPU top owner who places four ``fre`` blocks, one per
core cluster, between their neighbours in the cluster row. The ports and the
protocols are given in the Cicely-FRE interface document.

Unless a figure says otherwise, it comes from the database of run
``signoff-11``, built by one ``make signoff`` from an empty build folder
at one commit, with the mended verdict crossbar and the placement stage's
clustered ``scan_en`` tree (run record ``signoff-11``; its figures equal
those of ``signoff-10``, the same flow built in two passes). The tables of
clock arrivals and
model arcs are written by ``make views`` into ``reports/views_tables.rst`` of
the build folder, so they can be pasted in again from the final run.

Hand-off views
--------------

``make views`` writes every view into ``$(BUILD_DIR)/views`` from the routed
database, reads each one back with the tool that will use it, and prints a
report (``reports/views.rpt``) whose last line is ``views: PASS`` or
``views: FAIL``. ``make views-ir`` adds the drop maps after ``make ir-final``.
No view is committed.

======================== ================================================ ============================
File                     Contents                                         Read back by
======================== ================================================ ============================
``fre.gds``              layout, SRAMs as outlines                        KLayout
``fre.lef``              abstract with pins, M9 supply pins and           OpenROAD, with the tech LEF
                         obstructions
``fre.v``                netlist without fillers and taps                 OpenROAD, linked at SS/TT/FF
``fre.spef``             parasitics of the routed nets                    OpenROAD, at SS/TT/FF
``fre_<mode>.sdc``       constraints of one mode (func, mbist, shift,     OpenSTA, one mode each
                         capture) with the port budgets
``fre_<corner>.lib``     timing model at SS, TT or FF                     OpenSTA, and against the
                                                                          block's own timing
``fre_scan_chains.txt``  the sixteen chains with their flops in order     chain parser
``fre_scan_groups.txt``  taps, flop counts and arrivals of the groups     group parser
``ir/``                  drop report, four maps and the bump list         ``make views-ir``
======================== ================================================ ============================

The kit has no layout for ``fakeram_256x128``. The GDS therefore holds each
of the eight instances as the cell ``fakeram_256x128`` with its outline
(16.72 by 84 um on layer 235/0) and nothing else, and the top must merge the
macro's real layout into that cell by name before its own DRC and LVS.

The flow has one set of extraction rules, so one SPEF serves every corner.
The corner enters through the Liberty files alone.

Each mode's SDC is the project's constraint file with every budget resolved.
The port budgets count from the clock at a reference register near the mean
arrival (``-reference_pin``), so they hold for this layout only and are
written again by every run.

Placement and pins
------------------

The block is a rectangle 1.4 times as wide as it is tall (227.556 by
162.540 um in ``route-2``, 231.768 by 165.510 um from the next pass on), with
commands and their credits on the west edge, verdicts on the east edge, the
register ring on the north edge and the scan ports, ``core_clk`` and
``core_rst_n`` on the south edge. West and east pins are on M4, north and
south pins on M5. Signals use M1 to M7 only. M8 and M9 inside the outline
carry the block's power grid, and the abstract blocks M1 to M9 over the
whole outline.

The read-back loads the abstract into a session with only the technology LEF,
as the top does, and checks that the outline is the routed die, that every
signal pin touches its edge on its layer and matches the routed database,
that VDD and VSS are pins on M9, and that M1 to M7 are blocked everywhere.

Timing models
-------------

Each model is written in a session with its own corner alone, from
constraints whose clock ports have a 20 ps slew and no driving cell, a
``BUFx4`` drive on the other inputs and 4 fF on every output. The models are
nominal: the block's 5% OCV derates are not in them. At SS on ``route-2``, in
a model session with the derates left in place, they moved the block's own setup and hold constraints at ``cmd0_valid`` by
about 29 ps each (-206 against -235 ps, 324 against 295 ps) and its clock to
output by 5%. The top must therefore apply its OCV to the model's arcs, and a
derate on cell delays covers only the clock to output, so the top must keep
about 30 ps of margin on the block's setup and hold constraints at SS.

``make views`` holds each model against the block's own timing in the session
that wrote it, at 18 sample ports (command, verdict and ring inputs and
outputs). The block's setup constraint at an input is the period less the
setup uncertainty, the latest arrival and the worst setup slack from the
port. Its hold constraint is the earliest arrival less the hold slack and
the hold uncertainty. Each is held against the worse of the model's rise and
fall values. An output's latest arrival is held against the model's table at
4 fF. Both sides are nominal, and the tolerance is 2 ps. In ``signoff-11`` the
worst difference over the 108 arcs was 0.01 ps (the table rounds to 0.1 ps),
for example:

====== ================ ======================= ========== ==========
Corner Port             Arc                     Block (ps) Model (ps)
====== ================ ======================= ========== ==========
ss     ``cmd0_valid``   setup                   -244.6     -244.6
ss     ``cmd0_valid``   hold                    301.9      301.9
ss     ``vrd0_valid``   clock to output, rise   634.8      634.8
ff     ``vrd0_valid``   clock to output, rise   361.6      361.6
====== ================ ======================= ========== ==========

Clock insertion
---------------

The insertion delay of each clock port is the late rising arrival at the
flops' clock pins, with nominal delays and a 20 ps slew at the port, in ps,
from ``make views`` in ``signoff-11``. The table counts the flops. The tree
clocks each SRAM's clock pin about 45 ps ahead of its bank's pipeline flops
at SS by design (on the mean), which gives the SRAM inputs hold and the read
data time. Measured by ``make check-clocks`` in ``signoff-11``, the SRAM
clock pins see ``core_clk`` at 398 to 425 ps and the flops at 410 to 486 ps,
so its spread over every sink is 87.3 ps at SS, over the 80 ps that the
requirements allow; the flops alone spread 75.6 ps. The shift groups spread
37.4, 56.8, 72.8 and 37.1 ps at SS.

======== ======= ===== ====== ======= ====== ====== ======= ====== ====== ======= ======
Clock    Mode    Group SS min SS mean SS max TT min TT mean TT max FF min FF mean FF max
======== ======= ===== ====== ======= ====== ====== ======= ====== ====== ======= ======
core_clk func    0        428     444    465    320     333    350    258     270    285
core_clk func    1        423     453    480    319     338    360    258     273    290
core_clk func    2        404     452    477    307     338    355    251     273    287
core_clk func    3        425     443    462    320     334    347    260     271    282
ring_clk func    ring     242     248    282    194     199    226    164     168    191
scan_clk shift   0        335     351    372    250     263    280    202     213    228
scan_clk shift   1       1359    1389   1415    923     942    964    683     698    715
scan_clk shift   2       2363    2411   2436   1583    1615   1632   1158    1181   1194
scan_clk shift   3       3323    3341   3360   2206    2219   2233   1598    1609   1620
scan_clk shift   ring    1348    1354   1389    902     907    934    657     661    684
scan_clk capture 0        335     351    372    250     263    280    202     213    228
scan_clk capture 1        372     402    429    278     297    319    223     237    255
scan_clk capture 2        388     435    460    292     323    340    237     260    273
scan_clk capture 3        365     382    402    273     286    300    219     231    242
scan_clk capture ring     362     368    402    257     261    288    196     201    223
======== ======= ===== ====== ======= ====== ====== ======= ====== ====== ======= ======

The spread of ``core_clk`` over the flops of all four groups is 76 ps at SS
in this table.
``scripts/check_clocks.tcl`` measures the same trees with the ``BUFx4``
driver of the mode constraints on the clock port, which adds about 10 ps to
every SS arrival.

Scan groups and chains
----------------------

Group ``g`` is clocked in shift by tap ``g`` of ``u_clocking.u_scan_delay``
(``scan_clk`` itself for group 0), through ``u_clocking.g_shift[g]`` and the
group mux ``u_clocking.g_group[g]``. The ring flops shift with group 1
through a short delay line of their own. The offsets of the mean arrivals
from one group to the next, from the same run, are:

====== ====================== ====================== ======================
Corner Group 0 to 1 (ps)      Group 1 to 2 (ps)      Group 2 to 3 (ps)
====== ====================== ====================== ======================
SS     1038                   1022                   930
TT     679                    672                    605
FF     485                    483                    428
====== ====================== ====================== ======================

The delay line is made of kit cells, so its taps are 1.0 ns apart at SS
only and shrink to about 0.45 ns at FF. The shift window below holds at
every corner, because a faster line brings every tap low earlier. The group
file repeats these figures with each group's tap, flop count and chains, and
the check of the views holds the SS offsets to 1000 +- 100 ps.

Sixteen chains run from ``scan_in[c]`` to ``scan_out[c]``, four in each shift
group, and the chain file lists every flop in order. The check of the views
requires sixteen chains whose ports exist in the netlist, whose lengths add up
to the 9,633 scan flops of ``signoff-11``, and whose every flop sits in the clock
tree of its chain's group. The chains pass through ``SDFH`` flops, which have
only an inverted output, so a bit is inverted once for every flop that it
passes. The tester computes the polarity of each position from the chain
length. ``scan_out`` is held low while ``test_mode`` is 0.

Tester rules
------------

================ ========================================= ==========================================
Signal           Rule                                      Reason
================ ========================================= ==========================================
``test_mode``    changes only with ``core_clk``,           it selects the clock of every register
                 ``ring_clk`` and ``scan_clk`` stopped low
``scan_en``      changes 5.5 to 7 ns after a rising edge   it also switches the group clocks, which
                 of ``scan_clk``                           must all be low, and the scan-enable tree
                                                           needs time before the next edge
``scan_clk``     skips two pulses at each ``scan_en``      the next edge then comes 12 ns after the
                 change                                    last, so a change at 7 ns has 5 ns to
                                                           settle
``scan_clk``     runs at 250 MHz at most                   the groups are staggered by 1.0 ns at SS
                                                           within its period
``core_rst_n``,  driven like any other input in shift      the synchronized resets are held inactive
``ring_rst_n``   and capture                               in test mode, and both pins are timed as
                                                           data inputs with the 1.6 ns input budget
                                                           of the test modes
================ ========================================= ==========================================

Power and bumps
---------------

The grid and its drop analysis assume one bump array over the block on a
50 um pitch with VDD and VSS alternating (a checkerboard), so that the bumps
of one rail are about 71 um apart, each bump a pad about 16 um wide on M9.
The top connects to the block's VDD and VSS pins on M9 under those pads. The
analysis takes the array at its worst alignment to the block, found by the
power grid stage, so the figures hold for any offset of a 50 um checkerboard.
For ``signoff-11`` that worst case put the array at 40, 40 um from the block's
origin, with six pads per rail (``signoff/fre.bumps.toml``, copied into
``ir/`` of the views). A sparser array, or one that puts a single rail's
bumps over the macro row, needs a new drop analysis.

The block's share of the static drop is 3% per rail (21 mV), and the top's
own drop (package and top grid) adds to it. In ``signoff-11`` the block used:

=================================== ========== ==========
Case                                VDD        VSS
=================================== ========== ==========
sign-off's workload, 98.56 mW       2.08%      2.11%
1.25 times the functional peak      2.05%      1.98%
shift, every flop toggling          0.61%      0.57%
=================================== ========== ==========

The first row is sign-off's ``ir``, the others the project's own check
(``make ir-final``), which takes the powers from the measured activity of
the workload run and of the full-toggle shift pattern, each case against
the solver's zero-load solve in the same session. At 100 mW the own check
reads 1.93% and 1.94%, 0.15 and 0.17 points under sign-off's figures at
98.56 mW; the
top should budget with the larger of the two.
The maps of both modes and both rails go into ``ir/`` of the views.

Link resets
-----------

Both ends of every command and verdict link must reset with ``core_rst_n``.
After a core reset a core holds no command credits. The release reaches the
registers up to four core cycles after the pin rises, the records are then
cleared one row a cycle (256 rows and two cycles to flush), and each command
link then returns four credit pulses on four consecutive cycles, about 260
cycles after the reset ends. The core must be ready for four verdicts on each
verdict link. Commands in flight at a core reset are dropped without a
verdict, so the core must forget them too.

``core_rst_n`` must be held low for at least 32 core cycles and
``ring_rst_n`` for at least 4 ring cycles, so that the other domain also sees
each reset.

Register ring and BIST
----------------------

The ring master addresses an engine by hop count, so the four engines need no
strap pins. A request for the first engine after the master carries hop 0,
for the next hop 1, and so on. Each node serves one access at a time and
answers busy (status 1) to a second one. The master keeps at most one
request outstanding for each node and retries a busy request only after its
busy response has come back: a response leaves only in an empty slot, so
requests reaching a busy node in every cycle would hold its response back
without end. From the ring edge that takes a request to the ring edge that
sends its response, an access takes at most eight ring cycles plus one core
cycle, when a slot is free then.

A packet is 48 bits: hop in bits 3:0, tag in 7:4, response in 8, write in 9,
status in 11:10, address in 15:12 and data in 47:16. The sequence below starts
a BIST run on the first engine and reads its result, with each packet in hex.

==== ================================= ================ ================ ==========================
Step Access                            Request          Response         Meaning
==== ================================= ================ ================ ==========================
1    read ``ID`` (address 0), tag 1    ``000000000010`` ``465245310110`` data 0x46524531, done
2    write ``CONTROL`` (address 1) = 1 ``000000011220`` ``000000001320`` run started
3    read ``STATUS`` (address 2)       ``000000002030`` ``000000022130`` 0x2, BIST running
4    read ``STATUS`` again             ``000000002040`` ``000000032140`` 0x3, running and clearing
5    read ``STATUS`` again             ``000000002050`` ``0000000c2150`` 0xC, finished and passed
6    read ``FAIL`` (address 3)         ``000000003060`` ``000000003160`` bit 31 clear, no failure
7    read ``SIGN0`` (address 8)        ``000000008070`` ``2cbe752c8170`` signature of macro 0
==== ================================= ================ ================ ==========================

A good run takes about 10,500 core cycles (about 10.5 us at 1 GHz), so the
master can poll ``STATUS`` every few microseconds. Bits 15:8 of ``STATUS``
flag the macros that failed, and ``FAIL`` then gives the bank and row of the
first failing read. For a good macro every read folds to zero, because each
background repeats one nibble, so ``SIGN0`` to ``SIGN7`` all read 0x2CBE752C,
the signature register stepped 5,120 times from 0xFFFFFFFF. While the core
is in reset every request is answered with status 2 and its write is
dropped.

Open points
-----------

The capture constraints bound ``scan_en`` at ``u_select_inv/A`` of each
shift mux. Reading them, the timer warns that these pins are no valid
endpoints (STA-1551), and still times the bound there as internal path
endpoints: sign-off reports them with 4,075.4 to 4,075.6 ps of slack in capture at SS (``signoff-11``). The selects themselves, the AO22's A2 and B2,
sit behind the constants that keep the muxes on ``scan_clk``, so ``make
check-clocks`` measures the latest ``scan_en`` arrival at each B2 and at
each inverter input with the tap inputs held low instead (2,523.1 to 2,523.3 ps against the 6,600 ps of the bound in ``signoff-11``).
The shift and capture constraints hold the clock gates' SE pins at 0 on
the pins (all 121 in shift, the eight BIST bank gates in capture), and
the timer warns that each such pin's value differs from the one propagated
from the port (STA-1521); that is their purpose, so that the flops behind
the gates are timed. The report of ``make views`` lists the warnings
without failing.
