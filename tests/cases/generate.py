#!/usr/bin/env python3
"""Directed cases for the partition testbench"""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import scp_model as model  # noqa: E402

rng = random.Random(20260)


def chunk(trib, count):
    # Drive noise above count, which the port must ignore
    data = bytes(rng.randrange(256) for _ in range(model.CHUNK_BYTES))
    return f"chunk {trib} {count} {data[::-1].hex()}"


def send(runs, src=0, dst=0):
    cell = model.data_cell(dst, [(etrib, bytes(rng.randrange(256) for _ in range(fill)))
                                 for etrib, fill in runs], src)
    return "send " + model.cell_hex(cell)


PACK_MAPS = [
    "rate 1",
    "map 4 1 10",
    "map 1 2 3",
    "map 6 2 8",
    "map 11 2 13",
    "map 20 6 20",
    "map 31 0 0",
    "map 0 7 31",
    "map 15 5 15",
    "map 16 5 2",
    "unmap 9",
]


def pack_case():
    lines = ["# four runs of 16 bytes"] + PACK_MAPS
    lines += [chunk(4, 16) for _ in range(4)] + ["wait"]

    lines += ["# 64 bytes from two chunks"]
    lines += [chunk(4, 32), chunk(4, 32), "wait"]

    lines += ["# split chunk, then a chunk that does not fit and times out"]
    lines += [chunk(4, 20), chunk(4, 8), chunk(4, 30), "wait"]

    lines += ["# one byte, timeout"]
    lines += [chunk(4, 1), "wait"]

    lines += ["# 17-byte chunks give runs of 16 and 1"]
    lines += [chunk(4, 17), chunk(4, 17), "wait"]

    lines += ["# round robin over the tributaries of one destination, from 31"]
    lines += [chunk(31, 32), chunk(31, 32), "wait"]
    lines += [chunk(11, 8), chunk(6, 8), chunk(1, 8), chunk(11, 5), "wait"]

    lines += ["# next chunk does not fit, the rest times out"]
    lines += [chunk(6, 10), chunk(1, 32), chunk(11, 20), "wait"]

    lines += ["# two tributaries fill 64 bytes"]
    lines += [chunk(15, 32), chunk(16, 32), "wait"]

    lines += ["# unmapped tributary, count 0 and count 33 are dropped"]
    lines += [chunk(9, 32), chunk(4, 0), chunk(4, 33), chunk(20, 12), "wait"]

    lines += ["# timeouts are served in the order they expire"]
    lines += [chunk(15, 5), "gap 100", chunk(0, 9), "wait"]

    lines += ["# four one-byte runs"]
    lines += [chunk(1, 1), chunk(6, 1), chunk(11, 1), chunk(1, 1), "wait"]

    lines += ["# odd fills place bytes at odd offsets"]
    lines += [chunk(6, 3), chunk(11, 7), chunk(1, 13), chunk(6, 31), "wait"]

    lines += ["# map change on an idle tributary"]
    lines += ["map 4 3 22", chunk(4, 32), chunk(4, 32), "wait"]

    lines += ["# map change while the tributary has a chunk staged is held"]
    lines += [chunk(20, 8), "map 20 4 5", chunk(20, 12), "wait"]

    lines += ["# round robin resumes after the last tributary read, with tributaries below it waiting"]
    lines += [chunk(1, 32), chunk(6, 32), "wait"]
    lines += [chunk(11, 8), chunk(1, 8), chunk(6, 8), chunk(11, 8), "wait"]
    return lines


def pointer_case():
    lines = ["# the first cell after reset starts its round robin after tributary 31"]
    lines += PACK_MAPS + ["map 2 0 5"]
    lines += [chunk(31, 16), chunk(2, 16), chunk(31, 16), chunk(2, 16), "wait"]

    lines += ["# tributary round robin starts after the last tributary read by the port"]
    lines += [chunk(4, 32), chunk(4, 32), "wait"]
    lines += [chunk(11, 8), chunk(6, 8), chunk(1, 8), chunk(11, 5), "wait"]
    return lines


def egress_case():
    lines = ["# eight one-byte runs fill every slot"]
    lines += [send([(7, 1)] * 4), send([(7, 1)] * 4), "wait"]

    lines += ["# three one-byte runs leave after the timeout"]
    lines += [send([(9, 1)] * 3), "wait"]

    lines += ["# a run behind eight full slots"]
    lines += [send([(12, 1)] * 4), send([(12, 1)] * 4), send([(12, 16)]), "wait"]

    lines += ["# a 31-byte chunk, then 32-byte chunks, are joined to 32 bytes"]
    lines += [send([(3, 16), (3, 15), (3, 16), (3, 16)]), send([(3, 16), (3, 16)]), "wait"]

    lines += ["# two tributaries in one cell, from another source"]
    lines += [send([(5, 10), (6, 16), (5, 6), (6, 16)], src=3, dst=2), "wait"]

    lines += ["# runs of every length for one tributary"]
    lines += [send([(30, 1), (30, 2), (30, 3), (30, 4)]), send([(30, 5), (30, 6), (30, 7), (30, 8)]),
              send([(30, 9), (30, 10), (30, 11), (30, 12)]), send([(30, 13), (30, 14), (30, 15), (30, 16)]),
              "wait"]
    return lines


def write(name, lines, trib_pointer="destination", sensitive=False):
    text = "\n".join(lines) + "\n"
    (HERE / f"{name}.in").write_text(text)
    expected, exact = model.run_case(text.splitlines(), trib_pointer)
    other, _ = model.run_case(text.splitlines(), "port")
    if not exact:
        raise SystemExit(f"{name}: cells depend on timing")
    if sensitive != (other != expected):
        raise SystemExit(f"{name}: tributary pointer reading {'does not change' if sensitive else 'changes'} the cells")
    (HERE / f"{name}.exp").write_text("\n".join(expected) + "\n")
    cells = sum(line.startswith("cell") for line in expected)
    chunks = sum(line.startswith("chunk") for line in expected)
    print(f"{name}: {cells} cells, {chunks} chunks")


if __name__ == "__main__":
    write("pack", pack_case())
    write("pointer", pointer_case(), sensitive=True)
    write("egress", egress_case())
