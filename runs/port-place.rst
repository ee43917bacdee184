Partition placement
===================

Inputs: RTL of commit 962c82f, the partition's first constraint file and
flow (commit fd72277). Synthesis at the slow corner, floorplan at 60%
starting utilization, scan swap after the floorplan, four chains stitched
by location after global placement, placement and setup repair. Timing is
at SS with 5% OCV, the specification's uncertainties and ideal clocks.

The die came out 147.2 x 170.1 um against the plan's 90 x 104 um, from the
synthesized area (see the first synthesis record). The north edge carries
1,715 pins on 147.2 um, 11.6 pins/um against 24.3 two-track slots/um on M3
and M5, so it uses 48% of the slots where the plan expected 78% on a 90 um
edge.

Before setup repair the placement missed by 53 ps on 240 endpoints, all in
the egress chunk selection. Repair after placement closed it:

.. code-block:: text

   path group: setup WNS, TNS and failing ends; hold WNS, TNS and failing ends (ps)
   asynchronous         437.7        0.0      0      44.3        0.0      0
   core_clk              10.9        0.0      0      18.3        0.0      0
   line_a_clk            96.8        0.0      0      28.7        0.0      0
   line_b_clk          1645.6        0.0      0      28.8        0.0      0
   path delay            93.4        0.0      0          none

   worst core_clk paths: slack (ps), logic levels, start, end
       10.9  20  u_egress_core.u_chunk_select.read_q[13][2]  u_egress_core.u_chunk_select.sent_q[13][6]/D

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - core_clk WNS (ps)
     - -53.1
     - +10.9
   * - TNS (ps)
     - -3,312
     - 0
   * - cells (without buffers and ties)
     -
     - 94,955 (90,208)
   * - utilization
     -
     - 62.6%

The scan chains hold 5,438 flip-flops each; chain 0 also carries the 18
reset synchronizer flip-flops that the RTL chains itself. Early sign-off
on the placed DEF passed every group it runs once the partition's port
budgets were written into its configuration.
