icg-arc-1: ICGx1 clock arc under shift case analysis
=====================================================

Every clock gate in ``fre`` is an ``ICGx1_ASAP7_75t_R`` whose SE pin is on
``test_mode`` or ``scan_en``, and the shift constraints hold both ports at 1.
This run reduces the gate to a three-cell netlist and shows what OpenSTA
does with the gate's CLK to GCLK arcs under that case analysis. It ran on
commit 15a5f0b with OpenSTA 3.1.0 on one thread, reading only the SEQ RVT
Liberty files of the ASAP7 platform in place, at SS and at TT. The whole
run takes about 3 s.

The kit cell
------------

The cell is in ``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib`` and its TT and FF
twins under the platform's ``lib/NLDM`` folder. These are plain files, and
none of the compressed Liberty files contains the cell. The SS and TT files
list the same pins, arcs, timing types, senses and conditions for it, and
differ only in their tables.

====== ========= ========================= ==================================
Pin    Direction Clock gating attribute    Function
====== ========= ========================= ==================================
CLK    input     ``clock_gate_clock_pin``  clock
ENA    input     ``clock_gate_enable_pin`` functional enable
SE     input     ``clock_gate_test_pin``   test enable
GCLK   output    ``clock_gate_out_pin``    ``state_function : "CLK & IQ"``
IQ     internal                            ``internal_node : "IQ"``
====== ========= ========================= ==================================

The cell is marked ``clock_gating_integrated_cell : latch_posedge_precontrol``.
Its statetable on ``CLK ENA SE`` gives IQ as ENA or SE while CLK is low
(rows ``L L L : - : L`` to ``L H H : - : H``) and holds IQ while CLK is
high (``H - - : - : N``), so GCLK is CLK gated by a low-transparent latch
of ENA or SE.

GCLK has three timing groups related to CLK, all ``positive_unate``:

=== ==================== ========================== ========================
Arc ``timing_type``      ``when``                   Tables
=== ==================== ========================== ========================
1   combinational_fall   ``(ENA) + (!ENA * SE)``    fall only
2   combinational_fall   ``(!ENA * !SE)``           fall only
3   none (combinational) none                       rise and fall
=== ==================== ========================== ========================

The rising edge of GCLK therefore exists only in arc 3, the unconditional
one. ENA has ``setup_rising`` and ``hold_rising`` checks against CLK, one
pair with ``when : "!SE"`` and one pair without a condition. SE has the same
two pairs, conditioned on ``!ENA``. The ``min_pulse_width`` checks on CLK
are conditioned on ``(ENA) + (!ENA * SE)`` (rise and fall) and
``(!ENA * !SE)`` (fall only).

What the timer does
-------------------

OpenSTA keeps all three arcs while ENA and SE are free. Once a constant
makes the condition of arc 1 true, it also disables the unconditional arc 3,
which holds the only rise table. With ``scan_en`` at 1 (case b):

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 14.51:15.36
     v -> v 14.65:15.35
   ...
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 14.41:15.08

   u_icg CLK GCLK constant SE=1
   u_icg CLK GCLK when: !ENA*!SE constant SE=1

Only the falling edge reaches the gated flop (``(clk v) r ---:--- f
514.41:515.08``). The flop is a rising-edge ``SDFHx1``, so it captures and
launches nothing, and the path into it becomes unconstrained rather than
timed against the falling edge:

.. code-block:: text

   Endpoint: u_capture (rising edge-triggered flip-flop)
   Path Group: unconstrained
   ...
   clk period_min = 0.00 fmax = inf

Note that ``check_setup -unconstrained_endpoints`` does not list
``u_capture/D`` or ``u_capture/SI`` in this case (only ``q``,
``u_icg/ENA`` and ``u_launch/D``), so the loss is silent in the usual
checks. ENA at 1 has exactly the same effect, because it makes the same
condition true. SE at 0 keeps all arcs. ENA at 0 is a different case: the
timer sets GCLK to constant 0 although SE is free, and every arc of the
gated flop is disabled.

Results
-------

Figures are from run ``icg-arc-1``. Arrivals are the late arrivals at
``u_capture/CLK`` at SS, with the clock propagated. Hold is the worst hold
slack from ``u_launch`` to ``u_capture``.

==== ================================================ ====== ========= ========= ======== ========
Case Constraint                                       Rise   Rise (ps) Fall (ps) Hold SS  Hold TT
                                                      arc    at SS     at SS     (ps)     (ps)
==== ================================================ ====== ========= ========= ======== ========
a    none                                             on     15.36     515.34    +50.6    +32.4
b    ``scan_en`` port at 1                            off    none      515.08    untimed  untimed
c    ``ena`` port at 1                                off    none      515.08    untimed  untimed
d    ``u_icg/SE`` pin at 1                            off    none      515.08    untimed  untimed
e    ``u_capture/SE`` pin at 1 only                   on     15.36     515.34    +50.6    +32.4
f    ``scan_en`` port at 0                            on     15.36     515.34    +50.6    +32.4
g    ``ena`` port at 0                                off    none      none      untimed  untimed
h    b, and ``set_sense -type clock -positive`` GCLK  off    none      515.08    untimed  untimed
i    b, and ``sta_cond_default_arcs_enabled`` 0       off    none      515.08    untimed  untimed
j    b, and ``u_icg/SE`` pin at 0                     on     15.36     515.34    +50.6    +32.4
k    b, and a generated clock on GCLK                 off    0.00      515.08    +66.0    +42.9
==== ================================================ ====== ========= ========= ======== ========

Case analysis that makes ``ENA + SE`` true at the gate loses the rising arc,
whether it sits on the port (b, c) or on the gate's own SE pin (d). Holding
only the flop's SE pin (e) leaves the gate's SE net free and keeps the arc,
because a case value on a load pin is not passed back to the net. A case
value of 0 on the gate's SE pin restores the arc while the port stays at 1
(j), with a warning that the value differs from the propagated one
(``Warning 1521: propagated logic value 1 differs from constraint value of
0 on pin u_icg/SE``). A clock sense on GCLK (h) and turning off the default
arcs (i) do not restore it, and (i) only adds ``cond_default`` to the
reasons. A generated clock on GCLK (k) times the flop again, but its rising
edge has no insertion delay through the gate (0.00 ps against 15.36 ps), so
hold comes out 15.4 ps optimistic at SS.

The smallest case
-----------------

The case is in ``tests/icg_arc/``:

==================== ==================================================
File                 Contents
==================== ==================================================
``icg_arc.v``        ``u_launch`` (DFFHQNx1) on ``clk``, ``u_icg``
                     (ICGx1, SE on ``scan_en``), ``u_capture`` (SDFHx1
                     on GCLK, D and SI from ``u_launch``, SE on
                     ``scan_en``)
``icg_arc.sdc``      ``clk`` at 1000 ps, propagated
``icg_arc.tcl``      one case per ``sta`` run, reports and summary line
``run.sh``           cases a to k at SS and TT
==================== ==================================================

From the repository root::

   tests/icg_arc/run.sh

It needs ``sta`` on the path and ``FLOW_HOME`` pointing at the flow, writes
one log a case and ``summary.txt`` to ``build/icg_arc/``, and prints one
line a case. Each case states whether the rising arc should stay and
whether the path should stay timed, as in the table above. A tool error, a
time-out of 30 s, an unparsed arrival line, a missing report or a result
that differs from the table fails the script.

What the flow does about it
---------------------------

On the block (``tests/icg_arc/block_arcs.tcl`` on the clock-stage database)
the shift constraints disable 121 gate arcs, one for every clock gate, and
the pin holds that release 1.0's ECO shift pass put in place of the ports
disable none. That pass's 800 ps hold misses therefore did not come from
the gate arcs; run shift-hold-1 traces them to the two corners it loaded.
The shift pass now keeps the mode's constraints, holds each gate's SE pin at
0 in the timer alone (case j above), loads FF alone, and stops if any gate
arc is still disabled.

Not run or not checked
----------------------

- In this case the gated flop is untimed rather than timed against the
  other edge.
- The FF Liberty file, the LVT and SLVT flops and the larger ICG sizes were
  not read. ``openroad`` was not used, only ``sta``.
- The script keeps only ``SDFHx1`` as the gated flop. A trial with
  ``DFFHQNx1`` behind the gate and ideal clocks gave the same result in
  cases a and b (``No paths found.`` with ``scan_en`` at 1).
- Reading ``arrival_max_rise`` of a pin with ``get_property`` crashed
  ``sta`` 3.1.0 (segmentation fault) in a trial, so the script parses the
  report text instead.
