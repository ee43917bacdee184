Interface
=========

The block is built from one top level, ``scp_top``, and eight copies of the
port partition ``scp_port`` (``u_port0`` to ``u_port7``). This document
gives what you see at the ports of both levels and at the configuration
registers, precisely enough to write a testbench from it. Byte 0 of every
data bus is in bits 7:0. All counts are in bytes. Core cycles are cycles of
``core_clk`` (740.7 ps); line cycles are cycles of the clock that the port
has selected.

Formats
-------

Chunk
~~~~~

A chunk is one transfer on a framer interface: a tributary number
``trib`` (0 to 31), a byte count ``count`` (1 to 32) and 32 bytes of
``data``. Only the first ``count`` bytes carry data. Bytes above ``count``
are ignored on ``fr_in`` and are 0 on ``fr_out``.

Cell
~~~~

A cell is 576 bits: an 8-byte header in bits 63:0 and 64 payload bytes, with
payload byte i in bits 64+8i+7 to 64+8i. On a fabric stream it moves as one
576-bit word. Between a partition and its plane slice it moves as two 288-bit
beats, bits 287:0 first with ``last`` low, then bits 575:288 with ``last``
high.

.. list-table:: Header fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - type
     - 0 data cell, 1 configuration cell, other values are reserved
   * - 6:4
     - src
     - source port; written by the plane slice, 0 as the partition sends it
   * - 9:7
     - dst
     - destination port
   * - 11:10
     - runs
     - number of runs less one (data cells)
   * - 12+10r+4 to 12+10r
     - trib of run r
     - egress tributary at the destination, r = 0 to 3
   * - 12+10r+9 to 12+10r+5
     - fill of run r
     - bytes in run r, 1 to 16
   * - 63:52
     - reserved
     - 0

The runs of a data cell lie in the payload back to back in run order: run 0
starts at byte 0 and run r starts at the sum of the fills of runs 0 to r-1.
The fields of runs beyond ``runs`` and every payload byte beyond the last
run are 0. A data cell holds one to four runs and at most 64 bytes.

A configuration cell carries one register write for port ``dst``: the
register address in payload byte 0 (bits 5:0) and the data in payload bytes
2 and 3 (bits 8:0 of the little-endian 16-bit value). Apart from ``type``
and ``dst``, every other bit of a configuration cell is ignored.

Top level ports
---------------

.. list-table:: ``scp_top`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz, northwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, middle of the north edge
   * - ``line_a_clk_<p>``
     - in
     - 1
     -
     - port p framer clock for 200G, 850 MHz
   * - ``line_b_clk_<p>``
     - in
     - 1
     -
     - port p framer clock for 100G, 425 MHz
   * - ``line_rst_n_<p>``
     - in
     - 1
     - async
     - port p line reset, active low
   * - ``fr<p>_in_valid``, ``fr<p>_in_ready`` (out)
     - in
     - 1
     - line
     - port p ingress chunk handshake
   * - ``fr<p>_in_trib``, ``fr<p>_in_count``, ``fr<p>_in_data``
     - in
     - 5, 6, 256
     - line
     - port p ingress chunk
   * - ``fr<p>_out_valid``, ``fr<p>_out_ready`` (in)
     - out
     - 1
     - line
     - port p egress chunk handshake
   * - ``fr<p>_out_trib``, ``fr<p>_out_count``, ``fr<p>_out_data``
     - out
     - 5, 6, 256
     - line
     - port p egress chunk
   * - ``rate_sel_<p>``
     - out
     - 1
     - async
     - line clock that port p has selected: 1 for ``line_a_clk_<p>``
   * - ``rate_ack_<p>``
     - in
     - 1
     - async
     - the framer's copy of ``rate_sel_<p>``
   * - ``fab<k>_out_valid``, ``fab<k>_out_ready`` (in)
     - out
     - 1
     - core
     - plane k ingress cell handshake
   * - ``fab<k>_out_data``
     - out
     - 576
     - core
     - plane k cell towards the fabric
   * - ``fab<k>_in_valid``, ``fab<k>_in_ready`` (out)
     - in
     - 1
     - core
     - plane k egress cell handshake
   * - ``fab<k>_in_data``
     - in
     - 576
     - core
     - plane k cell from the fabric
   * - ``stat_addr``
     - in
     - 5
     - core
     - status counter select
   * - ``stat_data``
     - out
     - 16
     - core
     - selected status counter
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - scan
     - 1 to shift
   * - ``scan_in``, ``scan_out`` (out)
     - in
     - 16
     - scan
     - sixteen scan chains

Here p runs from 0 to 7 and k from 0 to 3. Every handshake is valid/ready:
a transfer takes place at a rising clock edge where both are high. A valid
source keeps its data and ``valid`` until the transfer. Plane k carries the
cells of ports 2k and 2k+1 in both directions.

Partition ports
---------------

.. list-table:: ``scp_port`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``, ``line_a_clk``, ``line_b_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``line_rst_n``
     - in
     - 1
     - async
     - raw resets, synchronized inside
   * - ``fr_in_*``, ``fr_out_*``
     - 
     - as the top
     - line
     - framer chunks
   * - ``rate_sel``, ``rate_ack``
     - out, in
     - 1
     - async
     - selected line clock and its acknowledgement
   * - ``stg_wen``, ``stg_waddr``, ``stg_wdata``
     - out
     - 1, 7, 256
     - core
     - staging memory write
   * - ``stg_ren``, ``stg_raddr``
     - out
     - 1, 7
     - core
     - staging memory read
   * - ``stg_rdata``
     - in
     - 256
     - core
     - staging memory read data, one cycle after ``stg_ren``
   * - ``egf_wen``, ``egf_waddr``, ``egf_wdata``
     - out
     - 2, 2 x 7, 2 x 128
     - core
     - egress memory writes, one per bank
   * - ``egf_ren``, ``egf_raddr``
     - out
     - 2, 2 x 7
     - core
     - egress memory reads, one per bank
   * - ``egf_rdata``
     - in
     - 2 x 128
     - core
     - egress memory read data, one cycle after ``egf_ren``
   * - ``cell_out_valid``, ``cell_out_last``, ``cell_out_data``, ``cell_out_ready`` (in)
     - out
     - 1, 1, 288
     - core
     - ingress cells to the plane slice
   * - ``cell_in_valid``, ``cell_in_last``, ``cell_in_data``, ``cell_in_ready`` (out)
     - in
     - 1, 1, 288
     - core
     - egress cells from the plane slice
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``cfg_ready`` (out)
     - in
     - 1, 6, 9
     - core
     - register write
   * - ``stat_chunk_drops``, ``stat_cell_drops``
     - out
     - 16, 16
     - core
     - discard counters
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (out)
     - in
     - 1, 1, 4, 4
     - scan
     - scan test

Bus pairs (``egf_*``) hold bank 0 in the low half. The staging memory of a
port is one 256-bit word of 128 rows made of four macros side by side. The
egress memory is two banks of 128 bits and 128 rows, each two macros side by
side. The macros read synchronously: the data of an address taken with ``ren`` at
one rising edge changes after that edge and is sampled by the partition at
the next one. A read and a write of one
row in the same cycle return the old data; the partition never does this
(see Conflicts). Every partition port except clocks, resets and test is
driven by a flip-flop or drives only flip-flops.

Registers
---------

Registers are written through configuration cells (at the top) or the
``cfg_*`` interface (at a partition). A write is taken when ``cfg_valid``
and ``cfg_ready`` are both high. None can be read back; the status counters
are read through ``stat_addr`` and ``stat_data``.

.. list-table:: Registers of a port
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - description
   * - 0 to 31
     - ``map[t]``
     - 8 valid, 7:3 egress tributary, 2:0 destination port
     - 0
     - destination of ingress tributary t
   * - 32
     - ``rate``
     - 0
     - none
     - 1 selects ``line_a_clk`` (200G), 0 selects ``line_b_clk`` (100G)
   * - 33 to 63
     -
     -
     -
     - writes are taken and have no effect

A map entry that is written while its tributary has no chunk staged takes
effect at the second core edge after the write is taken. A chunk of that
tributary that the staging write takes on the edge that takes the map
write (its data reaches the staging memory on the next edge) keeps the old
entry, and if it is staged, the write is then held as below. Later chunks
of that tributary wait at the staging write for the new entry, and hold
back the port's chunks behind them. A map entry that is written while its
tributary has chunks staged is held: the port stops taking new chunks of
that tributary, the staged ones leave under the old entry, and the new
entry takes effect in the cycle after the last of them has been read from
staging.
``cfg_ready`` is low while a write is held, so at most one write waits.
Chunks of a tributary whose entry is not valid are discarded at the staging
write and counted in ``stat_chunk_drops``.

A ``rate`` write starts a rate change (see Rate change). A ``rate`` write
equal to the rate in use has no effect.

.. list-table:: Status counters at ``stat_addr``
   :header-rows: 1

   * - address
     - counter
   * - 2p
     - port p ``stat_chunk_drops``: ingress chunks discarded because the
       tributary was not mapped or ``count`` was 0 or above 32
   * - 2p + 1
     - port p ``stat_cell_drops``: egress data cells discarded because the
       port was closed or its line side was in reset
   * - 16 + k
     - plane k cells discarded because their type was reserved or their
       destination was not port 2k or 2k+1
   * - 20 to 31
     - 0

Counters are 16 bits, wrap, and clear on core reset. ``stat_data`` shows
the counter that ``stat_addr`` selected two core cycles earlier, as it stood
at most eight core cycles earlier, because the counters are copied across the
die through pipeline registers.

Normal operation
----------------

Ingress
~~~~~~~

A chunk accepted on ``fr_in`` crosses to ``core_clk`` through an 8-entry
crossing FIFO. The staging write takes one chunk a core cycle from the FIFO
and stores it in the next free row of its tributary (rows 4t to 4t+3, used
in rotation). When the tributary of the chunk at the head of the FIFO has
four chunks staged, the head waits, the FIFO fills and ``fr_in_ready``
falls for the whole port.

Each chunk is cut into one or two runs: a chunk of c bytes gives a run of
min(c, 16) bytes and, if c is above 16, a second run of c - 16 bytes.
Chunks of tributaries mapped to the same destination port are packed into
one data cell. A port has one open cell at a time. The next destination is
chosen in the cycle in which the open cell closes, or in any cycle while no
cell is open. Destination d is ready when at least 64 bytes or at least four
runs are staged for d, or when chunks for d have been staged for 256 core
cycles since d last had nothing staged or was last chosen. The destinations
other than the last served one are judged on their staged counts of the
cycle before. Where several destinations are ready, the next one after the
last served destination, in ascending order, wins; after a core reset the
search starts at destination 0. While ``cell_out`` is stalled, the first
staging read of the new cell can come long after its choice, and a
destination that becomes ready meanwhile waits for the next choice.

While a cell is open, one chunk a cycle is read from staging. The next chunk
comes from the tributary mapped to d that follows the last tributary read
for d, in ascending order (round robin over the tributaries of d, with a
pointer for each destination that starts at tributary 31 after a core
reset); within a tributary, chunks leave in arrival order. A chunk is added
only if its runs fit, so a cell never holds more than four runs. The cell
closes when it holds four runs, when the next chunk's runs would not fit, or
when no chunk for d remains staged. The next chunk is the one that the round
robin gives in the cycle in which the next pick can be made, which a stalled
``cell_out`` delays. A chunk staged meanwhile that comes earlier in the
round robin can therefore be the one that does not fit. No chunk is split
across cells.

The cell leaves on ``cell_out`` as two beats. The plane slice sets ``src``
to the port number and passes the cell to ``fab<k>_out``, alternating
between its two ports when both have a cell waiting. A run reaches
``fab<k>_out_data`` at most 14 core cycles after its staging read when
nothing waits ahead of it.

Egress
~~~~~~

Plane slice k registers each cell from ``fab<k>_in``. A configuration cell
goes to the configuration decoder, which writes the register of port
``dst`` through that port's ``cfg`` interface. A data cell goes into the
three-cell queue of port ``dst``. The input register holds two cells and
passes them on in arrival order. A data cell at its head waits only for room
in its queue, and only a configuration cell waits while the decoder holds an
earlier write for its port. A cell of a reserved type, or whose ``dst`` is
not 2k or 2k+1, is discarded and counted when it reaches the head.
``fab<k>_in_ready`` falls while both places are taken.

The partition takes the cell on ``cell_in``, cuts out its runs and writes
each run into a 16-byte slot of its egress tributary. A tributary owns eight
slots, rows 4t to 4t+3 in each bank. Each of the two banks takes one run a
cycle. A run goes to the bank after the one that took the tributary's
previous run, if the tributary has a free slot there, and to the other bank
otherwise. Where the two runs of one cycle need the same bank, the second
run waits a cycle. When the tributary of a run has no free slot,
``cell_in_ready`` falls for the whole port until a slot frees.

The chunk joiner sends each tributary's bytes on ``fr_out`` in the order in
which the runs arrived, packed into chunks of 32 bytes regardless of run
boundaries. A tributary may send a chunk shorter than 32 bytes only when it
holds fewer than 32 bytes and either all eight of its slots are in use or
64 core cycles have passed since its last chunk, or since its first byte was
written if it held nothing. Such a chunk carries every byte that the
tributary holds at that moment. Chunks of different tributaries
interleave in any order; the joiner serves tributaries that hold 32 bytes
in round robin, ahead of shorter chunks. The joiner can send one chunk a
core cycle, the same tributary in consecutive cycles included. No latency
from ``fab<k>_in`` to ``fr<p>_out`` is promised.

Throughput
~~~~~~~~~~

A port carries one chunk a line cycle each way, sustained, when the fabric
interleaves the two ports of a plane as described below. With chunks of
32 bytes that is 217.6 Gb/s at 200G and 108.8 Gb/s at 100G, where a
partition built with ``LANES`` of 1 carries the same. At 200G a port
therefore carries the 211 Gb/s needed with any mix in which a tributary's
chunks average at least 31.03 bytes. The cell streams carry one cell every
two core cycles (345.6 Gb/s) on ``cell_out`` and ``cell_in``.

While both ports of a plane have cells waiting, the fabric must send at
most three cells in a row to one port on ``fab<k>_in``. A longer run for one
port can fill that port's queue and then hold ``fab<k>_in`` at that port's
rate while the other port's queue empties. With every port at 200G and every
destination offered 217.6 Gb/s, runs of one to three cells kept every port
at 216.44 Gb/s or more each way, and runs of one to eight cells left the
slowest port at 187 to 208 Gb/s of egress in 32 of 40 seeds (run record
Fabric port order, 15 us after 3 us of load).

Clocks and resets
-----------------

Line clock selection
~~~~~~~~~~~~~~~~~~~~

Each port runs its framer interface on ``line_clk``, the output of a
glitch-free clock mux between ``line_a_clk`` and ``line_b_clk``. No phase
of ``line_clk`` is shorter than 588 ps. ``rate_sel`` shows the clock
selected (1 for ``line_a_clk``) and is held while the port is open. The
framer must run its interface on that clock and then copy ``rate_sel`` to
``rate_ack``. Both signals are asynchronous and are synchronized at their
receivers.

A port is open when its rate has been written since the last core reset,
the mux has selected that rate's clock and ``rate_ack`` equals
``rate_sel``. Only an open port asserts ``fr_in_ready``. ``fr_out_valid``
is asserted by an open port, and during a rate change until the egress
crossing FIFO and the ``fr_out`` register are empty. ``rate_sel`` is 0 from a
core reset until the first rate write has taken effect. After a core reset
no rate is in use, so the first rate write, 0 included, opens the port. The
port acts on that write only once ``rate_ack`` has followed ``rate_sel`` to
0, and opens once ``rate_ack`` equals the written rate. A port takes data
cells on ``cell_in`` into its egress memory once it has opened after a core
reset, through rate changes too, and discards them before that and while its
line side is in reset.

Rate change
~~~~~~~~~~~

A ``rate`` write that differs from the rate in use closes the port and
drains it:

1. ``fr_in_ready`` falls within two core cycles and four line cycles after
   the write is taken, or four core cycles and four line cycles after
   ``fr_in_ready`` rose, whichever is later. The chunk joiner stops sending
   chunks to the egress crossing FIFO. Cells keep arriving on ``cell_in``
   into the egress memory, and staged chunks keep leaving as cells.
2. The ingress crossing FIFO empties into staging, and the egress crossing
   FIFO and the ``fr_out`` register empty to the framer (as
   ``fr_out_ready`` allows).
3. Both gates of the mux close, then the new side's gate opens, and
   ``rate_sel`` changes.
4. The port opens once ``rate_ack`` equals the new ``rate_sel``.

No byte is lost or repeated. While the port is closed, cells for it wait in
its egress memory and in the plane slice's queue, so ``fab<k>_in_ready``
can fall.

Resets
~~~~~~

``core_rst_n`` and each ``line_rst_n_<p>`` are asserted asynchronously and
may be asserted alone. Every clock domain that uses a reset synchronizes
it; it enters reset at once, even with its clock stopped, and leaves reset
two edges of its own clock after the reset input rises. The core side of
port p is the exception for ``line_rst_n_<p>``, which it sees only on
``core_clk`` edges. It enters the line reset on the second or third
``core_clk`` edge after ``line_rst_n_<p>`` falls, so ``line_rst_n_<p>`` must
stay low for at least two ``core_clk`` periods.

.. list-table:: What a reset does
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Every port closes and loses all it holds: both crossing FIFOs, staging,
       the open cell, egress memory contents, the map and the rate. Plane
       slices, decoders, queues and counters clear. Both gates of each mux
       close. After the reset a port stays closed until its rate is
       written.
   * - ``line_rst_n_<p>``
     - Port p's line side and both crossing FIFOs clear, and its staged
       chunks, the cell being assembled and its egress memory contents are
       discarded. A cell whose first beat has already moved on ``cell_out``
       or ``cell_in`` completes first. The map, the rate and the mux
       position are kept. While the reset lasts, data cells for port p are
       taken on ``cell_in`` and discarded (counted in ``stat_cell_drops``),
       so the other port of the plane keeps its rate. The round-robin
       pointers of the destination choice, the tributary picks and the chunk
       joiner keep their values. Other ports are not affected.

While any domain behind a port is in reset, ``fr_in_ready`` and
``fr_out_valid`` are low. While the core domain is in reset,
``cell_in_ready``, ``cfg_ready`` and ``cell_out_valid`` are low, and during
a line reset alone ``cell_out_valid`` is low unless a started cell
completes. ``fab<k>_in_ready`` falls as soon as ``core_rst_n`` falls, and
``fab<k>_out_valid`` falls on the first ``core_clk`` edge after it. After
power-up or a scan shift, the cell offered on ``fab<k>_out`` until that edge
is arbitrary, and the fabric must not take it. A domain leaves reset on the
second edge of its clock after its reset input rises, and its handshake
outputs (``fr_in_ready``, ``cell_in_ready``, ``cfg_ready`` and
``fab<k>_in_ready``) rise on the next edge, so no transfer reaches logic
that is still in reset. A transfer offered in the first cycle after a reset
ends is held by its valid/ready handshake and taken on that edge, as in any
other cycle. The line side of a port is held in reset until its mux has
opened and two ``line_clk`` edges have passed.

After ``core_rst_n`` rises, every port discards the data cells that reach
it (counted in ``stat_cell_drops``) until it first opens, so data cells for
a closed port never block the configuration cells behind them.

Conflicts
---------

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - case
     - outcome
   * - Both runs of a cycle on ``cell_in`` for one egress tributary
     - The first run goes to the tributary's next bank and the second to the
       other; their order is kept.
   * - Both runs of a cycle need the same bank (different tributaries)
     - The first run is written, the second a cycle later.
   * - Staging write and staging read of one row
     - Cannot occur: a row is written only while free and read only while
       full. A row freed by a read can be written from the next cycle.
   * - A chunk for a tributary with four chunks staged
     - It waits at the head of the crossing FIFO and back-pressures the
       whole port.
   * - Map write while the tributary has chunks staged
     - Held as described under Registers; new chunks of that tributary wait.
   * - Map write while the tributary is in the open cell but has nothing
       more staged
     - Takes effect as under Registers, and chunks already read keep their
       old destination.
   * - Rate write during traffic
     - The port drains and changes clock as described under Rate change.
   * - Rate write during a rate change
     - A change takes the value of ``rate`` when both gates have closed
       (step 3). A write before then replaces the value in progress. A write
       back to the rate in use still drains the port and reopens it on the
       same clock, and ``rate_sel`` does not change. A later write starts a
       further change once ``rate_ack`` equals the new ``rate_sel``.
   * - Configuration write while the core domain is in reset
     - Not taken: ``cfg_ready`` is low.
   * - Both ports of a plane have a cell for the fabric
     - Served alternately.

Test
----

With ``test_mode`` at 1, ``scan_clk`` drives the core clock net at the top,
and in each partition test clock muxes put the partition's ``core_clk`` on
the ``line_a_clk`` and ``line_b_clk`` nets, so every flip-flop shifts on
one clock. Every clock gate has its test enable tied to ``test_mode``. The
reset synchronizers hold their outputs inactive, so no flip-flop is cleared
or preset during a test, and every flip-flop is on a chain. Top chain c
runs from ``scan_in[c]`` through chains 2j and 2j+1 of partition c/2
(j = c mod 2) and then through a share of the top's own flip-flops to
``scan_out[c]``. In
functional operation ``test_mode`` and ``scan_en`` must both be 0; the scan
ports then have no effect. ``scan_out`` is 0 in the RTL, where the chains
are not yet stitched.
