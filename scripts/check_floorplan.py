#!/usr/bin/env python3
"""Floorplan and scan target check"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

SOUTH_PORT = re.compile(r"^(fr_in_|fr_out_|line_a_clk$|line_b_clk$|line_rst_n$|rate_)")
SOUTH_TOP = re.compile(r"^(fr\d_|line_a_clk_\d$|line_b_clk_\d$|line_rst_n_\d$|rate_sel_\d$|rate_ack_\d$)")
WEST_TOP = re.compile(r"^(scan_|test_mode$|stat_)")
NORTH_TOP = re.compile(r"^fab\d_")
CORNER_TOP = re.compile(r"^core_clk$")
CENTRE_TOP = re.compile(r"^core_rst_n$")


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": 1000.0}
    section = None
    statement = ""
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = [n / design["units"] for n in numbers[:4]]
                elif re.match(r"^(COMPONENTS|PINS|NETS) ", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"][name] = (master, int(x) / design["units"], int(y) / design["units"], orient)
                else:
                    name, master = text.split()[1:3]
                    design["components"][name] = (master, None, None, None)
            elif section == "PINS":
                name = text.split()[1]
                layer = re.search(r"\+ LAYER (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text:
                    continue
                design["pins"][name] = (layer.group(1) if layer else None,
                                        int(place.group(1)) / design["units"] if place else None,
                                        int(place.group(2)) / design["units"] if place else None)
            elif section == "NETS":
                name = text.split()[1]
                body = text.split("+")[0]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
    return design


def config_value(path, key):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^\s*export\s+{key}\s*\??=\s*(\S+)", line)
            if match:
                return match.group(1)
    return None


def config_tails(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+SCAN_SEGMENT_TAILS\s*\??=\s*(.+)$", line)
            if match:
                return match.group(1).strip()
    return None


def edge_of(die, x, y, tolerance=1.0):
    x0, y0, x1, y1 = die
    if abs(y - y1) <= tolerance:
        return "north"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    return "inside"


def cell_area(design, sizes, skip=("TAPCELL", "FILLER", "DECAP", "FILLERxp5")):
    total = 0.0
    unknown = set()
    for master, *_ in design["components"].values():
        if master.startswith(skip):
            continue
        size = sizes.get(master)
        if size is None:
            unknown.add(master)
            continue
        total += size[0] * size[1]
    return total, unknown


def trace_chains(design, chains, tails):
    """Follow each chain through scan flip-flops, buffers and inverters to a scan output.

    A chain listed in tails starts at that INSTANCE/PIN, behind a segment
    that the RTL chains itself, instead of at its scan_in port.
    """
    driver_of_pin = {}
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
            driver_of_pin[(inst, pin)] = net
    components = design["components"]
    results = []
    for index in range(chains):
        if index in tails:
            inst, pin = tails[index].rsplit("/", 1)
            net = driver_of_pin.get((inst.replace("[", "\\[").replace("]", "\\]"), pin)) or driver_of_pin.get((inst, pin))
        else:
            net = driver_of_pin.get(("PIN", f"scan_in[{index}]"))
        flops = []
        inversions = 0
        seen = set()
        end = None
        while net and net not in seen:
            seen.add(net)
            # Search the buffer tree behind this net for the next scan input
            found = []
            frontier = [(net, 0)]
            visited = {net}
            for _ in range(16):
                following = []
                for current, parity in frontier:
                    for inst, pin in loads[current]:
                        if inst == "PIN" and pin.startswith("scan_out"):
                            found.append(("PIN", pin, parity))
                            continue
                        master = components.get(inst, ("",))[0]
                        if master.startswith("SDF") and pin == "SI":
                            found.append((inst, pin, parity))
                        elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                            out = driver_of_pin.get((inst, "Y"))
                            if out and out not in visited:
                                visited.add(out)
                                following.append((out, parity + master.startswith(("INV", "CKINV"))))
                frontier = following
                if not frontier:
                    break
            if len(found) != 1:
                break
            inst, pin, parity = found[0]
            inversions += parity
            if inst == "PIN":
                end = pin
                break
            flops.append(inst)
            pin_out = "QN" if (inst, "QN") in driver_of_pin else "Q"
            inversions += pin_out == "QN"
            net = driver_of_pin.get((inst, pin_out))
        results.append((index, flops, end, inversions))
    return results


def check_port(args, checks, design, sizes):
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    area, unknown = cell_area(design, sizes)
    utilization = area / (width * height)
    print(f"die {width:.1f} x {height:.1f} um, cell area {area:.0f} um2, utilization {100 * utilization:.1f}%")
    checks.check(not unknown, f"every master has a size ({len(unknown)} unknown)")
    checks.check(0.50 <= utilization <= 0.75, "placed utilization between 50% and 75% from a 60% start")

    target = config_value(args.config, "PORT_UTILIZATION")
    checks.check(target == "0.60", f"starting utilization set to 0.60 (config: {target})")
    top_layer = config_value(args.config, "MAX_ROUTING_LAYER")
    checks.check(top_layer == "M6", f"partition routes up to M6 (config: {top_layer})")

    wrong = []
    layers = set()
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            wrong.append((name, "unplaced"))
            continue
        layers.add(layer)
        edge = edge_of(design["die"], x, y)
        expected = "south" if SOUTH_PORT.match(name) else "north"
        if edge != expected:
            wrong.append((name, edge))
    checks.check(not wrong, f"framer pins south, all others north ({len(wrong)} misplaced{': ' + str(wrong[:3]) if wrong else ''})")
    checks.check(layers <= {"M3", "M5"}, f"pins on M3 and M5 only ({sorted(layers)})")

    if args.scan:
        scan_flops = [n for n, c in design["components"].items() if c[0].startswith("SDF")]
        plain_flops = [n for n, c in design["components"].items() if c[0].startswith("DFFH")]
        checks.check(not plain_flops, f"every DFFH flip-flop swapped for a scan flip-flop ({len(plain_flops)} left)")
        tails = {}
        words = (config_tails(args.config) or "").split()
        for i in range(0, len(words) - 1, 2):
            tails[int(words[i])] = words[i + 1]
        chains = trace_chains(design, args.chains, tails)
        lengths = []
        on_chain = set()
        for index, flops, end, inversions in chains:
            lengths.append(len(flops))
            on_chain.update(flops)
            checks.check(end == f"scan_out[{index}]", f"chain {index}: {len(flops)} scan flip-flops from scan_in[{index}] to {end}, {inversions} inversions")
            if flops:
                last = flops[-1]
                checks.check("u_first" not in last and "first" not in last.split(".")[-1],
                             f"chain {index} does not end on a synchronizer's first stage ({last})")
        checks.check(len(on_chain) == len(scan_flops), f"every scan flip-flop on a chain ({len(on_chain)} of {len(scan_flops)})")
        if lengths:
            checks.check(max(lengths) - min(lengths) <= max(lengths) * 0.02 + 2,
                         f"chains balanced within 2% ({min(lengths)} to {max(lengths)})")


def check_top(args, checks, design, sizes):
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    ratio = width / height
    print(f"die {width:.1f} x {height:.1f} um, aspect {ratio:.2f}")
    checks.check(3.5 <= ratio <= 4.5, "die about 4:1 (3.5 to 4.5)")
    top_layer = config_value(args.config, "MAX_ROUTING_LAYER")
    checks.check(top_layer == "M7", f"top routes up to M7 (config: {top_layer})")

    components = design["components"]
    ports = []
    for index in range(8):
        name = f"u_port{index}"
        if name not in components or components[name][1] is None:
            checks.check(False, f"{name} placed")
            return
        master, x, y, orient = components[name]
        port_width, port_height = sizes.get(master, (0.0, 0.0))
        ports.append((x, y, port_width, port_height, orient))
    offsets = [p[1] - y0 for p in ports]
    checks.check(all(2.0 <= o <= 14.0 for o in offsets),
                 f"partitions about 8 um above the south edge ({min(offsets):.1f} to {max(offsets):.1f} um)")
    checks.check(all(ports[i][0] < ports[i + 1][0] for i in range(7)), "partitions in a row, u_port0 west to u_port7 east")
    channels = [ports[i + 1][0] - (ports[i][0] + ports[i][2]) for i in range(7)]
    checks.check(all(0.0 <= c <= 12.0 for c in channels),
                 f"channels between partitions at most 12 um ({min(channels):.1f} to {max(channels):.1f} um)")
    checks.check(all(p[4] in ("N", "FN") for p in ports), "partitions upright (N or FN)")

    macros = [(n, c) for n, c in components.items() if c[0].startswith("fakeregfile")]
    checks.check(len(macros) == 64, f"64 macros ({len(macros)})")
    outside = []
    unpaired = []
    for name, (master, x, y, orient) in macros:
        index = int(re.search(r"u_mem(\d)", name).group(1))
        px, py, pw, ph, _ = ports[index]
        if not (px - 6.0 <= x and x <= px + pw + 6.0 and y >= py + ph):
            outside.append(name)
        if orient not in ("N", "FN"):
            unpaired.append((name, orient))
    checks.check(not outside, f"each macro above its own partition ({len(outside)} not)")
    checks.check(not unpaired, f"macros upright, pins facing a channel (N or FN) ({len(unpaired)} not)")
    facing = 0
    for name, (master, x, y, orient) in macros:
        if orient != "FN":
            continue
        mw = sizes[master][0]
        partner = [n for n, c in macros if c[3] == "N" and abs(c[2] - y) < 0.01 and 10.0 <= c[1] - (x + mw) <= 20.0]
        facing += bool(partner)
    checks.check(facing == 32, f"32 facing pairs across a 10 to 20 um channel ({facing})")

    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            wrong.append((name, "unplaced"))
            continue
        edge = edge_of(design["die"], x, y)
        if NORTH_TOP.match(name):
            expected = {"north"}
        elif SOUTH_TOP.match(name):
            expected = {"south"}
        elif WEST_TOP.match(name):
            expected = {"west"}
        elif CORNER_TOP.match(name):
            expected = {"north", "west"}
            if not (x - x0 <= 0.05 * width and y1 - y <= 0.2 * height):
                wrong.append((name, "not at the northwest corner"))
        elif CENTRE_TOP.match(name):
            expected = {"north"}
            if abs(x - (x0 + width / 2)) > 0.05 * width:
                wrong.append((name, "not in the middle of the north edge"))
        else:
            expected = {edge}
        if edge not in expected:
            wrong.append((name, edge))
    checks.check(not wrong, f"fabric pins north, framer pins south, scan and status west, core clock northwest, core reset north centre ({len(wrong)} misplaced{': ' + str(wrong[:3]) if wrong else ''})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["port", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scan", action="store_true", help="check the scan chains too")
    parser.add_argument("--chains", type=int, default=4)
    args = parser.parse_args()

    for path in [args.def_file, args.config] + args.lef:
        if not os.path.exists(path):
            print(f"FAIL  missing input {path}")
            print("0 passed, 1 failed")
            return 1
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef")] + args.lef
    sizes = read_lef_sizes(lefs)
    print(f"floorplan check: {args.level} from {args.def_file}")
    design = read_def(args.def_file)
    checks = Checks()
    if design["die"] is None or not design["components"]:
        checks.check(False, "DEF has a die and components")
    elif args.level == "port":
        check_port(args, checks, design, sizes)
    else:
        check_top(args, checks, design, sizes)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
