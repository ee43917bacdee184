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

Results so far
--------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 86 s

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
     - pass: 13.8% in the partition, 19.4% at the top
   * - flat timing at SS and FF
     - miss, listed as ``flat_timing``: asynchronous -60.0 ps, line_a_clk
       -30.5 to -52.5 ps, shift bound -16.4 ps; core_clk setup +5.4 ps
   * - routed netlist against RTL
     - equivalent at both levels

The run's verdict and its figures are added here when it ends.
