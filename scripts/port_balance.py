#!/usr/bin/env python3
"""Port balance ECO plan"""
import argparse
import collections
import fnmatch
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--setup", nargs="+", required=True, help="path lists of the slow corner")
parser.add_argument("--hold", nargs="+", required=True, help="path lists of the fast corner")
parser.add_argument("--slow-libs", nargs="+", required=True)
parser.add_argument("--fast-libs", nargs="+", required=True)
parser.add_argument("--setup-target", type=float, required=True)
parser.add_argument("--hold-target", type=float, required=True)
parser.add_argument("--bound", type=float, required=True, help="slack bound of the path lists (ps)")
parser.add_argument("--candidates", help="write the pins that may take a delay cell, and stop")
parser.add_argument("--pin-setup", nargs="*", default=[], help="slow-corner slack through each candidate pin")
parser.add_argument("--trim-ends", nargs="*", default=[], help="endpoints whose hold buffers come off down to --trim-hold")
parser.add_argument("--trim-hold", type=float, default=0.0)
parser.add_argument("--force-ends", type=int, default=0, help="at most this many ends short of setup get whole fast paths")
parser.add_argument("--resize-hold", action="store_true", help="let hold cells of the same width replace hold buffers")
parser.add_argument("--out")
args = parser.parse_args()

SETUP, HOLD, BOUND = args.setup_target, args.hold_target, args.bound
VT = re.compile(r"^(\w+?_ASAP7_75t_)(R|L|SL)$")
DELAY_CELLS = [f"HB{size}xp67_ASAP7_75t_{vt}" for size in range(1, 5) for vt in ("SL", "L", "R")]


# Read a light-load delay for every cell of a corner
def cell_delays(files):
    delays = {}
    for name in files:
        if "fakeregfile" in name or "scp_port" in name:
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\((\w+)\)", text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            values = []
            for kind in ("cell_rise", "cell_fall"):
                table = re.search(kind + r"\s*\(\w+\)\s*\{.*?values\s*\((.*?)\);", body, re.S)
                if table:
                    rows = re.findall(r'"([^"]*)"', table.group(1))
                    values.append(float(rows[1].split(",")[0]))
            if values:
                delays[match.group(1)] = sum(values) / len(values)
    if not delays:
        sys.exit("port_balance: no cell delays read")
    return delays


slow = cell_delays(args.slow_libs)
fast = cell_delays(args.fast_libs)
print(f"port_balance: delays of {len(slow)} cells at the slow corner, {len(fast)} at the fast one")


# Read the path lists, one view a file
def read_paths(name):
    paths = {}
    with open(name) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2:
                raise SystemExit(f"port_balance: unparsed line in {name}: {line.strip()}")
            if (len(words) - 2) % 4:
                raise SystemExit(f"port_balance: unparsed line in {name}: {line.strip()}")
            cells = [(words[k], words[k + 1], float(words[k + 2]), words[k + 3]) for k in range(2, len(words), 4)]
            paths[words[0]] = (float(words[1]), cells)
    return paths


setup_slack, hold_slack = {}, {}
setup_path, hold_path = {}, {}
setup_delay = collections.defaultdict(dict)
hold_delay = collections.defaultdict(dict)
pin_setup = collections.defaultdict(set)
pin_hold = collections.defaultdict(set)
master = {}
for view, name in enumerate(args.setup):
    for end, (slack, cells) in read_paths(name).items():
        setup_slack[view, end] = slack
        setup_path[view, end] = [cell for cell, _, _, _ in cells]
        for cell, kind, delay, pin in cells:
            setup_delay[cell][view, end] = delay
            master[cell] = kind
            pin_setup[pin].add((view, end))
        pin_setup[end].add((view, end))
for view, name in enumerate(args.hold):
    for end, (slack, cells) in read_paths(name).items():
        hold_slack[view, end] = slack
        hold_path[view, end] = [(cell, pin) for cell, _, _, pin in cells] + [(None, end)]
        for cell, kind, delay, pin in cells:
            hold_delay[cell][view, end] = delay
            master[cell] = kind
            pin_hold[pin].add((view, end))
        pin_hold[end].add((view, end))
first = dict(master)
# Setup at the slow corner lost by endpoints that the lists leave out
# (they start at the bound)
unlisted_loss = collections.defaultdict(float)


# Estimate a swap from the ratio of the two cells' delays
def effect(cell, new):
    old = master[cell]
    if old not in slow or old not in fast or new not in fast:
        return {key: -BOUND for key in setup_delay[cell]}, {key: -BOUND for key in hold_delay[cell]}
    setup_change = {key: -delay * (slow[new] / slow[old] - 1) for key, delay in setup_delay[cell].items()}
    hold_change = {key: delay * (fast[new] / fast[old] - 1) for key, delay in hold_delay[cell].items()}
    return setup_change, hold_change


def swap(cell, new):
    setup_change, hold_change = effect(cell, new)
    for key, change in setup_change.items():
        setup_slack[key] += change
    for key, change in hold_change.items():
        hold_slack[key] += change
    old = master[cell]
    setup_delay[cell] = {key: delay * slow[new] / slow[old] for key, delay in setup_delay[cell].items()}
    hold_delay[cell] = {key: delay * fast[new] / fast[old] for key, delay in hold_delay[cell].items()}
    master[cell] = new


# Take hold buffers off the framer inputs down to the trim target
# The top times the framer from the line clock at the die pin and flat
# timing from the partition registers' mean arrival, so each hold buffer
# past what the top needs comes off the flat setup of these paths.
removed = set()
for key in sorted(hold_slack):
    if not any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.trim_ends):
        continue
    for cell, pin in hold_path[key]:
        if not cell or not cell.startswith("hold") or cell in removed or not re.match(r"^(BUF|HB)", master[cell]):
            continue
        if all(hold_slack[other] - delay >= args.trim_hold for other, delay in hold_delay[cell].items()):
            removed.add(cell)
            for other, delay in hold_delay[cell].items():
                hold_slack[other] -= delay
            for other, delay in setup_delay[cell].items():
                setup_slack[other] += delay
trimmed = len(removed)

REGISTER = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")
FASTER = {"R": ["L", "SL"], "L": ["SL"], "SL": []}
SLOWER = {"SL": ["L", "R"], "L": ["R"], "R": []}


# List the same cell in other thresholds, in the given order
# Registers and clock gates keep their threshold.
def thresholds(kind, order):
    match = VT.match(kind)
    if REGISTER.match(kind) or not match or kind not in slow:
        return []
    stem, vt = match.groups()
    return [stem + other for other in order[vt] if stem + other in slow]


def faster(kind):
    return thresholds(kind, FASTER)


def slower(kind):
    return thresholds(kind, SLOWER)


# Read the slow corner's slack through each candidate pin
through = {}
for name in args.pin_setup:
    with open(name) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"port_balance: unparsed line in {name}: {line.strip()}")
            slack = BOUND if words[1] == "none" else float(words[1])
            through[words[0]] = min(through.get(words[0], BOUND), slack)


def room(pin):
    ends = {end for view, end in pin_hold[pin]}
    loss = max([unlisted_loss[end] for end in ends], default=0.0)
    listed = [setup_slack[key] for key in pin_setup[pin]]
    if args.pin_setup:
        if pin not in through:
            return -BOUND
        return min(listed + [through[pin] - loss])
    return min(listed + [BOUND - loss])


# Cost a delay cell at 1.2 times its light-load delay
# The factor stands for the load that the cell drives, in its setup cost
# at the slow corner and in the hold that it must give at the fast one.
DELAY_LOAD = 1.2


def fitting(pin):
    return [cell for cell in DELAY_CELLS if DELAY_LOAD * slow[cell] <= room(pin) - SETUP]


def covers(cell, shortfall):
    return fast[cell] >= DELAY_LOAD * shortfall


def coverable(key, shortfall):
    """True where some pin of the hold path can take a delay cell for the shortfall."""
    pins = [pin for cell, pin in hold_path[key] if "/" in pin and "/CLK" not in pin]
    return any(covers(cell, shortfall) for pin in pins for cell in fitting(pin))


# Swap thresholds on paths short of setup
# Cells of equal delay go in name order, since the order of a set of
# names changes from one run of Python to the next, and so would the plan.
# A cell gets a faster threshold where every hold path through it keeps
# the hold target, or else where each hold path that would fall short can
# take a delay cell on a pin with setup to spare, which the hold step then
# places. The second case serves the plane slices' input controls, whose
# setup and hold paths share their first cells.
for key in sorted(setup_slack, key=setup_slack.get):
    for cell in sorted(set(setup_path[key]), key=lambda cell: (-setup_delay[cell].get(key, 0), cell)):
        if setup_slack[key] >= SETUP:
            break
        for new in faster(master[cell]):
            after = {other: hold_slack[other] + change for other, change in effect(cell, new)[1].items()}
            if all(slack >= HOLD or coverable(other, HOLD - slack) for other, slack in after.items()):
                swap(cell, new)
                break

# Speed up the whole of a path that is still short of setup
# Where only a few path ends are left, every cell of such a path takes its
# fastest threshold, whose delay falls more at SS than at FF, and the hold
# paths that this leaves short get delay cells on pins that the swaps gave
# setup to spare, in this round where they fit and in the next otherwise.
# The hold step leaves these cells alone.
short = [key for key, slack in setup_slack.items() if slack < SETUP]
forced = set()
if len(short) <= args.force_ends:
    for key in short:
        for cell in sorted(set(setup_path[key])):
            fastest = faster(master[cell])
            if fastest:
                swap(cell, fastest[-1])
            forced.add(cell)

# Take a hold buffer off each path still short of setup
# The hold that it gave is restored at the loads that need it, in the
# next round, by a delay cell on that load alone.
for key, slack in sorted(setup_slack.items(), key=lambda item: item[1]):
    if slack >= SETUP:
        continue
    buffers = [cell for cell in setup_path[key] if cell.startswith("hold") and cell not in removed]
    if buffers:
        removed.add(max(buffers, key=lambda cell: setup_delay[cell].get(key, 0)))


# Put a delay cell on the short branch of each path short of hold
# The cell goes on the input pin of the path, from the endpoint back,
# with the most setup in hand at the slow corner over every listed setup
# path through that pin, and is the smallest whose fast delay covers the
# shortfall at the least cost in setup.
if args.candidates:
    with open(args.candidates, "w") as handle:
        pins = {pin for key, slack in hold_slack.items() if slack < HOLD + 5 for cell, pin in hold_path[key] if "/" in pin}
        handle.write("".join(f"{pin}\n" for pin in sorted(pins)))
    print(f"port_balance: {len(pins)} candidate pins for delay cells")
    sys.exit(0)


delayed = {}
for key in sorted(hold_slack, key=hold_slack.get):
    if hold_slack[key] >= HOLD or any(cell in removed for cell, pin in hold_path[key]):
        continue
    shortfall = HOLD - hold_slack[key]
    candidates = [pin for cell, pin in reversed(hold_path[key]) if pin not in delayed and "/" in pin and "/CLK" not in pin]
    if not candidates:
        continue
    pin = max(candidates, key=room)
    fits = fitting(pin)
    if not fits:
        continue
    covering = [cell for cell in fits if covers(cell, shortfall)]
    if covering:
        delayed[pin] = min(covering, key=lambda cell: slow[cell])
    else:
        delayed[pin] = max(fits, key=lambda cell: fast[cell])
    cost = DELAY_LOAD * slow[delayed[pin]]
    for other in pin_hold[pin]:
        hold_slack[other] += fast[delayed[pin]]
    for other in pin_setup[pin]:
        setup_slack[other] -= cost
    for end in {end for view, end in pin_hold[pin]}:
        unlisted_loss[end] += cost

# Swap thresholds on paths still short of hold
for key in sorted(hold_slack, key=hold_slack.get):
    cells = {cell for cell, pin in hold_path[key] if cell}
    for cell in sorted(cells - forced, key=lambda cell: (-hold_delay[cell].get(key, 0), cell)):
        if hold_slack[key] >= HOLD:
            break
        for new in slower(master[cell]):
            if all(setup_slack[other] + change >= SETUP for other, change in effect(cell, new)[0].items()):
                for (view, end), delay in hold_delay[cell].items():
                    unlisted_loss[end] += delay * (slow[new] - slow[master[cell]]) / fast[master[cell]]
                swap(cell, new)
                break

# Put a hold cell of the same width in place of a hold buffer
# Only in the last round, on each path still short of hold: a hold cell
# drives less than the buffer it replaces, so its cost in setup is taken
# at 1.5 times the light-load figure, and its nets are routed again.
SAME_WIDTH = {"BUFx2": "HB2xp67", "BUFx3": "HB3xp67", "BUFx4": "HB4xp67"}
resized = set()
if args.resize_hold:
    for key in sorted(hold_slack, key=hold_slack.get):
        shortfall = HOLD - hold_slack[key]
        if shortfall <= 0:
            continue
        options = []
        for cell, pin in hold_path[key]:
            if not cell or not cell.startswith("hold") or cell in removed or cell in resized:
                continue
            match = VT.match(master[cell])
            if not match or match.group(1).split("_")[0] not in SAME_WIDTH:
                continue
            for flavour in ("SL", "L", "R"):
                new = f"{SAME_WIDTH[match.group(1).split('_')[0]]}_ASAP7_75t_{flavour}"
                gain = fast[new] - fast[master[cell]]
                cost = 1.5 * (slow[new] - slow[master[cell]])
                if gain >= DELAY_LOAD * shortfall and all(setup_slack[other] - cost >= SETUP for other in setup_delay[cell]):
                    options.append((cost, cell, new, gain))
        if options:
            cost, cell, new, gain = min(options)
            for other in hold_delay[cell]:
                hold_slack[other] += gain
            for other in setup_delay[cell]:
                setup_slack[other] -= cost
            master[cell] = new
            resized.add(cell)

# Write the plan
swaps = {cell: kind for cell, kind in master.items() if kind != first[cell] and cell not in removed and cell not in resized}
with open(args.out, "w") as handle:
    for cell in sorted(swaps):
        handle.write(f"swap {cell} {swaps[cell]}\n")
    for cell in sorted(resized):
        handle.write(f"resize {cell} {master[cell]}\n")
    for cell in sorted(removed):
        handle.write(f"remove {cell}\n")
    for pin in sorted(delayed):
        handle.write(f"delay {pin} {delayed[pin]}\n")
left_setup = sum(1 for slack in setup_slack.values() if slack < SETUP)
left_hold = sum(1 for slack in hold_slack.values() if slack < HOLD)
print(f"port_balance: {len(swaps)} threshold swaps, {len(resized)} hold cells in place of buffers, {len(removed)} hold buffers off ({trimmed} on trimmed ends), {len(delayed)} delay cells;"
      f" estimated after the plan: {left_setup} setup and {left_hold} hold path ends short")
