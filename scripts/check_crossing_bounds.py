#!/usr/bin/env python3
"""Bounds of the clock domain crossings"""

import argparse
import re
import sys

CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+)")
GENERATED = re.compile(r"^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\] -divide_by 1 ")
BOUND = re.compile(r"^set_max_delay( -ignore_clock_latency)? -from \[get_clocks \{(\S+)\}\] -to \[get_clocks \{(\S+)\}\] ([0-9.]+)$")
CORE = "core_clk"


def statements(path):
    """Statements of a written SDC, continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines()]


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
        bounds = []
        for line in lines:
            if CLOCK.match(line):
                name, period = CLOCK.match(line).groups()
                periods[name] = float(period)
            elif GENERATED.match(line):
                name, master = GENERATED.match(line).groups()
                periods[name] = periods.get(master)
            elif BOUND.match(line):
                _, launch, capture, value = BOUND.match(line).groups()
                bounds.append((launch, capture, float(value)))

        # Each crossing within the shorter of its two periods
        crossings = 0
        for launch, capture, value in bounds:
            if periods.get(launch) is None or periods.get(capture) is None:
                print(f"FAIL  {path}: bound from {launch} to {capture} names a clock without a period")
                failed += 1
                continue
            limit = min(periods[launch], periods[capture])
            crossings += CORE in (launch, capture)
            if value > limit + 0.05:
                print(f"MISS  {path}: {launch} to {capture} bounded by {value:.1f} ps, above {limit:.1f} ps")
                failed += 1
        if not crossings:
            print(f"FAIL  {path}: no bound between {CORE} and another clock")
            failed += 1
            continue
        print(f"ok    {path}: {len(bounds)} clock-to-clock bounds, {crossings} with {CORE}")
    print(f"crossing bounds: {'FAIL' if failed else 'PASS'}, {failed} misses or faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
