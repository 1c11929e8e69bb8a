eco-order-2: the ECO stage again on signoff-9's route, slew buffers first
=========================================================================

A copy of ``signoff-9``'s build folder (its route, 6_route.odb and
6_route.spef, unchanged) and a clone at c7b3b7e, whose only flow change
against 2ab5c23 is the order of d9e0f02 in ``flow/eco.tcl``. The ECO
stage's recipe (the three passes, the threshold swap, ``scripts/eco_route.sh``),
the slew stage and the finish ran by hand on 12 threads, 23:19 to 00:37
UTC, then ``make check-clocks`` and ``make check-cells`` on the new final
database.

Stages: the func pass retapped 9 slew buffers over 66 flops (as in
``eco-order-1``) and added 131 cells; capture 0; shift 5 delay cells;
threshold swap 16,185 cells; ECO route attempt 1 stopped on DRT-1231 as in
every build, attempt 2 routed with 0 violations; flow figures after it:
setup +12.3 ps at SS, hold +4.1 ps at FF; the slew stage moved the same
AO221x1 to LVT.

``make check-clocks`` (``scripts/check_clocks.tcl``)::

   shift group 0 skew   2408    345.3    362.2    381.8    36.5  <= 80.0   PASS
   shift group 1 skew   2333   1367.4   1397.5   1425.1    57.7  <= 80.0   PASS
   shift group 2 skew   2408   2384.5   2423.4   2454.7    70.1  <= 80.0   PASS
   shift group 3 skew   2408   3326.7   3347.6   3364.1    37.4  <= 80.0   PASS
   core_clk skew, every sink  9565  409.1  455.0  493.5    84.4  <= 80.0   FAIL
   core_clk skew, flops       9557  423.4  455.0  493.5    70.1            info
   shift offset, group 0 to 1 / 1 to 2 / 2 to 3: 1035.3 / 1025.9 / 924.2 ps, PASS

against ``signoff-9``: group 2 81.2 to 70.1 ps, core clock over every sink
95.5 to 84.4 ps, flops alone 81.2 to 70.1 ps. ``make check-cells``: 57,837
cells, 8,570.8 um2, hold buffers 3,130 (2.13%), SLVT 3.35%, PASS.

``signoff run signoff/fre.toml --only slack,clocks,electrical -j 8`` on
this database (its own --out): ``slack`` 72 of 72 and ``electrical`` 25 of
25 passed (setup +12.3 ps func SS, hold +4.1 ps at FF and +19.5 ps at SS in
every mode, by ``scripts/signoff_slack_table.py``); the run was stopped
before ``clocks`` had
reported, to land within the session.

What was not run on this database: the full sign-off, the views, the drop
checks, the scan and reset simulations. It is not a layout of record; the
order needs one build and ``make signoff`` to stand.
