#!/usr/bin/env python3
"""Listed misses of a failed check"""

import argparse
import fnmatch
import re
import sys

MISS = re.compile(r"^miss (\S+) (-?[0-9.]+)$")
SUMMARY = re.compile(r"^[a-z ]+: (PASS|FAIL), ([0-9]+) misses, ([0-9]+) faults$")
NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?")


def find_row(rows, key):
    """Row of a miss: its own key, or a key with * that matches it."""
    if key in rows:
        return rows[key]
    for pattern, row in rows.items():
        if "*" in pattern and fnmatch.fnmatchcase(key, pattern):
            return row
    return None


def pending_rows(path):
    """Rows of the pending list by key."""
    rows = {}
    for line in open(path):
        words = line.split(None, 1)
        if words:
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of the check")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    # Read the check's misses and its count of them
    try:
        lines = open(arguments.log).read().splitlines()
        rows = pending_rows(arguments.pending)
    except OSError as error:
        print(f"listed misses: FAIL, {error}")
        return 1
    misses = [MISS.match(line).groups() for line in lines if MISS.match(line)]
    summaries = [SUMMARY.match(line).groups() for line in lines if SUMMARY.match(line)]
    if len(summaries) != 1:
        print(f"listed misses: FAIL, {len(summaries)} summary lines in {arguments.log}, expected one")
        return 1
    _, counted, faults = summaries[0]
    if int(faults):
        print(f"listed misses: FAIL, the check reports {faults} faults, which are never listed")
        return 1
    if int(counted) != len(misses) or not misses:
        print(f"listed misses: FAIL, the check counts {counted} misses and names {len(misses)}")
        return 1

    # Hold each miss to its row's figure: a slack no lower, a count no higher
    failed = 0
    for key, figure in misses:
        value = float(figure)
        row = find_row(rows, key)
        listed = NUMBER.search(row) if row is not None else None
        if listed is None:
            print(f"unlisted {key} {figure}: no row with a figure in {arguments.pending}")
            failed += 1
            continue
        bound = float(listed.group())
        within = value >= bound if bound < 0 else value <= bound
        print(f"{'listed' if within else 'worse'} {key} {figure} (row: {listed.group()})")
        failed += not within
    print(f"listed misses: {'FAIL' if failed else 'PASS'}, {len(misses) - failed} of {len(misses)} within their rows")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
