Top sign-off, first whole run
=============================

This is the first whole sign-off run of the top to get past its first
checks. It runs with ``--record`` on 4 cores, alone on the machine apart
from the short runs named below, on the layout of commit 6c68ae1 (M7
straps 5.4 um apart, core reset pin in the middle of the north edge; see
`Top M7 straps and reset pin <top-grid-reset.rst>`_) and the configuration
of commit 4333b2e. The partition's whole run of the same GDS and RTL
(`Partition sign-off, third whole run <port-signoff-3.rst>`_) gave
SIGNOFF OPEN.

How it was started
------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built both levels from
an empty build folder and ran the partition's sign-off. While that ran,
the top's grid and reset pin were changed and the top was routed again,
so the make run was stopped after the partition's verdict, and the top's
run was started by hand with the command that make gives it:

.. code-block:: text

   signoff run signoff/scp_top.toml --out build/signoff/scp_top -j 4 --record

A first start on the same layout was stopped after 23 minutes. The
mutant check's proofs, which then held eight copies of the partition's
RTL, ran two Yosys processes of 22.6 and 23.6 GB at once: the kernel's
out-of-memory killer ended the first, and the second was ended by hand
before it took the rest of the run with it. The top's configuration now
keeps the partition as written in the mutant draw (commit 4333b2e), since
the partition's own run draws its mutants, and the run was started again.

Results so far
--------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 85 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 848 s
   PASS  rtl          6 of 6 items passed, 2011 s
   FAIL  crossings    2 of 4 items passed, 3320 s
           fail unlisted/200g: 50 crossings with no [[crossing]] entry:
           core_rst_n (asynchronous) to u_port0.core_rst_n ... and 31 more
   PASS  bench        30 of 30 items passed, 3867 s
   PASS  coverage     3 of 3 items passed, 3878 s
   FAIL  gatesim      0 of 20 items passed, 4814 s
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones:
           %Error: egress_chunk_queue.sv:64: Assertion failed in
           scp_top_tb.dut.u_u_port0.u_egress_core.u_chunk_queue
   PASS  mutants      3 of 3 items passed, 8567 s
           note: no mutant inside scp_port: a hardened block whose own
           sign-off run draws its mutants

The mutant check caught 27 of the 30 mutants drawn over all modules (26
needed) and 20 of the 20 in control logic. Three survivors stand as
weaknesses of the top bench, to be answered by better tests:

- ``rtl/top/plane_slice.sv:192``, bit 12 of the reset value of a status
  copy register of plane 0: no test reads that copy between reset and its
  first load.
- ``rtl/lib/sram_128x64.sv:13``, the write clock of one staging macro
  inverted: the macro model writes on either edge with the same data.
- ``rtl/lib/clock_select.sv:18``, the scan clock input of the clock root
  stuck at 1: the functional bench never runs in test mode.

Crossings
~~~~~~~~~

The top's configuration had no crossing entries, and the check found the
asynchronous inputs into the plane and status reset synchronizers and
into the partitions' pins, and the scan inputs into the partitions'
chains. Commit 2109b9b lists them: a reset scheme for the top's own
synchronizers, and for what lies inside a partition an entry taken on its
reason, since the partition's own run verifies it. ``signoff run
signoff/scp_top.toml --only crossings --out build/signoff-top-crossings``
on the same layout, run beside the whole run, then gave:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 1428 s

Gate-level runs
~~~~~~~~~~~~~~~

At the top the command simulates each partition as its RTL, here from
three random starts and from all ones. Every run stopped at time 0 on an
assertion of the partitions' RTL whose guard read a reset synchronizer
output that started as released. The top bench now holds the design's
assertions off until it first releases the resets (commit df20787). With
that bench, the gate-level workload run of the synthesized top passes
from zeros and from all ones, and fails from random starts 1 to 3 with
"port 6: fr_in_ready 1 fr_out_valid 1 during reset" and the like. The
flip-flops behind those outputs clear asynchronously in the partition's
RTL (``always_ff @(posedge line_clk or negedge ...)``). Where a random
start puts the clear net at its asserted level, the simulation never sees
a falling edge on it, so the flip-flop keeps its random value through the
whole reset, which a level-sensitive clear in silicon would not allow.
The partition's own gate-level runs, on its netlist, pass 24 of 24. This
stands as a fault of the command in ``signoff/pending``
(``scp_top:gatesim``).

How the run ended
-----------------

The run did not end. It was last seen 2 h 49 min after its start, still
in its timing, DRC, power and IR checks, and the machine was then stopped
with the run on it, so it gave no verdict and no figures for slack,
clocks, power or IR drop. The next whole run is on the layout that followed
(`Top sign-off, second whole run <top-signoff-2.rst>`_).
