hold-corr-1: hold at FF, estimated against extracted, on release 1.0's routes
============================================================================

The route stage repairs hold on global-route parasitics with a margin, and
the ECO repairs what extraction then shows. Release 1.0 used 20 ps, set from
the worst single endpoint of route-2 (-16 ps), and the route stage added
6,228 hold buffers. This run measures how far the estimates stand from the
extracted figures, so that the margin covers most endpoints and leaves the
rest to the ECO.

It ran ``scripts/hold_correlation.tcl`` on the route stage's database and
SPEF of a rebuild of release 1.0's commit (9f7e787, identical to route-4:
setup +6.9 ps at SS, hold +8.7 ps at FF, extracted), once for each mode's
constraints, with FF loaded alone, the sign-off derates and two threads a
session. Each session times the netlist three times: on placement
parasitics, on global-route parasitics (the session drops the wires and
routes again with the route stage's layer adjustment, because the router
leaves nets with wires alone), and on the extracted SPEF. Shift holds the
mux selects and flop SE pins in place of the ports, as the ECO's shift pass
does, so that no clock gate loses its arc. ``scripts/hold_correlation.py``
then takes every endpoint whose estimated or extracted hold slack is
30 ps or less.

Results
-------

Extracted minus estimated hold slack at FF, in ps::

   mode     estimate      points    mean    worst  1st pct   < -5  < -10
   func     placement      12185    +4.6    -30.2    -14.2    503    294
   func     global route    9880    -1.1    -21.4     -8.9    649     68
   mbist    placement      12185    +4.6    -30.2    -14.2    503    294
   mbist    global route    9880    -1.1    -21.4     -8.9    649     68
   capture  placement      12185    +4.0    -44.1    -17.7    785    508
   capture  global route    9801    -1.4    -24.3    -10.9    823    129
   shift    placement      11249    +3.3    -30.2    -14.4    491    299
   shift    global route    9494    -1.2    -24.8     -8.8    599     62

Global route reads hold about 1 ps better than extraction on average, and
the first percentile lies between 8.8 and 10.9 ps below it. The worst
endpoints lie 21 to 25 ps below, so release 1.0's 20 ps did not cover them
either, and the ECO mended them. The route stage's margin is now 11 ps,
which covers 99% of the endpoints in every mode; on the release 1.0
database the 129 capture endpoints further off than 10 ps are the ECO's
share. Placement parasitics read hold 3 to 5 ps worse than extraction on
average but spread twice as wide, so a change of the clock stage's 10 ps
margin is not supported: the route stage's repair follows it in any case.

Not done
--------

- The same measurement on the new flow's own routed database (route-5) is
  to follow; its global route ran with a margin of 10 ps and then 11 ps.
- The figures are for the netlist as the route stage left it. The ECO's
  cells are not in it.
