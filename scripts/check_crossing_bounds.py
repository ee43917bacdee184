#!/usr/bin/env python3
"""Bounds of the clock domain crossings"""

import argparse
import re
import sys

CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+)")
GENERATED = re.compile(r"^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\] -divide_by 1 ")
BOUND = re.compile(r"^set_max_delay (?:-ignore_clock_latency )?-from (.*) -to (.*) ([0-9.]+)$")
CORE = "core_clk"


def statements(path):
    """Statements of a written SDC, continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines()]


def names(text, kind):
    """Objects of one kind that a written list names."""
    return re.findall(r"get_%s \{([^}]+)\}" % kind, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", help="constraints written back by the timer")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.sdc:
        try:
            lines = statements(path)
        except OSError as error:
            print(f"FAIL  cannot read {path}: {error}")
            failed += 1
            continue
        periods = {}
        clock_bounds = []
        pointer_bounds = []
        for line in lines:
            if CLOCK.match(line):
                name, period = CLOCK.match(line).groups()
                periods[name] = float(period)
            elif GENERATED.match(line):
                name, master = GENERATED.match(line).groups()
                periods[name] = periods.get(master)
            elif " -through " in line:
                continue
            elif BOUND.match(line):
                launch, capture, value = BOUND.match(line).groups()
                launch_clocks = names(launch, "clocks")
                pointers = [cell for cell in names(launch, "cells") if "_gray[" in cell]
                for clock in names(capture, "clocks"):
                    if launch_clocks:
                        clock_bounds += [(start, clock, float(value)) for start in launch_clocks]
                    elif pointers:
                        pointer_bounds.append((clock, float(value), len(pointers)))

        # Each clock-to-clock crossing within its capture period
        faults = 0
        into_line = set()
        for launch, capture, value in clock_bounds:
            if periods.get(launch) is None or periods.get(capture) is None:
                print(f"FAIL  {path}: bound from {launch} to {capture} names a clock without a period")
                faults += 1
                continue
            if launch == CORE and periods[capture] > periods[CORE]:
                into_line.add(capture)
            if value > periods[capture] + 0.05:
                print(f"MISS  {path}: {launch} to {capture} bounded by {value:.1f} ps, above its {periods[capture]:.1f} ps period")
                faults += 1

        # Each Gray pointer on core_clk within the core period, into every slower clock
        bounded = {}
        for capture, value, count in pointer_bounds:
            limit = min(periods.get(CORE, 0.0), periods.get(capture, 0.0))
            if value > limit + 0.05:
                print(f"MISS  {path}: {count} Gray pointer bits into {capture} bounded by {value:.1f} ps, above {limit:.1f} ps")
                faults += 1
            bounded[capture] = max(bounded.get(capture, 0), count)
        for capture in sorted(into_line - set(bounded)):
            print(f"MISS  {path}: no Gray pointer bound from {CORE} into {capture}, which is bounded by its {periods[capture]:.1f} ps period alone")
            faults += 1
        if not into_line:
            print(f"FAIL  {path}: no bound from {CORE} into a slower clock")
            faults += 1
        failed += faults
        if not faults:
            print(f"ok    {path}: {len(clock_bounds)} clock-to-clock bounds, Gray pointers bounded into {len(bounded)} clocks")
    print(f"crossing bounds: {'FAIL' if failed else 'PASS'}, {failed} misses or faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
