SLVT flip-flops
===============

The plan keeps flip-flops off SLVT, and the project's SLVT check counted
only each level's share. It now also fails on any SLVT flip-flop, and on
the layout of commit 9974491 it reads:

.. code-block:: text

   scp_port     101118    13959   13.8%       0  build/scp_port/scp_port_final.v  ok
   scp_port   MISS 129 SLVT flip-flops, which must be LVT or RVT
   scp_top      190073    36880   19.4%      72  build/scp_top/scp_top_final.v  ok
   slvt: FAIL, 1 misses or faults

Synthesis gives no SLVT flip-flop (the synthesized partition has none).
The floorplan's setup repair swaps thresholds on the critical paths
without regard to the flip-flops' bar, and the scan swap that follows kept
each flip-flop's threshold, so 125 scan flip-flops and 4 reset
synchronizer flip-flops of the partition are SLVT. The check fails as it
should on a copy of the partition's netlist with its flip-flops renamed to
SLVT (``make check-slvt-flops-bad``).

A trial
-------

Both levels were built in a build folder of their own with a scan swap
that gives an SLVT flip-flop its LVT twin and returns SLVT reset
synchronizer flip-flops to LVT (8 of them in that build). The changed
netlist gave the partition another tree and the top another repair:

.. list-table::
   :header-rows: 1

   * - layout
     - SLVT flip-flops (partition / top)
     - partition core_clk insertion at SS (ps)
     - top core_clk setup at SS (ps)
     - top hold at FF (ps)
     - router DRC
   * - commit 9974491
     - 129 / 0
     - 253.9
     - +5.3
     - +13.2
     - 0
   * - trial
     - 0 / 55
     - 262.9
     - -32.0 on 249 endpoints
     - +8.9
     - 0

The top's later repair stages then swapped 55 of its own flip-flops to
SLVT, so the bar has to hold in every repair, not only at the scan swap.
The trial is not in the flow, and the miss stands in ``signoff/pending``
under ``slvt``. The sign-off command does not judge thresholds.
