Fabric port balance against the sign-off timer
==============================================

On the top layouts of builds F and H (see `Fabric port balance
<top-balance.rst>`_) the sign-off command read the plane 0 fabric inputs'
hold at FF about 1.4 ps worse than the balance's view with the kit's
rules, so the routing stage scores each balance round with those views
1.5 ps short (``HOLD_BIAS`` in ``flow/scripts/best_round.py``). This
record finds the cause on the layout of commit 47bebff. It changes no
layout.

The extraction agrees
---------------------

The balance's rules extraction (``flow/scripts/signoff_extract.tcl``) was
run on the routed top's DEF, and the same extraction on the database that
the sign-off command converts from it. Both SPEF files equal the one that
the command's parasitics check wrote for that layout, byte for byte apart
from the date line. The wires are not the cause.

The port budget's reference differs
-----------------------------------

The worst hold path of plane 0 at FF in 200g was timed on that layout and
that SPEF in two timers: in OpenROAD, as the sign-off command runs it,
and in the flow's own timer, as the balance's views run. The fabric input
delay counts from the clock arrival at the register that
``at_mean_arrival`` chooses, the one nearest the mean arrival:

.. list-table::
   :header-rows: 1

   * - timer
     - reference register
     - its clock arrival (ps)
     - reference to D (ps)
     - hold slack (ps)
   * - OpenROAD (sign-off's)
     - ``u_plane0.u_queue0.entry[0][9]``
     - 505.49
     - 90.15
     - +1.58, as the sign-off report
   * - the flow's timer
     - ``u_plane0.u_input.entry[0][481]``
     - 507.00
     - 90.15
     - +3.02

The data path from the reference to the register's D pin is the same in
both, and the capture side differs by 0.07 ps. The whole difference is the
reference, which the two timers place 1.51 ps apart. The library copies
in which the sign-off command drops the ICG cells' ``when`` conditions
change nothing here (+1.58 ps with either set).

A trial of the sign-off timer in the balance
--------------------------------------------

The rules views of the balance were moved to OpenROAD on each round's DEF,
in a build folder of its own, with no score bias. Two faults stopped it:

- OpenROAD frees a search's path ends at the next search, and the path
  listing, which kept them, crashed (signal 11) in the shift session.
  The listing now writes each search's ends out first (commit 33b5586;
  the flow's timer gives the same lists as before).
- The listing of the setup slack through each candidate pin for a delay
  cell (about 15,600 pins, one search each) ran at about one pin a second
  in OpenROAD, some four hours a round against minutes in the flow's
  timer. The trial was stopped in its first round.

A sample of 200 of those candidate pins, timed afterwards in OpenROAD on
the same layout at SS in 200g, gave the same setup slack through each of
the first 50 pins from the pin's own slack (``get_property PIN
slack_max``, one timing update, 32 ms a pin with the update) as from a
search through it (347 ms a pin). The flow's timer read the same 50 paths
3.70 to 3.78 ps better than OpenROAD did, so the setup views also differ
by the reference register.

The bias stays, as the listed stand-in for this difference, until the
rules views and their pin listing run in OpenROAD, the listing from each
pin's own slack, and a new top layout is built and signed off with them.
