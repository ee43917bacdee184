#!/usr/bin/env python3
"""Netlist copy with one scan register pin tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", default="SI", help="SI cuts a chain link, CLK stops one register")
    parser.add_argument("--index", type=int, default=2000, help="which scan register, in netlist order")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instance = re.compile(r"^\s*(SDF\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    matches = list(instance.finditer(text))
    if args.index >= len(matches):
        sys.exit(f"cut_scan_link: only {len(matches)} scan registers")
    match = matches[args.index]
    body, count = re.subn(r"\." + args.pin + r"\([^)]*\)", "." + args.pin + "(1'b0)", match.group(3))
    if count != 1:
        sys.exit(f"cut_scan_link: {match.group(2)} has no pin {args.pin}")
    start, end = match.span(3)
    with open(args.output, "w") as target:
        target.write(text[:start] + body + text[end:])
    print(f"cut_scan_link: {args.pin} of {match.group(2)} ({match.group(1)}) tied low in {args.output}")


if __name__ == "__main__":
    main()
