Top port timing under the sign-off extraction
=============================================

The sign-off command's 200g SS session of the top's second whole run read
-12.0 ps of setup on fabric inputs of plane 1, where the flow's routed
report of the same layout (commit 9974491) reads +5.3 ps. This record
finds the cause in the extraction of the wide clock trunk and gives two
ECO trials that were not kept.

Cause
-----

The two timing sessions load the same layout, libraries and SDC, and
differ in their parasitics. The flow's extraction and the command's
(OpenROAD's, on the routed DEF) give the clock trunk very different
wires. The trunk is routed on M6 and M7 under the non-default rule
``clock_trunk`` (0.16 um wide, 0.072 um spacing). One segment, the net
``clock_line73428`` between ``clock_line73615`` and ``clock_line73614``,
is 314 um of 0.16 um M6:

.. list-table::
   :header-rows: 1

   * - extraction of ``clock_line73428``
     - resistance (ohm)
     - capacitance (fF)
     - stage delay at SS (ps)
   * - the flow's, from the database
     - 903
     - 63.8
     - 69.9
   * - the flow's, from the routed DEF with via resistances set
     - 903
     - 63.8
     -
   * - the sign-off command's, from the routed DEF
     - 3,894
     - 34.9
     - 105.0

The kit's extraction rules hold one width for each layer (0.032 um on M6,
11.9 ohm/um). The command's extraction gives the 0.16 um trunk 12.4 ohm/um,
which is that minimum-width figure, where the wire is five times as wide,
and it gives the capacitance of a narrow wire as well. So the command reads
each trunk stage about 35 ps slower at SS, and the mean clock arrival at
the top's registers moves from 566.3 ps to 699.1 ps (the flow's timer on
each SPEF). Port budgets count from a reference register at that mean,
with no common-path credit against the capturing register, so 5% OCV on
the longer tree costs a fabric input about 20 ps of setup at SS, and of
hold at FF. Via resistance is not the cause: the flow's extraction with
the via resistances set gives the same slack (+5.3 ps).

The flow's timer on the command's SPEF reproduces the command's reading:

.. code-block:: text

   SPEF                      SS setup (ps)   FF hold (ps)
   the flow's                   +5.3            +11.3
   the sign-off command's      -11.0            -10.9   (command: -12.0 at SS)

This stands in ``signoff/pending`` under ``scp_top:slack`` as a fault of
the command's extraction, with the flow's routed report (width-aware
extraction, ``make scp_top-routed-report``) as the check that stands in.

Trials
------

Both trials were built in a build folder of their own from the layout of
commit 9974491, with the flow up to the clock tree unchanged, and timed
with the flow's timer on a SPEF that OpenROAD extracted from each routed
DEF, as the command does.

1. Trim hold buffers to 35 ps of setup in the flow's view, in place of 10,
   to cover the 20 ps. The ECO removed 1,607 hold buffers. The flow's
   report stayed at +5.5 ps setup and +13.2 ps FF hold, but under the
   command's extraction setup read -13.1 ps (on ``u_plane2.u_input.valid_q``)
   and FF hold -13.9 ps (on ``u_plane0.u_input.entry[0][425]``): the
   trimmed data inputs lost their hold margin, and the control inputs do
   not gain from trimming.
2. Run the ECO itself on the command's extraction (write the DEF, extract
   it with OpenROAD, read the SPEF before the SDC). It began at -26.5 ps
   setup and -26.2 ps hold, inserted 2,324 hold buffers and removed 431,
   and ended at -25.9 ps setup at SS and -2.8 ps FF hold under that
   extraction, and -9.8 ps setup in the flow's own view.

In both, what remains is on the control inputs of the plane slices
(``fab<k>_in_valid`` and ``fab<k>_out_ready`` through the skid buffer's
count into ``valid_q``, ``ready_q`` and ``count``, eight logic levels),
which carry both a long path and a short one. Under the command's
extraction the same registers miss setup at SS (``u_plane2.u_input.count[1]``
-23.5 ps) and hold at FF (``u_plane1.u_input.count[1]`` -2.7 ps). Neither
trial is in the flow. A fix that would hold under either extraction is a register on
these inputs ahead of the skid buffer's logic, an RTL change that this
record does not make.

Not run: the sign-off command itself on either trial.
