#!/usr/bin/env python3
"""Hand-off views of both levels"""

import argparse
import os
import sys

# Each view, and the first word and the level's name on one of its lines
VIEWS = {
    "gds": None,
    "lef": "MACRO",
    "slow.lib": "cell",
    "typical.lib": "cell",
    "fast.lib": "cell",
    "v": "module",
    "spef": "*DESIGN",
    "sdc": None,
    "200g.sdc": None,
    "100g.sdc": None,
    "shift.sdc": None,
}


def view_path(folder, level, view):
    """File name of one view."""
    if view in ("slow.lib", "typical.lib", "fast.lib", "200g.sdc", "100g.sdc", "shift.sdc"):
        return os.path.join(folder, level, f"{level}_{view}")
    return os.path.join(folder, level, f"{level}.{view}")


def holds(path, word, level):
    """True when a line of the file starts with the word and names the level."""
    with open(path, errors="replace") as handle:
        return any(line.lstrip().startswith(word) and level in line for line in handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--level", action="append", default=[])
    arguments = parser.parse_args()

    failed = 0
    for level in arguments.level or ["scp_port", "scp_top"]:
        for view, marker in VIEWS.items():
            path = view_path(arguments.folder, level, view)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                print(f"FAIL  {level}: {path} missing or empty")
                failed += 1
                continue
            if marker and not holds(path, marker, level):
                print(f"FAIL  {level}: {path} holds no line that starts with {marker} and names {level}")
                failed += 1
                continue
            print(f"ok    {level}: {path}, {os.path.getsize(path)} bytes")
    print(f"handoff: {'FAIL' if failed else 'PASS'}, {failed} views missing or wrong")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
