#!/usr/bin/env python3
"""Remove output ports from the top module of a flat netlist."""

import argparse
import re
import sys


def remove_ports(text, top, names):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()([^;]*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports: no module {top}")
    ports = [port.strip() for port in match.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]

    # Keep each removed output as a wire, so that its drivers stay legal
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = remove_ports(text, args.top, args.port)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"remove_ports: {', '.join(args.port)} taken off {args.top} in {args.output}")


if __name__ == "__main__":
    main()
