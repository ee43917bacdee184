Reset and rate defects: both levels rebuilt
===========================================

Five defects of the RTL were mended at commits 9b2c7cf to bd3c237, each
with a bench test that fails on the RTL before it (commits 300f870 to
c077cdd): a rate written soon after a core reset took the framer's stale
``rate_ack`` and staged every chunk twice; a port whose unused line clock
never ran from power-up never opened; the core side took a line reset
asynchronously, so its flush could reach the cell output register on
either side of one core edge; ``fab<k>_in_ready`` stayed high until the
first core edge of a core reset; and a destination could be chosen with
nothing staged after a long output stall. The Gray pointers that step on
``core_clk`` are now bounded by the core period into the line clocks
(commit 0d5e4a2). Both levels were built again from an empty build folder
on 4 threads.

First partition build
---------------------

The first try bound every crossing between clock families by the shorter
period (commit 18da11d). That also bound port paths that are no crossings:
with the mux live the framer ports carry ``core_clk`` budgets for
``line_clk_test``, and their paths into ``line_clk_a`` and ``line_clk_b``
came under 740.7 ps. The routed partition read, in its live constraints:

.. code-block:: text

   path delay          -173.0  -465478.6   3258          none
   u_framer_interface.u_egress_fifo.read_gray[2]$_DFF_PP0_/D  718.87  891.88 -173.01 (VIOLATED)
   Startpoint: fr_out_ready (input port clocked by core_clk)

Hold repair then left ``fr_in_data[148]`` to ``chunk[148]`` at -1.8 ps at
FF, since its setup side was that false miss. Commit 0d5e4a2 gives the two
pointers a bound of their own (``-from`` the pointer registers) and keeps
the capture period on every other crossing. The top built on this first
partition was stopped.

Partition
---------

Built from commit 0d5e4a2. The flow's routed report:

.. list-table::
   :header-rows: 1

   * - figure
     - first partition build
     - partition of commit 0d5e4a2
   * - core_clk setup, SS
     - +7.7 ps
     - +22.2 ps
   * - core_clk hold, SS / FF
     - +27.6 / +7.1 ps
     - +26.0 / +6.0 ps
   * - line_clk hold, FF
     - -1.8 ps (1 endpoint)
     - +11.3 ps
   * - path delay, live constraints
     - -173.0 ps (3,258 endpoints)
     - +49.9 ps
   * - cells, synthesized / routed
     - 87,969 / 101,351
     - 87,324 / 100,683
   * - core_clk insertion, SS
     - 258.7 ps
     - 252.7 ps (spread 61.7 ps)

The whole sign-off run (``signoff run signoff/scp_port.toml -j 6
--record``, 2 h 07 min, beside the top's flow) gave SIGNOFF FAIL: 21
checks passed, the mutant check is open (the listed fault of the command),
and the clock, constraint and exception checks stopped when their audit
session ran past 60 minutes:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 445 s
   PASS  equiv        5 of 5 items passed, 797 s
   PASS  coverage     5 of 5 items passed, 948 s
   OPEN  mutants      0 of 1 items passed, 1212 s
   PASS  electrical   19 of 19 items passed, 1256 s
   PASS  slack        57 of 57 items passed, 1268 s
   PASS  bench        17 of 17 items passed, 1605 s
   PASS  rtl          5 of 5 items passed, 1725 s
   PASS  drc          3 of 3 items passed, 2324 s
   PASS  gatesim      24 of 24 items passed, 2448 s
   PASS  ir           2 of 2 items passed, 2468 s
   ERROR sdc          0 of 1 items passed, 7621 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   figures: setup_slack_ns=0.026634 hold_slack_ns=0.005045 power_mw=62.489

With six times the base time-out (commit 35a5bcc), ``signoff run
signoff/scp_port.toml --only clocks,sdc,constrained,exceptions -j 4`` on
the same layout passed all four:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6688 s
   PASS  constrained  26 of 26 items passed, 6689 s
   PASS  clocks       21 of 21 items passed, 6689 s
   PASS  sdc          31 of 31 items passed, 6691 s

Its bench check ran the twelve runs of commit 0d5e4a2; the runs that chain
the new tests passed on their own (``--only lock,design,bench``, 17 of 17,
at commit 3581d47). The crossing entries were first completed for the
clocked reset couplings (commit 6e6cea3): a run of ``--only crossings``
had found 4 unlisted crossings and 8 gated synchronizers.

Top
---

Built from commit 0d5e4a2 with the partition above, three rounds of
fabric port balance. The flow's routed report read +16.6 ps of setup at
SS and +13.3 ps of hold at FF, with no overflow and no router violation.
``signoff run signoff/scp_top.toml --only
parasitics,slack,corners,electrical -j 2`` passed parasitics, electrical
and corners and failed the slack check on the fabric inputs:

.. code-block:: text

   fail setup/200g/SS: -0.002398 ns (at least 0), fab0_in_data[551] to u_plane0.u_input.entry[0][551]$_DFFE_PP_/D; 20 of 95055 endpoints miss
   fail hold/200g/FF: -0.006173 ns (at least 0), fab0_in_data[285] to u_plane0.u_input.entry[1][285]$_DFFE_PP_/D; 335 of 94999 endpoints miss

The balance's own timing in the extraction with the kit's rules alone had
predicted it after its third round (-2.57 ps setup on 24 endpoints, -4.47
ps hold on 213). Commit 304aee2 gave the balance five rounds. The rounds do
not converge: each round that mends setup breaks hold, and the next mends
hold and breaks setup again.

.. code-block:: text

   port_balance: round 4 rules_slow_200g   worst    -2.57 ps, 24 endpoints below 0
   port_balance: round 4 rules_fast_100g   worst    -4.47 ps, 213 endpoints below 0
   port_balance: round 5 rules_slow_200g   worst     3.45 ps, 0 endpoints below 0
   port_balance: round 5 rules_fast_100g   worst   -29.77 ps, 343 endpoints below 0
   port_balance: round 6 rules_slow_200g   worst    -1.71 ps, 1 endpoints below 0
   port_balance: round 6 rules_fast_100g   worst    -5.42 ps, 295 endpoints below 0

The top built again from commit 304aee2 (the flow's report: +15.8 ps of
setup at SS, +13.3 ps of hold at FF) gave, in the same four checks alone:

.. code-block:: text

   FAIL  slack        61 of 66 items passed, 1814 s
           fail setup/200g/SS: -0.002574 ns (at least 0), fab0_in_data[343] to u_plane0.u_input.entry[0][343]$_DFFE_PP_/D; 4 of 95055 endpoints miss
           fail hold/200g/FF: -0.004845 ns (at least 0), fab0_in_data[285] to u_plane0.u_input.entry[1][285]$_DFFE_PP_/D; 248 of 94999 endpoints miss
   PASS  parasitics, electrical (19 of 19), corners (14 of 14)

.. list-table::
   :header-rows: 1

   * - balance rounds
     - setup at SS, sign-off
     - hold at FF, sign-off
   * - 3 (commit 0d5e4a2)
     - -2.4 ps, 20 endpoints
     - -6.2 ps, 335 endpoints
   * - 5 (commit 304aee2)
     - -2.6 ps, 4 endpoints
     - -4.8 ps, 248 endpoints

Every miss is an input of plane 0. In the balance's last timing with the
kit's rules, plane 0 holds all 295 hold misses and the one setup miss,
while planes 1 to 3 keep at least +1.0, +4.0 and +3.4 ps of hold and
+2.4, +3.7 and +3.7 ps of setup. Plane 0's paths carry four or five hold
buffers each, and the sum of setup slack at SS and hold slack at FF on
them is as small as 6.8 ps, less than the smallest delay cell moves the
two apart (HB1xp67 in SLVT: 16.3 ps at SS for 9.8 ps at FF). Its input
registers are clocked within 3 ps of plane 1's at both corners (616.7
and 618.9 ps mean at SS, 437.7 and 436.4 ps at FF, flat timing), so the
narrow window is in plane 0's data paths, not in its clock.

The fabric inputs stay listed (``scp_top:slack``). The planner removes a
hold buffer from a path short of setup and restores that path's hold by a
delay cell in the next round, so setup and hold trade places from round
to round; a plan that weighs both on each path at once is the next step.

Own checks
----------

On the partition of commit 0d5e4a2 and the top of commit 304aee2:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - missed, listed: asynchronous -27.7 ps (was -79.9), line_a_clk -66.5
       to -68.4 ps (was -30.0 to -52.7), shift met (was -22.0); core_clk
       setup +13.3 ps, hold at FF +6.0 ps, shift +5.9 ps
   * - clocks
     - pass: core_clk 639.4 ps, skew 65.9 ps; line_clk 231.5 ps, skew
       15.2 ps
   * - crossing bounds
     - pass at both levels
   * - SLVT
     - 14.2% and 15.0%; 118 and 1 SLVT flip-flops (listed)
   * - scan shift
     - pass at both levels
   * - four-state reset, with idle clocks, and the line reset's core view
     - pass
   * - equivalence of the routed netlists
     - both proved

Not run
-------

No whole sign-off run of the top was made on these layouts: its audit
sessions need about three hours each, and the partition's whole run took
the machine until 13:51. The top's coverage, mutant, gate-level, DRC, LVS,
IR drop and power checks were not run on them. Its bench, with the new
tests, passed 32 of 32 runs in ``signoff run signoff/scp_top.toml --only
lock,design,bench`` at commit 3581d47 (``bench_port_gbps=216.49``,
``bench_fanin_gbps=212.82``, 3,342 s).
