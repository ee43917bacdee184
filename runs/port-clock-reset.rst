Partition clock insertion and core reset share
==============================================

The routed partition clocked its latest core_clk register 253.9 ps after
the core_clk pin at SS, against its 230 ps share of the flat insertion
budget, and the raw core_rst_n took 255.0 ps from its pin to the reset
synchronizers, while the top's bound of one core period runs from the die
pin at the northwest corner. These runs brought the insertion to 236.2 ps,
which still misses, and the inner reset path to 102.0 ps. Inputs: commit
48332e8 for the last run, the commits before it for the others. The top
built on the last partition failed detailed routing, so both changes were
taken back in the commit that follows this record (see "At the top"),
and the flow builds the partition of commit 9974491 again.

Clock insertion
---------------

The earliest register of the first run was reached through seven cells,
each BUFx12f to BUFx24 or an ICG in SLVT, at 22 to 28 ps a cell and 2 to
11 ps of wire a hop (ps at SS, routed, late arrival):

.. code-block:: text

   clkbuf_0_core_clk       BUFx24   at pin      26.0   pin and root
   clkbuf_leaf_0_core_clk  BUFx12f  at centre   56.5   one load, 84 um below the root
   clkbuf_1_0_0_core_clk   BUFx16f              80.2   first branch
   clkbuf_2_2_0, 3_6__f    BUFx12f, BUFx16f    142.4   trunk
   clkbuf_leaf_53          BUFx12f             173.2   leaf, 20 loads
   clockgate$_207          ICGx2               194.8   gate, 7 registers

So the tree put two buffers in series before its first branch. About
24 ps of the 59.1 ps spread is the 5% OCV, and the late arrivals of the
19,077 core_clk registers spread over about 30 ps with no small group of
late branches, so the insertion follows the number of stages. The rule of twice the width on the trunk was never routed: the
router keeps only the widths of the layers' tables (0.12 um on M4 and M5)
and wrote all 6,623 um as taper at the least width.

The post-tree step now keeps one buffer between the pin and the first
branch and places it at the pin, whichever of the two forms the tree
builder chose (root at the pin and a second buffer at the centre, or both
at the centre with the pin's driver on the 85 um run). That run carries a
0.12 um rule, and the clock gates are SLVT before the tree is built. A
0.12 um rule on the whole trunk made every trunk buffer slower by more than
the wire gained (a branch buffer drove 52 fF for 33 fF), and was dropped.
The third run built a tree with its root at the centre, where the first
form of the post-tree step did nothing, so it came out at 265.5 ps. The
remaining path still has seven cells:

.. code-block:: text

   clkbuf_0_core_clk       BUFx24   at pin      33.1
   clkbuf_1_0_0_core_clk   BUFx16f              65.9
   clkbuf_2_4_0_core_clk   BUFx8               111.5   one load, 15.1 ps of wire before it
   clkbuf_3_7_0, 5_24__f   BUFx12f             161.2
   clkbuf_leaf_184         BUFx8               204.5   11 clock gates, 40.4 ps
   clockgate$_773          ICGx3               235.1
   fill_q[7][18]/CLK                           236.2

With about 1,450 gates and leaf buffers to drive, the tree needs a root,
three branching levels, a leaf level and the gates, and at 30 to 45 ps a
stage at SS that is about 230 ps. Settings of the tree builder did not
move it: skew limits of 20, 40 and 54 ps, leaf slews of 60 to 90 ps,
cluster sizes and diameters and BUFx24 in the buffer list each left the
latest register as late or later in a trial on the placed layout. Taking
out a branching level by hand made the skew at the port registers three
times larger. Three attempts have missed, so the row stays in
signoff/pending with 236.2 ps.

Core reset share
----------------

The partition's constraints gave core_rst_n a whole core period from its
pin, so repair had no reason to make the inner path short, and it went
through five BUFx2 to BUFx5 cells spaced about 17 um apart (35 to 39 ps
each) and the test-mode OR. The pin is in the middle of the north edge
and the farthest synchronizer 125 um away. Two buffer stages of about
45 ps, the OR at about 50 ps and the recovery time give 145 ps, so the
partition's own constraints now bound core_rst_n by 150 ps and leave
590.7 ps to the top. Repair met it with two SLVT BUFx6f and the OR:

.. code-block:: text

   core_rst_n (in)                  10.1
   rebuffer3836/Y    BUFx6f_SL      34.0
   load_slew12692/Y  BUFx6f_SL      59.8
   _114769_/Y        OR2x2_L       101.3
   u_side_b.u_reset_sync.u_second/SETN   102.0   slack 56.2 against 150

line_rst_n and rate_ack keep the whole core period. They enter on the
south edge beside their synchronizers (line_rst_n 116 to 123 ps inside),
and the top's pin for each lies straight below the partition.

Results
-------

Each run is the make flow to the routed report. Insertion and spread are
at SS from the core_clk pin, derated, over every core_clk register. The
line clock figures are line_clk_a, latest arrival and spread, at SS.
Setup and hold are the worst of every path group and mode.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk earliest / latest / spread (ps)
     - line_clk (ps)
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - core_rst_n inside (ps)
     - cells
     - SLVT
     - DRC
   * - before (66826fa)
     - 194.8 / 253.9 / 59.1
     - 221.5 / 46.5
     - +12.8 / +145.1
     - +26.8 / +5.4
     - 255.0
     - 101,118
     - 13.8%
     - 0
   * - 1: buffer behind the root out, 0.12 um trunk
     - 183.4 / 241.1 / 57.7
     - 224.2 / 42.0
     - +10.5 / +148.1
     - +26.8 / +7.1
     - not measured
     - 101,523
     - 13.4%
     - 0
   * - 2: default width
     - 183.4 / 236.2 / 52.8
     - 219.8 / 44.9
     - +13.9 / +145.9
     - +27.0 / +7.6
     - not measured
     - 102,306
     - 14.0%
     - not kept
   * - 3: reset share, tree with its root at the centre
     - 206.7 / 265.5 / 58.7
     - 232.3 / 47.7
     - +11.3 / +96.9
     - +34.0 / +9.1
     - about 94
     - 102,420
     - 15.9%
     - not kept
   * - 4: root placed at the pin (48332e8)
     - 181.5 / 236.2 / 54.7
     - 232.9 / 48.0
     - +6.8 / +94.2
     - +34.0 / +7.7
     - 102.0
     - 102,930
     - 13.7%
     - 0

The port registers of core_clk stayed within 8.2 ps of their mean in the
last run (10.4 before). Both line clocks stay within 400 ps and 60 ps in
both mux positions. The FF setup figure fell in runs 3 and 4 because the
shift mode's reset bound now binds there. Setup and hold meet at SS and
FF in all three modes.

At the top
----------

Both levels were then built from commit 48332e8 with the SLVT flip-flop
change of the scan swap on top, in a build folder of their own. The
top's setup and hold repair put in 32,326 hold buffers after the tree and
11,234 at global route, against 32,725 and 9,936 on the partition of
commit 9974491, and detailed routing ended with 3,670 violations, most of
them shorts and end-of-line spacing on M2, M4 and M6:

.. code-block:: text

   Violations left: 554 Lef58EolKeepOut on M2, 505 Lef58EolKeepOut on M4,
   412 Short on M2, 374 Short on M6, ...
     75 at ( 878.45 0.05 ) - ( 879.83 1.40 ): more nets than tracks
     74 at ( 243.21 1.44 ) - ( 244.84 2.86 ): more nets than tracks
   [ERROR RCX-0577] 1604 faults of the layout; no parasitics are kept.

The crowded places lie on the die's south edge under partitions 1 and 5,
and the nets that touch are the framer data of ports 0 and 1. The
partition's pins did not move, but its line clock now reaches its
registers about 11 ps later (232.9 against 221.5 ps), and the top holds
the framer inputs for that latency with more hold buffers next to its
pins. The cause was not traced further, and the changes were taken back.

Not checked
-----------

Flat timing across the hierarchy was not run, since the top did not
route, so the top's reset path at partition 7 is not measured against the
new split, and the top's own
constraints still bound its part by the whole period. No sign-off command
was run on these layouts. The router's DRC counts of runs 2 and 3 were
overwritten by the next run. The partition's views were not written
again. The layout before and those of runs 1 and 2 held 129 SLVT
flip-flops, which the rule for flip-flops does not allow, put in by the
threshold swap of the floorplan's setup repair. The new netlist of runs 3
and 4 came out with none, but nothing in the flow bars them.
