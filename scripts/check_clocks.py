#!/usr/bin/env python3
"""Clock insertion and skew across the hierarchy"""

import argparse
import collections
import os
import sys

from flat_sessions import input_faults, stamp

COLUMNS = ["clock", "kind", "level", "pin", "early_ps", "late_ps"]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
LINE_SIDES = {"200g": "line_a_clk", "100g": "line_b_clk"}

Sink = collections.namedtuple("Sink", COLUMNS)


class Unreadable(Exception):
    pass


def read_sinks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unreadable(f"{path} does not start with the expected header")
    sinks = []
    for line in lines[1:]:
        words = line.split("\t")
        try:
            if len(words) != len(COLUMNS):
                raise ValueError
            sinks.append(Sink(*words[:4], float(words[4]), float(words[5])))
        except ValueError:
            raise Unreadable(f"unparsed line in {path}: {line}")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat", help="folder of the flat sessions, with CORNER/MODE/sinks.tsv")
    parser.add_argument("--report", required=True)
    parser.add_argument("--input", action="append", default=[], help="a netlist or SPEF that the sessions read")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--judged-corner", default="slow")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--core-insertion-ps", type=float, default=650.0)
    parser.add_argument("--core-skew-ps", type=float, default=120.0)
    parser.add_argument("--partition-insertion-ps", type=float, default=230.0)
    parser.add_argument("--line-insertion-ps", type=float, default=400.0)
    parser.add_argument("--line-skew-ps", type=float, default=60.0)
    arguments = parser.parse_args()

    lines = []
    faults = []
    misses = []

    def note(text):
        print(text)
        lines.append(text)

    def tree(level, clock, pins, registers, path):
        if len(pins) != 1 or not registers:
            faults.append(f"{level}: {len(pins)} {clock} pins and {len(registers)} registers in {path}")
            note(f"  {level:10} FAIL, {len(pins)} pins and {len(registers)} registers")
            return None
        late = [s.late_ps for s in registers]
        return pins[0].late_ps, min(late), max(late)

    def judge(value, limit, what, key):
        if value <= limit:
            return "ok"
        misses.append((key, value, f"{what} {value:.1f} ps against {limit:.0f}"))
        return "MISS"

    note("Clock insertion and skew on the flat routed design (ps, derated late arrivals)")
    for path in arguments.input:
        note(f"input {path}, {stamp(path)}")
        if stamp(path) == "missing":
            faults.append(f"missing input {path}")
    note(f"limits are judged at {CORNER_NAMES.get(arguments.judged_corner, arguments.judged_corner)}; "
         f"other corners are shown for reference")

    for corner in arguments.corners:
        name = CORNER_NAMES.get(corner, corner)
        judged = corner == arguments.judged_corner
        for mode, side in LINE_SIDES.items():
            path = os.path.join(arguments.flat, corner, mode, "sinks.tsv")
            try:
                sinks = read_sinks(path)
            except Unreadable as error:
                faults.append(str(error))
                note(f"FAIL  {error}")
                continue
            shared = [sink.pin for sink in sinks if sink.kind == "shared"]
            if shared:
                faults.append(f"{len(shared)} pins reached by more than one clock in {path}, first {shared[0]}")

            # Sum up core_clk by kind of sink
            core = [sink for sink in sinks if sink.clock == "core_clk" and sink.kind != "pin"]
            groups = {
                "top registers": [s for s in core if s.level == "top" and s.kind in ("register", "fabric", "mux")],
                "partition registers": [s for s in core if s.level != "top" and s.kind in ("register", "mux")],
                "memories": [s for s in core if s.kind == "memory"],
            }
            note("")
            note(f"core_clk at {name}, mode {mode}, from the core_clk pin")
            note(f"  {'sinks':22} {'count':>7} {'earliest':>9} {'latest':>9} {'spread':>8}")
            for label, group in list(groups.items()) + [("all", core)]:
                if not group:
                    faults.append(f"no core_clk sinks among the {label} in {path}")
                    note(f"  {label:22} {0:7d}  FAIL")
                    continue
                low = min(s.late_ps for s in group)
                high = max(s.late_ps for s in group)
                note(f"  {label:22} {len(group):7d} {low:9.1f} {high:9.1f} {high - low:8.1f}")
            if core:
                insertion = max(s.late_ps for s in core)
                skew = insertion - min(s.late_ps for s in core)
                if judged:
                    verdicts = (judge(insertion, arguments.core_insertion_ps, f"core_clk insertion at {name} in {mode}",
                                      f"clocks_core_insertion_{mode}"),
                                judge(skew, arguments.core_skew_ps, f"core_clk skew at {name} in {mode}",
                                      f"clocks_core_skew_{mode}"))
                else:
                    verdicts = ("reference", "reference")
                note(f"  insertion {insertion:.1f} against {arguments.core_insertion_ps:.0f}: {verdicts[0]}; "
                     f"skew {skew:.1f} against {arguments.core_skew_ps:.0f}: {verdicts[1]}")

            levels = sorted({s.level for s in sinks if s.level != "top" and s.clock == "core_clk"})
            if len(levels) != arguments.partitions:
                faults.append(f"{len(levels)} partitions in {path}, not {arguments.partitions}")

            # Measure each partition's core_clk tree from its core_clk pin
            note(f"core_clk at {name}, mode {mode}, from the partition's core_clk pin")
            note(f"  {'partition':10} {'sinks':>6} {'pin':>7} {'latest':>9} {'insertion':>10}")
            for level in levels:
                pins = [s for s in sinks if s.level == level and s.clock == "core_clk" and s.kind == "pin"]
                registers = [s for s in core if s.level == level]
                arrivals = tree(level, "core_clk", pins, registers, path)
                if arrivals is None:
                    continue
                pin, _, high = arrivals
                insertion = high - pin
                verdict = ""
                if judged:
                    verdict = "  " + judge(insertion, arguments.partition_insertion_ps,
                                           f"{level} core_clk insertion at {name} in {mode}", "partition_core_insertion")
                note(f"  {level:10} {len(registers):6d} {pin:7.1f} {high:9.1f} {insertion:10.1f}{verdict}")
            note(f"  limit: insertion {arguments.partition_insertion_ps:.0f}")

            # Measure each partition's line_clk from its line clock pin
            note(f"line_clk at {name}, mode {mode}, on {side}, from the partition's {side} pin")
            note(f"  {'partition':10} {'sinks':>6} {'pin':>7} {'earliest':>9} {'latest':>9} {'insertion':>10} {'skew':>7}")
            for level in levels:
                own = [s for s in sinks if s.level == level and s.clock.startswith(side + "_")]
                pins = [s for s in own if s.kind == "pin"]
                registers = [s for s in own if s.kind == "register"]
                arrivals = tree(level, side, pins, registers, path)
                if arrivals is None:
                    continue
                pin, low, high = arrivals
                insertion = high - pin
                skew = high - low
                verdict = ""
                if judged:
                    verdict = "  " + "/".join((judge(insertion, arguments.line_insertion_ps, f"{level} line_clk insertion at {name} in {mode}",
                                                     f"clocks_{level}_line_insertion_{mode}"),
                                               judge(skew, arguments.line_skew_ps, f"{level} line_clk skew at {name} in {mode}",
                                                     f"clocks_{level}_line_skew_{mode}")))
                note(f"  {level:10} {len(registers):6d} {pin:7.1f} {low:9.1f} {high:9.1f} {insertion:10.1f} {skew:7.1f}{verdict}")
            note(f"  limits: insertion {arguments.line_insertion_ps:.0f}, skew {arguments.line_skew_ps:.0f}")

            # Show the fabric registers about their mean
            fabric = [s.late_ps for s in core if s.kind == "fabric"]
            if not fabric:
                faults.append(f"no fabric registers in {path}")
                note("fabric registers: FAIL, none found")
                continue
            mean = sum(fabric) / len(fabric)
            note(f"fabric registers at {name}, mode {mode}: {len(fabric)}, mean {mean:.1f}, "
                 f"{mean - min(fabric):.1f} below and {max(fabric) - mean:.1f} above it")

    folders = [os.path.join(arguments.flat, corner, mode) for corner in arguments.corners for mode in LINE_SIDES]
    faults.extend(input_faults(folders))

    note("")
    for fault in faults:
        note(f"FAIL  {fault}")
    for key, value, text in misses:
        note(f"MISS  {text}")
        note(f"miss {key} {value:.1f}")
    failed = bool(faults or misses)
    note(f"clocks: {'FAIL' if failed else 'PASS'}, {len(misses)} misses, {len(faults)} faults")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
