Top M7 straps and reset pin
===========================

Two changes to the top's layout, each judged on the routed layout before
the top's whole sign-off run: M7 straps twice as dense, for the static
drop at the partitions, and the core reset pin moved to the middle of the
north edge, for the reset's one-cycle bound. The partition is unchanged.

M7 straps 5.4 um apart (commit 9f67fc1)
---------------------------------------

The sign-off's IR check, run alone on the layout of commit 71dbaec, read
2.25% on VDD and 2.27% on VSS at the partitions, against the top's 2.0%
(see `Top power grid <top-grid.rst>`_). The sign-off's IR check uses
OpenROAD's solver and gives each partition the power of its own run. A
run of that solver on the routed top, with the sign-off's layer
resistances and feed points and with only the partitions drawing (63.1 mW
each), shows where the current goes:

- The solver draws a partition's current from a node on each of its M6
  pin straps at the partition's centre line (x = 873.468 um for
  ``u_port5``), not over the whole strap.
- From there the current runs along the 0.288 um M6 strap to the two
  nearest M7 straps of its net, which stood 5.36 and 5.44 um away, and
  each M6 segment carries about 2.1 mA. That segment alone is about 7 ohm,
  so most of the drop lies in it.

With the M7 pairs every 5.4 um in place of every 10.8 um, no centre line
lies more than 2.7 um from a strap of each net. The same solver runs, on a
grid rebuilt in the routed database with each variant:

.. list-table::
   :header-rows: 1

   * - M7 pairs
     - feed points (VDD)
     - worst VDD drop, partitions only
   * - every 10.8 um (as routed)
     - 1,770
     - 18.7 mV (2.67%)
   * - every 10.8 um (rebuilt, to check the method)
     - 2,805 (the same points, some counted twice)
     - 18.7 mV
   * - every 5.4 um
     - 6,285 (some counted twice)
     - 11.7 mV (1.67%)

These are estimates for choosing the grid. The feed points for sign-off
are written again from the routed layout by ``make scp_top-feed``: 3,525 on
VDD and 3,290 on VSS. M7 carried 8% of its tracks in signal routing
before and after. The routed top then read -3.2 ps on 9 fabric inputs at
SS, where it had read -7.7 ps on 322, and the asynchronous group -53.5 ps
on 2 endpoints, where it had read +136.0 ps.

Core reset in the middle of the north edge (commit 6c68ae1)
-----------------------------------------------------------

The asynchronous inputs carry a bound of one core cycle (740.7 ps) to
every synchronizer. The miss was the release of ``core_rst_n`` from the
northwest corner to plane 3's synchronizer, 1,110 um east:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_plane3.u_reset.u_second (recovery check against rising-edge clock core_clk)
        2   5.1   14.5   19.0   24.8 ^ input8571/Y (BUFx6f_ASAP7_75t_SL)
        2   4.4   14.6   22.8   49.6 ^ _087130_/Y (OR2x6_ASAP7_75t_SL)
        1   6.3   11.8   16.9   67.4 ^ load_slew49259/Y (BUFx12f_ASAP7_75t_SL)
        ... 40 more BUFx12f repeaters, 16 to 19 ps each, on M6
        2   8.1   14.0   18.6  804.1 ^ rebuffer85136/Y (BUFx12f_ASAP7_75t_SL)
                              807.1   data arrival time
                       740.7  740.7   max_delay
                              -53.5   slack (VIOLATED)

Every net of the chain ran on M6, 12 to 50 um between repeaters, so the
wire was direct and the repeaters' own delay set the figure, about 0.7 ps
a micron. Flat timing showed the same path to partition 7's synchronizers,
1,330 um from the corner, at -153.5 ps. The requirements place only
``core_clk`` at the northwest corner. The reset pin now sits in the
middle of the north edge, in the gap between the fabric pins of planes 1
and 2 above the channel between ports 3 and 4, which halves the farthest
distance. The floorplan check holds it there, and failed on the layout
before with "core_rst_n not in the middle of the north edge".

Routed top, slow corner, from the flow's routed report:

.. list-table::
   :header-rows: 1

   * - layout
     - core_clk setup
     - asynchronous
     - hold, SS and FF
   * - commit 56b4121 (M7 pairs 10.8 um, reset at the corner)
     - -7.7 ps, 322 endpoints
     - +136.0 ps
     - +42.7 ps, +8.1 ps
   * - commit 9f67fc1 (M7 pairs 5.4 um)
     - -3.2 ps, 9 endpoints
     - -53.5 ps, 2 endpoints
     - +44.7 ps, met (figure not kept)
   * - commit 6c68ae1 (reset pin moved)
     - -1.7 ps, 11 endpoints
     - +60.7 ps
     - +47.5 ps, +13.2 ps

The 11 endpoints left are fabric inputs of plane 1. On the worst, the tree
clocks the capturing register 81 ps before the port budgets' reference
register at SS. About 45 ps of that is skew between H-tree taps. The rest
is the 5% derate on both clock paths, which share 194 ps of trunk but get
no pessimism credit through the input delay. Of the 278 ps data path, 272
ps are hold buffers: the routed ECO times both corners in one session
and reads FF hold on these inputs worse than a session of one corner does.
