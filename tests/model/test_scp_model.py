"""Reference model tests"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import scp_model as model  # noqa: E402


def ingress_with_maps(maps, trib_pointer="port"):
    ingress = model.Ingress(trib_pointer)
    ingress.write(model.RATE_ADDRESS, 1)
    for trib, (dst, etrib) in maps.items():
        ingress.write(trib, model.map_entry(dst, etrib))
    return ingress


def cell_fields(cell):
    return model.parse_header(int.from_bytes(cell[:8], "little"))


def test_header_bits():
    word = model.header(0, 0, 5, [(3, 16), (31, 1)])
    assert word & 15 == 0
    assert (word >> 7) & 7 == 5
    assert (word >> 10) & 3 == 1
    assert (word >> 12) & 31 == 3 and (word >> 17) & 31 == 16
    assert (word >> 22) & 31 == 31 and (word >> 27) & 31 == 1
    assert word >> 32 == 0


def test_cell_layout():
    cell = model.data_cell(2, [(1, b"\x11" * 16), (9, b"\x22\x33")])
    value = int(model.cell_hex(cell), 16)
    assert (value >> 64) & 255 == 0x11
    assert (value >> (64 + 8 * 16)) & 255 == 0x22
    assert (value >> (64 + 8 * 17)) & 255 == 0x33
    assert value >> (64 + 8 * 18) == 0
    assert model.cell_runs(cell) == [(1, b"\x11" * 16), (9, b"\x22\x33")]


def test_runs_of():
    assert model.runs_of(1) == [1]
    assert model.runs_of(16) == [16]
    assert model.runs_of(17) == [16, 1]
    assert model.runs_of(32) == [16, 16]


def test_map_entry():
    entry = model.map_entry(6, 21)
    assert entry == 0x100 | (21 << 3) | 6
    assert model.map_fields(entry) == (1, 6, 21)


def test_steering():
    cell = model.config_cell(5, 32, 1)
    assert model.steer(2, cell) == ("config", 5, 32, 1)
    assert model.steer(1, cell) == ("drop",)
    data = model.data_cell(4, [(0, b"\x01")])
    assert model.steer(2, data) == ("data", 4)
    reserved = bytes([data[0] | 7]) + data[1:]
    assert model.steer(2, reserved) == ("drop",)
    assert cell_fields(model.to_fabric(3, data))["src"] == 3


def test_four_runs_close_a_cell():
    ingress = ingress_with_maps({4: (1, 10)})
    for _ in range(5):
        ingress.offer(4, bytes(16))
    assert len(ingress.cells) == 1
    ingress.drain()
    assert [len(cell_fields(cell)["runs"]) for cell in ingress.cells] == [4, 1]


def test_runs_that_do_not_fit_wait():
    ingress = ingress_with_maps({4: (1, 10)})
    for count in (20, 8, 30):
        ingress.offer(4, bytes(count))
    ingress.drain()
    fills = [[fill for _, fill in cell_fields(cell)["runs"]] for cell in ingress.cells]
    assert fills == [[16, 4, 8], [16, 14]]


def test_tributary_round_robin():
    ingress = ingress_with_maps({1: (2, 3), 6: (2, 8), 11: (2, 13)})
    for trib in (11, 6, 1, 11):
        ingress.offer(trib, bytes(8))
    runs = cell_fields(ingress.cells[0])["runs"]
    assert [etrib for etrib, _ in runs] == [3, 8, 13, 13]


def test_pointer_readings_differ():
    maps = {4: (1, 10), 1: (2, 3), 6: (2, 8), 11: (2, 13)}
    orders = []
    for reading in ("port", "destination"):
        ingress = ingress_with_maps(maps, reading)
        ingress.offer(4, bytes(32))
        ingress.offer(4, bytes(32))
        for trib in (11, 6, 1, 11):
            ingress.offer(trib, bytes(8))
        orders.append([etrib for etrib, _ in cell_fields(ingress.cells[1])["runs"]])
    assert orders == [[8, 13, 3, 13], [3, 8, 13, 13]]


def test_timeouts_in_expiry_order():
    ingress = ingress_with_maps({15: (5, 15), 0: (7, 31)})
    ingress.last_dst = 6
    ingress.offer(15, bytes(5))
    ingress.gap(100)
    ingress.offer(0, bytes(9))
    ingress.drain()
    assert [cell_fields(cell)["dst"] for cell in ingress.cells] == [5, 7]
    assert ingress.exact


def test_close_timeouts_are_not_exact():
    ingress = ingress_with_maps({15: (5, 15), 0: (7, 31)})
    ingress.offer(15, bytes(5))
    ingress.offer(0, bytes(9))
    ingress.drain()
    assert not ingress.exact


def test_drops():
    ingress = ingress_with_maps({4: (1, 10)})
    ingress.offer(9, bytes(32))
    ingress.offer(4, bytes(0))
    ingress.offer(4, bytes(33))
    ingress.drain()
    assert ingress.drops == 3 and not ingress.cells


def test_held_map_write():
    ingress = ingress_with_maps({20: (6, 20)})
    ingress.offer(20, bytes(8))
    ingress.write(20, model.map_entry(4, 5))
    assert ingress.held is not None
    ingress.offer(20, bytes(12))
    ingress.drain()
    fields = [cell_fields(cell) for cell in ingress.cells]
    assert [(f["dst"], f["runs"]) for f in fields] == [(6, [(20, 8)]), (4, [(5, 12)])]


def test_random_ingress_keeps_streams():
    rng = random.Random(7)
    maps = {trib: (trib % 8, trib) for trib in range(32)}
    ingress = ingress_with_maps(maps)
    sent = {trib: bytearray() for trib in range(32)}
    for _ in range(3000):
        trib = rng.randrange(32)
        data = bytes(rng.randrange(256) for _ in range(rng.randint(1, 32)))
        sent[trib] += data
        ingress.offer(trib, data)
    ingress.drain()
    got = {trib: bytearray() for trib in range(32)}
    for cell in ingress.cells:
        fields = cell_fields(cell)
        assert 1 <= len(fields["runs"]) <= 4
        assert sum(fill for _, fill in fields["runs"]) <= 64
        for etrib, data in model.cell_runs(cell):
            assert maps[etrib][0] == fields["dst"]
            got[etrib] += data
    assert got == sent


def test_egress_slots_and_timeout():
    egress = model.Egress()
    for _ in range(2):
        egress.take(model.data_cell(0, [(7, b"\x01")] * 4))
    egress.take(model.data_cell(0, [(9, b"\x02")] * 3))
    egress.flush()
    assert [(t, len(d), r) for t, d, r, _ in egress.chunks] == [(7, 8, "slots"), (9, 3, "timeout")]


def test_egress_joins_across_runs():
    egress = model.Egress()
    egress.take(model.data_cell(0, [(3, bytes(16)), (3, bytes(15)), (3, bytes(16)), (3, bytes(16))]))
    egress.take(model.data_cell(0, [(3, bytes(16)), (3, bytes(16))]))
    egress.flush()
    assert [len(d) for _, d, _, _ in egress.chunks] == [32, 32, 31]


def test_random_egress_keeps_streams():
    rng = random.Random(11)
    egress = model.Egress()
    sent = {trib: bytearray() for trib in range(32)}
    for _ in range(2000):
        runs, room = [], 64
        while len(runs) < 4 and room:
            fill = rng.randint(1, min(16, room))
            trib = rng.randrange(4)
            data = bytes(rng.randrange(256) for _ in range(fill))
            runs.append((trib, data))
            sent[trib] += data
            room -= fill
        egress.take(model.data_cell(0, runs))
    egress.flush()
    got = {trib: bytearray() for trib in range(32)}
    for trib, data, reason, _ in egress.chunks:
        assert 1 <= len(data) <= 32
        assert (len(data) == 32) == (reason == "full")
        got[trib] += data
    assert got == sent


def test_case_files_are_current():
    for name in ("pack", "pointer", "egress"):
        lines = (ROOT / "tests" / "cases" / f"{name}.in").read_text().splitlines()
        expected = (ROOT / "tests" / "cases" / f"{name}.exp").read_text().splitlines()
        out, exact = model.run_case(lines)
        assert exact and out == expected, name


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
