Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties; hold
is at the same corner unless a record says otherwise. Each record gives the
commit of its inputs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - `First synthesis <synthesis-size.rst>`_
     - partition
     - synthesis
     - -119 (estimate)
     -
     -
     -
     -
     - 13,214
     - 87,554
   * - `Partition placement <port-place.rst>`_
     - partition
     - placement
     - +10.9
     - 0
     - +18.3
     -
     -
     - 15,450
     - 94,955
   * - `Partition route <port-route.rst>`_
     - partition
     - detailed route
     - +16.9
     - 0
     - +20.6
     - 0
     - 0
     -
     -
   * - `Partition sign-off <port-signoff.rst>`_
     - partition
     - whole sign-off run: FAIL (crossings; mutants, rtl, record not run through)
     - slack check passes
     -
     - slack check passes
     - 0
     - 0
     -
     -
   * - `Top placement, first <top-place.rst>`_
     - top
     - placement
     - -2,596.9
     - -13,095,188
     - +59.4
     -
     -
     - 244,161
     - 212,883
   * - `Top placement, regional resets <top-place.rst>`_
     - top
     - placement
     - +28.4 (-118.7 in the clean build of fafead0)
     - 0
     - +6.6
     -
     -
     - 238,560
     - 128,016
   * - `Partition sign-off, second run <port-signoff-2.rst>`_
     - partition
     - whole sign-off run: FAIL (two stale pending rows; mutants open as a tool fault; crossings passed once its stale entry went)
     - +18.2
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 16,163
     - 102,554
   * - `Top placement with scan <top-place-scan.rst>`_
     - top
     - placement, scan stitched
     - -413.0
     - -31,553.7
     - +19.8
     -
     -
     - 241,207
     - 126,811
   * - `Top route <top-route.rst>`_
     - top
     - detailed route, routed ECO, GDS
     - -3.9
     - -16.5
     - +6.5 (FF)
     - 0
     - 0
     - 248,154
     - 185,685
   * - `Top power grid <top-grid.rst>`_
     - top
     - detailed route, routed ECO, GDS; sign-off power and IR alone: IR 2.25% (VDD), 2.27% (VSS)
     - -1.0
     - -1.8
     - +30.6 (SS)
     - 0
     - 0
     - 248,296
     - 185,098
   * - `Top clock trunk <top-clock.rst>`_
     - top
     - detailed route, routed ECO, GDS, flat checks
     - +20.7
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 249,677
     - 188,268
   * - `Partition full scan <port-full-scan.rst>`_
     - partition
     - detailed route, views; every flip-flop on a chain, scan shift of both levels
     - +16.9
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 16,098
     - 102,379
   * - `First make signoff <make-signoff-1.rst>`_
     - both
     - make signoff of 590cfc8: partition SIGNOFF OPEN (26 passed, mutants open); top run killed by the memory limit in the mutant check, structure FAIL before that
     - +18.2 (partition)
     - 0
     - +6.4 (FF, partition)
     - 0
     - not reached at the top
     - 16,163 (partition)
     - 102,554 (partition)
   * - `Partition sign-off, third whole run <port-signoff-3.rst>`_
     - partition
     - make signoff from an empty build folder (82536a2): SIGNOFF OPEN, 25 checks passed, mutants open (the listed fault of the command)
     - +16.9
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 16,000
     - 101,118
   * - `Top M7 straps and reset pin <top-grid-reset.rst>`_
     - top
     - detailed route, routed ECO, GDS (6c68ae1)
     - -1.7
     - -10.7
     - +13.2 (FF)
     - 0
     - 0
     - 248,578
     - 190,554
   * - `Top sign-off, first whole run <top-signoff-1.rst>`_
     - top
     - whole sign-off run on the layout of 6c68ae1; stopped with the machine before its verdict
     - not reached
     -
     - not reached
     - 0
     - not reached
     -
     -
   * - `Top hold buffers on setup-critical inputs <top-hold-trim.rst>`_
     - top
     - detailed route, routed ECO, GDS (9974491)
     - +5.3
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 248,543
     - 190,145
   * - `Partition clock insertion and core reset share <port-clock-reset.rst>`_
     - partition
     - detailed route (48332e8); core_clk insertion 236.2 ps against 230, core_rst_n 102.0 ps inside against 150; the top built on it failed detailed routing, so the changes were taken back
     - +6.8
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 16,167
     - 102,930
   * - `SLVT flip-flops <slvt-flops.rst>`_
     - both
     - detailed route, trial build; 129 SLVT flip-flops in the partition of 9974491, trial 0 and 55 at the top
     - -32.0 (trial top)
     - -1,378.8
     - +8.9 (FF)
     - 0
     - 0
     -
     - 190,566
   * - `Partition sign-off, fourth whole run <port-signoff-4.rst>`_
     - partition
     - whole sign-off run on the layout of 9974491: SIGNOFF OPEN (mutants, a listed tool fault)
     - +16.9
     - 0
     - +7.4 (FF)
     - 0
     - 0
     -
     -
   * - `Top sign-off, second whole run <top-signoff-2.rst>`_
     - top
     - whole sign-off run on the layout of 9974491; ended by the out-of-memory killer after its placement check, before its verdict
     - -12.0 (its 200g SS session)
     -
     - +38.8 (its 200g SS session)
     - 0
     - not reached
     -
     -
   * - `Top port timing under the sign-off extraction <top-extraction.rst>`_
     - top
     - routed ECO, two trial builds on the layout of 9974491, timed on OpenROAD's extraction; neither kept
     - -13.1 and -25.9 (trials, that extraction)
     -
     - -13.9 and -2.8 (FF, trials, that extraction)
     - 0
     -
     -
     -
   * - `Top sign-off, third whole run <top-signoff-3.rst>`_
     - top
     - whole sign-off run on the layout of 9974491: SIGNOFF FAIL (timing sessions cut off at 60 minutes; gate-level runs, slack and levels open); DRC, LVS, IR (1.39%) and routing pass
     - -12.0
     -
     - -11.0 (FF)
     - 0
     - 0
     -
     - 190,073
   * - `Top sign-off, fourth whole run <top-signoff-4.rst>`_
     - top
     - whole sign-off run on the layout of 9974491, stopped at 3 h 10 min with no verdict: DRC and all checks before it pass; timing sessions need about 2 h 30 min each
     -
     -
     - -11.0 (FF, two sessions)
     - 0
     - 0
     -
     -
   * - `Top fabric port balance <top-port-balance.rst>`_
     - top
     - detailed route with the port balance stage and the skid buffer change; timed on the flow's extraction and on the kit's rules alone
     - +20.1 (flow); +4.1 (kit's rules)
     - 0
     - +7.4 (FF, flow); +3.6 (FF, kit's rules)
     - 0
     - 0
     - 248,983
     - 193,676
   * - `Top timing sessions <top-timing-sessions.rst>`_
     - top
     - the framer output exceptions start at the partitions' clock pins in the sign-off modes; sessions of the timer on the layout of bed73ab, and a rebuild from commit 0c028e0 that gave the same DEF byte for byte
     - +171.76 (FF, 200g, both forms)
     -
     - +7.39 (FF, 200g, both forms)
     - 0
     - 0
     - 248,983
     - 193,676
   * - `Top sign-off, fifth whole run <top-signoff-5.rst>`_
     - top
     - whole sign-off run on the layout of bed73ab rebuilt at 0c028e0, stopped at 3 h 03 min with no verdict: slack, corners, parasitics, electrical, DRC, bench, mutants, crossings, power, grid, placement and macros pass; gate-level runs open (listed); clock, constraint and exception checks wait on three-hour audit sessions
     - +2.9
     - 0
     - +3.9 (FF)
     - 0
     -
     - 248,983
     - 193,676
   * - `Reset and rate defects <reset-defects.rst>`_
     - partition
     - RTL of bd3c237, constraints of 0d5e4a2; whole sign-off run: FAIL, 21 checks pass, mutants open (listed), clock, constraint and exception checks stopped at their audit time-out; those four pass alone with six times the time-out
     - +26.6
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 16,034.5
     - 100,683
   * - `Reset and rate defects <reset-defects.rst>`_
     - top
     - layout of 0d5e4a2, three balance rounds; sign-off slack, parasitics, corners, electrical alone: slack fails on the fabric inputs
     - -2.4
     - -11.1
     - -6.2 (FF)
     - 0
     - 0
     -
     -
   * - `Reset and rate defects <reset-defects.rst>`_
     - top
     - layout of 304aee2, five balance rounds; the same checks: slack fails on the fabric inputs (listed)
     - -2.6
     - -3.5
     - -4.8 (FF)
     - 0
     - 0
     - 248,903.0
     - 198,472
   * - `Partition sign-off, fifth whole run <port-signoff-5.rst>`_
     - partition
     - layout of 0d5e4a2; whole sign-off run: OPEN, 25 checks pass, mutants open (listed)
     - +26.6
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 16,035
     - 100,683
   * - `Top: repeatable build <top-trunk.rst>`_
     - top
     - clean checkout of a274f3f, routed (flow's report; the same figures rebuilt at 627bf81)
     - +3.5
     - 0
     - -2.9 (FF)
     - 0
     - 0
     - 248,943.2
     - 199,308
   * - `Top: wider trunk <top-trunk.rst>`_
     - top
     - 0.288 um trunk, routed (flow's report); not kept
     - -12.5
     - -64.8
     - +5.5 (FF)
     - 0
     - 0
     - 250,175.4
     - 214,580
   * - `Top: trunk rows, best balance round <top-trunk.rst>`_
     - top
     - layout of 0bc9670; sign-off slack, parasitics, corners, electrical alone: slack fails (listed)
     - -2.0
     - -27.4
     - -3.2 (FF)
     - 0
     - 0
     - 248,794.6
     - 197,666
   * - `Top: core reset bound, balance build F <top-balance.rst>`_
     - top
     - routed; sign-off slack, parasitics, corners, electrical alone: hold misses on 7 plane 0 inputs; not kept
     - +2.7
     - 0
     - -0.5 (FF)
     - 0
     - 0
     - 248,589.9
     - 195,306
   * - `Top: core reset bound, balance build H <top-balance.rst>`_
     - top
     - layout of 47bebff; sign-off slack, parasitics, corners, electrical alone: all pass
     - +0.6
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 248,589.9
     - 195,306
   * - `Top sign-off in groups <top-signoff-6.rst>`_
     - top
     - layout of 47bebff; timing, design, bench, RTL, coverage, mutant, equivalence, placement, crossing, grid, LVS, macro, routing, power, IR drop (1.40%), DRC and record checks pass; gate-level runs fail (listed); levels open; audits not run
     - +0.6
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 248,589.9
     - 195,306
   * - `SLVT flip-flops, second trial <slvt-flops.rst>`_
     - top
     - detailed route, trial build; 0 SLVT flip-flops against 15 on 47bebff, balance hold about 1 ps short at FF as sign-off would read it
     - +18.4
     - 0
     - +12.9 (FF, flow extraction); +0.36 (FF, rules extraction)
     - 0
     - 0
     - 248,602
     - 195,512
   * - `Fabric port balance against the sign-off timer <top-balance-timer.rst>`_
     - top
     - timing sessions on the layout of 47bebff, and a trial stopped in its first balance round; the 1.4 ps hold difference is the port budget's reference register, not the extraction
     -
     -
     - +1.58 (FF, OpenROAD) against +3.02 (FF, the flow's timer)
     -
     -
     -
     -
   * - `Fabric port order <fabric-order.rst>`_
     - top
     - simulation of a trial copy of the top bench, 15 us windows; runs of one to three cells to one port keep every port at 216.44 Gb/s or more in 120 seeds, runs of one to eight fall to 187.4 Gb/s in 32 of 40
     -
     -
     -
     -
     -
     -
     -
