# Asilahi-SCP

Asilahi-SCP is the eight-port shared-cell packer and unpacker of an OTN
switch. Each port takes chunks of ODU0 and ODUflex tributaries from its
framer, packs runs of tributaries that share a destination into 64-byte
cells for four fabric planes, and splits the cells that come back into
chunks for the framer. It is built in ASAP7 with a 1.35 GHz core clock, as
eight copies of one hardened port partition (`scp_port`) under a top level
(`scp_top`) that holds 64 SRAM macros, four plane slices and the clock root.

![Top level placed with the partition views](runs/scp_top_placed.png)

The design is **not signed off**. The partition is routed and passes most
sign-off checks; the top is placed with the partition's views. The table
gives each target against its measured figure and the run that made it.
The run records under `runs/` name the commit of their inputs; the
figures below come from commits 5bbd514 (partition route and its sign-off
run) and a57598a to the commit of this README (top placement).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, partition | 740.7 ps at SS, 0.63 V, 100 C, 5% OCV | routed: WNS +16.9 ps, sign-off slack check passes in all modes and corners | [partition route](runs/port-route.rst) |
| core clock setup, top | as above | placed, ideal clocks: WNS +28.4 ps on the partition views before its last RTL change; -118.7 ps in a clean build of fafead0 (listed in `signoff/pending`) | [top placement](runs/top-place.rst) |
| hold | 10 ps uncertainty, SS and FF | partition routed: +20.6 ps at SS; sign-off slack check passes at FF | [partition route](runs/port-route.rst) |
| throughput per port | 211 Gb/s each way | 217.7 Gb/s (partition bench), 216.5 Gb/s lowest port (top bench) | bench runs `test=workload` |
| line_clk phase at a mux switch | 588 ps or more | 588 ps shortest | top bench `test=mux`, `tests/mux` |
| partition cells | about 32,000 | 87,554 synthesized | [synthesis](runs/synthesis-size.rst) |
| top cells | about 35,000 | 73,867 synthesized | [top placement](runs/top-place.rst) |
| die | about 4:1 | 1,267.9 x 315.4 um (4.0:1) | [top placement](runs/top-place.rst) |
| partition starting utilization | 60% | 60% (147.2 x 170.1 um) | [partition placement](runs/port-place.rst) |
| channels between partitions | 12 um or less | 12 um or less (floorplan check) | [top placement](runs/top-place.rst) |
| core clock insertion, skew, flat | 650 ps, 120 ps | 615.9 ps, 91.0 ps at SS after the top's tree and repair, with the partition's 277.3 ps inside (estimate, not routed) | [top placement](runs/top-place.rst) |
| core clock insertion in a partition | 230 ps at SS (the partition's share) | 268.3 ps (277.3 ps after the reset synchronizer change) | [partition route](runs/port-route.rst) |
| line clock insertion, skew | 400 ps, 60 ps | 236.2 ps, 50.9 ps in both mux positions | [partition route](runs/port-route.rst) |
| SLVT share | 25% of cells a level | 15.4% partition (routed), 20.2% top (placed) | [partition route](runs/port-route.rst), [top placement](runs/top-place.rst) |
| static IR drop | 1.0% partition, 2.0% top | partition: sign-off ir check passes; top not run | [partition route](runs/port-route.rst) |

Figures that rest on the SRAM macros' typical-only timing view are
estimates.

## Status

Closed:

- The specification, the interface, the integration notes and the design
  review table, in `doc/`.
- The RTL of both levels at full size, with the reference model and the
  self-checking benches of both levels, which pass the sign-off command's
  design and bench checks.
- The constraints of both levels by mode; synthesis, floorplan, scan,
  power grid and placement of both levels; the partition's clock tree,
  routing, GDS and timing views.
- The project's own checks: equivalence of each synthesized netlist to its
  RTL, a four-state reset simulation, a scan shift simulation of the
  partition, the floorplan and scan target check and the placed slack
  check.

Open (the items the sign-off command or the project's scripts judge stand
in `signoff/pending` with their figures):

- The top's clock tree, routing, GDS and a whole sign-off run; the
  partition's whole sign-off run still fails its clock-domain crossing
  check (now configured, and a structural fault in the reset synchronizers
  fixed since), its RTL check (the reader was killed) and the record of
  its figures.
- The mutant check cannot run: the sign-off command's mutant flow
  simulates a netlist that it misreads (`signoff/pending`, a `tool:` row).
- The partition is 2.7 times its planned size, which widened the die and
  makes the 650 ps clock insertion tight.
- Flat timing across the hierarchy, IR drop at the top, and scan through
  the top's chains are not built yet.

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
design and bench checks at both levels, the flow at full size to placement
at both levels, equivalence of each netlist to its RTL, the floorplan,
scan, reset and slack checks, and the early sign-off on each placed
layout. It ends with a line of passed and failed steps. `.ci/run` installs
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
