# ------------------------------------------------------------------
# test_model.py: self-tests of the reference model
# ------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import mvu_model as mm  # noqa: E402
from mvu_model import access_field, bundle_word, ldst_op, matrix_op  # noqa: E402


def test_access_formula():
    assert mm.access_cells(access_field(0, 2, 5)) == [(5, m) for m in range(8)]
    assert mm.access_cells(access_field(1, 0, 3)) == [(m, 3) for m in range(8)]
    assert mm.access_cells(access_field(1, 3, 3)) == mm.access_cells(access_field(1, 0, 3))

    # four 4x4 matrices, column 5 is column 1 of block row 1
    cells = mm.access_cells(access_field(1, 1, 5))
    assert cells == [(4, 1), (5, 1), (6, 1), (7, 1), (4, 5), (5, 5), (6, 5), (7, 5)]

    # sixteen 2x2 matrices, column 7 is column 1 of block row 3
    cells = mm.access_cells(access_field(1, 2, 7))
    assert cells == [(6, 1), (7, 1), (6, 3), (7, 3), (6, 5), (7, 5), (6, 7), (7, 7)]

    # a column write lands where the same column read takes it from
    model = mm.Mvu()
    model.matrix = [[mm.pack(r, c) for c in range(8)] for r in range(8)]
    field = access_field(1, 2, 6)
    vector = [mm.pack(100 + m, -m) for m in range(8)]
    model.write_access(field, vector)
    assert model.read_access(model.matrix, field) == vector


def test_product_4x4():
    a = [[complex((3 * r + c) % 17 - 8, (r * c) % 11 - 5) for c in range(4)] for r in range(4)]
    b = [[complex((r + 2 * c) % 13 - 6, (5 * r + c) % 7 - 3) for c in range(4)] for r in range(4)]
    expected = [[sum(a[r][t] * b[t][j] for t in range(4)) for j in range(4)] for r in range(4)]

    def element(z):
        return mm.pack(int(z.real), int(z.imag))

    model = mm.Mvu()
    model.elem_shift = 0
    for r in range(4):
        model.vector_memory[0][r] = [element(a[r][c]) for c in range(4)] + [0] * 4
    for j in range(4):
        model.vector_memory[1][j] = [element(b[t][j]) for t in range(4)] + [0] * 4
    for r in range(4):
        model.execute(bundle_word(0, ldst_op(mm.LS_LD, bank=0, addr=r, acc=access_field(0, 1, r))))
    for j in range(4):
        model.execute(bundle_word(0, ldst_op(mm.LS_LD, bank=1, addr=j,
                                             acc=access_field(1, 1, 4 + j))))

    for r in range(4):
        for j in range(4):
            model.execute(bundle_word(matrix_op(mm.OP_MAC, clr=1, ra=r,
                                                src=access_field(1, 1, 4 + j),
                                                wr=mm.WR_REDUCE, rgrain=1, rpos=j, rr=r)))
    for r in range(4):
        assert [mm.unpack(e) for e in model.result_rows[r][0:4]] == \
            [(int(z.real), int(z.imag)) for z in expected[r]]


def test_rnd16_edges():
    assert mm.rnd16(3, 1) == 2
    assert mm.rnd16(-3, 1) == -1
    assert mm.rnd16(-1, 1) == 0
    assert mm.rnd16(5 << 14, 15) == 3
    assert mm.rnd16(-(5 << 14), 15) == -2
    assert mm.rnd16(32767, 0) == 32767
    assert mm.rnd16(32768, 0) == 32767
    assert mm.rnd16(-32768, 0) == -32768
    assert mm.rnd16(-32769, 0) == -32768
    assert mm.rnd16(65534, 1) == 32767
    assert mm.rnd16(-65537, 1) == -32768
    assert mm.rnd16(-65538, 1) == -32768
    assert mm.rnd16(1 << 42, 31) == 2048
    assert mm.rnd32(-(1 << 42), 0) == -(1 << 31)
    assert mm.rnd32(3 << 30, 31) == 2
    assert mm.rnd16(131071, 1) == 32767
    assert mm.rnd16((65535 << 9) + 256, 9) == 32767


def test_carry_out_event():
    model = mm.Mvu()
    for part, shift in ((131071, 1), ((65535 << 9) + 256, 9), (131070, 1), (131069, 1),
                        (131072, 1), (-131073, 1), (65535, 0)):
        model._round(part, shift, 16)
    assert model.round_events["carry_out_16"] == 2


def test_workload_one_bundle_a_cycle():
    stream = [(word, False) for word in mm.workload_prologue()]
    first = len(stream)
    for window in range(64):
        stream += [(word, False) for word in mm.workload_window(window)]
    last = len(stream) - 1
    stream += [(word, False) for word in mm.workload_epilogue(63)]

    records = mm.IssueTiming().run(stream)
    assert mm.window_cycles(records, first, last) == 1024
    for n in range(first, last + 1):
        assert records[n]["e0"] == [records[n]["accept"]]
        assert records[n]["held"] == 0

    # the load of row 1 moved from cycle 9 to cycle 12 lands too late for cycle 16
    late = list(stream)
    slot = ((1 << 40) - 1) << 48
    for window in range(64):
        base = first + 16 * window
        row_load = late[base + 9][0] & slot
        late[base + 9] = (late[base + 9][0] & ~slot, False)
        late[base + 12] = (late[base + 12][0] | row_load, False)
    records = mm.IssueTiming().run(late)
    assert mm.window_cycles(records, first, last) == 1024 + 2 * 63
    assert sum(records[n]["held"] for n in range(first, last + 1)) == 2 * 63


def test_scalar_latency():
    word = bundle_word(matrix_op(mm.OP_MAC, clr=1, wr=mm.WR_SCALAR))
    records = mm.IssueTiming().run([(word, False)])
    assert records[0]["e0"][0] + mm.RESULT_STAGE == records[0]["accept"] + 14


def test_strobe_rule():
    model = mm.Mvu()
    old = [mm.pack(m, m) for m in range(8)]
    new = [mm.pack(-m, 7) for m in range(8)]
    model.vector_memory[1][4] = old[:]
    address = (1 << 13) | (4 << 5)

    assert model.axi_write(address, 5, mm.BURST_INCR, [(mm.vector_to_word(new), 0x0000FF0F)]) \
        == mm.SLVERR
    assert model.vector_memory[1][4] == old
    assert model.axi_write(address, 5, mm.BURST_INCR, [(mm.vector_to_word(new), 0)]) == mm.OKAY
    assert model.vector_memory[1][4] == old
    assert model.axi_write(address + 16, 3, mm.BURST_INCR,
                           [(mm.vector_to_word(new), 0x00FF0000)]) == mm.OKAY
    assert model.vector_memory[1][4] == old[0:4] + new[4:6] + old[6:8]
    assert model.axi_write(mm.CONST_BASE, 5, mm.BURST_INCR,
                           [(mm.vector_to_word(new), 0x00FFFFFF)]) == mm.SLVERR
    assert model.constant[1][0] == [None] * 8


def test_case_files_current():
    for builder in gen_cases.CASES:
        case = builder()
        path = os.path.join(gen_cases.CASE_DIR, case.name + ".hex")
        with open(path) as handle:
            lines = [line.strip() for line in handle if not line.startswith("//")]
        assert all(len(line) == 128 for line in lines)
        assert [int(line, 16) for line in lines] == case.records + [0]


def field(record, high, low):
    return (record >> low) & ((1 << (high - low + 1)) - 1)


def test_case_files_replay():
    """Fields read back at the positions of the case format give the same outcome."""
    for builder in gen_cases.CASES:
        path = os.path.join(gen_cases.CASE_DIR, builder.__name__[5:] + ".hex")
        with open(path) as handle:
            records = [int(line, 16) for line in handle if not line.startswith("//")]
        model = mm.Mvu()
        expected_results = []
        n = 0
        while field(records[n], 511, 504) != 0x00:
            record = records[n]
            kind = field(record, 511, 504)
            n += 1
            if kind == 0x01:
                model.execute(field(record, 127, 0))
            elif kind == 0x02:
                expected_results.append(field(record, 63, 0))
            elif kind == 0x03:
                length = field(record, 27, 20)
                beats = [(field(records[n + i], 255, 0), field(records[n + i], 287, 256))
                         for i in range(length + 1)]
                assert all(field(records[n + i], 511, 504) == 0x04 for i in range(length + 1))
                response = model.axi_write(field(record, 19, 4), field(record, 30, 28),
                                           field(record, 33, 32), beats)
                assert response == field(record, 41, 40)
                n += length + 1
            elif kind == 0x05:
                length = field(record, 27, 20)
                beats = model.axi_read(field(record, 19, 4), length, field(record, 30, 28),
                                       field(record, 33, 32))
                for i, (vector, response) in enumerate(beats):
                    assert field(records[n + i], 511, 504) == 0x06
                    assert field(records[n + i], 255, 0) == mm.vector_to_word(vector)
                    assert field(records[n + i], 257, 256) == response
                n += length + 1
            elif kind == 0x07:
                response = model.axil_write(field(record, 11, 0), field(record, 43, 12),
                                            field(record, 47, 44))
                assert response == field(record, 49, 48)
            elif kind == 0x08:
                data, response = model.axil_read(field(record, 11, 0))
                assert (data, response) == (field(record, 43, 12), field(record, 45, 44))
            else:
                assert kind in (0x09, 0x0A, 0x0B)
        assert list(model.results) == expected_results
