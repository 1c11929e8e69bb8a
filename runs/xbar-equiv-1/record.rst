xbar-equiv-1: the crossbar text of the layout against the committed one
========================================================================

Icarus Verilog 13, which the reset simulation uses, cannot index a packed
two-dimensional array by two loop variables, so ``make reset-sim`` could not
read the crossbar of commit 84f70c6 (``Array index expressions must be
constant here``, found by a CI dry run). The committed crossbar spells out
each pair of entries with generate blocks and constant indices instead, and
synthesizes to a netlist 1.8 um2 larger (1,252.6 against 1,250.7 um2 for the
crossbar). The layout of run ``signoff-8`` was synthesized from 84f70c6's
text, since it had run through the ECO stage when this was found.

``run.sh`` (committed here, run from the project's root) proves the two
texts equivalent with Yosys: ``equiv_make`` pairs both modules' outputs and
registers by name, ``equiv_simple -seq 2`` proves them, ``equiv_status
-assert`` fails on any pair left unproven::

   Found 4604 $equiv cells in equiv:
     Of those cells 4604 are proven and 0 are unproven.
     Equivalence successfully proven!
   xbar-equiv: PASS

With ``BAD=1`` it proves against a copy whose offer takes valid entries in
place of ready ones, and fails, as it must::

   Found a total of 48 unproven $equiv cells.
   ERROR: Found 48 unproven $equiv cells in 'equiv_status -assert'.
   xbar-equiv: FAIL

Sign-off's ``equiv`` check of ``signoff-8`` holds the committed RTL against
that layout's synthesized netlist in the same way. A build from an empty
folder at the committed text has not run; its netlist differs from
``signoff-8``'s, so its figures may differ a little from those recorded.
