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
router violations and no overflow, from the RTL frozen at commit d281a89
with one later change to the plane slices' input buffer (see
[RTL freeze](runs/rtl-freeze.rst)), and both are full scan. The
partition's last whole sign-off run gave SIGNOFF OPEN, with only the
mutant check open (a listed fault of the sign-off command; see
[partition sign-off, fourth run](runs/port-signoff-4.rst)). The top's
fifth whole sign-off run, on the layout of commit bed73ab (rebuilt byte
for byte from commit 0c028e0), is the first whose timing sessions all
ended: the slack check passes in every mode at every corner, with +2.9 ps
of setup at SS and +3.9 ps of hold at FF on the fabric inputs, and every
other check that ended passed except the gate-level runs, a listed fault
of the command, and LVS and IR drop pass in a run of those checks alone
(see [top sign-off, fifth run](runs/top-signoff-5.rst)).
Its clock, constraint and exception checks wait on audit sessions of
about three hours each, so the run was stopped at 3 h 03 min without a
verdict. The table gives
each target against its measured figure and the run that made it. Unless
a row says otherwise, the top's figures and the picture come from the
layout built from commit bed73ab, which added the port balance, and the
partition's from the layouts of commit 9974491 (the same partition layout
as at commit 56b4121).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, partition | 740.7 ps at SS, 0.63 V, 100 C, 5% OCV | +16.9 ps in every mode (sign-off slack check) | [partition sign-off, fourth run](runs/port-signoff-4.rst) |
| core clock setup, top | as above | +2.9 ps in every mode (sign-off slack check; the flow's own report reads +20.1 ps); on the layout of 9974491 the command read -12.0 ps | [top sign-off, fifth run](runs/top-signoff-5.rst), [top sign-off, third run](runs/top-signoff-3.rst) |
| hold | 10 ps uncertainty, SS and FF | partition: +7.4 ps at FF, +26.1 ps at SS (sign-off); top: +3.9 ps at FF, +32.1 ps at SS (sign-off) | [partition sign-off, fourth run](runs/port-signoff-4.rst), [top sign-off, fifth run](runs/top-signoff-5.rst) |
| flat timing across the hierarchy | setup and hold met in every mode at SS and FF | missed (listed): at SS line_a_clk -30.0 to -52.7 ps, asynchronous -79.9 ps (partition 7's reset synchronizer), the same reset bound in shift -22.0 ps; core_clk setup met (+17.1 ps); hold met at FF (+7.4 ps, shift +5.4 ps) | `make check-flat-timing` |
| throughput per port | 211 Gb/s each way | 217.7 Gb/s (partition bench), 216.5 Gb/s lowest port (top bench) | bench check, `test=workload`, of [partition sign-off, fourth run](runs/port-signoff-4.rst) and [top sign-off, third run](runs/top-signoff-3.rst) |
| line_clk phase at a mux switch | 588 ps or more | 588 ps shortest | top bench `test=mux`, `tests/mux` |
| partition cells | about 32,000 | 87,779 synthesized, 101,118 routed (build of 9974491) | [partition full scan](runs/port-full-scan.rst) |
| top cells | about 35,000 | 193,676 routed (73,669 without buffers and ties) | `make scp_top-routed-report` |
| die | about 4:1 | 1,270.08 x 317.52 um (4.0:1), fixed at RTL freeze | [RTL freeze](runs/rtl-freeze.rst) |
| partition starting utilization | 60% | 60.0% (147.096 x 170.1 um, fixed at RTL freeze) | [RTL freeze](runs/rtl-freeze.rst) |
| channels between partitions | 12 um or less | 11.88 um | [top route](runs/top-route.rst) |
| core clock insertion, skew, flat | 650 ps, 120 ps | 626.1 ps, skew 42.7 ps, flat at SS | `make check-clocks` |
| core clock insertion in a partition | 230 ps at SS (the partition's share) | 253.9 ps, spread 59.1 ps (missed, listed) | `make scp_port-routed-report` |
| line clock insertion, skew | 400 ps, 60 ps | 225.2 ps, skew 14.1 ps, flat at SS in both mux positions | `make check-clocks` |
| SLVT share | 25% of cells a level | 13.8% partition, 21.0% top (routed, clock network included); 129 SLVT flip-flops in the partition and 9 at the top (missed, listed) | `make check-slvt` |
| scan chains | full scan, every chain shifts | every flip-flop on a chain; 4 partition chains, 16 top chains: all shift a pattern through | `make check-scan-port check-scan-top` |
| static IR drop | 1.0% partition, 2.0% top | partition: 0.70% on the worst rail, sign-off; top: 0.92% on the worst rail (VSS; VDD 0.88%), sign-off IR check (an estimate, at 1.5 mW a macro) | [partition sign-off, fourth run](runs/port-signoff-4.rst), [top sign-off, fifth run](runs/top-signoff-5.rst) |
| equivalence of the routed netlists | proved | both levels proved equal to their RTL | `make scp_port-equivalence-routed scp_top-equivalence-routed` |

Figures that rest on the SRAM macros' typical-only timing view are
estimates. Rows that name a make target give figures from that target's
run on the top layout of commit bed73ab and on the partition layout of
commit 9974491.

## Status

Closed:

- The specification, the interface, the integration notes and the design
  review table, in `doc/`.
- The RTL of both levels at full size, frozen, with one change after the
  freeze to the plane slices' input buffer, and with the reference model
  and the self-checking benches of both levels, which pass the sign-off
  command's design, bench and coverage checks (90% of lines and branches,
  in CI).
- The constraints of both levels by mode; synthesis, floorplan, scan
  (full scan at both levels), power grid, placement, clock tree with its
  wide trunk and matched H-tree, routing, the routed ECO and GDS of both
  levels; the partition's abstract and timing views.
- The project's own checks, each seen to fail on a bad input: equivalence
  of each synthesized and routed netlist to its RTL, a four-state reset
  simulation, scan shift through every chain of both levels, flat timing
  across the hierarchy with clock insertion and skew, the SLVT share, the
  floorplan and scan target check, and the placed and routed slack checks.
  Flat clock insertion and skew now meet their limits.
- `make signoff` builds both levels from an empty build folder and runs
  the sign-off command and these checks. Its second run built both levels
  in 14 minutes and gave the partition SIGNOFF OPEN; the top's run was
  then made by hand on the changed top (see the top's record).
- The top's mutant check passes (27 of 30 and 20 of 20 caught), with the
  partition kept as written, since the partition's own run draws its
  mutants.
- The routed ECO takes hold buffers off paths that miss setup where FF
  hold keeps its margin without them (see
  [top hold trim](runs/top-hold-trim.rst)), and then balances the fabric
  ports in two extractions, the flow's and one with the kit's rules alone
  as sign-off reads the layout, by threshold swaps and delay cells. The
  sign-off command's slack check then passes in every mode and corner
  (+2.9 ps setup, +3.9 ps hold; see
  [top fabric port balance](runs/top-port-balance.rst) and
  [top sign-off, fifth run](runs/top-signoff-5.rst)).
- The top's constraints read in under three minutes a session in the
  sign-off modes, in place of 27, with every endpoint's slack unchanged
  (see [top timing sessions](runs/top-timing-sessions.rst)).

Open (the items the sign-off command or the project's scripts judge stand
in `signoff/pending` with their figures):

- No whole sign-off run has judged the top's clock, constraint and
  exception checks. They read one audit session a mode, which traces each
  of the top's 9,028 ports by its own path search at about 110 ports a
  minute, about three hours a session (a `tool:` row for each; see
  [top sign-off, fifth run](runs/top-signoff-5.rst)). The slack,
  corner, parasitic and electrical checks pass in that run.
- The top's `levels` check: the partition's whole run was made in an
  earlier build folder and has not been repeated beside the top's.
- The top's gate-level runs fail from random starts: at the top the
  sign-off command simulates each partition as its RTL, and a flip-flop
  whose asynchronous clear starts asserted never sees an edge in that
  simulation (a `tool:` row, seen again with the command's version 1.6d).
  From all ones the runs pass.
- The flat timing misses (see the table).
- The partition's core_clk insertion (253.9 ps against its 230 ps share;
  the flat insertion meets 650 ps with it). A trial reached 236.2 ps, but
  the top built on it failed detailed routing, so it was taken back (see
  [partition clock insertion](runs/port-clock-reset.rst)).
- The routed partition holds 129 SLVT flip-flops and the top 9, which
  the plan does not allow; the flow's setup repairs put them in (see
  [SLVT flip-flops](runs/slvt-flops.rst)).
- The partition's mutant check cannot run: the sign-off command's mutant
  flow simulates a netlist that it misreads (a `tool:` row, seen again
  with version 1.6d).
- One survivor of the top's mutant draw, a macro's write clock inverted,
  cannot show at any port in a zero-delay simulation (see the
  verification document). The two others are now caught by the top
  bench's `status` and `test_clock` runs.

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
step at a time. The last CI run took 4,607 s against the 30 minutes aimed
at. `.ci/run` installs what these use and runs it. A stage reruns when the content of its inputs
changes, not their dates.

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
