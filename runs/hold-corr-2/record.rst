hold-corr-2: hold at FF, estimated against extracted, on the release 1.1 flow's routes
====================================================================================

hold-corr-1 set the route stage's hold margin of 11 ps from release 1.0's
routes. This run repeats the measurement on the route stage's own output
of the release 1.1 flow: the database and SPEF that the route stage of
signoff-6 wrote (commit 9c14e10, eight threads; re-stitched chains, 2,486
hold buffers at the clock stage, 346 cells at global route with the 11 ps
margin, 0 router violations).

``scripts/hold_correlation.tcl`` ran once for each mode's constraints,
with FF loaded alone, the sign-off derates and two threads a session, on
copies of ``6_route.odb`` and ``6_route.spef`` taken when the ECO stage
began (two sessions at a time, 02:24 to 02:29 UTC on 2026-12-25, beside
the build's ECO passes). The session times the netlist on placement
parasitics, on global-route parasitics (wires dropped first, the route
stage's layer adjustment) and on the extracted SPEF, as in hold-corr-1.
``scripts/hold_correlation.py`` then takes every endpoint whose estimated
or extracted hold slack is 30 ps or less. Its output is ``summary.txt``.

Results
-------

Extracted minus estimated hold slack at FF, in ps::

   mode     estimate      points    mean    worst  1st pct   < -5  < -10
   func     placement      13798    +3.2    -31.1    -12.7    360    230
   func     global route   12505    -0.8    -28.3     -8.9    451     94
   mbist    placement      13798    +3.2    -31.1    -12.7    360    230
   mbist    global route   12505    -0.8    -28.3     -8.9    451     94
   capture  placement      13889    +2.7    -54.8    -18.5    704    497
   capture  global route   12372    -1.0    -28.3    -11.2    711    187
   shift    placement      12794    +2.0    -27.7    -12.6    311    211
   shift    global route   11869    -0.8    -28.3     -8.0    392     59

The figures agree with hold-corr-1 (global route 1.1 to 1.4 ps optimistic
on average there, 0.8 to 1.0 ps here; first percentile 8.8 to 10.9 ps
there, 8.0 to 11.2 ps here). The 11 ps margin covers 99% of the endpoints
in func, mbist and shift, and 98.8% in capture, where the first percentile
lies 0.2 ps beyond it. The worst endpoint in every mode is
``g_bank[5].u_queue.entry_cmd[318]$_DFF_P_/D`` (56.9 ps at global route,
28.5 ps extracted), which still passes; the next, ``u_regs.held_write``'s
D pin, reads 0.03 ps extracted in capture. The margin therefore stays at
11 ps, and the ECO's capture pass mends the rest (80 cells in signoff-6).
The placement estimates again spread about twice as wide, so the clock
stage's 10 ps stays too.

Not done
--------

- The comment beside the margin in the route stage still names
  hold-corr-1 only; this record is the measurement on the flow's own
  routes. The stage file was left as built, so that the release build's
  commit holds the files it ran.
- The ECO's cells are not in the measured netlist.
