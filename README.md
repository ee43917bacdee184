# Asilahi-SCP

Asilahi-SCP is the eight-port shared-cell packer and unpacker of an OTN
switch. Each port takes chunks of ODU0 and ODUflex tributaries from its
framer, packs runs of tributaries that share a destination into 64-byte
cells for four fabric planes, and splits the cells that come back into
chunks for the framer. It is built in ASAP7 with a 1.35 GHz core clock, as
eight copies of one hardened port partition (`scp_port`) under a top level
(`scp_top`) that holds 64 SRAM macros, four plane slices and the clock root.

![Top level routed](runs/scp_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS with 0
router violations and no overflow, and both are full scan. The partition
is built from the RTL of commit bd3c237 with the constraints of commit
0d5e4a2, and its whole sign-off run on that layout gave SIGNOFF OPEN:
every check passed but the mutant check, which a listed fault of the
command stops (see [partition sign-off, fifth run](runs/port-signoff-5.rst)).
The top is built at commit 47bebff, with a bound on the core reset into
the partitions and a fabric port balance that converges on the sign-off
extraction (see [top: core reset bound and port balance](runs/top-balance.rst)).
On it the sign-off command's slack check passes in every mode and corner
(+0.6 ps setup at SS, +1.6 ps hold at FF). No whole sign-off run of the
top has been made: its clock, constraint and exception checks read audit
sessions of about three hours a mode, which no working session can hold
beside the others, so the top's checks were run in groups on this layout
(see the Status below). The table gives each target against its measured
figure and the run that made it. Unless a row says otherwise, the figures
and the pictures come from these two layouts.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, partition | 740.7 ps at SS, 0.63 V, 100 C, 5% OCV | +26.6 ps in every mode (sign-off slack check) | [partition sign-off, fifth run](runs/port-signoff-5.rst) |
| core clock setup, top | as above | +0.6 ps in every mode (sign-off slack check; the flow's own report reads +18.5 ps) | [top: core reset bound and port balance](runs/top-balance.rst) |
| hold | 10 ps uncertainty, SS and FF | partition: +5.0 ps at FF (sign-off); top: +1.6 ps at FF (sign-off) | [partition sign-off, fifth run](runs/port-signoff-5.rst), [top: core reset bound and port balance](runs/top-balance.rst) |
| flat timing across the hierarchy | setup and hold met in every mode at SS and FF | missed (listed): at SS line_a_clk -37.5 to -39.2 ps (the framer's fr*_out_ready into the partitions' fr_out registers; -52.7 ps before); asynchronous met (+53.0 ps), shift path delay met (+177.4 ps), core_clk setup met (+13.5 ps); hold met at FF (+6.0 ps, shift +5.9 ps) | `make check-flat-timing` |
| throughput per port | 211 Gb/s each way | 217.7 Gb/s (partition bench), 216.49 Gb/s lowest port (top bench, fabric model in random port order with runs of one to eight cells to one port, 3 us window, seed 1; 32 of 32 runs pass); needs a fabric that sends at most three cells in a row to one port of a plane (216.44 Gb/s or more over 15 us, [fabric port order](runs/fabric-order.rst)) | bench check, `test=workload`; the top's at commit 47bebff |
| line_clk phase at a mux switch | 588 ps or more | 588 ps shortest | top bench `test=mux`, `tests/mux` |
| partition cells | about 32,000 | 87,324 synthesized, 100,683 routed | `make scp_port-routed-report` |
| top cells | about 35,000 | 195,306 routed (80,480 without buffers and ties) | `make scp_top-routed-report` |
| die | about 4:1 | 1,270.08 x 317.52 um (4.0:1), fixed at RTL freeze | [RTL freeze](runs/rtl-freeze.rst) |
| partition starting utilization | 60% | 59.9% (147.096 x 170.1 um, fixed at RTL freeze) | `make scp_port-floorplan` |
| channels between partitions | 12 um or less | 11.88 um | [top route](runs/top-route.rst) |
| core clock insertion, skew, flat | 650 ps, 120 ps | 628.4 ps, skew 63.8 ps, flat at SS | `make check-clocks` |
| core clock insertion in a partition | 230 ps at SS (the partition's share) | missed (listed): 249.1 to 250.1 ps flat from each partition's core_clk pin; 252.7 ps, spread 61.7 ps, in the partition alone | `make check-clocks`; `make scp_port-routed-report` |
| line clock insertion, skew | 400 ps, 60 ps | 231.5 ps, skew 15.2 ps, flat at SS in both mux positions | `make check-clocks` |
| SLVT share | 25% of cells a level | 14.2% partition, 18.2% top (routed, clock network included); 118 SLVT flip-flops in the partition and 15 at the top (missed, listed; the top had 3 on its layout before) | `make check-slvt` |
| scan chains | full scan, every chain shifts | every flip-flop on a chain; 4 partition chains, 16 top chains: all shift a pattern through | `make check-scan-port check-scan-top` |
| clock domain crossings | Gray pointers within the shorter period | every crossing bounded by its capture period, the pointers on core_clk by 740.7 ps, at both levels | `make check-crossing-bounds` |
| static IR drop | 1.0% partition, 2.0% top | partition: 0.75% on the worst rail (VDD); top: 1.40% on the worst rail (VSS), 1.37% on VDD, with the partitions at their own run's 62.5 mW and 1,248 mW in all (sign-off IR check, estimates) | [partition sign-off, fifth run](runs/port-signoff-5.rst), [top sign-off in groups](runs/top-signoff-6.rst) |
| equivalence of the routed netlists | proved | both levels proved equal to their RTL | `make scp_port-equivalence-routed scp_top-equivalence-routed` |

Figures that rest on the SRAM macros' typical-only timing view are
estimates. Rows that name a make target give figures from that target's
run on these layouts.

## Status

Closed:

- The specification, the interface, the integration notes and the design
  review table, in `doc/`.
- The RTL of both levels at full size, frozen, with one change after the
  freeze to the plane slices' input buffer and the mends of five reset
  and rate defects (a rate written soon after a core reset, an idle line
  clock at power-up, the line reset into the core, fabric ready in a core
  reset, a cell opened with nothing staged), each with a bench test that
  fails without its mend. The reference model and the self-checking
  benches of both levels pass the sign-off command's design, bench and
  coverage checks (90% of lines and branches, in CI).
- The constraints of both levels by mode, with each Gray pointer that
  steps on core_clk bounded by the core period; synthesis, floorplan, scan
  (full scan at both levels), power grid, placement, clock tree with its
  wide trunk and matched H-tree (each level on rows of its own), routing,
  the routed ECO and GDS of both levels; the partition's abstract and
  timing views. A stage reruns when its inputs change, and a build from a
  clean checkout repeats the recorded figures.
- `make handoff` writes the hand-off views of both levels (GDS, LEF,
  Liberty at three corners, netlist, SPEF, constraints), and
  `make check-handoff` confirms them.
- The project's own checks, each seen to fail on a bad input: equivalence
  of each synthesized and routed netlist to its RTL, a four-state reset
  simulation (also with one line clock idle from power-up), the core
  side's view of a line reset changing only on core_clk edges, scan shift
  through every chain of both levels, flat timing across the hierarchy
  with clock insertion and skew, the crossing bounds, the SLVT share, the
  floorplan and scan target check, and the placed and routed slack checks.
- `make signoff` builds both levels from an empty build folder and runs
  the sign-off command and these checks.
- The top's mutant check passes at commit 47bebff (28 of 30 and 20 of 20
  caught), with the partition kept as written, since the partition's own
  run draws its mutants.
- The routed ECO takes hold buffers off paths that miss setup where FF
  hold keeps its margin without them (see
  [top hold trim](runs/top-hold-trim.rst)), and then balances the fabric
  ports and the register paths near setup in two extractions, the flow's
  and one with the kit's rules alone as sign-off reads the layout, by
  threshold swaps, delay cells and, in its last round, hold cells of a
  buffer's width, and keeps the round that sign-off is likeliest to pass.
  On the top layout of commit 47bebff the sign-off command's slack,
  parasitics, corners and electrical checks pass in every mode and corner
  (+0.6 ps setup at SS, +1.6 ps hold at FF; see
  [top: core reset bound and port balance](runs/top-balance.rst)).
- The top bounds core_rst_n to each partition pin by the core cycle less
  the partition's 200 ps, and flat timing meets the core reset (+53.0 ps,
  shift path delay +177.4 ps).
- The top's constraints read in under three minutes a session in the
  sign-off modes, in place of 27, with every endpoint's slack unchanged
  (see [top timing sessions](runs/top-timing-sessions.rst)).

Open (the items the sign-off command or the project's scripts judge stand
in `signoff/pending` with their figures):

- No whole sign-off run of the top has been made on this layout. Its
  clock, constraint and exception checks read audit sessions of about
  three hours each, which the command's memory estimate lets run at most
  two at a time after its timing sessions, about eight hours in all, so
  no whole run has judged them (a `tool:` row for each). Every other
  check was run in groups on this layout (see
  [top sign-off in groups](runs/top-signoff-6.rst)): slack, parasitics,
  corners and electrical pass; lock, size, design, structure, RTL, bench
  (32 of 32), coverage, mutants and goals pass; equivalence, placement,
  crossings, grid, LVS, macros, routing, power, IR drop, DRC and record
  pass; the gate-level runs fail as their `tool:` row says, and `levels`
  is open on the partition's run.
- The top's `levels` check, which needs a passing whole run of the
  partition on the same GDS and RTL; the partition's run is OPEN on its
  mutant check.
- The top's gate-level runs fail from random starts: at the top the
  sign-off command simulates each partition as its RTL, and a flip-flop
  whose asynchronous clear starts asserted never sees an edge in that
  simulation (a `tool:` row). From all ones the runs pass.
- The flat timing misses of the framer's fr*_out_ready paths (see the
  table): the top times the framer from the line clock at the die pin and
  needs a chain of hold buffers there for its own hold check, while flat
  timing counts the budget from the partition registers' mean arrival.
- The partition's core_clk insertion (250.1 ps flat against its 230 ps share;
  the flat insertion meets 650 ps with it; see
  [partition clock insertion](runs/port-clock-reset.rst)).
- The routed partition holds 118 SLVT flip-flops and the top 15 (3 on the
  top's layout before), which the plan does not allow; the flow's setup
  repairs put them in, at the top on fabric input registers in the routed
  ECO. Barred from that ECO, they left the top about 1 ps short of hold at
  FF in a trial (see [SLVT flip-flops](runs/slvt-flops.rst)).
- The partition's mutant check cannot run: the sign-off command's mutant
  flow simulates a netlist that it misreads (a `tool:` row).
- Two survivors of the top's mutant draw: a macro's write clock inverted
  cannot show at any port in a zero-delay simulation (see the
  verification document); bit 0 of a plane input buffer's idle count
  stuck at 0 (`rtl/top/skid_buffer.sv`, `count_if_idle != 2'd2`) changes
  the logic only at a count of 3, which a pop at a count of 0 would need
  and the plane slice never does. That is reasoned, not proved, and no
  test covers it.
- Listed misses of the project's own tests: the control unit benches
  `tests/unit/control/rate_change_tb.sv` and `remap_tb.sv` fail on one
  check each ("fr_in_ready low in the first cycle after the line reset",
  "cfg_ready 0 in the first cycle after reset"), where they expect a
  handshake output high in the first cycle after a reset and the
  Interface document has it rise on the edge after the domain leaves
  reset; no make target runs them.
- Weaknesses found and not yet mended: the top workload's fabric model
  sends runs of up to eight cells to one port, beyond the three that the
  Interface document allows, and over 15 us that leaves a port at 187 to
  208 Gb/s of egress in 32 of 40 seeds; its 3 us window passes because the
  shortfall builds up slowly (another draw at seed 1 gave port 1
  191.9 Gb/s); the partition bench's core reset can fall on a core edge,
  which gives a false "cfg_ready is not low during core reset" in the runs
  that do not avoid it; the comment on the control
  unit's map hold settle says that the settle cycle lets a chunk taken
  just before the hold be counted, while the staged flag already shows
  that chunk in the first cycle of the hold (the frozen RTL keeps it);
  the routing stage scores the fabric port balance's rounds with the hold
  views of the kit's rules 1.5 ps short, because the flow's timer counts
  the port budgets from another reference register than sign-off's
  OpenROAD session does (1.51 ps apart at FF on this layout; see
  [balance against the sign-off timer](runs/top-balance-timer.rst)), and
  the balance's framer trim and the routed ECO's setup trim take hold
  buffers off by rules of their own.

## Building

The flow needs the sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts, Verilator, KLayout, Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
which step each one runs. The ASAP7 platform is taken from the installed
flow.

```
ln -s /var/cache/scp-build build   # optional: keep results outside the checkout
make ci                            # the test command
```

`make ci` runs the reference model's tests, the sign-off command's lock,
design, bench and coverage checks at both levels, the flow at full size
through routing at both levels, equivalence of each netlist to its RTL,
the floorplan, scan, reset, slack, flat timing, clock, crossing bound and
SLVT checks, and the early sign-off on each placed layout. It ends with a
line of passed and failed steps. A failed step is a listed miss only when
the check names each of its misses, each stands in `signoff/pending` under
its own key (a `*` may stand for a port), no worse than the row's figure,
and the check reports no fault (`scripts/listed_misses.py`). The bench runs
and the early sign-off runs go beside the layout flow, which runs one make
step at a time. `.ci/run` from a clean clone of commit 4303347, with an
empty HOME and an empty build folder, ended with 28 steps passed, none
failed and three listed misses (flat timing, the partitions' clock
insertion and SLVT) in 3,974 s, against the 30 minutes aimed at; both
routed DEFs equal the recorded layouts' byte for byte. `.ci/run` installs what these use and runs it. A
stage reruns when the content of its inputs changes, not their dates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL of both levels, the library wrappers and the macro model |
| `tb/` | the sign-off benches of both levels |
| `model/` | the reference model |
| `tests/` | unit benches, directed cases and bad inputs, the project's own checks |
| `constraints/` | constraints of each level by mode |
| `flow/` | layout settings and hook scripts of each level |
| `scripts/` | the project's own checkers and the CI sequence |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | run table, run records and pictures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
