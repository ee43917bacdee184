#!/usr/bin/env python3
"""Scan chain trace of a gate netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, read_liberty  # noqa: E402


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, netlist, cells, constants, blocks=None):
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks or {}
        self.values = {}
        self.drivers = {}

        # Map each net to what drives it
        for name in netlist.ports:
            if netlist.ports[name][0] == "input":
                for bit in netlist.port_bits(name):
                    self.drivers[bit] = ("port", bit)
        for name, (master, pins) in netlist.instances.items():
            if master in self.blocks:
                direction = self.blocks[master].directions.get
            elif master in cells:
                direction = cells[master].direction
            elif any(net for net in pins.values()):
                raise ChainError(f"no Liberty cell {master} for {name}")
            else:
                continue
            for pin, net in pins.items():
                if net and direction(pin) == "output":
                    self.drivers[net] = ("cell", name, pin)
        for left, right in netlist.assigns:
            self.drivers[left] = ("assign", right)

        for name, value in constants.items():
            for bit in netlist.port_bits(name):
                self.values[bit] = value

    def value(self, net):
        """Constant value of a net under the held inputs, or None."""
        if net is None:
            return None
        if net.startswith("1'b"):
            return {"0": 0, "1": 1}.get(net[3:])
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            opened.add(current)
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "port":
                self.values[current] = None
                stack.pop()
                continue
            if driver[0] == "assign":
                source = driver[1]
                if source.startswith("1'b"):
                    self.values[current] = self.value(source)
                elif source in self.values:
                    self.values[current] = self.values[source]
                else:
                    stack.append(source)
                    continue
                stack.pop()
                continue
            master, pins = self.netlist.instances[driver[1]]
            cell = self.cells.get(master)
            function = cell.functions.get(driver[2]) if cell else None
            if function is None or cell.flop is not None or cell.latch:
                self.values[current] = None
                stack.pop()
                continue
            pending = [pins.get(pin) for pin in function.inputs
                       if pins.get(pin) and not pins[pin].startswith("1'b") and pins[pin] not in self.values]
            if pending:
                # A net met again on the way down is a loop, so it is unknown
                for pin_net in pending:
                    if pin_net in opened:
                        self.values[pin_net] = None
                stack.extend(p for p in pending if p not in self.values)
                continue
            inputs = {pin: self.value(pins.get(pin)) for pin in function.inputs}
            self.values[current] = function.evaluate(inputs)
            stack.pop()
        return self.values[net]

    def step(self, name, pin):
        """Follow one cell or block backwards: the input net on the path, its inversions and its registers, last first."""
        master, pins = self.netlist.instances[name]
        if master in self.blocks:
            path = self.blocks[master].paths.get(pin)
            if path is None:
                raise ChainError(f"{name}/{pin} ({master}) is not a scan output")
            if isinstance(path, ChainError):
                raise ChainError(f"inside {name} ({master}): {path}")
            start, flops, inversions = path
            return pins.get(start), inversions, [f"{name}/{flop}" for flop in reversed(flops)]
        cell = self.cells[master]
        if cell.latch:
            raise ChainError(f"latch {name} ({master}) on the path")
        output = cell.functions.get(pin)
        if output is None:
            raise ChainError(f"{name}/{pin} ({master}) has no function")
        inputs = {p: self.value(net) for p, net in pins.items() if cell.direction(p) == "input"}

        if cell.flop is None:
            def function(values):
                return output.evaluate(values)
        else:
            state, state_inverse, attributes = cell.flop
            for key in ("clear", "preset"):
                if key in attributes and attributes[key].evaluate(inputs) != 0:
                    raise ChainError(f"{key} of {name} ({master}) is not held inactive")

            def function(values):
                next_state = attributes["next_state"].evaluate(values)
                inverse = None if next_state is None else 1 - next_state
                return output.evaluate({state: next_state, state_inverse: inverse})

        # The path input is the one unknown input net that alone sets the output
        # Synthesis can tie one net to several pins of a cell (A2 and A3 of an
        # AO32, say), so the pins on one net are set together.
        found = []
        unknown = {}
        for candidate, value in inputs.items():
            if value is None:
                unknown.setdefault(pins[candidate], []).append(candidate)
        for candidates in unknown.values():
            low = function(dict(inputs, **{pin: 0 for pin in candidates}))
            high = function(dict(inputs, **{pin: 1 for pin in candidates}))
            if low is not None and high is not None and low != high:
                found.append((candidates[0], low == 1))
        if len(found) != 1:
            held = ", ".join(f"{p}={v}" for p, v in sorted(inputs.items()) if v is not None)
            raise ChainError(f"{name} ({master}) passes {'no' if not found else 'more than one'} "
                             f"input to {pin} (held: {held or 'none'})")
        candidate, inverting = found[0]
        return pins[candidate], int(inverting), [name] if cell.flop is not None else []

    def trace(self, net):
        """Walk back from a net to an input port, counting registers and inversions."""
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net is None or net.startswith("1'b"):
                where = f"{flops[-1]}" if flops else "the output"
                raise ChainError(f"cut: a constant or open pin behind {where}")
            if net in seen:
                raise ChainError(f"loop through net {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainError(f"net {net} has no driver")
            if driver[0] == "port":
                return driver[1], list(reversed(flops)), inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            net, inverting, passed = self.step(driver[1], driver[2])
            inversions += inverting
            flops.extend(passed)


class Block:
    """A hardened block's scan paths, each traced once in its own netlist."""

    def __init__(self, netlist, cells, constants, scan_out):
        self.netlist = netlist
        self.directions = {bit: direction for port, (direction, _) in netlist.ports.items()
                           for bit in netlist.port_bits(port)}
        held = {name: value for name, value in constants.items() if name in netlist.ports}
        tracer = Tracer(netlist, cells, held)
        self.paths = {}
        for output in netlist.port_bits(scan_out):
            try:
                self.paths[output] = tracer.trace(output)
            except ChainError as error:
                self.paths[output] = error


def registers(netlist, cells, blocks, scan_only):
    """Names of the registers, with those inside blocks as INSTANCE/NAME."""
    names = set()
    for name, (master, _) in netlist.instances.items():
        cell = cells.get(master)
        if master in blocks:
            names.update(f"{name}/{inner}" for inner in registers(blocks[master].netlist, cells, {}, scan_only))
        elif cell is not None and cell.flop is not None and (not scan_only or "SI" in cell.directions):
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="MODULE=NETLIST of a hardened block in the netlist")
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE inputs held during shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--stitch-list", help="chain and name of each flip-flop as the stitch ordered them")
    parser.add_argument("--list", help="chain, position and register of every scan register")
    parser.add_argument("--plusargs", help="chain lengths and inversions for the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    block_netlists = {}
    for item in args.block:
        module, path = item.split("=", 1)
        block_netlists[module] = Netlist(path, module)
        print(f"scan_chains: {len(block_netlists[module].instances)} instances in {module} of {path}")
    masters = {master for each in [netlist, *block_netlists.values()] for master, _ in each.instances.values()}
    cells = read_liberty(args.liberty, masters)
    constants = {}
    for item in args.hold:
        name, value = item.split("=")
        constants[name] = int(value)
    print(f"scan_chains: {len(netlist.instances)} instances of {len(masters)} cells in {args.netlist}")

    # Trace each block's chains once
    blocks = {}
    for module, block_netlist in block_netlists.items():
        blocks[module] = Block(block_netlist, cells, constants, args.scan_out)
        for output, path in blocks[module].paths.items():
            if isinstance(path, ChainError):
                print(f"scan_chains: {module} {output}: {path}")
            else:
                print(f"scan_chains: {module} {output}: from {path[0]}, {len(path[1])} registers")

    tracer = Tracer(netlist, cells, constants, blocks)
    outputs = netlist.port_bits(args.scan_out)
    inputs = netlist.port_bits(args.scan_in)
    chains = []
    failed = 0

    # Check the held inputs at each block instance
    for name, (master, pins) in sorted(netlist.instances.items()):
        if master not in blocks:
            continue
        for held, value in constants.items():
            if held in blocks[master].netlist.ports and tracer.value(pins.get(held)) != value:
                print(f"scan_chains: FAIL: {name}/{held} is not held at {value}")
                failed += 1

    for chain, output in enumerate(sorted(outputs, key=lambda bit: int(bit.split("[")[1][:-1]))):
        expected = f"{args.scan_in}[{chain}]"
        try:
            start, flops, inversions = tracer.trace(output)
            if start != expected:
                raise ChainError(f"starts at {start}, not {expected}")
        except ChainError as error:
            print(f"scan_chains: chain {chain} FAIL: {error}")
            failed += 1
            continue
        inverting = inversions % 2
        chains.append((chain, flops, inverting))
        parts = {}
        for flop in flops:
            owner = flop.split("/")[0] if "/" in flop else "top"
            parts[owner] = parts.get(owner, 0) + 1
        shares = f" ({', '.join(f'{count} in {owner}' for owner, count in parts.items())})" if blocks else ""
        print(f"scan_chains: chain {chain}: {expected} to {output}, {len(flops)} registers{shares}, "
              f"{'inverting' if inverting else 'not inverting'}")

    # Every scan register must sit on exactly one chain
    on_chains = [flop for _, flops, _ in chains for flop in flops]
    scan_registers = registers(netlist, cells, blocks, True)
    if len(on_chains) != len(set(on_chains)):
        print("scan_chains: FAIL: a register sits on two chains")
        failed += 1
    left_out = scan_registers - set(on_chains)
    if left_out and not failed:
        print(f"scan_chains: FAIL: {len(left_out)} scan registers on no chain, such as {sorted(left_out)[0]}")
        failed += 1
    other = set(on_chains) - scan_registers
    print(f"scan_chains: {len(on_chains)} registers on {len(chains)} chains, "
          f"{len(other)} of them without a scan input")

    # Every register must be on a chain, scan flip-flop or not
    unscanned = sorted(registers(netlist, cells, blocks, False) - set(on_chains))
    print(f"scan_chains: {len(unscanned)} registers on no chain")
    if unscanned and not failed:
        print(f"scan_chains: FAIL: {len(unscanned)} registers on no chain, such as {unscanned[0]}")
        failed += 1

    # Compare the top's flip-flops with the stitch listing
    if args.stitch_list:
        listed = {}
        with open(args.stitch_list) as listing:
            for line in listing:
                chain, name = line.rstrip("\n").split("\t")
                listed.setdefault(int(chain), []).append(re.sub(r"\\([\[\]])", r"\1", name))
        stitched = {name for names in listed.values() for name in names}
        if not stitched:
            print(f"scan_chains: FAIL: no flip-flops in {args.stitch_list}")
            failed += 1
        for chain, flops, _ in chains:
            traced = [flop for flop in flops if flop in stitched]
            if traced != listed.get(chain, []):
                print(f"scan_chains: chain {chain} FAIL: {len(traced)} stitched flip-flops traced, "
                      f"not the {len(listed.get(chain, []))} of the stitch listing in its order")
                failed += 1
        print(f"scan_chains: {len(stitched)} flip-flops of the stitch listing compared")

    if args.list:
        with open(args.list, "w") as listing:
            for chain, flops, _ in chains:
                for position, flop in enumerate(flops):
                    listing.write(f"{chain}\t{position}\t{flop}\n")
    if failed or len(chains) != len(inputs):
        print(f"scan_chains: FAIL, {failed} faults, {len(outputs) - len(chains)} of {len(outputs)} chains broken")
        sys.exit(1)
    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            plusargs.write(f"+chains={len(chains)}\n")
            for chain, flops, inverting in chains:
                plusargs.write(f"+length{chain}={len(flops)}\n+invert{chain}={inverting}\n")
    print("scan_chains: PASS")


if __name__ == "__main__":
    main()
