verdict-hold-1: the verdict crossbar mend on the bench
=======================================================

The crossbar of commit 73b83c8 against that of a2682e2 (release 1.1's RTL,
last changed at 49523be), with the bench of 74556f4. Verilator 5.046,
``scripts/bench_depth.sh DEPTH [PLUSARGS]``, which builds the bench with the top's ``QUEUE_DEPTH`` default
changed in a copy of ``rtl/fre.sv`` (the bench may not override parameters),
with ``+period_ns=1.0`` as sign-off adds it.

The new test ``verdict_hold`` (run alone with ``+test=verdict_hold
+seed=4``; the bench's backpressure run starts with it) sends, on one link
whose core returns no verdict credit, four commands to four other banks and
then one to the bank under test, whose verdict waits for a credit; then
another link sends a command for another context of that bank and one for
another bank. Both verdicts must come in the uncontended 9 cycles. The other
link then sends a command for the waiting context, whose verdict must wait
behind the held one. The first case is the defect report's (link 3 waits
with context 1980 in bank 4, link 0 sends contexts 1308 and 1477), then one
in each bank with random links and contexts. Then ``verdict_order_case``
parks one to five verdicts in a bank, from a link that keeps its verdict
credits withheld and one that returns them, with the context under test at
every place in that order and every mix of the two links, in every bank
(1,032 cases); the other link's commands must come in 9 cycles, and its
command for the waiting context must wait behind the held verdict. The
backpressure run now takes 153,328 core cycles (0.89 s).

Sign-off's mutants check (``signoff run --only
lock,design,bench,coverage,mutants``) left alive, with the bench of
73b83c8, a mutant that holds the same-context blocking of bank 5 at 0
(survivor 20), and with that of dc32ccc, which added the waiting context
from the other link, one that holds it at 0 for one pair of entries (entry
5 behind entry 0 in bank 5). Built by hand, the first fails on the bench
of dc32ccc (``context 693 answered on link 1 ahead of its verdict waiting
on link 0``) and the second on that of 74556f4 (``context 1757 answered on
link 1 ahead of its verdict waiting on link 2 (5 waiting in bank 5, place
0, mix 0)``).

==================== ============ ======================================================
Crossbar             Depth        ``+test=verdict_hold +seed=4``
==================== ============ ======================================================
a2682e2 (FIFO heads) 4, 6 and 8   FAIL: no verdict for context 1308 on link 0 while link
                                  3 withheld its verdict credits with context 1980 waiting
                                  (and two of the random cases alike)
73b83c8              4, 6 and 8   PASS
==================== ============ ======================================================

Every bench run of ``design.json`` with the mended crossbar:

===== ============================================================== =========================
Depth Runs                                                           Throughput (workload run)
===== ============================================================== =========================
6     12 of 12 pass                                                  3,115 per 1,000 cycles
4     11 of 12 pass; the workload run fails its 3,000 check          2,915 per 1,000 cycles
8     12 of 12 pass                                                  3,183 per 1,000 cycles
===== ============================================================== =========================

The depth-4 workload run fails the same way on a2682e2's crossbar (2,915,
the same figure): the 3.0 commands a cycle are the requirement at depth 6,
and the specification's dispatch table gives 2.92 at depth 4. The workload
figures at depth 6 equal release 1.1's (3,115), since its cores return every
verdict credit at once and no verdict waits.

Synthesis (``make synth``, flow/synth.tcl): the crossbar grows from
1,044.0 to 1,250.7 um2, the block from 18,067.6 to 18,273.8 um2 with the
macros (about 7,060 to 7,266 um2 of standard cells): six row comparators a
bank, the age and same-context relations of the six entries, and the
selection of the oldest ready entry, less the FIFO pointers and the three
bank bits that an entry no longer stores.
