Top hold buffers on setup-critical inputs
=========================================

The routed top of commit 6c68ae1 missed setup at SS by 1.7 ps on 11
fabric inputs of plane 1 (TNS -10.7 ps), with hold met at both corners.
This run takes hold buffers off such paths in the routed ECO (commit
9974491). Only the top's flow settings and its ECO script changed, so the
partition's layout is the one of commit 6c68ae1.

Cause
-----

On the worst input (``fab1_in_valid`` to ``u_plane1.u_input.count[0]``)
four hold buffers carry 171 ps of the 284 ps between the input buffer and
the register at SS. A session with only the fast corner loaded reads FF
hold on that endpoint at +51.6 ps. The ECO session, with both corners
loaded as the flow loads them, reads it at +42.3 ps and reads setup at SS
at +0.3 ps, where the slow corner alone reads -1.7 ps. Its setup repair
therefore saw no miss, and it may not remove buffers, since a full setup
repair on the routed top once took out 23,000 buffers and broke hold.

.. code-block:: text

   Startpoint: fab1_in_valid (input port clocked by core_clk)
   Endpoint: u_plane1.u_input.count[0]$_DFF_P_
     _110082_/SN (FAx1_ASAP7_75t_SL)       40.5  1037.3 v
     hold134714/Y (HB2xp67_ASAP7_75t_R)    58.9  1096.2 v
     hold134715/Y (BUFx2_ASAP7_75t_R)      34.5  1130.6 v
     _110083_/Y (AND2x4_ASAP7_75t_SL)      19.9  1150.6 v
     hold146174/Y (HB1xp67_ASAP7_75t_R)    40.7  1191.3 v
     hold143278/Y (BUFx2_ASAP7_75t_R)      37.5  1228.7 v
                                                 -1.7   slack (VIOLATED)

Fix
---

After its hold and setup repair, the ECO now walks each path that is
under 10 ps of setup at SS and removes a hold buffer from it where the
FF hold path through that buffer keeps 10 ps without the buffer's own FF
delay, until the path has 10 ps. The margins allow for the session's
readings: about 2 ps optimistic on setup and about 9 ps pessimistic on
hold against a session of one corner. It removed 409 buffers, all on
the paths from the fabric inputs into the input registers of the plane
slices (403 of them in planes 0 and 1), and the changed nets were routed
again with the ECO's other changes.

Result
------

.. list-table::
   :header-rows: 1

   * - routed top
     - core_clk setup at SS (ps)
     - failing ends
     - hold at SS / FF (ps)
     - asynchronous (ps)
     - cells
     - router DRC
   * - commit 6c68ae1
     - -1.7
     - 11
     - +47.5 / +13.2
     - +60.7
     - 190,554
     - 0
   * - commit 9974491
     - +5.3
     - 0
     - +47.4 / +13.2
     - +60.7
     - 190,145
     - 0

Both are the flow's routed reports, one session a mode and corner
(``build/scp_top/reports/routed_*.txt``). The worst setup paths are now
the status copies between planes and the plane 0 fabric inputs, at +5.3
to +7.6 ps. Utilization is 62.4% and SLVT 19.4% of cells. The whole
sign-off run of this layout is recorded in
`Top sign-off, second whole run <top-signoff-2.rst>`_.
