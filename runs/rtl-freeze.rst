RTL freeze
==========

The RTL is frozen at commit d281a89, the last commit that changed
``rtl/``: it put the 40 flip-flops with an asynchronous clear on the scan
chains through multiplexers in the RTL, so that the partition is full
scan. From here on an RTL change needs a reason from a report, a review
or a failing test, named in its commit.

Outline
-------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - derivation
   * - top
     - 1,270.08 x 317.52 (4.0:1)
     - 1.08 to 1,269.0 by 1.08 to 316.44
     - Eight partitions of 147.096 um with seven channels of 11.88 um
       (the top's M3 and M5 track grid) take 1,259.9 um, and at least
       3.8 um each side hold the west scan pins and the clock root. A
       quarter of the width, 317.52 um, stacks 8.1 um under the
       partitions, the partitions' 170.1 um, a 4 um trunk strip, two
       macro rows of 33.6 um with a 2 um gap, and a plane band of about
       65 um under the north edge.
   * - partition
     - 147.096 x 170.1
     - 146.016 x 169.02, two rows of margin all round
     - The synthesized area with every flip-flop counted as its scan
       twin (14,797.7 um2 at the frozen RTL) over 60% starting
       utilization, at the plan's aspect of 1.156 and snapped to sites
       and rows. The north edge's 1,715 pins then fill 48% of the
       two-track slots on M3 and M5.

The partition's core is now given in its settings (``PORT_CORE_UM``)
rather than computed at each build, so that the top's floorplan no longer
moves with the synthesized area. At the frozen RTL the fixed core starts
at 60.0% utilization. The top's outline was already given in its settings
(``DIE_AREA`` and ``CORE_AREA``).

What was open at freeze
-----------------------

The items that ``signoff/pending`` lists at the freeze commit, and the
top's whole sign-off run, which has not yet finished once
(see the record First make signoff).

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``skid_buffer``: the next count, valid and ready are prepared for
       both cases of a transfer, and the transfer picks last, where
       ``out_pop`` used to pick last
     - The sign-off timing report of the top's third whole run: the plane
       slices' control inputs (``fab<k>_in_valid`` to ``count``,
       ``valid_q`` and ``ready_q``) missed setup at SS and hold at FF
       through the same gates, which no buffering mends (see `Top fabric
       port balance <top-port-balance.rst>`_). The old and new modules
       were proved equivalent, register for register, and the routed
       netlist is proved equal to the new RTL.
