Top: repeatable build, clock trunk rows and the best balance round
==================================================================

A clean checkout of commit a274f3f built the top with 199,236 standard
cells, where the build recorded for that commit had 198,472, and its own
checks then missed where the recorded layout met:

.. code-block:: text

   MISS  core_clk insertion at SS in 200g 650.8 ps against 650
   shift  FF     scan_clk         hold        -0.6         -1.3        2  MISS
   scp_top    MISS 9 SLVT flip-flops, which must be LVT or RVT

The top's synthesis reads the partition's slow timing view, but the view
was not among the inputs of its stage key. The recorded top had been
synthesized before the partition was rebuilt, and kept that netlist.
Commit 627bf81 puts the view in the key. The top built again from it
gave the clean checkout's routed timing reports to the last digit (two
hold buffers differ in threshold in the netlist), and a second clean
checkout and the CI run gave the same figures, so the build repeats.

Clock trunk
-----------

On that build the partition pins east of the centre got core_clk 12 to 19
ps after the western ones (SS, flow's extraction):

.. list-table::
   :header-rows: 1

   * - pin
     - recorded build
     - clean build
   * - level-1 node, west / east
     - 325.0 / 325.0 ps
     - 323.4 / 335.9 ps
   * - partition pins 0 to 3
     - 380.2 to 383.2 ps
     - 376.3 to 379.4 ps
   * - partition pins 4 to 7
     - 379.0 to 381.0 ps
     - 391.1 to 398.0 ps

In the DEF the centre's east branch (``clock_branch0``, 318 um) was 349.4
um long with 31.8 um of M7: it left its row for up to 8.6 um round the
via stacks of the level-2 node at x = 795 um and the leaves at 715.6 and
874.5 um, which stand on the same row as the branch. Every level of the
H-tree shared one row, so whether a branch went straight was the router's
luck of the day.

A wider rule (0.288 um in place of 0.16 um on M6 and M7) was tried first,
to make any detour cheaper. The trunk came out slower, since the drivers
see the wire's capacitance more than its resistance:

.. list-table::
   :header-rows: 1

   * - figure
     - 0.16 um
     - 0.288 um
   * - line stage (316 um), C / R
     - 64.0 fF / 942 ohm
     - 91.1 fF / 581 ohm
   * - partition pins
     - 376.3 to 398.0 ps
     - 420.9 to 439.6 ps
   * - worst setup at the start of the routed ECO
     - -25.3 ps
     - -334.3 ps
   * - cells with the macros, SLVT share
     - 199,308, 14.5%
     - 214,580, 24.3%

That try was not kept. Commit 3180d4d puts the levels on rows of their
own instead: the level-2 nodes stay on the leaves' row, level 1 goes
three rows above and the centre three rows below, so no branch passes a
buffer on its own row. Every branch then routed straight (the east
branch 316.4 um of M6 against 319.5 um west), and the partition pins
arrive at 368.3 to 379.7 ps.

Fabric port balance
-------------------

On the new trunk the balance's rounds again did not converge. In the
extraction with the kit's rules alone, as sign-off reads the layout:

.. code-block:: text

   port_balance: round 1 rules_fast_100g   worst    -3.16 ps, 91 endpoints below 0
   port_balance: round 2 rules_fast_100g   worst    -3.62 ps, 256 endpoints below 0
   port_balance: round 3 rules_fast_100g   worst    -9.57 ps, 246 endpoints below 0
   port_balance: round 6 rules_fast_100g   worst    -23.0 ps, 408 endpoints below 0

Each round's new routes move other fabric paths by a few ps, so a round
mends what it aims at and breaks others. Commit 0bc9670 keeps the best
round: the routing stage scores each round by its worst view and puts the
best round's database in place before the rows are filled. On this
layout that is round 1, the state that the routed ECO left.

Results
-------

The top of commit 0bc9670, with the partition of commit 0d5e4a2. The
flow's routed report reads +18.0 ps of setup at SS and +13.1 ps of hold
at FF, with no overflow and no router violation (197,666 cells, 17.0%
SLVT). ``signoff run signoff/scp_top.toml --only
parasitics,slack,corners,electrical -j 4`` (1,804 s) passed parasitics,
electrical and corners and failed the slack check:

.. code-block:: text

   fail setup/200g/SS: -0.001998 ns (at least 0), u_plane2.g_status[3].g_copy.copy_q[22]$_DFF_P_/QN to u_plane1.g_status[3].g_copy.copy_q[22]$_DFF_P_/D; 45 of 95055 endpoints miss
   fail hold/200g/FF: -0.003228 ns (at least 0), fab3_in_data[392] to u_plane3.u_input.entry[0][392]$_DFFE_PP_/D; 93 of 94999 endpoints miss
   fail hold/shift/FF: -0.003126 ns (at least 0), fab3_in_data[392] to u_plane3.u_input.entry[0][392]$_DFFE_PP_/D; 82 of 95036 endpoints miss

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - clean build of a274f3f
     - commit 0bc9670
   * - flat core_clk insertion, skew (SS)
     - 650.8 ps (missed), 73.4 ps
     - 634.9 ps, 68.6 ps
   * - flat core_clk setup (SS), hold (FF)
     - +1.0 ps, +0.3 ps
     - +18.0 ps, +6.0 ps
   * - flat shift hold (FF)
     - -0.6 ps on 2 endpoints
     - +5.9 ps
   * - flat asynchronous setup (SS)
     - +12.6 ps
     - -114.9 ps on 12 endpoints
   * - flat shift path delay (SS)
     - met
     - -72.0 ps on 2 endpoints
   * - flat line_a_clk setup (SS)
     - -68.4 ps
     - -68.5 ps
   * - SLVT flip-flops at the top
     - 9
     - 3
   * - scan shift, crossing bounds, routed equivalence
     - pass
     - pass

A run of the remaining checks of the top except the four that read the
audit sessions (``--only lock,placement,size,structure,design,grid,
crossings,lvs,equiv,bench,coverage,power,routing,mutants,rtl,ir,drc,
gatesim,macros,levels -j 6``) was stopped at 2 h 06 min to land the
session. By then lock, size, structure, design, equiv (6 of 6) and bench
(32 of 32 runs, 6,562 s) had passed; placement, grid, crossings, LVS,
coverage, power, routing, mutants, rtl, IR drop, DRC, gate-level runs and
levels had not reported, so they are not judged on this layout.

The asynchronous misses are the core reset into partition 7. The
partitions' timing views carry no bound on their ``core_rst_n`` pins, so
the top buffers that 1.3 mm net for slew alone: 24 small buffers take
693 ps from the pin at the northwest corner to partition 7, and the
partition's own wiring adds 173 ps against the 740.7 ps bound. Whether
a build meets it depends on where the slew repair puts its buffers.

Core reset bound, tried and not kept
------------------------------------

A top constraint that bounds ``core_rst_n`` to each partition pin by the
core cycle less a 200 ps share for the partition's own wiring (applied
only where the partitions are blocks, since flat timing times the whole
path) was built on a branch of commit b2d277a. The top's repair then met
it with 91.5 ps to spare at SS (path delay group of the flow's routed
report), where the slew repair alone had taken 693 ps to partition 7,
and flat timing then met the core reset: asynchronous setup +53.0 ps at
SS and the shift path delay +177.4 ps, with flat insertion 628.4 ps.
That build's sixth balance round left 28 nets open and stopped the
routing stage on the extraction error (RCX-0577); commits b2d277a and
226d465 end the rounds there, route the open nets again and keep the
best round, and the stage then ended with 0 router violations. But the
fabric port balance on that layout reached only -13.55 ps at best in the
sign-off extraction (round 4 of 5), against -3.16 ps on the layout of
commit 0bc9670, so the constraint was not kept for this release; the
fabric port balance decides the sign-off slack more than the reset does.
