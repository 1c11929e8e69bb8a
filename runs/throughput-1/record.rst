throughput-1: throughput with verdict credits returned late
==========================================================

``scripts/throughput_late.sh LATE`` builds the bench with Verilator 5.046
(queue depth 6, the top's default) from a copy of the bench whose
``prompt_returns`` sets every core to return each verdict credit ``LATE``
cycles after its verdict; the bench's own prompt return is 1 cycle. It runs
``+test=workload`` (uniform contexts, every link sending whenever it holds a
command credit, 1,000 cycles to settle, then 4,000 measured) at seeds 1, 2
and 3 and prints the run's ``throughput_milli`` figure, in verdicts per
1,000 core cycles. ``XBAR=FILE`` builds it with another crossbar source:
here release 1.1's (FIFO heads, commit a2682e2), against the mended one
(the committed crossbar, last changed at 745ee4d).

========= ===================== ===================== ===================
Crossbar  Credit 1 cycle later  2 cycles later        3 cycles later
========= ===================== ===================== ===================
a2682e2   3,115 / 3,137 / 3,123 2,691 / 2,734 / 2,686 2,177 / 2,216 / 2,162
mended    3,115 / 3,137 / 3,123 2,838 / 2,816 / 2,845 2,324 / 2,336 / 2,375
========= ===================== ===================== ===================

(seeds 1 / 2 / 3). With prompt returns both crossbars give the same
figures, as the workload never fills an east buffer then. The former
crossbar's figures lie within 0.06 of the 2.67 and 2.13 commands a cycle
that the defect report gives for two and three cycles, so its delays and
this script's count alike.

The mended crossbar gains 0.13 and 0.16 commands a cycle at two and three
cycles late, but stays under the 3.02 and 2.47 that the defect report gives
for the scheme it proposes, in which each link takes, from each bank's
buffer, its own oldest eligible entry. The committed crossbar has each bank
offer one entry, its oldest eligible one over every link, and each link
choose among the banks that offer to it; a bank whose offer its link does
not take that cycle pops nothing, though another link may have an eligible
entry in it. That costs throughput only: the offer is taken by a link that
holds a credit, so a link without credits still holds back nothing of
another link but the later verdicts of its own waiting contexts. The cause
of the 0.19 and 0.13 shortfall was reasoned from the crossbar's text, not
traced in the waveforms. The 3.0 commands a cycle that the specification
asks for (with prompt returns) are met.

Not run: other queue depths, and credit returns that differ between cores.

Bad input: with ``XBAR=/nonexistent.sv`` the script stops with
``throughput_late: FAIL, build`` and exit status 1.
