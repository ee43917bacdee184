Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it by reading and arithmetic. Every finding below
held for the plan it was found in, and the specification now carries the
fix. The last column names the test or run that covers the item and what it
showed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Two 100G ports send 32-byte chunks to one 200G port. Each cell closes
       with one chunk, so the 200G port receives at most 172.8 Gb/s.
     - high
     - A destination's cell opens only with 64 bytes or four runs staged, or
       after 256 core cycles.
     - Top bench ``test=fanin`` (2 x 100G into one 200G port: 212.8 Gb/s)
       and ``test=workload`` (every cell 64 bytes, 216.5 Gb/s); partition
       bench ``test=mix_r1``. Passing.
   * - R2
     - One input register per plane: two cells in a row for one port block
       the other port (about 141 Gb/s).
     - high
     - A queue of three cells for each port in the plane slice. The fabric
       must send at most three cells in a row to one port while both ports
       have cells waiting.
     - Top bench ``test=workload`` with the fabric model in random port
       order and runs of one to eight cells to one port passes over its
       3 us window (216.5 Gb/s). Over 15 us after 3 us of load the same
       order fails in 32 of 40 seeds (lowest port 187.4 Gb/s), and runs of
       one to three cells pass in 120 of 120 (216.44 Gb/s or more), as the
       run record Fabric port order gives.
   * - R3
     - 8-byte and 32-byte chunks mixed into one 200G port give 16-byte
       chunks on ``fr_out`` and 183 Gb/s.
     - medium
     - Slot fill counts in flip-flops; the joiner fills chunks to 32 bytes
       across slots.
     - Top bench ``test=fanin`` (40 Gb/s of 8-byte and 173 Gb/s of 32-byte
       chunks); partition bench ``test=mix_r3`` (214.7 Gb/s). Passing.
   * - R4
     - Two sources map tributary 0 to one port; the header carried the
       ingress tributary, so the streams interleave.
     - medium
     - A map entry holds destination port and egress tributary; the header
       carries the egress tributary.
     - Top bench ``test=fanin`` (two sources to one port on different
       egress tributaries, byte streams compared). Passing.
   * - R5
     - A core reset alone leaves the crossing FIFO's line side full of stale
       entries, which replay after release.
     - high
     - Coupled crossing FIFO resets; ``fr_in_ready`` and ``fr_out_valid``
       low while either side is in reset.
     - Top bench ``test=resets``; partition bench ``test=core_reset`` and
       ``test=line_reset`` (a transfer offered in the first cycle after
       each reset); crossing FIFO unit bench. Passing.
   * - R6
     - Synchronous resets need ``line_clk``, which the closed mux stops, so
       the line domain is never reset.
     - high
     - Reset synchronizers assert asynchronously; mux enables reset closed;
       the ``line_clk`` domain releases two edges after the mux opens.
     - Top bench ``test=line_resets`` (ten line resets at random phases)
       and the four-state reset simulation: passing. Runs from a random
       start found handshakes high in reset; fixed in the partition RTL.
       The partition's sign-off gatesim check, which runs every bench run
       on the synthesized and the routed netlist from three random starts
       and from all ones, passed 24 of 24 items in the whole sign-off run
       of commit 590cfc8.
   * - R7
     - A core reset drops a 200G port to 425 MHz under a running framer, and
       a rate cell overtakes data, so a port cannot be drained from outside.
     - high
     - Drain-and-switch inside the partition; after a core reset a port
       stays closed until its rate is written.
     - Top bench ``test=rate`` and ``test=mux``; the clock mux phase test
       (shortest phase 588 ps); partition bench ``test=rate``. Passing.
   * - R8
     - A line reset of port 0 fills its egress slots, blocks the plane and
       starves port 1.
     - medium
     - While the line side is in reset, the partition takes and discards
       its data cells on ``cell_in``, and its egress memory clears.
     - Top bench ``test=long_reset`` (2 us line reset of port 0 at full
       load; port 1 above 211 Gb/s, no pre-reset byte). Passing.
   * - R9
     - Timing views written under one mode's case analysis leave the other
       modes unconstrained at the top.
     - medium
     - One constraint file with the mux live for the views; modes by case
       analysis only in sign-off and flat timing.
     - ``signoff run --early`` at both levels in all three modes: the
       partition passes; the top's run is recorded with its placement.
   * - R10
     - Corner pin to ``u_port7`` is about 980 um; insertion is 700 to 850 ps
       against 650, and SLVT-first synthesis makes flip-flops SLVT.
     - high
     - Die about 810 x 205 um; trunk to the die centre and a matched
       H-tree on M6 and M7 at 0.16 um; SLVT tree buffers and clock gates;
       LVT flip-flops.
     - Clock-only trial at the top: 603 ps on the planned die, 829 ps on
       the die that the real partition needs (see T1), and 615.9 ps with
       91.0 ps of skew at SS after a six-times-width trunk and the top's
       tree with repair (estimate from placement). Flat timing of the
       routed top with the routed partitions (``make check-clocks``):
       748.6 ps with 82.8 ps of skew at SS, since the six-times-width rule
       lies outside the width table of M6 and M7 and the trunk was routed
       at single width. With the trunk at 0.16 um, BUFx24 every 400 um and
       one driver for each side of a node, 640.2 ps with 65.3 ps of skew
       at SS, passing (run record Top clock trunk). With every level on
       one row a clean build gave 650.8 ps, since one branch was routed
       round the buffers on its row; with the levels on rows of their own,
       628.4 ps with 63.8 ps of skew on the top of commit 47bebff (run
       record Top: core reset bound and a converging fabric port balance).
   * - R11
     - A padded trunk makes the west branch drift from the east one across
       corners, beyond the port skew window.
     - medium
     - Matched H-tree from the die centre with equal segments and identical
       buffers.
     - Clock-only trial (leaves matched within 1 ps). Flat timing of the
       routed top (``make check-clocks``): the 6,972 fabric registers lie
       within 19.0 ps below and 15.1 ps above their mean at SS, and
       13.2 ps below and 11.0 ps above at FF; on the top of commit
       47bebff, 14.9 ps below and 27.2 ps above at SS and 12.4 ps below
       and 21.8 ps above at FF; sign-off ``clocks`` at the top not yet run.
   * - R12
     - The planned 100 x 80 um partition cannot hold the flip-flops and
       logic at 60%.
     - medium
     - Partition size from trial synthesis with scan; first estimate
       90 x 104 um.
     - Trial synthesis (87,554 cells, 147.2 x 170.1 um at 60%), the
       floorplan check and ``signoff run --early``. Done; see T1.
   * - R13
     - Picking the next same-destination chunk takes about 843 ps at SS.
     - medium
     - Membership vectors per destination in flip-flops; the pick is a row
       select and one round-robin arbiter.
     - Routed partition at SS: the pick loop is not among the worst paths
       (+16.9 ps WNS elsewhere); partition bench ``test=directed`` cases
       and ``test=workload`` (one chunk read a cycle). Passing.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - After a rate change the framer cannot tell which clock the port uses,
       so chunks are sampled twice or missed.
     - high
     - ``rate_sel`` shows the selected clock and ``rate_ack`` confirms it;
       the port opens only when they agree.
     - Top bench ``test=rate`` (framer models switch only after
       ``rate_sel`` moves); partition bench ``test=rate``. Passing.
   * - S2
     - After a core reset, data cells for a closed port fill its queue and
       block the configuration cell that would open it.
     - high
     - From core reset until a port first opens, it takes and discards the
       data cells that reach it; configuration cells always pass to the
       decoder.
     - Top bench ``test=resets`` (core reset while the fabric holds about
       225 cells for one port); partition bench ``test=core_reset``.
       Passing.
   * - S3
     - One 31-byte chunk followed by 32-byte chunks makes every chunk read
       one bank twice: 172.8 Gb/s.
     - medium
     - The joiner keeps each tributary's unread head bytes in flip-flops.
     - Partition bench ``test=egress_short`` (217.7 Gb/s); top bench
       ``test=fanin``; egress unit bench (0.8 chunks a cycle). Passing.
   * - S4
     - A chunk that arrives before its map entry can never leave and blocks
       the port; a remap of a busy tributary is undefined.
     - medium
     - Chunks of unmapped tributaries are discarded and counted; a remap of
       a busy tributary is held until it drains, with ``cfg_ready``.
     - Partition bench ``test=remap`` (held write, unmapped tributaries,
       drop counts); top bench ``test=fanin``. Passing.
   * - S5
     - A partly filled cell never closes, and a tributary with eight short
       runs never sends.
     - medium
     - A cell closes when nothing more is staged for its destination; the
       joiner sends a short chunk when all slots are used or after 64
       cycles.
     - Partition bench ``test=egress_short`` and ``test=directed``
       (timeouts); egress unit bench. Passing.
   * - S6
     - A line reset between the two beats of a cell leaves the partition and
       the plane slice out of step.
     - medium
     - A started cell always completes; the partition itself discards cells
       during a line reset, so the plane slice never drops a beat.
     - Partition bench ``test=line_reset`` (each cell judged by its header
       beat); top bench ``test=line_resets``. Passing.

The change in S6 moves the discard of R8 from the plane slice into the
partition. It keeps R8's outcome (the other port of the plane keeps its
rate) and removes the need for a flush handshake between the two levels.

Review of the changes after the trial runs
-------------------------------------------

The trial synthesis and placement changed the floorplan and the top's
structure. These changes were worked through the same way, from the run
records, before the next runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The partition synthesizes to 87,554 cells (plan 32,000), so at 60%
       it is 147.2 x 170.1 um. Eight of them do not fit the 810 um die.
       On a 1,268 um die the path from the corner pin to the farthest
       partition register is about 1,430 um, and the clock trial gave
       829 ps of insertion against 650.
     - high
     - Die 1,267.9 x 315.4 um (4.0:1) with the partitions in one row and
       12 um channels. The partition's own insertion stays listed (268 ps against its
       230 ps share) and the trunk's speed as the levers. A trunk of six
       times the width brought it to 615.9 ps on placement estimates, and
       the routed trunk at 0.16 um to 640.2 ps flat.
     - Top placement and clock trial; floorplan check.
   * - T2
     - One reset synchronizer drove the synchronous reset of all 33,000 top
       flip-flops across the die: 53 logic levels, WNS -2.6 ns.
     - high
     - A reset synchronizer in each plane slice and in the status block.
     - Top placement with regional resets (WNS +2.8 ps).
   * - T3
     - ``fab<k>_out_ready`` reached the enables of the 576-bit output
       register and the queue beyond it in one cycle.
     - medium
     - The fabric output is a skid buffer behind one clock gate; the
       egress steering decision is registered.
     - Top placement; top bench runs (throughput unchanged, 216.5 Gb/s).
   * - T4
     - The status counters are spread over the die, so a two-cycle read
       path crosses it twice.
     - low
     - The counters are copied to the west edge through a register in each
       plane slice; the value read may be up to eight cycles old.
     - Top bench run ``test=fanin`` (counter reads); unit bench of the top.
