Top route
=========

The top was taken from placement to a routed database and GDS for the
first time, on the routed partition's views (partition layout unchanged
since its second sign-off run). Inputs: commit cc141d9; the functional
modes route to the same figures from the commit that first added this
record. Each run below was made with the make flow on 8 to 12 cores; a whole run
from synthesis to the routed report takes about 12 minutes.

Placement
---------

The first placement with scan missed core setup by 413 ps. Two faults in
the scan scripts caused it, not the design:

- The swap replaced each flip-flop by a new instance, which dropped the
  status registers from the small regions that the floorplan gives them
  beside their reset synchronizers. They spread along the die, and the
  plane 3 reset net and the status copy to the west ``stat_data`` pins
  crossed it (39 and 14 levels of repeaters).
- The top's pins are placed with the floorplan, so the flow skips the
  placement without pins, and the stitch ran on unplaced cells: the chains
  followed instance order, and one chain hop went from plane 3 to the
  status block on the west edge.

The swap now keeps each flip-flop's region, the stitch refuses unplaced
flip-flops, and the top stitches after its global placement (commit
19e97ae). The partition routes to the same result as before.

.. list-table::
   :header-rows: 1

   * - placed, SS, ideal clocks
     - before
     - after
   * - core_clk WNS (ps), failing ends
     - -413.0, 247
     - -3.4, 1
   * - asynchronous WNS (ps)
     - -291.6
     - +128.2
   * - bounded paths WNS (ps)
     - -432.9
     - -148.0 (``core_rst_n`` to partition 7, 1,330 um from the corner)

On the floorplan of this record, with the blocks on the routing tracks,
the placement reads +25.0 ps core setup, +100.0 ps on the asynchronous
group and +51.3 ps on bounded paths (``make scp_top-report``).

Routing
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and fix
   * - 1
     - stopped in global routing: 23,896 pins of the partitions and
       memories with no access point
     - the floorplan placed the blocks exactly, off the routing tracks.
       The partitions now stand on the 144 nm grid of the top's M3 and M5
       tracks (channels 11.88 um) and the memories on M4 tracks.
   * - 2
     - 4,380 router violations, 3,627 of them on M4 at the pins of five
       memory pairs
     - a memory pin is a 24 nm square 24 nm from the end of a supply
       rail. Where an M5 or M3 track crossed the pin's outer half, the
       router ended its wire past the pin and broke the spacing to the
       rail. Counting violations by macro against the pin's offset from
       the tracks showed which offsets routed clean; every memory is now
       moved, by less than 144 nm, to such a place.
   * - 3
     - 0 router violations; setup -540.8 ps at SS on 5,690 ends
     - the repairs after global routing had buffered the clock trunk as a
       long signal wire (dozens of slew and wire buffers), which took the
       plane slices' insertion to about 2.3 ns. The trunk's nets and cells
       are now kept from repair.
   * - 4
     - 0 violations; setup -2.0 ps (1 end), hold -9.4 ps at SS and -14.9
       ps at FF (11 ends)
     - a scripted ECO after detailed routing (below).
   * - 5
     - setup +3.3 ps; hold -4.2 ps at SS, -13.4 ps at FF (4 fabric inputs)
     - a first ECO with a full setup repair had removed 23,000 buffers and
       broken hold at FF on 370 ends, so setup is repaired by sizing and
       buffering only.
   * - 6
     - setup -3.9 ps on 10 ends, hold +33.9 ps at SS and +6.5 ps at FF
     - trunk repeaters every 200 um in place of 400 um (below), and the
       ECO's setup repair aiming 20 ps past zero.

The ECO (``flow/scripts/route_eco.tcl``) runs after detailed routing. It
keeps the routed layout as it was, extracts the wires and reads them for
both corners, repairs hold with 5 ps in hand and then setup with sizing
and buffering, and routes the changed nets again.

The clock trunk is routed on M6 and M7, but it extracts at single width
(4.9 kOhm for a 400 um stage) though it carries a six-times-width rule,
so its stages of 400 um took 120 to 150 ps each at SS and left 325 ps of
slew at the centre driver's input at FF, over the 320 ps limit. With
repeaters every 200 um, the plane slices' registers are clocked 62 ps
earlier (693 ps against 755 ps at SS, routed report on extracted wires).
The rule's width lies outside the width table of M6 and M7, which is why
the router wrote the trunk at single width. The run record Top clock
trunk gives the fix and the figures after it.

Result
------

Routed report (``make scp_top-routed-report``, extracted wires, one corner
a session):

.. code-block:: text

   SS, 200g and 100g: core_clk  setup -3.9 ps (10 ends, TNS -16.5)  hold +33.9 ps
                      asynchronous +44.4 ps, bounded paths +81.1 ps
   SS, shift:         scan_clk  setup +4605.5 ps  hold +33.9 ps, bounded paths +115.3 ps
   FF, 200g and 100g: core_clk  setup +151.6 ps  hold +6.5 ps
   FF, shift:         scan_clk  hold +6.6 ps
   router violations 0, global route overflow 0

The ten setup misses are fabric inputs of plane 3 (``fab3_in_data`` to
``u_input.entry``, 6 levels).

Flat timing across the hierarchy (``make check-flat-timing check-clocks
check-slvt``: the routed top and the routed partition in all eight
instances, each level's extracted wires, one session a mode and corner):

.. code-block:: text

   200g/100g SS  core_clk setup -32.0 ps (4,634 ends)  line_a_clk_* setup -29.7 ps (about 35 ends each)
                 asynchronous -95.4 ps (core_rst_n to partition 7's reset synchronizers)
   200g/100g FF  core_clk hold -13.4 ps (136 ends)
   shift FF      scan_clk hold -6.4 ps (159 ends); bounded paths -87.0 ps at SS
   core_clk insertion 748.6 ps against 650 (MISS), skew 82.8 ps against 120
   line_clk insertion 229.3 ps (200G), 230.9 ps (100G), skew 22.0 ps against 400 and 60
   SLVT 13.0% partition, 19.4% top, against 25%

The flat core setup is 28 ps worse than the top's own report on the same
paths: in flat timing the fabric port budgets count from a mean clock
arrival that takes in the partitions' registers, which arrive later than
the top's. The functional and scan ports in shift were first timed against the
ideal scan_clk edge, while the registers' clock arrives about 700 ps
later, and missed hold by 565.1 ps at SS and 440.2 ps at FF on about
9,030 inputs; they now count from the mean clock arrival like every other
port budget, which left the 159 ends at FF above. The insertion runs 1,330 um
of trunk on a die that the partition's size made 1.6 times wider than
planned, at single width. These stand in ``signoff/pending``.

Scan shift through all 16 top chains (``make check-scan-top``) passes:
13,294 to 13,323 flip-flops a chain, 257 to 286 bits compared at each
end. The equivalence of the routed top's netlist to its RTL (``make
scp_top-equivalence-routed``) ended without a proof after 780 s: 4,504
registers, most of them the top's clock gates, found no partner.

.. image:: scp_top_routed.png

The picture (``make scp_top-routed-picture``, shrunk to a quarter) shows
the eight partitions along the south edge, the memory pairs above them
and the plane slices under the north edge, with the fabric pins.

Power and IR drop by the sign-off command alone (``signoff run
--only power,ir``, 4 cores, 49 minutes) on the layout of commit 5b775a6,
which the later commits change only in shift-mode hold buffers, with the
feed points of the sign-off configuration:

.. code-block:: text

   PASS  power        20 of 20 items passed, 1882 s
   FAIL  ir           0 of 2 items passed, 2951 s
         fail drop/VDD: 16.601 % (at most 2), 116 mV at u_mem6.u_egf_0_1.u_macro (1080.96, 199.2)
         fail drop/VSS: 15.982 % (at most 2), 112 mV at u_mem5.u_stg_1.u_macro (848.396, 198.816)
   figures: power_mw=746.41

The 64 memories draw about 477 mW of the 746 mW (7.45 mW each: their
timing view's own figure of about 5.9 mW and the 1.5 mW that the sign-off
adds to each), all in the two macro rows, and reach the mesh only through
the 0.12 um M5 straps that cross their M4 rails. The average drop over
the die is 70 mV. The grid over the macro rows and the feed are to be
redone; the item stands in ``signoff/pending``.

Not run on this layout: the sign-off command's whole run. A run of its
slack check alone on the layout of run 4 took over an hour for each
session of a mode and corner and was stopped after two of nine; its FF
session in 200g showed hold at -27.8 ps on fabric inputs and a clock slew
of 325 ps against 320 ps at the trunk's centre driver, both since
repaired in the flow's own reports (runs 5 and 6).
