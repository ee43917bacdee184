Partition full scan
===================

Inputs: the commit that adds this record. The partition was rebuilt from
synthesis through routing, views and the routed report, and the top from
synthesis through GDS on the new views.

The routed partition had 40 flip-flops on no scan chain, which the scan
trace listed as a note:

.. code-block:: text

   scan_chains: 21770 registers on 4 chains, 18 of them without a scan input
   scan_chains: note: 40 registers on no chain, such as u_egress_core.u_cell_input.ready_q$_DFF_PP0_

They are the flip-flops with an asynchronous clear or preset, which the
scan swap leaves plain because the library has no scan flip-flop with one:

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
   * - crossing FIFO pointers, binary and Gray, both sides of both FIFOs
     - 32
   * - ``chunk_valid``, ``fr_in_ready``, ``fr_out_valid``, ``line_idle``
     - 4
   * - ``cfg_ready``, ``cell_out_valid``, ``cell_out_last``,
       ``ready_q`` (``cell_in_ready``)
     - 4

Each clear is there for a reason (a pointer must clear while the other
side's clock is stopped, and a handshake must drop as soon as its domain
enters reset), so none was made synchronous. Instead each flip-flop now
takes a scan multiplexer in front of D in the RTL and joins the RTL scan
segment, as the reset synchronizers already did. Every clear comes from a
reset synchronizer output, which ``test_mode`` holds inactive, so no gate
was added on the clears. The segment grew from 18 to 58 flip-flops and
still ends at the line reset synchronizer, where the stitcher continues
chain 0. The Scan section of the specification gives its order.

The first scan trace of the new netlist failed on chain 0 at an AO32
whose A2 and A3 pins share a net, since the trace set one pin at a time.
The trace now sets the pins of one net together, and it fails on any
register off a chain.

.. code-block:: text

   scan_chains: chain 0: scan_in[0] to scan_out[0], 5496 registers, not inverting
   scan_chains: 21810 registers on 4 chains, 58 of them without a scan input
   scan_chains: 0 registers on no chain
   scan: chain 0, 5496 registers, 257 bits compared, 0 missed: PASS
   scan: scp_port PASS, every chain shifts its pattern through

Routed partition, from the flow's routed report by mode (``make
scp_port-routed-report``, extracted wires, 5% OCV, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - before (second sign-off run)
     - after
   * - flip-flops on no chain
     - 40
     - 0
   * - chain lengths
     - 5,456, 5,438, 5,438, 5,438
     - 5,496, 5,438, 5,438, 5,438
   * - synthesized cells
     - 87,535
     - 87,779
   * - routed cells, area
     - 102,554, 16,163 um2
     - 102,379, 16,098 um2
   * - core
     - 146.02 x 169.02 um
     - 146.07 x 169.02 um
   * - core_clk setup, SS (200g, 100g)
     - +11.0
     - +16.9 (+14.3 with the mux live)
   * - core_clk hold, SS and FF (200g, 100g)
     - +25.1, +6.4
     - +29.2, +4.9
   * - line_clk_a setup, SS (200g)
     - +238.1
     - +163.1
   * - scan_clk hold, SS and FF (shift)
     - +25.1, +2.4
     - +29.2, +4.9
   * - core_clk insertion, SS
     - 208.5 to 268.4
     - 188.6 to 253.8
   * - overflow, router violations
     - 0, 0
     - 0, 0

Every mode and corner of the routed report meets setup and hold. The
worst line_clk_a path is not a new multiplexer but ``fr_in_ready``'s
fan-out to the enables of the 267 ``chunk`` registers, nine buffer levels
and three hold buffers deep:

.. code-block:: text

   Startpoint: u_framer_interface.fr_in_ready$_DFF_PN0_ (line_clk_a)
   Endpoint: u_framer_interface.chunk[89]$_DFFE_PP_ (line_clk_a)
     220.5 clock network delay (launch), 188.6 (capture)
     1170.3 data arrival time, 1333.4 data required time, 163.1 slack (MET)

The die grew by one site, since it is sized from the synthesized area.

The sign-off command's structure, electrical and slack checks pass on the
routed partition (``--only structure,slack,electrical,clocks``): worst
setup +12.8 ps at SS (+18.2 ps in the second sign-off run), worst hold
+4.5 ps at FF in shift (+6.4 ps there). Its clocks check had not finished
after 50 minutes and was stopped, so it is not judged here.

The routed netlist is proved equal to the RTL with scan held off
(``make scp_port-equivalence-routed``, EQUIVALENT in 22 s), and the
sign-off command's crossings check passes on this layout (9 of 9 items).
The partition bench passes every run in the sign-off command's bench
check and in the four-state simulator (217.7 Gb/s both), and its coverage
falls to 98.0% of lines and 97.5% of branches, because no functional run
drives ``scan_en``. The segment test
(``tests/unit/control/reset_scan_tb.sv``) passes with 55 stages, since the
stand-ins of the ingress and egress cores leave out three flip-flops.
The ingress and egress unit benches pass. The floorplan and scan check
passes 17 of 17 items on the placed partition, once its chain walk also
passed a CKINVDCx20 that synthesis now puts at the ``stg_wdata[54]``
output.

The top was rebuilt on the new views (73,929 synthesized cells against
73,880). The wider partition leaves channels of 11.97 um, and the top
routed with no overflow and no router violation. Its scan shift check
passes on all sixteen chains:

.. code-block:: text

   scan_chains: chain 0: scan_in[0] to scan_out[0], 13363 registers (10934 in u_port0, 2429 in top), inverting
   scan_chains: chain 2: scan_in[2] to scan_out[2], 13352 registers (10934 in u_port1, 2418 in top), not inverting
   scan_chains: 213179 registers on 16 chains, 474 of them without a scan input
   scan_chains: 0 registers on no chain
   scan: scp_top PASS, every chain shifts its pattern through

Each even top chain grows by the 40 flip-flops that partition chain 0
gained. The checks' bad inputs (a cut link and a stopped clock at both
levels) still fail as they should, the four-state reset simulation passes
at both levels, and the top bench passes every run in the sign-off
command's bench check and in the four-state simulator (216.5 and
216.4 Gb/s on the lowest port).

The rebuilt top no longer comes as close to closing as before. Its
routed report (``make scp_top-routed-report``) reads, against the top
route record:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - top route
     - after
   * - core_clk setup, SS
     - -3.9 (10 ends, TNS -16.5)
     - -79.5 (252 ends, TNS -6,426.6)
   * - asynchronous, SS
     - +44.4
     - -73.4 (2 ends)
   * - bounded paths, SS (200g, shift)
     - +81.1, +115.3
     - -86.2, -69.5
   * - core_clk hold, SS and FF
     - +33.9, +6.5
     - +39.1, +9.2
   * - routed cells
     - 185,685
     - 189,713

Every failing core_clk and asynchronous path lies in the top's own
logic. The worst are the status copies from plane slice 2 to plane slice 1, whose
launch clock arrives 90 ps after the capture clock:

.. code-block:: text

   Startpoint: u_plane2.g_status[2].g_copy.copy_q[62]$_DFF_P_
   Endpoint: u_plane1.g_status[2].g_copy.copy_q[62]$_DFF_P_
     697.7 clock network delay (launch), 608.0 (capture)
     14 buffers of wire, 1396.7 arrival, 1317.1 required, -79.5 slack

The asynchronous misses are ``core_rst_n`` to plane slice 3's reset
synchronizer, 39 buffers from the corner. The bounded paths were not
read in detail. The top was resynthesized (the partition's views changed)
and placed around partitions one site wider, and its clock tree, reset
buffering and repair came out differently. The placement still reads
+61.3 ps core setup and +46.9 ps on the asynchronous group with ideal
clocks (+25.0 and +100.0 ps in the top route record), but -386.8 ps on
bounded paths (+51.3 ps there). The floorplan check passes all 11 items
on the new placement. The cause of the routed misses has not been traced
further.

Flat timing across the hierarchy (``make check-flat-timing
check-clocks``) misses more than before at SS, and now meets hold at FF:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - top route
     - after
   * - core_clk setup, SS
     - -32.0 (4,634 ends)
     - -79.5 (4,611 ends)
   * - line_a_clk setup, SS
     - -29.7 (about 35 ends a partition)
     - -92.4 (141 to 153 ends a partition)
   * - asynchronous, SS
     - -95.4 (19 ends)
     - -267.5 (30 ends)
   * - bounded paths, SS (shift)
     - -87.0
     - -270.5 (6 ends)
   * - core_clk and scan_clk hold, FF
     - -13.4, -6.4
     - +4.9, +4.9
   * - core_clk insertion and skew, SS
     - 748.6, 82.8
     - 734.2, 68.6
   * - line_clk insertion and skew, SS
     - 230.9, 22.0
     - 231.8, 9.9

The line_a_clk misses start at ``fr<p>_out_ready``, which the top now
passes through seven hold buffers (about 300 ps) before the partition's
own fan-out to the ``fr_out`` data enables:

.. code-block:: text

   Startpoint: fr0_out_ready (input port clocked by line_a_clk_0)
   Endpoint: u_port0/u_framer_interface.fr_out_count[2]$_DFFE_PP_
     470.6 input external delay, 1007.9 at the partition pin, 1405.5 arrival
     1316.3 required, -89.2 slack

The SLVT share is 14.9% in the partition and 11.7% at the top, and the
early sign-off of the placed partition passes (lock, placement,
constrained, exceptions, sdc).

Not rerun on these layouts: the whole sign-off run of the partition, the
top's IR drop, and the equivalence of the routed top.
