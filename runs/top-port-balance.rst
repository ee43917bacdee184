Top fabric port balance
=======================

The sign-off command extracts the top with the kit's rules alone, which
hold one width a layer, so it reads the 0.16 um clock trunk at minimum
width (see `Top port timing under the sign-off extraction
<top-extraction.rst>`_). The fabric registers then see their clock about
130 ps later at SS than in the flow's own extraction, and 5% OCV on that
longer tree narrows their window: on the layout of commit 9974491 the
command read -12.0 ps of setup at SS and -11.0 ps of hold at FF on the
fabric inputs. This record mends both in the layout, so that the fabric
ports meet in either extraction, with a scripted ECO stage and one RTL
change.

Method
------

Every figure below comes from timing sessions of the flow's timer with
the wires read before the SDC, as sign-off reads them, in two
extractions: "rules" is OpenROAD's extraction of the routed DEF with the
kit's rules and the platform's cut resistances, and "flow" is the flow's
own extraction, which reads each wire at its drawn width. On the layout
of 9974491 the rules view gives -11.0 ps at SS and -10.9 ps at FF, where
the command gave -12.0 and -11.0.

``flow/scripts/port_balance.tcl`` runs at the end of the routed ECO. Each
round writes the layout, extracts it both ways, lists every fabric port
path within 150 ps of failing in five sessions (rules at SS in 200g and
at FF in 100g and in shift, flow at SS in 200g and at FF in 100g), and
``scripts/port_balance.py`` plans the round:

- faster threshold (RVT to LVT, or to SLVT) on cells of setup-short
  paths, where every hold path through the cell keeps 3 ps;
- a hold buffer taken off a path that swaps cannot mend;
- a delay cell (HB1 to HB4, any threshold) on the input pin of a
  hold-short path, from the endpoint back, where the worst setup path
  through that pin, timed in its own session, keeps 3 ps;
- slower thresholds on hold-short paths where setup allows.

Swaps keep every wire; delay cells are placed at their loads and routed
with the changed nets. Three rounds run, and a fourth timing closes the
stage.

Trials on the frozen RTL
------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - rules SS setup (ps)
     - rules FF hold (ps)
     - flow SS, FF (ps)
   * - 9974491, before
     - -11.0 (885 endpoints)
     - -10.9 (68)
     - +7.3, +11.3
   * - 9974491 with 711 threshold swaps only
     - -8.1 (8)
     - -7.1 (31)
     - +5.4, +12.3
   * - rebuilt with three balance rounds
     - -22.6 (9)
     - -12.9 (8)
     - -3.1, +11.8

Swaps and delay cells mended every data bit. The endpoints left were all
the same control registers of the four plane slices' input skid buffers,
``count[1]``, ``valid_q`` and ``ready_q``: ``fab<k>_in_valid`` reached them
through the transfer gate and then the count logic, which the RTL
arranged so that the internal ``out_pop`` picked last. Their setup and
hold paths ran through the same gates, so any delay that mended hold at
FF broke setup at SS and the rounds did not converge.

RTL change
----------

``rtl/top/skid_buffer.sv`` now prepares the next count, valid and ready
for both cases of a transfer from the flip-flops and ``out_pop``, and the
transfer picks last, one gate from the flip-flops. The old and new
modules were proved equivalent, register for register, with Yosys's
equivalence passes at a 16-bit width (a copy with one comparison changed
failed the same proof). The top's routed netlist is proved equal to the
new RTL (``make scp_top-equivalence-routed``). On the new RTL the
sign-off command's lock, design and bench checks pass (``--only
lock,design,bench``: 32 of 32 bench items, 1,787 s, lowest port
216.49 Gb/s and fan-in 212.82 Gb/s, as before).

Result
------

Built with ``make scp_top-final scp_top-routed-report`` from the
committed files (top only; the partition is unchanged):

.. list-table::
   :header-rows: 1

   * - balance round
     - rules SS setup (ps)
     - rules FF hold, 100g and shift (ps)
     - flow SS, FF (ps)
     - plan
   * - 1
     - -8.6 (16 endpoints)
     - -17.2 (1,379), -17.1
     - +9.7, +5.9
     - 31 swaps, 1,828 delay cells
   * - 2
     - +1.9
     - +0.3, +0.4
     - +6.5, +22.4
     - 61 swaps, 66 delay cells
   * - 3 and the last timing
     - +4.1
     - +3.6, +3.7
     - +15.0, +25.0
     - nothing left

The whole routed layout, in the flow's routed report (now also with the
wires read before the SDC): setup +20.1 ps at SS, hold +33.7 ps at SS and
+7.4 ps at FF, in every mode; 0 router violations; 193,676 cells, 21.0%
SLVT.

The final DEF, extracted again with the kit's rules and timed in every
mode and corner over all paths (sessions as in sign-off, worst slack in
ps):

.. list-table::
   :header-rows: 1

   * - corner
     - 200g setup, hold
     - 100g setup, hold
     - shift setup, hold
   * - SS
     - +4.1, +32.1
     - +4.1, +32.1
     - +123.4, +32.1
   * - TT
     - +105.1, +16.7
     - +105.1, +16.7
     - +335.8, +16.7
   * - FF
     - +150.9, +3.6
     - +150.9, +3.6
     - +440.4, +3.7

Not run on this layout: the sign-off command's layout and timing checks,
and CI.
