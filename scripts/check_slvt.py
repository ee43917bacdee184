#!/usr/bin/env python3
"""SLVT share of each level's routed netlist"""

import argparse
import collections
import os
import re
import sys

# Escaped identifiers run to the next white space
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
FLIP_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_SL$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


class Unparsed(Exception):
    pass


def statements(text):
    """Token lists of each statement, with endmodule as one of its own."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for token in TOKEN.findall(text):
        if token == "endmodule" and not current:
            yield [token]
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise Unparsed(f"statement without an end: {' '.join(current[:8])}")


def count_cells(path, level):
    """Masters of the level's instances, counted."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error}")
    masters = collections.Counter()
    module = None
    found = False
    for statement in statements(text):
        head = statement[0] if statement else ""
        if head == "module":
            module = statement[1]
            found |= module == level
        elif head == "endmodule":
            module = None
        elif module is None:
            raise Unparsed(f"statement outside a module: {' '.join(statement[:8])}")
        elif head in DECLARATIONS:
            continue
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            if module == level:
                masters[head] += 1
        else:
            raise Unparsed(f"unparsed statement in {module}: {' '.join(statement[:8])}")
    if not found:
        raise Unparsed(f"no module {level} in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit-pct", type=float, default=25.0)
    parser.add_argument("--macro", action="append", default=[], help="a master that is a block, not a cell")
    arguments = parser.parse_args()

    lines = []
    faults = 0
    misses = 0

    def note(text):
        print(text)
        lines.append(text)

    note(f"SLVT cells as a share of each level's standard cells, clock network included (limit {arguments.limit_pct:.1f}%), and no SLVT flip-flop")
    note(f"{'level':10} {'cells':>8} {'SLVT':>8} {'share':>7} {'macros':>7}  netlist")
    for item in arguments.netlists:
        level, _, path = item.partition("=")
        if not path:
            note(f"FAIL  {item}: give LEVEL=NETLIST")
            faults += 1
            continue
        try:
            masters = count_cells(path, level)
        except Unparsed as error:
            note(f"FAIL  {level}: {error}")
            faults += 1
            continue
        unknown = sorted(m for m in masters if m not in arguments.macro and not STANDARD_CELL.match(m))
        if unknown:
            note(f"FAIL  {level}: masters that are neither cells nor named macros: {', '.join(unknown[:5])}")
            faults += 1
            continue
        cells = sum(n for m, n in masters.items() if m not in arguments.macro)
        macros = sum(n for m, n in masters.items() if m in arguments.macro)
        slvt = sum(n for m, n in masters.items() if m.endswith("_SL"))
        if cells == 0:
            note(f"FAIL  {level}: no standard cells in {path}")
            faults += 1
            continue
        share = 100.0 * slvt / cells
        verdict = "ok" if share <= arguments.limit_pct else "MISS"
        note(f"{level:10} {cells:8d} {slvt:8d} {share:6.1f}% {macros:7d}  {path}  {verdict}")
        if verdict == "MISS":
            misses += 1
            note(f"miss slvt_share_{level} {share:.1f}")
        flops = sum(n for m, n in masters.items() if FLIP_FLOP.match(m))
        if flops:
            note(f"{level:10} MISS {flops} SLVT flip-flops, which must be LVT or RVT")
            misses += 1
            note(f"miss slvt_flops_{level} {flops}")

    failed = misses + faults
    note(f"slvt: {'FAIL' if failed else 'PASS'}, {misses} misses, {faults} faults")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
