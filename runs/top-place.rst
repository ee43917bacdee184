Top placement and clock trial
=============================

First runs (top RTL of commit a57598a, partition views from the placed
partition): the die was first the plan's 810 x 205 um with a stand-in
partition, then 1,270 x 264.6 um once the real partition (147.2 x 170.1 um)
was read. Placement at SS with ideal clocks failed badly, and the worst
paths showed why:

.. code-block:: text

   core_clk  -2596.9 -13095187.8  24934
    -2596.9  53  u_core_reset.u_second/QN  u_plane0.u_steering.drop_count[2]/D

One reset synchronizer drove the synchronous reset of all 33,000 top
flip-flops across the die, ``fab<k>_out_ready`` reached the 576-bit output
enables, and each plane's input register fed six queue entries directly.
Timing-driven placement added up to 180,000 buffers on paths that no repair
could close. The clock-only trial on the 1,270 um die gave 829 ps of
insertion against 650.

Fix: the top RTL now has a reset synchronizer in each plane slice and in
the status block, a skid buffer at the fabric output, a registered
steering decision and a status copy pipelined to the west edge (commit
bdb4408). The die became 1,267.9 x 315.4 um (4.0:1). The clock
trunk runs on M6 and M7 with identical SLVT buffers to matched taps above
each partition.

Placement after the fix, SS with 5% OCV, ideal clocks:

.. code-block:: text

   path group: setup WNS, TNS and failing ends; hold WNS, TNS and failing ends (ps)
   asynchronous          46.9        0.0      0          none
   core_clk              28.4        0.0      0       6.6        0.0      0
   line_a_clk_0         135.3        0.0      0      93.7        0.0      0
   line_b_clk_0         816.0        0.0      0      89.0        0.0      0
   path delay            18.3        0.0      0          none

   cells: 128016, without buffers and ties 73730
   SLVT: 25887 cells, 20.2%
   area: 238560.4 um2 of cells and 1142.8 um2 of taps in a core of 1267.92 x 315.36 um, utilization 59.9%

Clock trial on this die, with the partition's routed views (each
partition's own insertion, 207 to 268 ps, included):

.. code-block:: text

   core_clk at slow with derates, from the core_clk pin (ps)
   kind        sinks earliest   latest   spread     mean
   register    38699    539.9    568.2     28.4    549.7
   memory        128    521.1    558.5     37.4    540.3
   partition       8    549.4    610.9     61.5    610.7
   fabric       6972    540.4    568.2     27.8    550.5
   insertion 610.9 ps against 650, skew 89.7 ps against 120

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fix
   * - core_clk WNS (ps)
     - -2,596.9
     - +28.4
   * - failing endpoints
     - 24,934
     - 0
   * - cells (buffers)
     - 212,883 (140,493)
     - 128,016 (45,721)
   * - die (um)
     - 1,270.1 x 264.6
     - 1,267.9 x 315.4
   * - insertion, skew (ps)
     - 829.0, 174.5
     - 610.9, 89.7

The insertion is an estimate: the tree is built without timing repair,
and the partition views come from the routed partition of an earlier
commit. Routing, hold repair, IR drop and the top's sign-off are not run.

A clean build of commit fafead0, in which the partition was synthesized,
placed, routed and abstracted again from the RTL with the reset
synchronizer change, placed the top with negative slack:

.. code-block:: text

   asynchronous        -746.4    -2009.8      4          none
   core_clk            -118.7    -3051.1     31      10.3        0.0      0
   line_a_clk_0        -476.2     -476.2      1     121.0        0.0      0
   line_b_clk_0        -501.4     -501.4      1     127.4        0.0      0
   path delay          -143.5     -189.7      2          none
   -118.7  12  u_plane0.u_reset.u_second/QN  u_plane0.g_status[1].g_copy.copy_q[25]/D

The line clock endpoints are the scan links between a partition's two
chains, which the new views end on line clock flip-flops; their bound must
be taken through the partition's scan outputs. The core clock paths run
from plane 0's reset synchronizer to its status copy registers. This miss
is listed in ``signoff/pending`` until the next top run.

Clock tree with repair on the partition views written after the reset
synchronizer change (the partition's own insertion 213.4 to 277.3 ps at
SS): the trunk's rule went from double to six times the width at double
spacing, with repeaters every 400 um, which brought the partition pins
from 441 to 343 ps at SS. Trees were built only behind the 105 clock gates
that are wide or spread out, and the tree step's memory fell from 27.5 to
2.7 GB.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (limit 650 ps)
     - skew (limit 120 ps)
     - fabric register spread about the mean (ps)
   * - SS
     - 615.9
     - 91.0
     - -10.7 / +13.9
   * - TT
     - 482.2
     - 74.2
     - -9.0 / +10.0
   * - FF
     - 412.8
     - 69.0
     - -8.9 / +8.9

Setup and hold then met at SS and FF in 200g, at the cost of 29,667 hold
buffers, about 22,900 of them on the framer inputs, because the top times
the framer budgets from the line clock pins while the partition captures
190 to 240 ps later through its own line clock tree. These figures are
estimates from placement, with the typical-only macro views.
