Top sign-off, fourth whole run
==============================

The fourth whole sign-off run of the top, on the layouts of commit
9974491 rebuilt from an empty build folder (the routed report gave the
same figures: +5.3 ps setup at SS, 190,145 cells), with the configuration
of commit 32704f1, which allows a timing session six times the command's
base time-out (120 minutes). It was started at 04:43 with

.. code-block:: text

   signoff run signoff/scp_top.toml --out build/signoff/scp_top -j 8 --record

and stopped by hand at 07:54 (11,400 s), with no verdict, when its timing
sessions were seen to need more time than the machine had left.

Checks that ended
-----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  structure    6 of 6 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 2072 s
   PASS  rtl          6 of 6 items passed, 3632 s
   PASS  coverage     3 of 3 items passed, 3830 s
   PASS  bench        32 of 32 items passed, 3894 s
   PASS  crossings    8 of 8 items passed, 5261 s
   OPEN  gatesim      0 of 24 items passed, 6140 s
   PASS  grid         7 of 7 items passed, 6483 s
   PASS  mutants      3 of 3 items passed, 6720 s
   PASS  drc          3 of 3 items passed, 11361 s

The gate-level runs fail as listed under ``scp_top:gatesim``. On 8 cores
the run reached the end of its DRC in 3 h 10 min, against 4 h 24 min on
6 cores in the third run.

Timing sessions
---------------

Three of the nine sessions (one for each mode and corner) had started,
one thread and 4.9 GB each:

.. list-table::
   :header-rows: 1

   * - session
     - started
     - reports written
     - listing for the checks
     - worst setup, hold (ps)
   * - shift TT
     - 06:19:50
     - 06:26:21
     - ended 06:27:27 (59 MB)
     - +331.8, +8.1
   * - 100g FF
     - 06:10:51
     - 06:47:27
     - 47 MB at 07:54, still being written
     - +142.3, -11.0 (5 paths)
   * - 200g FF
     - 06:31:40
     - 06:59:49
     - 44 MB at 07:54, still being written
     - +142.3, -11.0 (5 paths)

After its reports, each session writes a listing of every pin that the
clock and pulse-width checks judge (309,624 pulse-width lines in shift
TT). The shift session wrote its listing in about a minute, and the two
functional-mode sessions at FF wrote theirs at about 250 KB a minute, so
each would have needed about 2 h 30 min, past the 120 minutes allowed.
Six sessions had not started, and nine sessions of 4.9 GB cannot run side
by side beside the run's own 16 GB in the machine's 48 GB. A whole run
of the top therefore needs about nine hours on this machine.

The FF hold misses are the five fabric-input paths of the third run
(``fab1_in_data[132]`` to ``u_plane1.u_input.entry[1][132]``), and
``max_slew``, ``max_capacitance`` and ``max_fanout`` list no violation in
any of the three sessions.

What followed
-------------

The top's configuration now allows a timing session twelve times the base
time-out, and the timing checks stand in ``signoff/pending`` with this
cause. The fabric-input misses are mended on a new layout in
`Top fabric port balance <top-port-balance.rst>`_. Not run: the timing,
power, placement, macro, LVS, IR drop and routing checks of this run, and
the command on any later layout.
