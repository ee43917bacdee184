Top clock trunk
===============

The flat core_clk insertion of the routed top was 748.6 ps at SS against
the specification's 650 ps, with 82.8 ps of skew. Of that, 481.8 ps was
spent before the partitions' clock pins and 268.4 ps inside the
partition. This run brought the top's share to about 372 ps and the flat
insertion to 640.2 ps, with the partition unchanged. Inputs: the commit
that added this record; the partition's layout is the one of the second
partition sign-off run.

Cause
-----

The trunk carried a rule of six times the width, but M6 and M7 take only
the widths of their width table (0.032, 0.16, 0.288 um and up). The
router wrote every trunk wire that did not fit as taper, at the least
width and without the rule's spacing, and said so in its log: 2,769 um
of trunk wire, all of it. In the routed DEF every trunk segment carries
``TAPER``, and a stage of about 190 um extracted at 2.5 kOhm, about
12 ohm/um. The trunk did run on M6 and M7 as asked.

The path to the farthest partition was a root mux, four line buffers and
five H-tree buffers, each BUFx16f, with 1,330 um of wire:

.. code-block:: text

   u_clock_root.u_clock_mux/Y        27.2
   clock_line (4 stages, 765 um)    250.5   about 60 ps a stage, 80 to 93 ps of slew
   clock_node0, repeat, node1       416.3
   clock_node2                      457.6
   clock_leaf7 to u_port7/core_clk  481.8   (ps at SS, routed, extracted)

Fix
---

The trunk's rule now gives 0.16 um on M6 and M7 with the table's spacing
of 0.072 um, and the router keeps it except for a few microns at the
pins. A stage of about 190 um then extracts at 0.7 kOhm, but it carries
about twice the capacitance (0.19 fF/um), so the stage delay moves from
the wire into its driver. The trunk now uses BUFx24 every 400 um. Each
H-tree node has one driver for each side, and each partition's clock pin
hangs on the level-2 branch beside the leaf buffer, which now feeds only
the chain to the tap of the top's own sinks.

With those changes alone, the router took 62 um of the west centre
branch down to M4 at single width, where the line from the corner and
three branches of the tree shared the channel between the partitions and
the macros. That half of the die was clocked about 30 ps later than the
east half at FF, and the top missed hold at FF by 16.7 ps on 316 fabric
inputs. The line now runs east under the north edge and drops to the
centre from a buffer at the corner, and every trunk wire stays on M6 and
M7 at 0.16 um but for a few microns at the pins. A length bound that
asks the router to take the trunk nets first did not change the route
and was left out.

Each step was judged on the flow's tree database, routed and extracted:

.. list-table::
   :header-rows: 1

   * - step
     - u_port7/core_clk at SS (ps)
   * - before
     - 481.8
   * - rule at 0.16 um, BUFx16f every 200 um
     - 436.5 (routed without the ECO)
   * - rule at 0.16 um, BUFx24 every 400 um
     - 433.9 (routed without the ECO)
   * - partition pin on the branch
     - 414.6 (routed without the ECO)
   * - one driver a side, line under the north edge
     - 369.3 to 373.9 over the eight partitions (make flow)

The path to the farthest partition now reads:

.. code-block:: text

   u_clock_root.u_clock_mux/Y        27.2
   clock_line (3 stages, 765 um)    197.1   slew 88 to 90 ps at the buffers
   clock_node0                      272.7   318 um, slew 136 ps at node 1
   clock_node1                      330.2
   clock_node2 to u_port7/core_clk  369.3   (ps at SS, routed, extracted)

Result
------

``make scp_top-routed-report check-flat-timing check-clocks check-slvt``:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flat core_clk insertion at SS (ps)
     - 748.6
     - 640.2
   * - flat core_clk skew at SS (ps)
     - 82.8
     - 65.3
   * - latest top register, memory, partition register at SS (ps)
     - 712.2, 706.9, 748.6
     - 620.5, 617.9, 640.2
   * - flat core_clk insertion and skew at FF (ps)
     - 554.8, 65.3
     - 460.4, 52.7
   * - top alone, core_clk setup at SS (ps)
     - -3.9 (10 ends)
     - +20.7
   * - top alone, hold at SS and FF (ps)
     - +33.9, +6.5
     - +33.6, +6.8
   * - flat core_clk setup at SS (ps)
     - -32.0 (4,634 ends)
     - -0.3 (1 end, ``fab0_in_data[563]``)
   * - flat core_clk hold at FF (ps)
     - -13.4 (136 ends)
     - +6.4
   * - flat scan_clk hold at FF in shift (ps)
     - -6.4 (159 ends)
     - +3.6
   * - flat asynchronous setup at SS (ps)
     - -95.4
     - -83.9 (16 ends, ``core_rst_n`` to partition 7)
   * - flat bounded paths at SS in shift (ps)
     - -87.0
     - -76.2
   * - router violations, global route overflow
     - 0, 0
     - 0, 0
   * - SLVT share, top
     - 19.4%
     - 9.6%

The line_a_clk misses in flat timing (-29.7 ps on about 35 framer output
registers a partition) do not depend on the top's tree and are
unchanged. The scan shift through all 16 top chains passes on the new
netlist. The margin to the insertion limit is 9.8 ps at SS. The
partition's own insertion (268.4 ps against its 230 ps share) is
untouched. The routed top's equivalence check and the sign-off command's
slack check were not run on this layout.
