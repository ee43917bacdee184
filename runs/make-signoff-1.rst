First make signoff
==================

``make signoff THREADS=8`` was run once, in a fresh clone of commit
590cfc8 whose build folder was a copy of the working build of the same
commit. Every layout stage was up to date by its content keys, so only the
top's routed report ran again before the sign-off command. The run was
not made from an empty build folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - notes
   * - partition, whole sign-off run (70 minutes)
     - SIGNOFF OPEN
     - 26 checks passed; mutants open (the listed fault of the command);
       frozen, macros, antenna, rebuilt, levels, goals and faults not
       applicable
   * - top, whole sign-off run
     - killed after 13 minutes
     - see below
   * - own checks
     - failed on flat timing
     - both levels' synthesized equivalence, the reset simulation and the
       scan shift of both levels passed; flat timing failed with 16
       misses (as listed), and the clock and SLVT checks did not run,
       because make stopped at the first failure
   * - routed partition equivalence
     - passed
     - equivalent, 19 s
   * - routed top equivalence
     - inconclusive
     - exit 2, no proof (4,504 registers without a partner)

Partition figures from its run:

.. code-block:: text

   figures: bench_port_gbps=217.7 synth_cells=87535 die_area_um2=25021
            core_area_um2=24680 cell_area_um2=16163 power_mw=63.104
            period_ns=0.7407 setup_slack_ns=0.018187 hold_slack_ns=0.006425
   SIGNOFF OPEN scp_port (not signed off): 26 passed; open: mutants

The top's run
-------------

The top's run ended without a verdict: the kernel's out-of-memory killer
stopped it when the Yosys process of the mutant check's proofs reached
37 GB of the machine's 47 GB, while other layout work was running beside
it. Before that it had given:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   FAIL  structure    5 of 6 items passed
         fail drivers: 13 nets with drivers that can fight not listed under
         [[allow]] what = "drivers": scan_out[0], scan_out[10], ...
   PASS  equiv        6 of 6 items passed

The other checks of the top, timing, DRC and LVS among them, were not
reached.

Fixes that followed
-------------------

- structure: the scan stitch left the flow's output buffer of each
  scan_out port on a net of the port's name, so the written netlist gave
  the port two drivers. The stitch now removes those buffers (commit
  ea936c5); the structure check then passed alone on the rebuilt top.
- routed top equivalence: the equivalence checker could not read the
  synthesis stages, which name the partition that only the black-box file
  declares. Each stage now carries the black boxes (commit 6046479); the
  routed top is then proved equal to its RTL.
- own checks: make signoff now runs each group of checks with make -k
  (commit 24526f6).

The top's whole sign-off run is to be made again with nothing else
running on the machine.
