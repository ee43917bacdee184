#!/usr/bin/env python3
"""Placed setup slack check"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: check_slack.py REPORT")
        return 2
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"FAIL  cannot read the report: {error}")
        return 1
    groups = 0
    failed = 0
    reading = False
    for line in lines:
        if line.startswith("path group:"):
            reading = True
            continue
        if not reading:
            continue
        if not line.strip() or line.startswith("worst"):
            break
        # Group names may hold a space; columns are two or more spaces apart
        words = re.split(r"\s{2,}", line.strip())
        if len(words) >= 2 and words[1] == "none":
            continue
        if len(words) < 4 or not re.match(r"^-?\d+(\.\d+)?$", words[1]):
            print(f"FAIL  unparsed line: {line}")
            failed += 1
            continue
        groups += 1
        wns = float(words[1])
        ok = wns >= 0.0
        print(f"{'PASS' if ok else 'FAIL'}  {words[0]}: setup WNS {wns:.1f} ps, TNS {words[2]} ps, {words[3]} failing ends")
        failed += not ok
    if groups == 0:
        print("FAIL  no path group in the report")
        failed += 1
    print(f"{groups - min(failed, groups)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
