Partition sign-off, fifth whole run
===================================

A whole sign-off run of the partition on the layout of commit 0d5e4a2
(RTL of commit bd3c237), with the configuration's patience of six times
the base time-out, the command's version 1.6d, at commit 2eba936:

.. code-block:: text

   signoff run signoff/scp_port.toml --out build/signoff/scp_port -j 6 --record

It took 6,232 s beside the top's layout runs. Every check passed except
the mutant check, which the listed fault of the command stops
(``scp_port:mutants``), so the verdict is OPEN, not PASS:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 716 s
   PASS  gatesim      24 of 24 items passed, 2151 s
   OPEN  mutants      0 of 1 items passed, 1777 s
   PASS  drc          3 of 3 items passed, 2103 s
   PASS  exceptions   3 of 3 items passed, 6229 s
   PASS  clocks       21 of 21 items passed, 6230 s
   PASS  constrained  26 of 26 items passed, 6230 s
   PASS  sdc          31 of 31 items passed, 6232 s
   SIGNOFF OPEN scp_port (not signed off): 25 passed; open: mutants

The clock, constraint and exception checks, which the first whole run on
this layout stopped at their 60-minute audit time-out
(`Reset and rate defects <reset-defects.rst>`_), passed in 104 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, every mode
     - +26.6 ps
   * - hold slack at FF
     - +5.0 ps
   * - IR drop, worst rail
     - 5.2 mV (0.75%)
   * - power (typical corner, workload)
     - 62.5 mW
   * - clock latency, skew, port skew
     - 220.6 ps, 23.6 ps, 10.5 ps

The mutant check stopped as in every earlier run, on the workload run
failing with no mutant on. Not judged by the command and still missed by
the project's own checks: the partition's 118 SLVT flip-flops and its
252.7 ps of core_clk insertion against its 230 ps share.
