Partition sign-off, first whole run
===================================

The sign-off command was run whole on the routed partition of commit
5bbd514 (the layout of the partition route record), with the configuration
of that time. The verdict was SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, gatesim, size, equiv, structure,
       placement, grid, routing, power, ir, drc, lvs, corners, parasitics,
       slack, clocks, electrical, sdc, constrained, exceptions
   * - not applicable
     - frozen, macros, antenna, rebuilt, levels, goals, faults
   * - error
     - mutants, rtl, record
   * - fail
     - crossings

The gate-level runs passed all 96 runs (both netlists, three random starts
and all ones). The slack check passed every mode and corner.

.. code-block:: text

   ERROR mutants   with no mutant on, run test=workload of scp_port_tb does not pass on the RTL as Yosys reads it
   ERROR rtl       read_slang: yosys exited with -9: no output
   FAIL  crossings 6460 crossings with no [[crossing]] entry (in each of 200g and 100g)
   ERROR record    runs/signoff.csv has no row for scp_port

The mutant error comes from the command's own netlist, which Verilator
misreads (see ``signoff/pending``). The RTL reader was killed while a
30 GB clock tree build of the top ran alongside. The crossings had no
entries yet. Once they were written, a run of the crossing check alone
found a real fault: the first stage of each reset synchronizer also drove
the clears of the port handshake registers, so a metastable first stage
could reach them.

.. code-block:: text

   fail reset/core_rst_n: stage 1 of 2 (u_port_reset.u_core_reset_sync.u_first) must feed one
        flip-flop of its own clock and nothing else, and feeds u_egress_core.u_cell_input.ready_q,
        u_port_control.cfg_ready, u_port_reset.u_core_reset_sync.u_second

The RTL now takes both outputs of a reset synchronizer from its last stage
(commit e52c5a8), and the handshakes rise one edge after the
domain leaves reset. Both benches pass with the change. The partition has
not yet been routed and signed off again on it.
