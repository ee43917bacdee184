Fabric port order
=================

The top bench's ``workload`` run returns cells on ``fab<k>_in`` in random
port order with runs of one to eight cells to one port, and measures for
3 us after 1 us of load. It passes at its listed seed, but another random
draw had given port 1 191.9 Gb/s of egress. This record measures how the
order in which the fabric feeds a plane's two ports sets egress throughput.
It changes no RTL, bench or layout. The RTL and bench are those of commit
88f6037.

Trial bench
-----------

A copy of ``tb/scp_top/scp_top_tb.sv`` outside the repository took these
changes, and nothing else:

- the longest run to one port as a plusarg (``burst_left`` drawn below it
  instead of below 8), and a plusarg that makes every run exactly that long
- a fabric latency of 2 to 10 core cycles from ``fab<k>_out`` to the
  plane's queue, drawn for each cell, with each port's cells kept in order
- the warm-up and window of ``workload`` as plusargs, here 3 us and 15 us,
  and the watchdog at 40 us
- the number of tributaries from each source to each destination as a
  plusarg: 2, as the bench, or 4, so that all 32 tributaries of every port
  are mapped one to one onto the 256 pairs of destination and egress
  tributary

Every port runs at 200G, every framer offers a 32-byte chunk each line
cycle (217.6 Gb/s a destination), and ``fr<p>_out_ready`` is always high.
Each run went through the simulator, one thread, ten seeds a setting
(thirty for runs of one to three without latency):

.. code-block:: text

   tools/simulate TRIAL.f scp_top_tb SEED +test=workload +seed=SEED \
     +period_ns=0.7407 +fabric_run=N +warm_ns=3000 +window_ns=15000 ...

Results
-------

Lowest port's egress over the 15 us window, and the seeds under 211 Gb/s:

.. list-table::
   :header-rows: 1

   * - runs to one port
     - fabric latency
     - tributaries a destination
     - seeds
     - lowest port (Gb/s)
     - under 211
   * - 1 to 3
     - none
     - 2 / 4
     - 30 / 30
     - 216.56 / 216.58
     - 0
   * - 1 to 3
     - 2 to 10 cycles
     - 2 / 4
     - 10 / 10
     - 216.58 / 216.54
     - 0
   * - exactly 3
     - none / 2 to 10 cycles
     - 2 and 4
     - 40
     - 216.44
     - 0
   * - exactly 4
     - none / 2 to 10 cycles
     - 2 and 4
     - 40
     - 216.29
     - 0
   * - 1 to 4, 1 to 5, 1 to 6
     - none
     - 2 or 4
     - 60
     - 216.35
     - 0
   * - 1 to 7
     - none
     - 4
     - 10
     - 195.93
     - 5
   * - 1 to 8
     - none
     - 2 / 4
     - 10 / 10
     - 203.74 / 187.44
     - 3 / 10
   * - 1 to 8
     - 2 to 10 cycles
     - 2 / 4
     - 10 / 10
     - 190.36 / 191.71
     - 9 / 10

With runs of one to eight and the bench's own 3 us window after 1 us, the
same ten seeds all pass (lowest 216.32 Gb/s): the shortfall builds up over
several microseconds, so the bench's run does not show it.

In all 37 failing runs ingress stays at 216.58 to 217.70 Gb/s on every
port and only egress falls, for example at runs of one to eight, four
tributaries a destination, latency, seed 3:

.. code-block:: text

   port 0  rate 200G  in  216.59 Gb/s  out  207.31 Gb/s  0 of 14453 egress chunks short
   port 1  rate 200G  in  216.95 Gb/s  out  196.10 Gb/s  0 of 13830 egress chunks short
   port 3  rate 200G  in  217.31 Gb/s  out  211.20 Gb/s  0 of 14870 egress chunks short

Their only errors are the egress throughput checks. After the drain every
cell was delivered and the byte scoreboard found nothing lost or repeated.

Cause
-----

A cell at the head of ``fab<k>_in`` waits for room in its own port's queue
of three. A run longer than that queue takes holds ``fab<k>_in`` at that
port's rate (a cell every two core cycles at most) while the other port's
queue empties. A fabric that has fallen behind holds many cells for both
ports and keeps drawing long runs, so it does not catch up.

Outcome
-------

The block carries 211 Gb/s a port when the fabric, while both ports of a
plane have cells waiting, sends at most three cells in a row to one port.
The Interface document's Throughput section states that condition, the
specification's Throughput section refers to it, and the design review's
R2 row gives these results. Runs of exactly four to six passed in this
bench, but a runs-of-four case has not been shown safe for every fabric
timing, so the stated condition keeps to three, the depth of the queue.

Not run: the bench's own ``workload`` run was left as it is, with runs of
one to eight over its 3 us window, and no netlist was simulated.
