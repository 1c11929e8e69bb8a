eco-route-1: the pin that loses its access point in the ECO route
=================================================================

Every build of release 1.0 stops the first attempt of the ECO's incremental
route after about 36 minutes with::

   [ERROR DRT-1231] Pin g_bank\[1\].u_queue.entry_cmd\[293\]$_DFF_P_/D does not have access point

and the second attempt, with that pin's net stripped of its wires, routes
clean. This run looked for what covers the pin, on the database that
release 1.0's three ECO passes wrote before the route (base-1, identical to
signoff-5's), against the route stage's database.

What was found
--------------

- The flop is an SDFHx1_ASAP7_75t_L at (16.794, 135.270) um, flipped (MX).
  Its D pin has an M2 shape of its own (0.152 x 0.018 um) over a V1 and an
  M1 bar, so the router reaches it on M2.
- No instance within 2 um of the flop is new, resized or moved by the ECO:
  the 132 cells there are all as the route stage left them. The ECO's new
  cells in that region are elsewhere, and no filler is in the database
  before the finish stage.
- The pin's own net (``lane_cmd[73]``) keeps its wires, and every one of
  the 64,258 nets that keep wires has the same wire as in the route stage's
  database (shape count and length compared net by net).
- OpenROAD's ``pin_access`` on the ECO database, with those wires loaded,
  finds an access point for every standard-cell pin (``#stdCellPinNoAp =
  0``, 7 min on two threads).

So neither an ECO cell, nor a filler, nor a changed wire covers the pin.
The access point is lost inside the incremental ``detailed_route`` itself.
The likeliest cause left is that the router takes the kept wires as fixed
shapes and finds none of this pin's access points clear of its own net's
kept M2 wire, since stripping that wire is what lets the second attempt
through. That is not proven: it needs a run of the router with its debug
output on this pin, which was not done.

What the flow does
------------------

Nothing changed in the placement. The retry stays as a guard, and the ECO
report now says in which attempt the route went through and which pins'
nets were stripped (``scripts/eco_route.sh``), so a run record shows when
it was used. A fix that avoids the first attempt, such as stripping the
wires of every net whose pin shapes lie on M2 next to a kept wire of the
same net, was not tried: each trial costs an ECO route of 50 minutes, and
this session had no room for one beside the other routes.
