Top sign-off in groups, layout of commit 47bebff
================================================

No whole sign-off run of the top fits a working session. Its clock,
constraint and exception checks read one audit session a mode, each of
which traces the top's 9,028 ports twice at about 110 ports a minute
(record `Top sign-off, fifth whole run <top-signoff-5.rst>`_), and the
command lets its OpenROAD sessions run beside each other only while its
memory estimate fits the machine: 60 bytes of its own and 22 bytes a
session for each byte of the routed database (387 MB), against 80% of the
machine's memory. For this top that is about 23 GB of its own and 8.5 GB
a session, so two sessions run side by side, and the three audits, of
about three hours each, come after the timing sessions: about eight hours
in all. The checks were therefore run in three
groups on the layout of commit 47bebff, each with its own output folder,
and the four audit-bound checks were not run.

Timing
------

``signoff run signoff/scp_top.toml --only parasitics,slack,corners,electrical -j 4``
(see `Top: core reset bound and a converging fabric port balance
<top-balance.rst>`_ for the paths):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1852 s
   PASS  electrical   19 of 19 items passed, 1854 s
   FAIL  slack        66 of 67 items passed, 1861 s
           fail pending/*: nothing fails under the pending row scp_top:slack: remove the row
   PASS  corners      14 of 14 items passed, 1861 s
   figures: period_ns=0.7407 setup_slack_ns=0.000581 hold_slack_ns=0.00158

The one failed item was the pending row of the old slack misses, which
was then removed.

Design, bench and RTL
---------------------

``signoff run signoff/scp_top.toml --only lock,design,bench,coverage,mutants,size,rtl,structure,frozen,rebuilt,goals,faults -j 6``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  rtl          6 of 6 items passed, 3547 s
   PASS  bench        32 of 32 items passed, 3561 s
   PASS  coverage     3 of 3 items passed, 3579 s
   PASS  mutants      3 of 3 items passed, 6413 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   figures: bench_port_gbps=216.49 bench_fanin_gbps=212.82 synth_cells=80436

Layout
------

``signoff run signoff/scp_top.toml --only gatesim,equiv,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,levels,record -j 8``,
started after the timing group. The checks that had reported when this
record was written:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  placement    4 of 4 items passed, 396 s
   PASS  crossings    8 of 8 items passed, 3432 s
   PASS  grid         7 of 7 items passed, 3551 s
   PASS  lvs          7 of 7 items passed, 4101 s
   OPEN  gatesim      0 of 24 items passed, 4450 s
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3: BENCH FAIL 12 errors
           in workload, after: 25.461 ns ERROR port 0: open before its rate was written
           fail synth/test=fanin,seed=1: fails from seed1, seed2, seed3: BENCH FAIL 12 errors
           in fanin, after: 29.775 ns ERROR port 0: fr_in_ready 1 fr_out_valid 0 during reset

The gate-level runs fail as the listed fault of the command
(``scp_top:gatesim``) describes, from the three random starts only. The
run was stopped by hand after 77 minutes, to give the machine to a
clean-clone CI run, and the rest of the group was run on the same layout
in a later session
(``--only macros,routing,antenna,power,ir,drc,levels,record,rebuilt,frozen,faults -j 10``):

.. code-block:: text

   PASS  macros       11 of 11 items passed, 1025 s
   PASS  routing      5 of 5 items passed, 3942 s
   PASS  power        20 of 20 items passed, 4250 s
   PASS  ir           2 of 2 items passed, 6181 s
   PASS  drc          3 of 3 items passed, 6548 s
           note: the deck ran on 820 of the die's 4096 windows; --seed draws others
           note: 686041 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
   FAIL  record       2 of 3 items passed, 0 s
           fail power_mw: 748.2, recorded as 1244.1 (within 24.9)

The routing check found 0 opens, 0 shorts and 0 rule violations on
213,132 signal nets (2,309,678 um of wire), and DRC 0 violations beyond
the stock blocks' rules. The power of 748.2 mW, and the IR drop of 1.02%
(VDD) and 0.94% (VSS) computed from it, left the partitions out: the
command takes a hardened block's power from an earlier run of its own
whose inputs hold the block's GDS, and this build folder held none, so
each partition counted as 0 mW with only a note. The recorded 1,244 mW
holds them at their own run's power. The partition's power and LVS
checks were therefore run into the build folder
(``signoff run signoff/scp_port.toml --only power,lvs``: both pass,
62.489 mW), and the top's power, IR drop and record checks again:

.. code-block:: text

   PASS  power        20 of 20 items passed, 4304 s
           note: each scp_port counts with the 62.49 mW of its own run
           note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 6595 s
   PASS  record       2 of 2 items passed, 0 s
   figures: power_mw=1248.1

The worst static drop is 1.37% on VDD (9.62 mV, inside ``u_port4``'s
outline) and 1.40% on VSS (9.8 mV, inside ``u_port1``'s), against the
top's 2.0% share of the limit; these are estimates, since the macros'
power rests on their typical-only view and the 1.5 mW a macro that the
specification gives. The record check now passes (1,248.1 mW against the
recorded 1,244.1 mW), and ``levels`` stays open as ``scp_top:levels``
says.

Not run on this layout: ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` (the audit sessions), which stand in the pending list as a
limit of the command, with the project's own clock check and the early
sign-off run in CI standing in.
