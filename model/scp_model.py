#!/usr/bin/env python3
"""Asilahi-SCP reference model"""

import sys
from collections import deque

TRIBS = 32
PORTS = 8
CELL_PAYLOAD = 64
RUN_BYTES = 16
CHUNK_BYTES = 32
STAGED_PER_TRIB = 4
SLOTS_PER_TRIB = 8
OPEN_TIMEOUT = 256
SHORT_TIMEOUT = 64
RATE_ADDRESS = 32

TYPE_DATA = 0
TYPE_CONFIG = 1

# Line cycle length in core cycles, by rate (1: 850 MHz, 0: 425 MHz)
LINE_CYCLE = {1: 1.1765 / 0.7407, 0: 2.3529 / 0.7407}

# Two timeouts closer than this can be served in either order
TIMEOUT_MARGIN = 24


def runs_of(count):
    """Run lengths of a chunk of count bytes."""
    if count > RUN_BYTES:
        return [RUN_BYTES, count - RUN_BYTES]
    return [count]


def chunk_valid(count):
    return 1 <= count <= CHUNK_BYTES


# Map entries

def map_entry(dst, etrib, valid=1):
    return (valid << 8) | (etrib << 3) | dst


def map_fields(entry):
    """(valid, destination port, egress tributary) of a map entry."""
    return (entry >> 8) & 1, entry & 7, (entry >> 3) & 31


# Cells, as 72 bytes: header bytes 0 to 7, payload bytes 8 to 71

def header(cell_type, src, dst, runs):
    """Header word; runs is a list of (egress tributary, fill)."""
    word = cell_type | (src << 4) | (dst << 7)
    if runs:
        word |= (len(runs) - 1) << 10
    for index, (etrib, fill) in enumerate(runs):
        word |= (etrib | (fill << 5)) << (12 + 10 * index)
    return word


def parse_header(word):
    count = ((word >> 10) & 3) + 1
    runs = []
    for index in range(count):
        field = (word >> (12 + 10 * index)) & 0x3FF
        runs.append((field & 31, field >> 5))
    return {"type": word & 15, "src": (word >> 4) & 7, "dst": (word >> 7) & 7,
            "runs": runs}


def data_cell(dst, runs, src=0):
    """Data cell from runs given as (egress tributary, bytes)."""
    fields = [(etrib, len(data)) for etrib, data in runs]
    payload = b"".join(bytes(data) for _, data in runs)
    assert len(runs) <= 4 and len(payload) <= CELL_PAYLOAD
    word = header(TYPE_DATA, src, dst, fields)
    return word.to_bytes(8, "little") + payload.ljust(CELL_PAYLOAD, b"\0")


def config_cell(dst, address, data):
    payload = bytes([address & 63, 0, data & 255, (data >> 8) & 255])
    word = header(TYPE_CONFIG, 0, dst, [])
    return word.to_bytes(8, "little") + payload.ljust(CELL_PAYLOAD, b"\0")


def cell_runs(cell):
    """Runs of a data cell as (egress tributary, bytes)."""
    fields = parse_header(int.from_bytes(cell[:8], "little"))["runs"]
    runs, offset = [], 8
    for etrib, fill in fields:
        runs.append((etrib, cell[offset:offset + fill]))
        offset += fill
    return runs


def cell_hex(cell):
    """Cell as the 576-bit bus value in hex, bit 575 first."""
    return int.from_bytes(cell, "little").to_bytes(72, "big").hex()


def cell_from_hex(text):
    return int(text, 16).to_bytes(72, "little")


def chunk_hex(data):
    return bytes(data).ljust(CHUNK_BYTES, b"\0")[::-1].hex()


def chunk_from_hex(text, count):
    return int(text, 16).to_bytes(CHUNK_BYTES, "little")[:count]


# Plane slice

def steer(plane, cell):
    """What plane slice k does with a cell from fab<k>_in."""
    fields = parse_header(int.from_bytes(cell[:8], "little"))
    if fields["dst"] not in (2 * plane, 2 * plane + 1):
        return ("drop",)
    if fields["type"] == TYPE_DATA:
        return ("data", fields["dst"])
    if fields["type"] == TYPE_CONFIG:
        address = cell[8] & 63
        data = (cell[10] | (cell[11] << 8)) & 0x1FF
        return ("config", fields["dst"], address, data)
    return ("drop",)


def to_fabric(port, cell):
    """A cell from port's cell_out as it leaves on fab<k>_out."""
    word = int.from_bytes(cell[:8], "little") & ~(7 << 4) | (port << 4)
    return word.to_bytes(8, "little") + cell[8:]


# Ingress packer

class Ingress:
    """Staging and run selection of one port, at transaction level.

    The cells are exact while every chunk of a phase is staged before the
    first cell of the phase opens and no two destinations wait on their
    timeouts at once; otherwise exact is cleared. Each cell also gets the
    reason it opened (threshold or timeout) and the event its wait started
    from, as ("offer", index of the chunk) or ("cell", index of the cell).
    """

    def __init__(self, trib_pointer="destination"):
        self.map = [0] * TRIBS
        self.rate = None
        self.staged = [deque() for _ in range(TRIBS)]
        self.held = None
        self.waiting = deque()
        self.last_dst = PORTS - 1
        self.trib_pointer = trib_pointer
        self.last_trib = [TRIBS - 1] * PORTS
        self.timer = {}
        self.now = 0.0
        self.drops = 0
        self.offers = 0
        self.cells = []
        self.reasons = []
        self.exact = True
        self.opened_early = False

    # Registers

    def write(self, address, data):
        if address < TRIBS:
            if self.held is not None:
                self.drain(until_free=self.held[0])
            if self.staged[address]:
                self.held = (address, data)
            else:
                self.map[address] = data
        elif address == RATE_ADDRESS:
            self.rate = data & 1

    # Chunks from fr_in, in staging order

    def offer(self, trib, data):
        if self.opened_early:
            self.exact = False
        self.now += LINE_CYCLE[self.rate if self.rate is not None else 1]
        event = ("offer", self.offers)
        self.offers += 1
        if self.waiting or (self.held and self.held[0] == trib):
            self.waiting.append((trib, data))
            return
        self.stage(trib, data, event)

    def gap(self, cycles):
        self.now += cycles * LINE_CYCLE[self.rate if self.rate is not None else 1]

    def stage(self, trib, data, event):
        valid, dst, etrib = map_fields(self.map[trib])
        if not valid or not chunk_valid(len(data)):
            self.drops += 1
            return
        if len(self.staged[trib]) == STAGED_PER_TRIB:
            self.exact = False
            self.drain(until_free=trib, room=True)
        if not self.pending(dst):
            self.timer[dst] = (self.now, event)
        self.staged[trib].append((dst, etrib, bytes(data)))
        while self.open_ready(timeouts=False, event=event):
            self.opened_early = True
            event = None

    # Run selection

    def pending(self, dst):
        return [chunk for queue in self.staged for chunk in queue if chunk[0] == dst]

    def threshold(self, dst):
        chunks = self.pending(dst)
        runs = sum(len(runs_of(len(chunk[2]))) for chunk in chunks)
        return runs >= 4 or sum(len(chunk[2]) for chunk in chunks) >= CELL_PAYLOAD

    def open_ready(self, timeouts, event=None):
        reason = ("threshold",) + (event or ("cell", len(self.cells) - 1))
        ready = [dst for dst in range(PORTS) if self.pending(dst) and self.threshold(dst)]
        if not ready and timeouts:
            waiting = sorted((self.timer[dst][0], dst) for dst in range(PORTS) if self.pending(dst))
            if not waiting:
                return False
            if len(waiting) > 1 and waiting[1][0] - waiting[0][0] < TIMEOUT_MARGIN:
                self.exact = False
            start, dst = waiting[0]
            self.now = max(self.now, start + OPEN_TIMEOUT)
            reason = ("timeout",) + self.timer[dst][1]
            ready = [dst]
        if not ready:
            return False
        dst = min(ready, key=lambda d: (d - self.last_dst - 1) % PORTS)
        self.reasons.append(reason)
        self.build(dst)
        return True

    def build(self, dst):
        self.last_dst = dst
        self.timer[dst] = (self.now, ("cell", len(self.cells)))
        pointer = dst if self.trib_pointer == "destination" else 0
        runs = []
        while True:
            candidates = [t for t in range(TRIBS) if self.staged[t] and self.staged[t][0][0] == dst]
            if not candidates:
                break
            last = self.last_trib[pointer]
            trib = min(candidates, key=lambda t: (t - last - 1) % TRIBS)
            _, etrib, data = self.staged[trib][0]
            lengths = runs_of(len(data))
            if len(runs) + len(lengths) > 4:
                break
            self.staged[trib].popleft()
            self.last_trib[pointer] = trib
            offset = 0
            for length in lengths:
                runs.append((etrib, data[offset:offset + length]))
                offset += length
            self.now += 1
            if self.held and self.held[0] == trib and not self.staged[trib]:
                self.map[trib] = self.held[1]
                self.held = None
        self.cells.append(data_cell(dst, runs))

    def drain(self, until_free=None, room=False):
        """Let cells leave, with timeouts, until the port is idle or a
        tributary has room or has no chunk staged."""
        while True:
            if until_free is not None:
                queue = self.staged[until_free]
                if (room and len(queue) < STAGED_PER_TRIB) or (not room and not queue):
                    break
            if self.held and not self.staged[self.held[0]]:
                self.map[self.held[0]] = self.held[1]
                self.held = None
            if self.waiting and not (self.held and self.held[0] == self.waiting[0][0]):
                self.stage(*self.waiting.popleft(), ("cell", len(self.cells) - 1))
                continue
            if not self.open_ready(timeouts=True):
                break
        self.opened_early = False


# Egress unpacker

class Egress:
    """Egress slots and chunk joiner of one port, byte streams exact.

    A chunk is sent as soon as a tributary holds 32 bytes or all its
    slots are in use, and the rest leaves as short chunks at the end.
    Each chunk is (tributary, bytes, reason, index of the cell that held
    its first byte), where reason is full, slots or timeout.
    """

    def __init__(self):
        self.slots = [deque() for _ in range(TRIBS)]
        self.chunks = []
        self.cells = 0

    def take(self, cell):
        for etrib, data in cell_runs(cell):
            slots = self.slots[etrib]
            slots.append([bytearray(data), self.cells])
            while self.held(etrib) >= CHUNK_BYTES or len(slots) == SLOTS_PER_TRIB:
                self.send(etrib, "full" if self.held(etrib) >= CHUNK_BYTES else "slots")
        self.cells += 1

    def held(self, etrib):
        return sum(len(slot[0]) for slot in self.slots[etrib])

    def send(self, etrib, reason):
        slots = self.slots[etrib]
        first = slots[0][1]
        chunk = bytearray()
        while slots and len(chunk) < CHUNK_BYTES:
            data = slots[0][0]
            taken = min(len(data), CHUNK_BYTES - len(chunk))
            chunk += data[:taken]
            del data[:taken]
            if not data:
                slots.popleft()
        self.chunks.append((etrib, bytes(chunk), reason, first))

    def flush(self):
        for etrib in range(TRIBS):
            while self.slots[etrib]:
                self.send(etrib, "timeout")


# Case files

def run_case(lines, trib_pointer="destination"):
    """Expected lines for the operations of a case file."""
    ingress = Ingress(trib_pointer)
    egress = Egress()
    out = []
    sent = 0

    def settle():
        nonlocal sent
        ingress.drain()
        egress.flush()
        for cell, reason in zip(ingress.cells[sent:], ingress.reasons[sent:]):
            out.append(f"cell {cell_hex(cell)} {reason[0]} {reason[1]} {reason[2]}")
        sent = len(ingress.cells)
        for etrib, data, reason, first in egress.chunks:
            out.append(f"chunk {etrib} {len(data)} {reason} {first} {chunk_hex(data)}")
        egress.chunks.clear()
        out.append(f"wait {sent} {ingress.drops}")

    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        op, args = words[0], words[1:]
        if op == "map":
            trib, dst, etrib = (int(word) for word in args)
            ingress.write(trib, map_entry(dst, etrib))
        elif op == "unmap":
            ingress.write(int(args[0]), 0)
        elif op == "cfg":
            ingress.write(int(args[0]), int(args[1], 16))
        elif op == "rate":
            ingress.write(RATE_ADDRESS, int(args[0]))
        elif op == "chunk":
            count = int(args[1])
            data = chunk_from_hex(args[2], count) if chunk_valid(count) else bytes(count)
            ingress.offer(int(args[0]), data)
        elif op == "gap":
            ingress.gap(int(args[0]))
        elif op == "send":
            egress.take(cell_from_hex(args[0]))
        elif op == "idle":
            pass
        elif op == "wait":
            settle()
        else:
            raise ValueError(f"unknown operation {op}")
    settle()
    return out, ingress.exact


def main(argv):
    if len(argv) < 2:
        print("usage: scp_model.py CASE [--trib-pointer destination|port]", file=sys.stderr)
        return 2
    trib_pointer = argv[argv.index("--trib-pointer") + 1] if "--trib-pointer" in argv else "destination"
    with open(argv[1]) as handle:
        out, exact = run_case(handle.readlines(), trib_pointer)
    print("\n".join(out))
    if not exact:
        print(f"{argv[1]}: cell order depends on timing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
