Verification
============

The top-level testbench in ``tb/scp_top`` holds one ``scp_top`` and plays
the eight framers and the four fabric planes around it. Each framer model
sends tributary streams whose bytes follow from the stream number and the
byte index, so every byte that leaves ``fr<p>_out`` is checked against the
stream that entered ``fr<p>_in``. The fabric model checks the header and
runs of each cell from ``fab<k>_out`` against the chunks sent and returns
the cell on ``fab<k>_in`` in random port order and bursts. Every run ends
with ``BENCH PASS``, or with ``BENCH FAIL`` and its error count.

Running the bench
-----------------

The runs are listed once, in the bench entry of ``designs/scp_top.json``,
which the sign-off command also reads. It takes twelve runs, so one run can
chain several tests (``+test=a,b``); the first test of a chain draws the
same random numbers as when it runs alone. ``tb/scp_top/run.sh`` runs each of
them in the simulator and writes one log a run to
``build/scp_top_bench/``. To repeat one run, give the simulator
``+test=NAME +seed=N``.

.. list-table:: Runs of the top testbench
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - Sustained 200G on every port both ways. Each port carries at least
       211 Gb/s each way, and every cell holds four runs.
   * - ``fanin``
     - Two 100G ports into one 200G port, 8-byte and 32-byte chunks mixed,
       a 31-byte first chunk, chunk and cell discards, and a rate write
       equal to the rate in use.
   * - ``resets`` (seeds 1 and 2)
     - A line reset of one port with chunks waiting on both sides, then a
       core reset while the fabric holds cells for one port. With seed 2
       the same run goes on with ``reset_ready``, ``reset_rate``,
       ``empty_cell`` and ``idle_clock``.
   * - ``reset_ready``
     - ``core_rst_n`` falls between core edges while a cell is offered on
       each plane: ``fab<k>_in_ready`` is low at once, and no cell is taken
       on the next edge.
   * - ``reset_rate``
     - A core reset of 10 core cycles on ports open at 200G, then the rate
       and the map written 0 to 80 core cycles after the release, while the
       framer models still move back to ``line_b_clk``: no port opens before
       ``rate_ack`` has followed ``rate_sel``, and every chunk leaves once.
   * - ``empty_cell``
     - ``fab<k>_out_ready`` held low while four 32-byte chunks are staged
       for several destinations over more than 256 core cycles, then
       raised: no cell opens with nothing staged.
   * - ``idle_clock``
     - Each port's unused line clock idle from power-up, and the clock in
       use stopped as a core reset is asserted: every port opens on the
       clock that runs.
   * - ``line_resets`` (seeds 1 and 2)
     - Ten line resets of random ports, from 0.5 to 300 ns long.
   * - ``rate`` (seeds 1 and 2)
     - A rate change on every port behind data, a second write before the
       framer acknowledges, and a core reset at mixed rates.
   * - ``long_reset``
     - A 2 us line reset of port 0 at full load, while port 1 keeps
       211 Gb/s.
   * - ``mux``
     - Three rate changes on every port at random phases.
   * - ``status``
     - Every status address in traffic, through core resets and after
       them.
   * - ``test_clock``
     - The core logic on ``scan_clk`` alone in test mode.

Status counters
---------------

Every counter clears on a core reset, and ``stat_data`` trails a counter
by at most ten core cycles (two of select and eight of copy). The
``status`` run therefore requires ``stat_data`` to read 0 from the eleventh
core edge of a core reset until the fabric sends a cell again.

The run first reads every address in traffic, with a known number of chunk
and plane discards. It then steps ``stat_addr`` through all 32 addresses
while a core reset in traffic clears the counters. A wrong reset value in
the copy registers shows for only a few cycles after the release, and only
at the address selected then, so the run next holds each address in turn
through a core reset of 9 to 15 ns and the 20 core edges after it. Last, it
sends stray data cells to the closed ports and reserved cells to the
planes, checks every address against those counts and checks the
two-cycle select delay.

Test mode
---------

With ``test_mode`` at 1, ``scan_clk`` drives the core clock net and every
partition's line clock nets, the reset synchronizers stay inactive and the
clock gates stay open. With ``scan_en`` at 0 every flip-flop then takes its
functional next state on ``scan_clk``. The ``test_clock`` run opens every
port in functional mode, stops every clock low and then sets ``test_mode``,
so that no clock net sees a short pulse. It restarts all clocks and drives
the fabric and framer ports itself, on ``scan_clk`` at 10 ns:

#. A configuration cell maps tributary 3 of port 0 to tributary 5 of
   port 1, and a reserved cell goes to plane 0.
#. Two 32-byte chunks on ``fr0_in`` leave ``fab0_out`` as one cell of four
   runs.
#. The cell, returned on ``fab0_in``, leaves ``fr1_out`` as two 32-byte
   chunks.
#. The plane 0 discard counter reads 1.
#. With ``scan_clk`` stopped and ``core_clk`` and the line clocks running,
   ``stat_data`` keeps its value for 150 core cycles and a reserved cell
   on ``fab0_in`` waits. It is taken once ``scan_clk`` runs again.

The RTL has no scan chains yet, so the run does not shift.

What the bench cannot see
-------------------------

A macro whose write clock is inverted writes on the falling edge after the
rising edge that launched ``wen``, ``waddr`` and ``wdata``, half a cycle
early. A read sees the difference only when it addresses the row that is
written in the same cycle, and the partition never does that (Interface,
sections Partition ports and Conflicts). No port can therefore show the
fault in a zero-delay simulation. It changes only where the write falls
within the cycle, which timing analysis of the macro's write pins sees.

The plane slice's input buffer prepares its next count for the case in
which no cell is taken, and compares it with 2 to prepare ``ready``. That
count reaches 3 only if the buffer is popped while it is empty, which the
plane slice never does, so bit 0 of it held at 0 changes no port. The
bench cannot show that fault either.
