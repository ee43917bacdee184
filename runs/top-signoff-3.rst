Top sign-off, third whole run
=============================

The third whole sign-off run of the top, on the same layouts as the
second (commit 9974491 for the top, with the partition of that build),
and the first to reach a verdict. It ran alone on the machine, from 20:09
to 01:51 (20,493 s), with

.. code-block:: text

   signoff run signoff/scp_top.toml --out build/signoff/scp_top -j 6 --record

Verdict
-------

.. code-block:: text

   PASS  bench        32 of 32 items passed, 7595 s
   OPEN  gatesim      0 of 24 items passed, 8179 s
   PASS  mutants      3 of 3 items passed, 10118 s
   PASS  crossings    8 of 8 items passed, 11547 s
   PASS  power        20 of 20 items passed, 11797 s
   PASS  grid         7 of 7 items passed, 12903 s
   PASS  placement    4 of 4 items passed, 13233 s
   PASS  drc          3 of 3 items passed, 15834 s
   PASS  macros       11 of 11 items passed, 16012 s
   ERROR parasitics   0 of 1 items passed, 16845 s
           error run: openroad had not finished after 60 minutes (patience = 3
           triples every time-out); see .../timing/200g/SS/sta.log
   OPEN  slack        0 of 1 items passed, 16845 s
   ERROR clocks, electrical, sdc, constrained, exceptions   (the same time-out)
   ERROR corners      5 of 6 items passed, 16846 s
   PASS  lvs          7 of 7 items passed, 17792 s
   PASS  ir           2 of 2 items passed, 18458 s
   PASS  routing      5 of 5 items passed, 20493 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL scp_top (not signed off): 19 passed; failed: corners, parasitics,
   clocks, electrical, sdc, constrained, exceptions; open: gatesim, slack, levels

Every check that reads files alone passed: lock, size, structure, design,
equivalence, RTL, coverage, the bench (32 of 32), the top's mutants (3 of
3), crossings, power, the grid, placement, DRC on 820 windows (0
violations beyond the stock blocks' rules), macros, LVS, IR drop and
routing (0 router violations). The gate-level runs fail as listed under
``scp_top:gatesim`` (a fault of the command). ``levels`` is open because
the partition's own last run is SIGNOFF OPEN.

The timing group failed because the 200g SS session did not end within
the command's 60 minutes; beside the DRC windows on six cores it wrote its
reports after about 90 minutes. Its reports and those of the other
sessions that ended show the same misses as the second run, all on the
fabric inputs, which the record `Top port timing under the sign-off
extraction <top-extraction.rst>`_ traces to the command's extraction of
the wide clock trunk:

.. list-table::
   :header-rows: 1

   * - session
     - worst setup (ps)
     - worst hold (ps)
   * - 200g SS
     - -12.0 (5 of 50 paths)
     - +38.8
   * - 100g SS
     - -12.0 (5 of 50 paths)
     - +38.8
   * - 100g TT
     - +89.3
     - +8.0
   * - 100g FF
     - +142.3
     - -11.0 (5 paths, ``fab1_in_data[132]`` to ``u_plane1.u_input.entry[1][132]``)
   * - shift FF
     - +434.8
     - -10.9 (the same inputs, against ``scan_clk``)
   * - shift TT
     - +331.8
     - +8.1

The FF hold misses are the ones that the flow's timer predicted on the
command's SPEF (-10.9 ps on the same endpoint).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static IR drop, worst rail
     - 1.39% (9.7 mV), limit 2.0%; an estimate, since the macros' power is
       the 1.5 mW a macro that the specification gives
   * - power
     - 1,244 mW, of which 1,068 mW in macros (the partitions at their own
       run's 61.9 mW each and the SRAMs at 1.5 mW)
   * - placed cells, utilization
     - 190,073, 62.4%
   * - signal wire length
     - 2,296,641 um

Fix that followed
-----------------

``signoff/scp_top.toml`` now sets ``patience = 6``, so that a timing
session of the top, at 50 to 90 minutes on a shared machine, is not cut
off. Not run: a whole run with that setting, and the sign-off command on
any layout after commit 9974491.
