#!/usr/bin/env python3
"""Supply feed points of the top"""

import re
import sys

# Stand for the chip's M8 straps above the block
# They run east to west every 10.8 um, VDD and VSS in turn, and join each
# M7 strap of their own net where they cross it, so each crossing is fed.
CHIP_M8_PITCH_UM = 21.6
CHIP_M8_FIRST_UM = {"VDD": 10.8, "VSS": 21.6}
LAYER = "M7"


def read_straps(def_path):
    """Return {net: [(x, y_low, y_high)]} of the upright M7 stripes, in um."""
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    in_special = False
    layer = None
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
                continue
            if net not in straps:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if not match:
                continue
            layer, _, x0, y0, x1, y1 = match.groups()
            if layer != LAYER:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            straps[net].append((int(x0) / units, low / units, high / units))
    if units is None:
        sys.exit("power_feed: no UNITS line in " + def_path)
    return straps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_feed.py ROUTED.def OUT.toml")
    straps = read_straps(sys.argv[1])
    lines = [
        "# Supply feed points of the top, written by scripts/power_feed.py",
        "# from the routed DEF; do not edit.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        if not straps[net]:
            sys.exit(f"power_feed: no {LAYER} stripes of {net}")
        points = []
        for x, low, high in sorted(set(straps[net])):
            y = CHIP_M8_FIRST_UM[net]
            while y < high:
                if y > low:
                    points.append(f'  ["{LAYER}", {x:.3f}, {y:.3f}]')
                y = round(y + CHIP_M8_PITCH_UM, 3)
        print(f"power_feed: {net} {len(straps[net])} straps, {len(points)} points")
        lines.append(f"sources.{net} = [")
        lines.append(",\n".join(points) + "]")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
