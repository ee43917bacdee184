Partition sign-off, second whole run
====================================

The sign-off command was run whole, with ``--record``, on the partition
routed from the inputs of the commit that adds this record (the RTL of
commit da6018b, with the reset synchronizers' outputs both taken from
their last stage, and the routing and hold settings below). It ran alone
on the machine, with 8 cores, in 67 minutes. The verdict was SIGNOFF FAIL,
on two pending rows that no longer failed; both rows have since been
removed.

Layout: 102,554 cells (91,857 without buffers and ties), 16,163 um2 of
cells, utilization 65.8% of the 146.0 x 169.0 um core, 13.0% SLVT, routed
with no overflow and 0 detailed-route violations.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, gatesim, size, equiv, structure,
       placement, grid, routing, power, ir, drc, lvs, corners, parasitics,
       slack, clocks, electrical, sdc, constrained, exceptions
   * - open (listed)
     - mutants (the command's own netlist, which its simulator misreads),
       crossings (see below)
   * - fail on a stale pending row
     - rtl, record
   * - not applicable
     - frozen, macros, antenna, rebuilt, levels, goals, faults

.. code-block:: text

   OPEN  crossings  9 of 10 items passed
         fail other/u_framer_interface.fr_out_data: ... matches no crossing that an earlier entry has not taken
   FAIL  rtl        fail pending/*: nothing fails under the pending row scp_port:rtl: remove the row
   FAIL  record     fail pending/*: nothing fails under the pending row scp_port:record: remove the row
   figures: bench_port_gbps=217.7 synth_cells=87535 die_area_um2=25021 core_area_um2=24680
            cell_area_um2=16163 wire_length_um=6.7115e+05 power_mw=63.104 period_ns=0.7407
            setup_slack_ns=0.018187 hold_slack_ns=0.006425 timed_endpoints=1.3803e+05
   SIGNOFF FAIL scp_port (not signed off): 23 passed; failed: rtl, record; open: mutants, crossings

The reset synchronizer fault of the first run is gone: every reset
crossing passed. The only crossing left was the configuration's own entry
for a scan path from ``fr_out_data`` to ``scan_out``, which matched
nothing, since every chain now ends on a core_clk flip-flop. The entry was
removed, and ``signoff run --only crossings`` on the same layout then
passed 10 of 10 items. The rtl check, which the first run lost to memory
contention, passed alone. The mutant check still stops before any mutant
(the ``tool:`` row in ``signoff/pending``). A new whole run with the
configuration as it now stands has not been made.

Settings of this layout, against the route record: the global placer's
routability target is 75% of the derated tracks (80% before, where one
gcell edge overflowed once the port hold buffers were added), and the
flow repairs hold at the core inputs against -8 ps (0 in every mode),
since after detailed routing those paths read up to 12 ps shorter at FF.

Routed timing with extracted wires, from the flow's own report
(``make scp_port-routed-report``; WNS and hold in ps):

.. code-block:: text

   corner mode   core_clk setup  core_clk hold  worst other
   slow   200g        +11.0          +25.1      line_clk_a +238.1 / +30.3
   slow   100g        +11.0          +25.1      line_clk_b +919.7 / +30.3
   slow   shift           -              -      scan_clk +8797.4 / +25.1
   fast   200g       +136.1           +6.4      line_clk_a +413.9 / +9.7
   fast   100g       +136.1           +6.4      line_clk_b +1095.2 / +9.7
   fast   shift           -              -      scan_clk +9043.2 / +2.4

Clock trees at SS (insertion from the pin, earliest to latest, ps):
core_clk 208.5 to 268.4 (spread 59.9), line_clk_a 171.6 to 226.0
(54.3), line_clk_b 173.0 to 226.6 (53.6), scan_clk 200.7 to 275.3. The
line clock trees meet 400 ps and 60 ps; core_clk misses its 230 ps share
(listed in ``signoff/pending``).
