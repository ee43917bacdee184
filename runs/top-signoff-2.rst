Top sign-off, second whole run
==============================

The second whole sign-off run of the top, on the layout of commit 9974491
(`Top hold buffers on setup-critical inputs <top-hold-trim.rst>`_), with
the partition's layout of the same build. Both levels were rebuilt from
an empty build folder on a new machine (the partition in 3 minutes, the
top in about 17), and the top's run was started with the command that
``make signoff`` gives it:

.. code-block:: text

   signoff run signoff/scp_top.toml --out build/signoff/scp_top -j 4 --record

Results
-------

The run was ended by the kernel's out-of-memory killer 2 h 0 min after
its start (14:53:51), with its timing sessions and DRC windows under way.
A whole sign-off run of the partition and a trial build of both levels
had been started beside it a minute before, against the rule of one whole
sign-off run at a time, and together they took the machine's memory; the
top's run, at 16.4 GB the largest process, was the one killed. It gave
no verdict. The checks that had ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 1237 s
   PASS  rtl          6 of 6 items passed, 3696 s
   PASS  coverage     3 of 3 items passed, 3714 s
   PASS  bench        30 of 30 items passed, 3952 s
   OPEN  gatesim      0 of 20 items passed, 4564 s
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3:
           BENCH FAIL 12 errors in workload, after: 25.461 ns ERROR port 0:
           open before its rate was written [open: tool: ...]
   PASS  crossings    8 of 8 items passed, 5185 s
   PASS  placement    4 of 4 items passed, 5259 s

The gate-level runs fail from the three random starts and pass from all
ones, as in the first run, now also with "open before its rate was
written", which comes from the same flip-flops with asynchronous clears
that keep a random value through the reset. The crossings check passes
with the entries added after the first run (8 of 8). The DRC had checked
138 of its 820 windows at the time, at about two windows a minute beside
the timing sessions, so on 4 cores the DRC alone would have needed about
seven hours more.

The 200g timing sessions at SS and TT had written their reports before
the run was killed, though the slack check had not judged them. At SS the
worst setup path misses by 12.0 ps, on a fabric input of plane 1:

.. code-block:: text

   clock core_clk, reference register u_plane3.u_queue1.entry[0][187]  0.7490
   input external delay                                    0.3350    1.0840 v
   fab1_in_data[487] (in)                                            1.0873 v
   hold80878/Y .. hold80881/Y (BUFx4_ASAP7_75t_R, four)    0.1649    1.2522 v
   input9579/Y (BUFx6f_ASAP7_75t_SL)                       0.0176    1.2698 v
   hold146670/Y, hold137129/Y (HB1xp67, HB2xp67)           0.0761    1.3459 v
   u_plane1.u_input.entry[1][487]/CLK                                1.3877
   data required time                                                1.3338
                                                                    -0.0120   slack (VIOLATED)

The command times the input delay from a clock arrival of 749.0 ps, where
the flow's routed report takes 606.5 ps, so the hold buffers that the
flow left on these inputs cost 142.5 ps more setup at sign-off than in
the flow. Five of the 50 paths in the SS report miss, from -11.7 to
-12.0 ps; the worst hold at SS is +38.8 ps, and TT meets setup by 89.3 ps
and hold by 8.0 ps. This stands in ``signoff/pending`` under
``scp_top:slack``. The fix is to give the flow the command's reference
for the port budgets, or to judge the hold buffers on these inputs
against it.

The project's own checks ran beside it on the same layouts (``make
checks``, then the routed equivalence of each level):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - pass at both levels (253 and 265 core cycles)
   * - scan shift through every chain
     - pass, 4 chains in the partition and 16 at the top
   * - clock insertion and skew, flat at SS
     - pass: core_clk 623.5 ps, skew 45.4 ps; line_clk 225.3 ps, skew 14.1 ps
   * - SLVT share
     - pass: 13.8% in the partition, 19.4% at the top; the check, since
       extended to flip-flops, fails on the partition's 129 SLVT
       flip-flops (see `SLVT flip-flops <slvt-flops.rst>`_)
   * - flat timing at SS and FF
     - miss, listed as ``flat_timing``: asynchronous -60.0 ps, line_a_clk
       -30.5 to -52.5 ps, shift bound -16.4 ps; core_clk setup +5.4 ps
   * - routed netlist against RTL
     - equivalent at both levels

