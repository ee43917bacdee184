Top power grid
==============

The sign-off run of power and IR drop alone on the routed top of commit
5b775a6 read 16.6% of drop on VDD and 16.0% on VSS, against the 2.0% that
the top may take of the specification's 3% a rail. This record gives the
cause and the grid of commit 71dbaec that replaced it.

Cause
-----

The memories draw about 7.5 mW each at sign-off (their timing view's own
5.9 mW and the 1.5 mW that the specification adds to each), 477 mW in the
two macro rows. A memory is 8.36 um wide, so the top's M5 straps, 5.4 um
apart for each net, crossed its 22 M4 supply rails of each net with one
strap. The current of a whole memory then came up one 0.12 um strap and
through single cuts at each M6 crossing.

The feed points stood on every fifth M7 strap (54 um apart) in three rows
100 um apart. The other M7 straps were fed only through the M6 straps, and
the average drop over the whole die was 70 mV (10%), so the feed was as
much at fault as the memories.

Static analyses of the routed database with the router's own solver,
each instance's power taken from the sign-off's power run and 63.1 mW for
each partition (its own sign-off run's figure), separated the two causes.
They are estimates for choosing the grid, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - grid
     - feed
     - worst drop, VDD
     - worst place
   * - M5 5.4 um, as routed
     - every fifth M7 strap, 3 rows
     - 20.4%
     - memories
   * - M5 5.4 um, as routed
     - every M7 strap, every 20 um
     - 2.60%
     - memories (18 mV)
   * - memories' own M5 straps 1.08 um apart
     - every M7 strap, every 21.6 um
     - 1.91%
     - clock buffers at the ends of the macro channels' rows
   * - as above, and the top's M5 straps 2.7 um apart
     - every M7 strap, every 21.6 um
     - 1.46%
     - clock buffers of the memory channels, then the memories
   * - as above
     - every M7 strap, every 43.2 um
     - 2.66%
     - as above

With the memories fed, the worst cells were the large clock buffers that
the tree puts at the ends of the rows in the 13 um channels between the
memory pairs: up to 4 um from the nearest M5 strap on the 18 nm M1 and M2
rails, they lost 9 mV. Straps 2.7 um apart halve that distance.

Grid and feed
-------------

- A macro grid over each memory adds M5 straps 1.08 um apart across its
  M4 rails, joined to the M6 straps above.
- The top's M5 straps stand 2.7 um apart.
- The feed points stand for the chip's M8 straps above the block, which
  run east to west 10.8 um apart, VDD and VSS in turn, and join each M7
  strap of their own net where they cross it: 1,770 points on VDD and
  1,652 on VSS. ``scripts/power_feed.py`` writes them from the routed DEF
  into ``signoff/scp_top.feed.toml`` (``make scp_top-feed``).

The top then routes with 0 router violations and no overflow, and the
routed setup at SS is -1.0 ps on three fabric inputs of plane 3 (-3.9 ps
on ten before). The same analysis of the new routed database reads 1.25%
on VDD and 1.55% on VSS.

Sign-off
--------

``signoff run signoff/scp_top.toml --only power,ir`` on the layout of
commit 71dbaec, with the partition's own whole sign-off run in place (so
that each partition counts 63.1 mW), took 62 minutes on 2 cores:

.. code-block:: text

   PASS  power  20 of 20 items passed, 1908 s
           note: each scp_port counts with the 63.1 mW of its own run
   OPEN  ir     0 of 2 items passed, 3688 s
           fail drop/VDD: 2.2527 % (at most 2), 15.8 mV at u_port5 (873.468, 93.237)
           fail drop/VSS: 2.2721 % (at most 2), 15.9 mV at u_port2 (396.54, 92.853)
           note: static, with ideal supplies: VDD at the 1770 points of power.sources;
                 VSS at the 1652 points of power.sources
   figures: power_mw=1253.8

.. list-table::
   :header-rows: 1

   * - sign-off, worst static drop
     - before (5b775a6, partitions at 0 mW)
     - after (71dbaec, partitions at 63.1 mW)
   * - total power
     - 746 mW
     - 1,254 mW
   * - VDD
     - 16.6%, at a memory
     - 2.25%, at a partition
   * - VSS
     - 16.0%, at a memory
     - 2.27%, at a partition
   * - memories, worst
     - 116 mV
     - 10.4 mV

The memories and the standard cells now lie within the limit. The worst
drop moved to the partitions, whose 63.1 mW each the sign-off's solver
takes in through their M6 pin straps: the router's own solver, which
spreads a block's current over all its pin shapes, read 3.7 mV there,
and the sign-off's 15.8 mV. A reproduction with OpenROAD's solver on the
sign-off's own database read 2.27% on VDD. The next step is more M7 over
the partitions or wider M6 pin straps in the partition. One trial gave
the partitions' macro grid M7 straps of its own between the top's: the
macro grid then took the place of the top's M7 over the partitions, and
the flow's final report stopped with every partition cut off from the
grid (PSM-0069). Neither change has been run through the sign-off.
