Specification
=============

Asilahi-SCP is the shared-cell packer and unpacker of an OTN switch. It
serves eight framer ports of ODU0 and ODUflex tributaries, packs the chunks
of each port into 64-byte cells for four fabric planes, and splits the cells
that come back into chunks for the framers. A 3.2 Tb/s switch carries two
of these blocks. The block is built in ASAP7 with a 1.35 GHz core clock.

What you see at the ports and registers, and how requests that meet on one
resource are resolved, is given in the Interface document. This document
gives the structure, the clocking, the floorplan and the budgets, with the
sizes and margins derived.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - partition
     - ``scp_port``
     - ``u_port0`` to ``u_port7``
     - line clock mux, reset synchronizers, crossing FIFOs, framer
       registers, configuration registers and rate change, staging control,
       run selection, merge lanes, header builder, header parser, split
       lanes, egress control, chunk joiner
   * - top
     - ``scp_top``
     - one
     - 64 SRAM macros, four plane slices (cell scheduler, egress queues,
       configuration decoder), status read, core clock root, scan ports

The partition is hardened once and placed eight times. Its sizing
parameter is ``LANES``, the number of merge lanes and of split lanes. It is
set in the RTL and never overridden at instantiation. ``LANES`` is 2. A
value of 1 is supported and halves the run rate (173 Gb/s, 100G ports only).
A value of 3 is not supported, because a chunk gives at most two runs and
one chunk is read a cycle, so a third lane would never be used.

Data path
---------

Ingress, per port: framer register, 8-entry crossing FIFO, staging write,
staging memory (four macros), run selection, two merge lanes, header
builder, cell output register, plane slice scheduler, fabric output
register (a skid buffer, so that the fabric's ready reaches one clock gate).
Egress, per port: fabric input register, steering register, plane slice
queue of three cells, cell input register, header parser, two split lanes, egress
memory (two banks of two macros), chunk joiner, 8-entry crossing FIFO,
framer register.

Run selection keeps, for each destination port, the staged byte and run
counts and a wait timer, and for each destination a 32-bit membership
vector of its tributaries, written with the destination map. The pick of
the next chunk is a row select of those registered vectors and one 32-bit
round-robin arbiter, so it closes in one cycle (review item R13). The
membership vectors take 256 flip-flops where a 32 x 32 same-destination
matrix would take 1,024, and the row select is 8:1 instead of 32:1.

The fill offset of the next run is f + n0 + n1, a three-operand 7-bit add
with a select that closes the cell at 64 bytes. The byte rotator of a merge
lane moves 16 bytes to any of 64 positions in two stages (a 4-way then a
16-way byte select).

The egress memory keeps one run per 16-byte slot. The chunk joiner keeps up
to 15 unread bytes of each tributary in flip-flops (32 x 120 bits), so a full
chunk needs at most one slot read in each bank, whatever the run lengths.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - staging memory a port
     - 32 tributaries x 4 chunks x 32 bytes = 4 KiB = 128 x 256 bits
     - four 128 x 64 macros
   * - egress memory a port
     - 32 tributaries x 8 slots x 16 bytes = 4 KiB = 2 banks x 128 x 128 bits
     - four 128 x 64 macros
   * - macros
     - 8 a port x 8 ports
     - 64
   * - crossing FIFO depth
     - a pointer crosses in two destination edges and returns in two
       source edges; at 850 MHz against 1.35 GHz the round trip is under
       6 line cycles, so 8 entries never throttle a full-rate stream
     - 8 entries of 267 bits
   * - cell
     - 8-byte header and 64 payload bytes
     - 576 bits, two 288-bit beats

Throughput
~~~~~~~~~~

A 200G port needs 211 Gb/s each way. One cell every two core cycles is
512 payload bits x 675 MHz = 345.6 Gb/s on ``cell_out`` and on ``cell_in``.
The framer interface carries one 32-byte chunk a line cycle, 217.6 Gb/s at
850 MHz, so at 200G fewer than 3% of chunks may be short. The joiner's head
registers and its 32-byte chunks hold that margin whatever the run lengths
(review items R3 and the 31-byte chunk case). A cell opens only with 64
bytes or four runs staged for its destination, or after 256 core cycles,
so cells are full under load (R1). Each plane slice keeps three cells a
port. A run of cells for one port beyond what its queue takes holds
``fab<k>_in`` and so the other port's cells, which is why the fabric must
send at most three cells in a row to one port of a plane while both have
cells waiting (R2, and the Throughput section of the Interface document).

Latency
~~~~~~~

A run reaches the fabric output register at most 14 core cycles after its
staging read when nothing waits ahead of it. The partition takes at most 9
of these (read, read data register, run placement, two rotator stages, cell
assembly, two beats) and the plane slice at most 4 (beat assembly, scheduler
register, fabric output register).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ps)
     - setup / hold uncertainty (ps)
   * - ``core_clk``
     - top port at the northwest corner
     - 740.7
     - 25 / 10
   * - ``line_a_clk_<p>``
     - top port below partition p
     - 1176.5
     - 35 / 10
   * - ``line_b_clk_<p>``
     - top port below partition p
     - 2352.9
     - 60 / 10
   * - ``line_clk``
     - glitch-free mux output in each partition
     - the selected input's
     - the selected input's
   * - ``scan_clk``
     - top port, west edge
     - 10,000
     - 300 / 10

The three clock families are asynchronous to each other, and the line
clocks of different ports never meet. There is no divided clock. Every
crossing is a two-flip-flop synchronizer or an 8-entry Gray-pointer FIFO,
and its path is bounded by a maximum delay of one capture period. A Gray
pointer is bounded by the shorter of its two periods, so the bits of one
step reach the capture flip-flops before the pointer can step again: the
egress write pointer and the ingress read pointer, which step on
``core_clk``, are bounded by 740.7 ps into the line clocks.

The glitch-free mux is two integrated clock-gate cells and an OR. The rate
register's select is synchronized into ``line_a_clk`` and ``line_b_clk``,
and each side's enable rises only once the other side's enable has been
seen low in its own domain, so the shortest phase of ``line_clk`` is half a
``line_a_clk`` period, 588 ps. The gap between the two gates is at least
two synchronizer delays (about 1,186 ps).

Modes
~~~~~

The sign-off modes are ``200g`` (every mux on ``line_a_clk``), ``100g``
(every mux on ``line_b_clk``) and ``shift`` (``test_mode`` and
``scan_en`` at 1). They differ only by case analysis. The partition's
timing views are written from one constraint file with the mux live:
``line_clk`` is generated at the OR from both inputs as physically
exclusive clocks, created after the clock tree, and ``test_mode`` and
``scan_en`` are free. One view per corner therefore serves all three modes
at the top. In ``shift``, the top selects ``scan_clk`` onto the core clock
net, and each partition's test clock muxes put its ``core_clk`` pin on the
``line_a_clk`` and ``line_b_clk`` nets, so every flip-flop shifts on one
clock and the chains need no lockup element.

Resets
~~~~~~

Each partition, each plane slice and the status block synchronize
``core_rst_n`` themselves, so no synchronous reset net crosses the die.

``core_rst_n`` and each ``line_rst_n_<p>`` are synchronized by every
domain that uses them. A reset synchronizer is two ``DFFASRHQNx1`` cells
behind the wrapper ``reset_sync``: it asserts asynchronously, so a domain
enters reset even with its clock stopped, and releases after two edges. Its
reset input is held inactive by ``test_mode``, and it is scanned through a
multiplexer. Other flip-flops reset synchronously from it, except the
crossing FIFO pointers, the gate enables of the line clock mux and the port
handshake flip-flops, which clear asynchronously (see Scan). The mux
enables close on their side's reset even with that side's clock stopped,
and the ``line_clk`` domain releases two ``line_clk`` edges after the mux
has opened (review item R6).

Where a reset reaches a domain whose clock always runs, and every
flip-flop there must act on it in the same cycle, it passes through the
wrapper ``clocked_reset_sync`` instead: two ``DFFASRHQNx1`` cells with
clear and preset tied off, which sample the reset as data, so it asserts
and releases on that clock's edges. The core side of a port takes its
line reset so, on the second or third ``core_clk`` edge after
``line_rst_n_<p>`` falls.

The two sides of a crossing FIFO reset together. Each side's reset is its
own OR the other side's, carried by a synchronizer, and each side releases
only after it has seen the other side released (R5). The core side, whose
clock runs, takes the line side's reset through ``clocked_reset_sync``. The
line side enters reset at once but clears its pointers only once it sees
the core side in reset, so the core side never compares against a cleared
pointer, which is not a Gray step. What a reset of each domain alone does
is given in the Interface document.

Scan
~~~~

Every flip-flop of both levels is on a scan chain. Plain flip-flops are
swapped for the library's scan flip-flops after the floorplan and stitched
by location after the first global placement. The library has no scan
flip-flop with an asynchronous clear or preset, so each flip-flop that has
one gets a multiplexer in front of D in the RTL, where ``scan_en`` selects
the scan input, and the RTL joins these flip-flops into a scan segment of
its own. Their clears and presets all come from reset synchronizer outputs,
which ``test_mode`` holds inactive.

In a partition the segment starts at ``scan_in[0]`` and holds 64
flip-flops in the order of the table. The stitcher continues chain 0 from
its last stage, ``u_port_reset.u_line_reset_sync.u_second``, so the chain
never ends on a synchronizer's first stage. Inside a reset synchronizer the
first stage always shifts straight into the second.

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
     - functional clock
   * - line clock mux: each side's reset synchronizer, gate enable and
       two settle stages
     - 10
     - ``line_a_clk``, ``line_b_clk``
   * - ingress crossing FIFO: reset coupling, write pointer, read pointer
       (binary and Gray), reset coupling
     - 20
     - ``line_clk``, then ``core_clk``
   * - egress crossing FIFO, in the same order
     - 20
     - ``core_clk``, then ``line_clk``
   * - ``chunk_valid``, ``fr_in_ready``, ``fr_out_valid``, ``line_idle``
     - 4
     - ``line_clk``
   * - ``cfg_ready``, ``cell_out_valid``, ``cell_out_last``,
       ``cell_in_ready``
     - 4
     - ``core_clk``
   * - port reset synchronizers
     - 6
     - ``core_clk``, ``line_clk``

In ``shift`` every clock of the segment is the partition's ``core_clk``
pin. In the functional modes ``scan_en`` is 0, and the multiplexers pass
the functional next state.

Floorplan
---------

The die is a rectangle of about 4:1, fixed at RTL freeze from the trial
runs. The first estimate is 810 x 205 um.

::

     north: fab0 pins     | fab1 pins     | fab2 pins     | fab3 pins
   core_clk +---------------------------------------------------------+
    scan    | plane slice 0  | plane slice 1 | plane slice 2 | ...     |
    stat    | 8 macros  8 macros  8 macros  ...   (two rows of two    |
            |                                      facing pairs)      |
            | u_port0 | | u_port1 | | u_port2 | ... | u_port7         |
            +---------------------------------------------------------+
     south:   fr0 pins     fr1 pins      fr2 pins         fr7 pins

- The partitions sit in a row about 8 um above the south edge, with
  channels of at most 12 um between them. The framer pins of the top lie
  straight below the partition's own.
- Above each partition are its eight macros in two rows. Each row is two
  mirrored pairs whose pin edges face a shared channel of about 15 um,
  which holds the hold buffers of the macro inputs.
- The plane band runs along the north edge. Plane slice k sits above ports
  2k and 2k+1, under its own fabric pins, so no bus crosses the die.
- Scan, test and status pins are on the west edge, and ``core_clk`` is at
  the northwest corner. ``core_rst_n`` is in the middle of the north edge,
  above the channel between ports 3 and 4, so that its release reaches the
  farthest synchronizer (partition 7's, about 700 um away) within a core
  cycle.
- Partitions route M2 to M6 and carry their own grid to M6. The top routes
  to M7, and its M7 straps feed the partitions' M6 pins and the M5 straps
  over the macros' M4 supply pins.

Partition pins
~~~~~~~~~~~~~~

The partition's north edge carries the macro, cell, configuration, status,
core clock, reset and scan pins: 528 staging, 544 egress, 582 cell, 17
configuration, 32 status and 12 others, 1,715 in all. On M3 (36 nm pitch)
and M5 (48 nm pitch), one pin on every second track gives 13.9 + 10.4 =
24.3 pin slots per um, so a 90 um edge holds 2,190 pins and the partition
needs 78% of them. The south edge carries the 538 framer pins, both line
clocks, the line reset and the rate pins.

Partition size
~~~~~~~~~~~~~~

The partition's outline comes from the synthesized cell area with scan at a
starting utilization of 60%. The first estimate is 90 x 104 um (review item
R12). The runs record the measured figure.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - derivation
   * - fabric ports
     - 335 ps input and output delay
     - 740.7 - 335 - 25 = 380 ps from pin to first register, less the
       wire to the plane slice
   * - framer ports
     - 470.6 ps (200G), 941.2 ps (100G)
     - 40% of the line period
   * - partition ports
     - a whole cycle inside less the top's wire
     - every such port is driven by or drives a flip-flop, so the top keeps
       the macro access time or its own wire and the partition its
       clock-to-output or setup
   * - core reset into a partition
     - one core cycle, 740.7 ps, at SS
     - 540.7 ps from the ``core_rst_n`` pin to the partition pin and 200 ps
       inside to the farthest reset synchronizer; the top holds its part by
       a maximum delay, since a partition's timing view carries no bound on
       that pin
   * - core clock insertion
     - 650 ps, skew 120 ps, flat
     - about 30 ps root mux, 330 ps trunk and H-tree, at most 230 ps inside
       a partition at SS
   * - line clock insertion
     - 400 ps, skew 60 ps, from the partition pin
     - in both mux positions
   * - IR drop
     - 2.0% at the top, 1.0% in a partition, per rail
     - the drops add to the 3% of the requirements; 1.5 mW a macro
   * - SLVT
     - at most 25% of cells at each level
     - clock tree buffers and clock gates are SLVT; flip-flops are not
   * - starting utilization
     - 60% in partitions
     -

The core clock runs in one line from the corner pin to the die centre and
then as a matched H-tree (equal segments, identical buffers, no padding)
to the eight partition pins, their macro clusters and the four plane
slices. The line and the tree are routed on M6 and M7 at 0.16 um, a width
of those layers' width table. Each level of the tree stands on rows of its
own in the strip above the partitions, so that no branch passes the via
stacks of a buffer on its own row. Wire and buffer delays then scale alike
across corners, so the fabric registers stay within the port skew window
(R10, R11).

The SRAM macros have a typical-only Liberty view. Their instances carry a
10% timing derate, and every figure that rests on them is an estimate.
