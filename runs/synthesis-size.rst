First synthesis and the lane count
==================================

Run on the RTL of commit 962c82f, with the project's synthesis script at
the slow corner, flip-flops kept as written, clock gates inferred, and no
scan yet.

.. list-table::
   :header-rows: 1

   * - level
     - ``LANES``
     - cells
     - without buffers and ties
     - flip-flops
     - clock gates
     - area (um2)
     - SLVT
   * - ``scp_port``
     - 2
     - 87,554
     - 87,139
     - 21,810
     - 1,257
     - 13,214
     - 10.3%
   * - ``scp_port``
     - 1
     - 79,600
     - 79,245
     - 21,263
     - 1,184
     -
     - 10.0%
   * - ``scp_top`` (partitions and macros as black boxes)
     - 2
     - 64,459
     -
     - 32,895
     -
     -
     -

The plan estimated 32,000 cells a partition and 35,000 at the top. The
partition comes out 2.7 times larger. About 18,100 of its cells are
inverters, because every flip-flop that may be swapped for scan has only an
inverted output in this library and each register keeps the polarity of
the RTL. The rest follows from what the specification asks: two 8-entry
crossing FIFOs of 267 bits (4,272 flip-flops), the joiner's head bytes
(3,840), per-row byte counts, slot fill counts, and the pipeline registers
of the rotators. The egress core is the largest unit, at about 42,000
cells in a synthesis of its own.

``LANES`` at 1 removes one merge lane and one split lane and saves 8,000
cells, so no value of ``LANES`` comes near 32,000. One lane also carries
only one run a cycle, 173 Gb/s, below the 211 Gb/s that a 200G port needs.
``LANES`` therefore stays at 2. Nothing was padded or cut to reach a size.

The top is larger than planned because every stream is registered at both
ends with a second entry, so that each ready comes from a flip-flop at full
rate, and each plane slice holds three cells a port. Its flip-flops are
mostly these cell buffers (4 x 576 bits each).

The partition's area sets its outline at 60% starting utilization, about
147 x 170 um against the plan's 90 x 104 um, so the top's die must widen
to keep the partitions in one row. That is recorded with the top's
floorplan.
