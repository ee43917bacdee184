Partition sign-off, fourth whole run
====================================

A whole sign-off run of the partition on the layout of commit 9974491,
rebuilt from an empty build folder on a new machine, with the command's
version 1.6d:

.. code-block:: text

   signoff run signoff/scp_port.toml --out build/signoff/scp_port -j 4 --record

It took 6,932 s, longer than the third run's 4,585 s, since it shared the
machine with other runs. It gave the same verdict and the same figures as
the third run on the same layout
(`Partition sign-off, third whole run <port-signoff-3.rst>`_):

.. code-block:: text

   PASS  slack        57 of 57 items passed, 1393 s
   PASS  ir           2 of 2 items passed, 1945 s
   PASS  drc          3 of 3 items passed, 2725 s
   PASS  gatesim      24 of 24 items passed, 2731 s
   OPEN  mutants      0 of 1 items passed, 1777 s
   PASS  clocks       21 of 21 items passed, 6929 s
   SIGNOFF OPEN scp_port (not signed off): 25 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, every mode
     - +16.9 ps
   * - hold slack at FF / SS
     - +7.4 ps / +26.1 ps
   * - IR drop, worst rail
     - 4.9 mV (0.70%)
   * - power (typical corner, workload)
     - 61.9 mW
   * - clock latency, skew, port skew
     - 222.2 ps, 21.1 ps, 11.7 ps

The mutant check stopped as before, on the workload run failing with no
mutant on, which the listed fault of the command explains
(``scp_port:mutants``). The project's SLVT check, which the command does
not make, fails on this layout's 129 SLVT flip-flops
(`SLVT flip-flops <slvt-flops.rst>`_).
