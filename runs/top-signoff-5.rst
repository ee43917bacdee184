Top sign-off, fifth whole run
=============================

The fifth whole sign-off run of the top, on the layout of commit bed73ab
as rebuilt from commit 0c028e0 (the same DEF byte for byte), with the
partition of commit 9974491 and the faster framer exceptions of `Top
timing sessions <top-timing-sessions.rst>`_. It was started at 19:47 with

.. code-block:: text

   signoff run signoff/scp_top.toml --out build/signoff/scp_top -j 10 --record

and is the first whole run whose timing sessions all ended. It was
stopped by hand at 22:50 (3 h 03 min), with no verdict, when its audit
sessions were seen to need more time than the machine had left.

Checks that ended
-----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    6 of 6 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  rtl          6 of 6 items passed, 2071 s
   PASS  placement    4 of 4 items passed, 2152 s
   PASS  bench        32 of 32 items passed, 2258 s
   PASS  coverage     3 of 3 items passed, 4098 s
   PASS  grid         7 of 7 items passed, 4692 s
   OPEN  gatesim      0 of 24 items passed, 5387 s
   PASS  crossings    8 of 8 items passed, 5756 s
   PASS  mutants      3 of 3 items passed, 6036 s
   PASS  power        20 of 20 items passed, 6058 s
   PASS  macros       11 of 11 items passed, 6092 s
   PASS  parasitics   3 of 3 items passed, 6123 s
   PASS  electrical   19 of 19 items passed, 6136 s
   PASS  slack        60 of 60 items passed, 6147 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing
           views are typical only
   PASS  corners      14 of 14 items passed, 6147 s
   PASS  drc          3 of 3 items passed, 9137 s
           note: the deck ran on 820 of the die's 4096 windows; --seed draws
           others
           note: 690185 markers lie in 16 rules that stock blocks break too,
           and are not judged

The gate-level runs fail as listed under ``scp_top:gatesim``, with the
same 24 failures as the run of ``--only gatesim`` before it.

Timing sessions
---------------

Each session of a mode and corner took 6 to 33 minutes on one thread,
waits for a free core included, against about 2 h 30 min in the fourth
run. The command's memory estimate for this layout (8.4 GB a session
beside 23 GB of its own) let them run mostly one at a time, from 20:22 to
21:32.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup (ps)
     - worst hold (ps)
   * - 200g, 100g
     - SS
     - +2.9 (``fab2_in_data[290]`` to ``u_plane2.u_input.entry[0][290]``)
     - +32.1
   * - 200g, 100g
     - TT
     - +105.3
     - +16.7
   * - 200g, 100g
     - FF
     - +151.3
     - +3.9 (``fab2_in_data[44]`` to ``u_plane2.u_input.entry[1][44]``)
   * - shift
     - SS, TT, FF
     - +123.3, +335.8, +440.4
     - +32.1, +16.7, +4.0

The fabric inputs that the third and fourth runs read at -12.0 ps of
setup and -11.0 ps of hold now meet, as the port balance stage had
predicted from the kit's rules (+4.1 and +3.6 ps).

Audit sessions
--------------

The checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` read
one audit session a mode, which traces each of the top's 9,028 ports by a
path search of its own, before and after the exceptions. The 200g and
shift audits traced about 110 ports a minute: when the run was stopped
they had passed 8,074 and 7,840 ports of their first pass, after 78 and
70 minutes, so each needs about three hours. The 100g audit had not
started, and neither had LVS, the second rail's IR drop or the routing
check, which waited for memory behind the audits. These four checks
stand in ``signoff/pending`` as a limit of the command.

What followed
-------------

LVS, IR drop and routing were then run on the same layout by
``signoff run signoff/scp_top.toml --only lvs,ir,routing --out
build/signoff/top-layout -j 12``, from 22:51:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1534 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced
           to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed, 5684 s
           note: static, with ideal supplies: VDD at the 3525 points of
           power.sources; VSS at the 3290 points of power.sources

The worst static drop is 0.88% on VDD and 0.92% on VSS, against 2.0%
(an estimate, since the macros' power is the 1.5 mW a macro that the
specification gives). The routing check had not ended at 00:38, when the
run was left to the end of the working session. Not run on this layout:
the four checks above, the routing check to its end, ``levels`` (the
partition's whole run lies in an earlier build folder), and a whole run
with a verdict.
