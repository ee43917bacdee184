Top timing sessions
===================

The sign-off command's timing sessions of the top took about 2 h 30 min
each in functional modes (record `Top sign-off, fourth run
<top-signoff-4.rst>`_), against 8 minutes in shift. This record traces the
time to one group of exceptions in the top's constraints and gives the
form that replaced it.

Cause
-----

A session of OpenROAD on the routed top of commit bed73ab (its DEF and
the flow's SPEF, FF libraries, the 200g constraints) was timed section by
section while it read the constraints. Every port budget before the
framer exceptions took 6 to 70 s. The first ``at_mean_arrival`` after
them, for the scan ports, took over 13 minutes, and the whole file 1,637 s
against 65 s in shift.

The framer output exceptions were written from the other clocks,
``-from {core_clk line_b_clk_*} -through <framer outputs> -to
line_a_clk_*``. An exception that starts at a clock is carried by every
path that the clock launches, so each of the top's 38,787 core_clk
registers got a tag with two pending exception states, and every timing
update then walked them against 2,184 through-ports. The register clock
pins show it:

.. code-block:: text

   u_plane3.u_scheduler.skid_data[19]$_DFFE_PP_/CLK ... core_clk v (clock prop)
     ... False -min -from {core_clk, line_b_clk_0, ...} -thru {fr0_in_ready, ...}
     -to {line_a_clk_0, ...}

Fix
---

In the sign-off modes the two output exceptions now start at the
partitions' clock pins of those clocks (``u_port*/core_clk`` and
``u_port*/line_b_clk`` in 200g), which launch every path that reaches a
framer output. The live mode keeps the clocks: synthesis read the pin
form as the whole clock net, marked the enables of 9,168 flip-flops late
and left them without a clock gate (90,952 cells against 73,797), so that
trial build was stopped and discarded. Flat timing keeps the clocks too,
since the partitions are hierarchical there.

.. list-table::
   :header-rows: 1

   * - 200g at FF, same session
     - constraints read
     - endpoints, setup and hold
     - worst setup, hold (ps)
   * - exceptions from the clocks
     - 1,637 s
     - 104,541 and 100,147
     - +171.76, +7.39
   * - exceptions from the partition pins
     - 149 s
     - 104,541 and 100,147
     - +171.76, +7.39

Every endpoint's worst slack and startpoint in the two sessions is the
same (the sorted lists of 204,688 lines compare equal). The synthesized
netlist of the top is byte for byte the one before the change.

The top rebuilt with the new constraints (commit 0c028e0; synthesis to
GDS in 25 minutes on four threads) gave a DEF byte for byte equal to that
of commit bed73ab, with the same routed report (+20.1 ps setup at SS,
+7.4 ps hold at FF). The route stage now also reruns when a mode's
constraints change, since its port balance reads them.

Flat timing, which keeps the clock form since the partitions are
hierarchical there, was run again on the rebuilt layout (``make
check-flat-timing check-clocks``) and gave the same figures as before:
-79.9 ps on the asynchronous bound, -30.0 to -52.7 ps on line_a_clk,
-22.0 ps in shift, and 626.1 ps of flat core_clk insertion.
