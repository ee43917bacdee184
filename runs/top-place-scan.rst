Top placement with scan
=======================

Inputs: the commit that adds this record (top RTL of da6018b; views of the
routed partition of the second partition sign-off run). For the first time
the top's own flip-flops are swapped for scan flip-flops after the
floorplan and stitched by location after the first global placement
(``flow/scripts/scan_stitch.tcl``, top settings in
``flow/scp_top/config.mk``).

Scan: 38,689 flip-flops swapped, 4,456 clock gates tied to test_mode, and
16 strips of 2,418 or 2,419 flip-flops, west to east. Top chain k runs from
``scan_in[k]`` through partition k/2's chains 2j and 2j+1 (j = k mod 2),
as the RTL joins them, then through strip k to ``scan_out[k]``; chain 0
also takes the reset synchronizers' segment behind partition 0. Each top
chain therefore holds 10,876 partition flip-flops and 2,418 or 2,419 top
flip-flops (chain 0 also the ten reset synchronizer stages). No scan shift
simulation of the top's chains has been run.

Placed timing at SS, 5% OCV, ideal clocks (``make scp_top-report``):

.. code-block:: text

   core_clk      -413.0   -31553.7    247      hold 19.8
   asynchronous  -291.6     -568.8      2
   path delay    -432.9    -1012.5      4
   line_a_clk_*  +230.5 or better, line_b_clk_* +911.2 or better
   scan_clk (shift mode) +4140.6, hold 19.8

   -413.0  39  u_plane3.u_reset.u_second/QN  u_plane3.u_steering.drop_count[7]$_DFFE_PP_/D
   -303.9  14  u_status.data_q[12]$_DFF_P_/QN  stat_data[12]

   cells 126,811 (73,763 without buffers and ties), 48,939 buffers,
   utilization 60.6%, SLVT 6.5%, scan_en tree of 2,997 cells, at most 23 loads a net

The floorplan check passes all 11 items on this placement. The slack is
far from the earlier placements (+28.4 ps before scan, on the views of
the placed partition). The worst paths are plane 3's reset fan-out to its
drop counter, 39 levels deep, and the status registers to the west
``stat_data`` pins; they have not yet been read in detail, and the top
has not gone on to its clock tree or routing with this netlist.

.. image:: scp_top_placed.png

The picture (``make scp_top-picture``, shrunk to a third) shows this
placement: the eight partitions along the south edge, their memory pairs
above them and the plane slices' logic under the north edge.

The top's early sign-off on this placed DEF (``signoff run --early``,
4 cores, alone apart from a coverage run) passed:

.. code-block:: text

   PASS  sdc          46 of 46 items passed, 3106 s
   figures: timed_endpoints=3.0071e+05 exceptions=23 excepted_endpoints=17642 max_delays_ns=7.2701
   SIGNOFF PARTIAL scp_top (not signed off): 5 passed

and its coverage check on the top bench passed alone (``signoff run
--only coverage``: 3 of 3 items, 643 s).
