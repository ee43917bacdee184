#!/usr/bin/env python3
"""Flat timing check"""

import argparse
import os
import re
import sys

from flat_sessions import input_faults, stamp

COLUMNS = ["mode", "corner", "group", "check", "wns_ps", "tns_ps", "failing"]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def miss_key(row, corner):
    """Name of one miss, as signoff/pending lists it."""
    group = re.sub(r"[^A-Za-z0-9]+", "_", row["group"]).strip("_")
    return f"flat_timing_{row['mode']}_{corner.lower()}_{group}_{row['check']}"


def read_run(folder):
    """Rows of one session's table, or an error message."""
    path = os.path.join(folder, "timing.tsv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    if not lines or lines[0].split("\t") != COLUMNS:
        return None, f"{path} does not start with the expected header"
    rows = []
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != len(COLUMNS):
            return None, f"unparsed line in {path}: {line}"
        row = dict(zip(COLUMNS, words))
        if row["wns_ps"] != "-":
            try:
                row["wns_ps"] = float(row["wns_ps"])
                row["tns_ps"] = float(row["tns_ps"])
                row["failing"] = int(row["failing"])
            except ValueError:
                return None, f"unparsed line in {path}: {line}"
        rows.append(row)
    return rows, None


def read_renamed(folder):
    """Count of the renamed nets that kept pin loads only, or None."""
    path = os.path.join(folder, "annotation.txt")
    try:
        first = open(path).readline()
    except OSError:
        return None
    if first.startswith("renamed nets with pin loads only:"):
        return int(first.split(":")[1])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="session folders, each with timing.tsv")
    parser.add_argument("--report", required=True)
    parser.add_argument("--input", action="append", default=[], help="a netlist or SPEF that the sessions read")
    arguments = parser.parse_args()

    lines = []
    faults = 0
    misses = 0

    def note(text):
        print(text)
        lines.append(text)

    note("Flat timing across the hierarchy, setup and hold by path group (ps)")
    for path in arguments.input:
        note(f"input {path}, {stamp(path)}")
        if stamp(path) == "missing":
            note(f"FAIL  missing input {path}")
            faults += 1
    note(f"{'mode':6} {'corner':6} {'group':16} {'check':6} {'WNS':>9} {'TNS':>12} {'failing':>8}")
    for folder in arguments.runs:
        rows, error = read_run(folder)
        if error:
            note(f"FAIL  {error}")
            faults += 1
            continue
        timed = [row for row in rows if row["wns_ps"] != "-"]
        if not timed:
            note(f"FAIL  no path group with paths in {folder}")
            faults += 1
            continue
        for row in timed:
            corner = CORNER_NAMES.get(row["corner"], row["corner"])
            verdict = "ok" if row["wns_ps"] >= 0 else "MISS"
            note(f"{row['mode']:6} {corner:6} {row['group']:16} {row['check']:6} {row['wns_ps']:9.1f} "
                 f"{row['tns_ps']:12.1f} {row['failing']:8d}  {verdict}")
            if verdict == "MISS":
                misses += 1
                note(f"miss {miss_key(row, corner)} {row['wns_ps']:.1f}")
        renamed = read_renamed(folder)
        if renamed is None:
            note(f"FAIL  no annotation summary in {folder}")
            faults += 1
        elif renamed:
            note(f"note  {folder}: {renamed} nets renamed by the netlist writer are timed with pin loads only")

    for fault in input_faults(arguments.runs):
        note(f"FAIL  {fault}")
        faults += 1

    failed = misses + faults
    note(f"flat timing: {'FAIL' if failed else 'PASS'}, {misses} misses, {faults} faults")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
