Partition sign-off, third whole run
===================================

The sign-off command was run whole, with ``--record``, by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a new checkout of commit 82536a2
whose build folder was empty. The make run synthesized, placed, routed and
wrote the views and GDS of both levels (14 minutes), then ran the
partition's sign-off on 8 cores in 76 minutes. The RTL is the frozen RTL
of commit d281a89, and the partition's layout is rebuilt unchanged by
every later commit of this session.

The verdict was SIGNOFF OPEN: every check passed or had nothing to judge,
except the mutant check, which the command's own flow cannot run (the
``tool:`` row ``scp_port:mutants``, seen again with the same message).

.. code-block:: text

   OPEN  mutants      0 of 1 items passed, 916 s
         error run: with no mutant on, run test=workload of scp_port_tb does
         not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR
         129.291 ns: tributary 4 chunk of 32 bytes ... does not continue its
         stream (64 bytes pending)
   PASS  slack        57 of 57 items passed, 1345 s
   PASS  ir           2 of 2 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 1560 s
         note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 4582 s
   PASS  clocks       21 of 21 items passed, 4583 s
   PASS  constrained  26 of 26 items passed, 4583 s
   PASS  sdc          31 of 31 items passed, 4585 s
   figures: bench_port_gbps=217.7 synth_cells=87779 die_area_um2=25021
            core_area_um2=24680 cell_area_um2=16000 wire_length_um=6.7169e+05
            power_mw=61.905 period_ns=0.7407 setup_slack_ns=0.016894
            hold_slack_ns=0.007432 timed_endpoints=1.3803e+05 exceptions=15
   SIGNOFF OPEN scp_port (not signed off): 25 passed; open: mutants; not
   applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, worst, SS (every mode)
     - +16.9 ps, ``stg_rdata[206]`` to ``u_ingress_core.u_buffer.data[1][206]``
   * - hold, worst, FF (every mode)
     - +7.4 ps, within ``u_egress_core.u_slot_control``
   * - hold, worst, SS
     - +26.1 ps
   * - port skew of core_clk registers, SS
     - 10.3 ps against 37.0 ps
   * - clock pin slew, TT
     - 48.3 ps against 60 ps
   * - static IR drop, VDD and VSS
     - 0.66% and 0.70% against 1.0%
   * - power, workload at TT
     - 61.9 mW
   * - synthesized cells
     - 87,779

The checks that take longest are the timing audits behind exceptions,
clocks, constrained and sdc: one single-threaded session a mode at SS
took 52 to 60 minutes. The run passed 25 checks, two more than the second
run, whose two stale pending rows have since been removed.

Not run in this record: a draw of mutants with another seed, and the DRC
deck over the die's other 216 windows.
