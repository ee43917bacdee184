Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it by reading and arithmetic. Every finding below
held for the plan it was found in, and the specification now carries the
fix. The last column names the test or run that covers the item and what it
showed; the status of each is given in the closing column.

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
     - Top bench run ``test=mix`` (2 x 100G into one 200G port) and the
       workload's cell fill histogram; partition bench ``test=pack``.
   * - R2
     - One input register per plane: two cells in a row for one port block
       the other port (about 141 Gb/s).
     - high
     - A queue of three cells for each port in the plane slice.
   * - R3
     - 8-byte and 32-byte chunks mixed into one 200G port give 16-byte
       chunks on ``fr_out`` and 183 Gb/s.
     - medium
     - Slot fill counts in flip-flops; the joiner fills chunks to 32 bytes
       across slots.
     - Top bench run ``test=mix``; partition bench ``test=short``.
   * - R4
     - Two sources map tributary 0 to one port; the header carried the
       ingress tributary, so the streams interleave.
     - medium
     - A map entry holds destination port and egress tributary; the header
       carries the egress tributary.
     - Top bench run ``test=mix`` (ports 0 and 1 to port 4, egress
       tributaries 3 and 9).
   * - R5
     - A core reset alone leaves the crossing FIFO's line side full of stale
       entries, which replay after release.
     - high
     - Coupled crossing FIFO resets; ``fr_in_ready`` and ``fr_out_valid``
       low while either side is in reset.
     - Top bench run ``test=resets``; partition bench ``test=resets``; unit
       test of the crossing FIFO.
   * - R6
     - Synchronous resets need ``line_clk``, which the closed mux stops, so
       the line domain is never reset.
     - high
     - Reset synchronizers assert asynchronously; mux enables reset closed;
       the ``line_clk`` domain releases two edges after the mux opens.
     - Top bench run ``test=resets`` (line reset at random phases); the
       four-state reset simulation; gate-level runs from random state.
   * - R7
     - A core reset drops a 200G port to 425 MHz under a running framer, and
       a rate cell overtakes data, so a port cannot be drained from outside.
     - high
     - Drain-and-switch inside the partition; after a core reset a port
       stays closed until its rate is written.
     - Top bench run ``test=rate``; clock mux phase test; partition bench
       ``test=rate``.
   * - R8
     - A line reset of port 0 fills its egress slots, blocks the plane and
       starves port 1.
     - medium
     - While the line side is in reset, the partition takes and discards
       its data cells on ``cell_in``, and its egress memory clears.
     - Top bench run ``test=linereset`` (2 us line reset of port 0 at full
       load).
   * - R9
     - Timing views written under one mode's case analysis leave the other
       modes unconstrained at the top.
     - medium
     - One constraint file with the mux live for the views; modes by case
       analysis only in sign-off and flat timing.
     - ``signoff run --early`` at both levels in all three modes.
   * - R10
     - Corner pin to ``u_port7`` is about 980 um; insertion is 700 to 850 ps
       against 650, and SLVT-first synthesis makes flip-flops SLVT.
     - high
     - Die about 810 x 205 um; trunk to the die centre and a matched
       H-tree; SLVT tree buffers and clock gates; LVT flip-flops.
     - Clock-only trial at the top; flat timing script.
   * - R11
     - A padded trunk makes the west branch drift from the east one across
       corners, beyond the port skew window.
     - medium
     - Matched H-tree from the die centre with equal segments and identical
       buffers.
     - Sign-off ``clocks`` at the top at every corner; flat timing script.
   * - R12
     - The planned 100 x 80 um partition cannot hold the flip-flops and
       logic at 60%.
     - medium
     - Partition size from trial synthesis with scan; first estimate
       90 x 104 um.
     - Trial synthesis, the floorplan check and ``signoff run --early``.
   * - R13
     - Picking the next same-destination chunk takes about 843 ps at SS.
     - medium
     - Membership vectors per destination in flip-flops; the pick is a row
       select and one round-robin arbiter.
     - SS setup report after partition placement; partition bench
       ``test=pack`` (back-to-back chunks of one destination).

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
     - Top bench run ``test=rate``; partition bench ``test=rate``.
   * - S2
     - After a core reset, data cells for a closed port fill its queue and
       block the configuration cell that would open it.
     - high
     - From core reset until a port first opens, it takes and discards the
       data cells that reach it; configuration cells always pass to the
       decoder.
     - Top bench run ``test=resets`` (core reset while the fabric keeps
       sending); partition bench ``test=resets``.
   * - S3
     - One 31-byte chunk followed by 32-byte chunks makes every chunk read
       one bank twice: 172.8 Gb/s.
     - medium
     - The joiner keeps each tributary's unread head bytes in flip-flops.
     - Top bench run ``test=mix``; partition bench ``test=short``; egress
       unit test.
   * - S4
     - A chunk that arrives before its map entry can never leave and blocks
       the port; a remap of a busy tributary is undefined.
     - medium
     - Chunks of unmapped tributaries are discarded and counted; a remap of
       a busy tributary is held until it drains, with ``cfg_ready``.
     - Partition bench ``test=config``; top bench run ``test=mix``.
   * - S5
     - A partly filled cell never closes, and a tributary with eight short
       runs never sends.
     - medium
     - A cell closes when nothing more is staged for its destination; the
       joiner sends a short chunk when all slots are used or after 64
       cycles.
     - Partition bench ``test=short``; egress unit test.
   * - S6
     - A line reset between the two beats of a cell leaves the partition and
       the plane slice out of step.
     - medium
     - A started cell always completes; the partition itself discards cells
       during a line reset, so the plane slice never drops a beat.
     - Partition bench ``test=resets``; top bench run ``test=resets``.

The change in S6 moves the discard of R8 from the plane slice into the
partition. It keeps R8's outcome (the other port of the plane keeps its
rate) and removes the need for a flush handshake between the two levels.
