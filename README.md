# Asilahi-SCP

Asilahi-SCP is the eight-port shared-cell packer and unpacker of an OTN
switch. Each port takes chunks of ODU0 and ODUflex tributaries from its
framer, packs runs of tributaries that share a destination into 64-byte
cells for four fabric planes, and splits the cells that come back into
chunks for the framer. It is built in ASAP7 with a 1.35 GHz core clock, as
eight copies of one hardened port partition (`scp_port`) under a top level
(`scp_top`) that holds 64 SRAM macros, four plane slices and the clock root.

![Top level routed](runs/scp_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS: the
partition with 0 router violations and a whole sign-off run in which
every check passed but the mutant check (a listed fault of the sign-off
command), once two stale pending rows and a stale crossing entry were
removed,
and the top with 0 router violations, hold met at SS and FF and setup
79.5 ps short at SS on 252 endpoints of its own logic, once rebuilt on the
full-scan partition (3.9 ps short on ten before). The top's whole sign-off
run has not been made. The table gives each target against its measured
figure and the run that made it. The scan figures, the partition's routed
timing, cells and clock tree, the top's routed setup, hold and cells, and
the flat checks come from both levels rebuilt with every flip-flop on a
chain ([partition full scan](runs/port-full-scan.rst)). The partition's
IR drop and its whole sign-off run come from its layout at commit 83e80ad
(second sign-off run), and the top's other figures and the picture above
from the layout built from commit cc141d9
([top route](runs/top-route.rst)).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, partition | 740.7 ps at SS, 0.63 V, 100 C, 5% OCV | routed: WNS +16.9 ps (flow), +12.8 ps (sign-off); slack check passes in all modes and corners | [partition full scan](runs/port-full-scan.rst) |
| core clock setup, top | as above | routed, extracted: WNS -79.5 ps on 252 endpoints, asynchronous -73.4 ps (listed; -3.9 ps on 10 endpoints before the full-scan rebuild); placed: +61.3 ps | [partition full scan](runs/port-full-scan.rst), [top route](runs/top-route.rst) |
| hold | 10 ps uncertainty, SS and FF | partition: +4.5 ps at FF (sign-off); top routed: +39.1 ps at SS, +9.2 ps at FF | [partition full scan](runs/port-full-scan.rst) |
| flat timing across the hierarchy | setup and hold met in every mode at SS and FF | missed (listed): at SS core_clk setup -79.5 ps, line_a_clk -92.4 ps, asynchronous -267.5 ps, shift bounded paths -270.5 ps; hold met at SS and FF | [partition full scan](runs/port-full-scan.rst) |
| throughput per port | 211 Gb/s each way | 217.7 Gb/s (partition bench), 216.5 Gb/s lowest port (top bench) | bench runs `test=workload` |
| line_clk phase at a mux switch | 588 ps or more | 588 ps shortest | top bench `test=mux`, `tests/mux` |
| partition cells | about 32,000 | 87,779 synthesized, 102,379 routed | [partition full scan](runs/port-full-scan.rst) |
| top cells | about 35,000 | 73,929 synthesized, 189,713 routed (111,786 buffers) | [partition full scan](runs/port-full-scan.rst) |
| die | about 4:1 | 1,270.08 x 317.52 um (4.0:1) | [top placement](runs/top-place.rst) |
| partition starting utilization | 60% | 60% (147.1 x 170.1 um) | [partition placement](runs/port-place.rst) |
| channels between partitions | 12 um or less | 11.97 um | [partition full scan](runs/port-full-scan.rst) |
| core clock insertion, skew, flat | 650 ps, 120 ps | 734.2 ps, skew 68.6 ps, flat at SS (insertion missed, listed) | [partition full scan](runs/port-full-scan.rst) |
| core clock insertion in a partition | 230 ps at SS (the partition's share) | 253.8 ps, spread 65.2 ps (missed, listed) | [partition full scan](runs/port-full-scan.rst) |
| line clock insertion, skew | 400 ps, 60 ps | 231.8 ps, skew 9.9 ps in both positions, flat at SS | [partition full scan](runs/port-full-scan.rst) |
| SLVT share | 25% of cells a level | 14.9% partition, 11.7% top (routed, clock network included) | [partition full scan](runs/port-full-scan.rst) |
| scan chains | every flip-flop on a chain, every chain shifts | 0 flip-flops off the chains at either level; 4 partition chains of 5,438 to 5,496 and 16 top chains of 13,294 to 13,363 flip-flops all shift a pattern through | [partition full scan](runs/port-full-scan.rst) |
| static IR drop | 1.0% partition, 2.0% top | partition: sign-off ir check passes, fed at its M6 pin shapes; top: 16.6% (VDD) and 16.0% (VSS) at the memories, fed at points that stand for the chip's M8 mesh (missed, listed) | [partition sign-off 2](runs/port-signoff-2.rst) |

Figures that rest on the SRAM macros' typical-only timing view are
estimates.

## Status

Closed:

- The specification, the interface, the integration notes and the design
  review table, in `doc/`.
- The RTL of both levels at full size, with the reference model and the
  self-checking benches of both levels, which pass the sign-off command's
  design, bench and coverage checks (90% of lines and branches, in CI).
- The constraints of both levels by mode; synthesis, floorplan, scan,
  power grid, placement, clock tree, routing, the routed ECO and GDS of
  both levels; the partition's abstract and timing views.
- The project's own checks: equivalence of each synthesized netlist and of
  the routed partition to its RTL, a four-state reset simulation, scan
  shift through every chain of both levels, flat timing across the
  hierarchy with clock insertion and skew, the SLVT share, the floorplan
  and scan target check, and the placed and routed slack checks.
  `make signoff` builds both levels and runs the sign-off command and these
  checks.

Open (the items the sign-off command or the project's scripts judge stand
in `signoff/pending` with their figures):

- The top's whole sign-off run has not been made: its timing sessions take
  over an hour each for the nine modes and corners, and a run of the slack
  check alone was stopped after two.
- The top's routed setup (-79.5 ps on 252 endpoints, worst the status
  copies between plane slices 2 and 1, and -73.4 ps from core_rst_n to
  plane slice 3's reset synchronizer) and the flat core_clk insertion of
  about 734 ps against 650 ps. The trunk from the
  northwest corner runs 1,330 um to the farthest partition on a die that
  the partition's size set 1.6 times wider than planned, and the routed
  trunk extracts at single width though it carries a wider rule.
- The flat timing misses (see the table).
- The top's static IR drop, 16.6% against 2%, worst at the memories, which
  draw about 477 mW of the top's 746 mW in the two macro rows.
- The equivalence of the routed top's netlist to its RTL ends without a
  proof (4,504 registers, most of them clock gates, found no partner).
- The partition's core_clk insertion (253.8 ps against its 230 ps share).
- The mutant check cannot run: the sign-off command's mutant flow
  simulates a netlist that it misreads (`signoff/pending`, a `tool:` row).
- `make signoff` has not been run whole, and the RTL freeze is not
  declared.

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
the floorplan, scan, reset, slack, flat timing, clock and SLVT checks, and
the early sign-off on each placed layout. It ends with a line of passed and
failed steps; a step whose key stands in `signoff/pending` is a listed
miss. It takes well over the 30 minutes aimed at, most of it in the top's
early sign-off. `.ci/run` installs
what these use and runs it. A stage reruns when the content of its inputs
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
