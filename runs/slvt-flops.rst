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

A second trial, at the top
--------------------------

The 15 SLVT flip-flops of the top of commit 47bebff are fabric input
registers of the plane slices, swapped by the setup repair of the routed
ECO (``flow/scripts/route_eco.tcl``). The top's routing stage was run
again from that layout's clock tree, in a build folder of its own at
commit c97318c, with one line added ahead of the ECO's repairs:

.. code-block:: tcl

   set_dont_use [get_lib_cells {DFF*_SL SDF*_SL}]

The ECO then left every flip-flop at LVT or RVT, but the fabric port
balance that follows it could no longer bring the plane 0 inputs to its
hold target of 3 ps in the kit's rules extraction. Rounds 6 to 8 made
almost no change (one or two threshold swaps a round, 572 path ends
short of the target), and the last round's hold cells cost 7 ps of setup,
so round 8 was kept:

.. list-table::
   :header-rows: 1

   * - layout
     - SLVT flip-flops at the top
     - flow report, setup at SS / hold at FF (ps)
     - balance, rules extraction, setup at SS / hold at FF (ps)
     - sign-off hold at FF (ps)
   * - commit 47bebff
     - 15
     - +18.5 / +8.1
     - +0.79 / +3.01 (round 9)
     - +1.58 (measured)
   * - trial
     - 0
     - +18.4 / +12.9
     - +1.32 / +0.36 (round 8)
     - about -1.0 (not run)

Sign-off read the plane 0 inputs' hold 1.4 ps worse than the balance's
rules view on both layouts that were measured (see `Fabric port balance
<top-balance.rst>`_ and, for the cause, `Fabric port balance against the
sign-off timer <top-balance-timer.rst>`_), so the trial would miss the
sign-off hold check by about 1 ps. Its sign-off was not run, and the trial is not in the
flow. The 15 SLVT flip-flops stay listed.
