Partition clock tree and route
==============================

Inputs: RTL of commit 5bbd514 (reset handshakes fixed), the partition flow
with its clock tree stage: core_clk and line_clk trees of SLVT buffers and
clock gates on a double-width rule, the constraint file read again after
the tree with the generated line clocks, setup repair at SS and hold repair
at FF, global and detailed routing.

Global routing ended with no overflow. Detailed routing started from 7,634
violations and reached 0 in the fifth pass. No antenna violation was found.

.. code-block:: text

   path group: setup WNS, TNS and failing ends; hold WNS, TNS and failing ends (ps)
   asynchronous         372.3        0.0      0      43.8        0.0      0
   core_clk              16.9        0.0      0      20.6        0.0      0
   line_a_clk           780.8        0.0      0      56.2        0.0      0
   line_b_clk          1951.3        0.0      0      57.8        0.0      0
   line_clk_a           136.9        0.0      0      16.2        0.0      0
   line_clk_b           818.2        0.0      0      16.7        0.0      0
   line_clk_test       8634.6        0.0      0      31.3        0.0      0
   path delay            71.0        0.0      0          none

Clock arrival at SS with derates, from each clock's pin (ps):

.. code-block:: text

   clock          pins  earliest    latest   spread
   core_clk      19077     207.8     268.3     60.5
   line_clk_a     2715     183.2     234.1     50.9
   line_clk_b     2715     185.8     236.2     50.4
   port registers of core_clk: 3709, mean 254.4, farthest 12.9 from the mean

The line clock meets its 400 ps and 60 ps in both mux positions. The core
clock's insertion is 268.3 ps against the partition's own 230 ps share of
the 650 ps budget; this is listed as open. The sign-off command's slack and
electrical groups passed on this layout (57 of 57 and 19 of 19 items).

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - core_clk WNS (ps)
     - +10.9
     - +16.9
   * - hold WNS (ps)
     - +18.3 (ideal clocks)
     - +20.6
   * - cells without fill and taps
     - 94,955
     - 100,817
   * - standard cell area (um2)
     - 15,450
     - 15,997
   * - SLVT share
     - 9.5%
     - 15.4%
