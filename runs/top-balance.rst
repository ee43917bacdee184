Top: core reset bound and a converging fabric port balance
=========================================================

The top of commit 0bc9670 missed the sign-off slack check by -2.0 ps of
setup at SS (a status copy between planes) and -3.2 ps of hold at FF (93
fabric inputs), and its flat timing missed the core reset into partition
7 by -114.9 ps (shift path delay -72.0 ps) and the framer's
``fr*_out_ready`` paths by up to -68.5 ps. The layouts before it had met
the slack check (+2.9 and +3.9 ps) and missed flat timing by -79.9,
-22.0 and -52.7 ps. This record covers the builds that followed, all on
the partition of commit 0d5e4a2, which did not change.

Core reset
----------

The partitions' timing views carry no bound on their ``core_rst_n``
pins, so the top buffered that 1.3 mm net for slew alone (693 ps to
partition 7) and the partition's own wiring added 173 ps. The top's
constraints now bound ``core_rst_n`` to each partition pin by the core
cycle less 200 ps for the partition's own wiring, where the partitions
are blocks; flat timing, where they are hierarchical, times the whole
path and leaves the bound out. The Specification's budget table gives the
split. The flow's routed report reads the bound at +91.5 ps, and flat
timing meets the core reset in every mode:

.. list-table::
   :header-rows: 1

   * - flat timing at SS
     - layouts before 0bc9670
     - 0bc9670
     - this layout
   * - asynchronous (core reset), 200g and 100g
     - -79.9 ps
     - -114.9 ps
     - +53.0 ps
   * - shift path delay
     - -22.0 ps
     - -72.0 ps
     - +177.4 ps
   * - ``line_a_clk`` setup, worst port
     - -52.7 ps
     - -68.5 ps
     - -39.2 ps

Framer inputs
-------------

The top times the framer from the line clock at the die pin, since it
holds no line clock register, and flat timing from the partition
registers' mean arrival, so the partition's inner line clock latency
comes off the budget and every hold buffer that the top puts on
``fr*_out_ready`` comes off the flat setup of the paths into the
partition's ``fr_out`` registers. The balance stage now takes hold
buffers off those inputs while the top's hold at FF keeps 8 ps in the
sign-off extraction: its first round took one buffer off each port's
input, and the flat miss went from -68.5 to -39.2 ps. It stays listed:
the rest of the chain is what the top's own hold check needs.

Fabric port balance
-------------------

On the build of commit 0bc9670 every fabric input of plane 2 lost 3.1 to
3.4 ps of hold between the first and second balance rounds, with each
cell delay on the data paths unchanged to 0.02 ps: the round's delay
cells were legalized by moving their neighbours, clock buffers among
them, and the routes of the moved cells were drawn again. Three causes of
the rounds' drift, and one of their stalling, were found and mended:

- Legalization now moves only the new delay cells: every placed cell is
  locked around it.
- The threshold swaps went in inside the incremental routing session,
  which took the wires off every net of a swapped cell, so each round
  routed hundreds of nets again; with swaps alone, one round left ten
  nets open and the next did not extract (RCX-0570, RCX-0577). The swaps
  now go in ahead of the session and keep their wires, since a threshold
  twin has the same footprint and pins.
- The plane slices' input controls (``u_plane3.u_input.ready_q``,
  ``u_plane2.u_input.valid_q``) share their first cells between a setup
  path and a hold path with about 1 ps between the two misses. Once at
  most ten path ends are short of setup, each such path now takes the
  fastest threshold throughout, the hold step leaves those cells alone,
  and the hold paths get delay cells on pins that the swaps gave setup to
  spare, in the next round.
- The plane 0 inputs ended 0 to 3 ps short of the hold target with about
  20 ps of setup, where the smallest delay cell was costed at 1.3 times
  its light-load delay (21.2 ps). It is now costed at 1.2 times, and the
  last round puts a hold cell of the same width (``HB2xp67`` for
  ``BUFx2`` and so on) in place of a hold buffer on each path still short
  of hold, at 1.5 times the light-load setup cost.

Register paths under 10 ps of setup at SS now join the slow lists, so a
status copy between planes is balanced like the fabric ports.

Builds
------

Each build ran the whole routing stage; worst slack is the balance's own
extraction with the kit's rules, which reads the layout as sign-off does.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - kept round
     - setup at SS
     - hold at FF
   * - 0bc9670
     - five rounds
     - 1 of 5
     - -1.63
     - -3.16
   * - A
     - core reset bound, framer trim, register paths, locked legalization
     - 5 of 5 (round 6 did not extract)
     - -1.61
     - -0.38
   * - B
     - A with 5 ps targets in place of 3
     - not finished (round 2 hold -30.4 ps on 49 ends)
     -
     -
   * - C
     - A with hold cells of the same width in every round
     - not finished (round 2 setup -46.8 ps on 1,029 ends)
     -
     -
   * - D
     - A with the swaps ahead of the routing session, eight rounds
     - 9 of 9
     - -1.85
     - -0.32
   * - E
     - D with fast setup paths and delay cells at 1.2 times
     - 6 of 9
     - -0.77
     - +0.21
   * - F
     - E with the fast paths left alone by the hold step
     - 9 of 9 (rounds 7 to 9 alike)
     - +3.00
     - +0.97
   * - G
     - F with a 5 ps guard on hold swaps
     - not finished (round 6 hold -11.2 ps)
     -
     -
   * - H
     - F with hold cells of the same width in the last round, rounds
       scored with the hold bias below (commit 47bebff)
     - 9 of 9
     - +0.79
     - +3.01

Build C showed that the light-load delays misjudge a hold cell in place
of a buffer: the weaker drive slows the next stage too, and 699 of them
in one round cost up to 46.8 ps of setup. Build G's guard left the
planner no way out of its turns. Builds E and F were checked by the
sign-off command (``--only parasitics,slack,corners,electrical``):

.. code-block:: text

   E  fail setup/200g/SS: -0.001369 ns, fab3_in_valid to u_plane3.u_input.ready_q
      fail hold/200g/FF: -0.000469 ns, fab0_in_data[187] to u_plane0.u_input.entry[1][187]; 7 ends
   F  setup_slack_ns=0.002739
      fail hold/200g/FF: -0.000469 ns, fab0_in_data[187] to u_plane0.u_input.entry[1][187]; 7 ends
      fail hold/shift/FF: -0.000362 ns; 3 ends

Sign-off reads the plane 0 inputs' hold about 1.4 ps worse than the
balance's extraction (+0.97 ps there) and their setup about 0.3 ps worse,
which is why the last round aims at 3 ps and why the routing stage now
scores each round with the hold views of the kit's rules counted 1.5 ps
short: scored without that bias, build H had kept round 8 (the layout of
build F), whose hold sign-off had read at -0.47 ps.

Result
------

Build H is the layout of commit 47bebff (the records and the pending list
change after it). The last round put 56 hold cells in place of hold
buffers on plane 0, 1 and 2 inputs. The sign-off command's timing checks
on it (``--only parasitics,slack,corners,electrical``, 1,861 s) pass in
every mode and corner; the only failure was the pending row of the old
misses, which is now removed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1852 s
   PASS  electrical   19 of 19 items passed, 1854 s
   FAIL  slack        66 of 67 items passed, 1861 s
           fail pending/*: nothing fails under the pending row scp_top:slack: remove the row
   PASS  corners      14 of 14 items passed, 1861 s
   figures: period_ns=0.7407 setup_slack_ns=0.000581 hold_slack_ns=0.00158

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS / TT / FF (ps)
     - hold at SS / TT / FF (ps)
   * - 200g, 100g
     - +0.6 / +110.0 / +157.4
     - +23.3 / +14.5 / +1.6
   * - shift
     - +127.6 / +265.3 / +339.4
     - +23.3 / +14.5 / +1.7

The worst setup is ``fab0_in_data[156]`` into
``u_plane0.u_input.entry[0][156]`` and the worst hold ``fab0_in_data[528]``
into ``u_plane0.u_input.entry[1][528]``: the plane 0 inputs keep about 2
ps between the two. The flow's own routed report reads +18.5 ps of setup
at SS and +8.1 ps of hold at FF.

The project's own checks on this layout: flat timing misses only the
framer's ``line_a_clk`` paths (-37.5 to -39.2 ps, listed), with core_clk
setup +13.5 ps, hold +6.0 ps at FF and +5.9 ps in shift; flat core_clk
insertion 628.4 ps with 63.8 ps of skew; every chain of the top shifts; the
crossing bounds pass; the routed netlist is proved equal to the RTL. The
top has 195,306 cells, 18.2% of them SLVT, and 15 SLVT flip-flops (3 on
the layout of commit 0bc9670), all fabric input registers that the routed
ECO's setup repair swapped; that row is listed with the new figure.
