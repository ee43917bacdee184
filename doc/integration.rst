Integration notes
=================

These notes are for the chip team that places ``scp_top`` in the switch.
The ports and their behaviour are given in the Interface document.

Hand-off views
--------------

``make handoff`` writes, under ``build/handoff/``, the views of both
levels: GDS, LEF, Liberty at the slow, typical and fast corners, the
routed netlist, SPEF and the constraint files of each mode. The partition's
views are only needed to rebuild the top; the chip sees ``scp_top`` alone.
The Liberty models are written from the routed database with extracted
wires, one corner a session, under the constraints that leave the line
clock muxes live and hold ``test_mode`` low, so they time both rates but
not scan shift. ``make check-handoff`` confirms that every view is there.

Clocks
------

- ``core_clk`` enters at the northwest corner pin. The block's own tree
  reaches every register and macro within 650 ps of that pin at SS, with
  at most 120 ps of skew. Balance the chip's tree to the pin.
- ``line_a_clk_<p>`` and ``line_b_clk_<p>`` come from port p's framer and
  are asynchronous to each other and to ``core_clk``. Both must run
  whenever the port may be switched to them.
- ``scan_clk`` is only used with ``test_mode`` at 1.

Framer side
-----------

The framer must run its ``fr<p>_*`` interface on the clock that
``rate_sel_<p>`` selects and copy ``rate_sel_<p>`` to ``rate_ack_<p>`` once
it does. Both signals are asynchronous and are synchronized at their
receivers, so route them as static signals. The framer's port timing is 40%
of the line period at the pins of the block.

Fabric side
-----------

Each plane's streams are registered at both ends inside the block, with
335 ps of the 740.7 ps cycle left for the chip's wire and the fabric's own
logic in each direction. A plane carries ports 2k and 2k+1 only, and
configuration cells for them. The fabric must interleave a plane's two
ports on ``fab<k>_in`` as the Throughput section of the Interface document
sets out, or a port can fall below 211 Gb/s.

Bring-up
--------

After ``core_rst_n`` rises, every port is closed. Write each port's
destination map first and its rate last. A port discards the data cells
that reach it until it first opens. The status counters tell how many
chunks and cells were discarded.

Test
----

Scan uses 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the
west edge, shifted on ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1.
Every flip-flop of the block is on a chain. The chains invert, because the
scan flip-flops of the library have only an inverted output, so the pattern
generator must allow for the parity of each chain, which the scan report
gives.

Power
-----

One supply pair feeds the block. The top's grid ends in M7 straps, which the
chip's grid must reach from above. The static drop budget is 2.0% at the
top and 1.0% in a partition, with each SRAM macro at 1.5 mW.
