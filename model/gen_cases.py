#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py: writes the testbench cases from the model
# ------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mvu_model as mm  # noqa: E402
from mvu_model import access_field, bundle_word, ldst_op, matrix_op  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

KIND_END = 0x00
KIND_BUNDLE = 0x01
KIND_RESULT = 0x02
KIND_AXI_AW = 0x03
KIND_AXI_W = 0x04
KIND_AXI_AR = 0x05
KIND_AXI_R = 0x06
KIND_AXIL_WR = 0x07
KIND_AXIL_RD = 0x08
KIND_WAIT_IDLE = 0x09
KIND_WAIT = 0x0A
KIND_MARK = 0x0B

ALL_STROBES = 0xFFFFFFFF
WORDS_PER_4K = 128


def vm_address(bank, row):
    return (bank << 13) | (row << 5)


def const_address(row):
    return mm.CONST_BASE | (row << 5)


def random_element(rng, bound):
    return mm.pack(rng.randint(-bound, bound), rng.randint(-bound, bound))


def random_vector(rng, bound):
    return [random_element(rng, bound) for _ in range(8)]


# ------------------------------------------------------------------
# Case writer
# ------------------------------------------------------------------


class OrderError(Exception):
    pass


class Case:
    """Runs records through the model and keeps them for the case file.

    Records between two barriers run concurrently on the testbench, so every
    access that could meet another engine's access is checked here, and a
    case whose outcome would depend on the order is refused.
    """

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.model = mm.Mvu()
        self.records = []
        self.stream = []
        self.marks = {}
        self.notes = []
        self.bundle_count = 0
        self._new_segment()

    # segment bookkeeping
    def _new_segment(self):
        self.op_reads = set()
        self.op_writes = set()
        self.axi_reads = set()
        self.axi_writes = set()
        self.op_const = False
        self.axi_const = False
        self.swap = False
        self.scale_written = False
        self.scale_used = False
        self.status_read = False
        self.bundles_in_segment = False

    def _check_segment(self):
        if self.op_writes & (self.axi_reads | self.axi_writes) or self.op_reads & self.axi_writes:
            raise OrderError("%s: AXI4 and ops meet on one word without a barrier" % self.name)
        if self.swap and (self.op_const or self.axi_const):
            raise OrderError("%s: buffer swap next to constant accesses" % self.name)
        if self.scale_written and self.scale_used:
            raise OrderError("%s: SCALE written next to ops that use it" % self.name)
        if self.status_read and self.bundles_in_segment:
            raise OrderError("%s: STATUS read next to bundles" % self.name)

    def _record(self, kind, fields):
        self.records.append((kind << 504) | fields)

    # bundles
    def bundle(self, word, idle=False):
        matrix, slot0, slot1 = mm.split_bundle(word)
        if matrix["opcode"] == mm.OP_MAC:
            if matrix["bsel"]:
                self.op_const = True
            if matrix["wr"] != mm.WR_NONE:
                self.scale_used = True
        for op in (slot0, slot1):
            if op["opcode"] == mm.LS_LD:
                self.op_reads.add((op["bank"], op["addr"]))
            elif op["opcode"] in (mm.LS_ST, mm.LS_STM):
                self.op_writes.add((op["bank"], op["addr"]))
        self.bundles_in_segment = True
        self._check_segment()

        self.model.execute(word)
        self._record(KIND_BUNDLE, word | ((1 << 128) if idle else 0))
        self.stream.append((word, idle))
        self.bundle_count += 1

        while self.model.results:
            value = self.model.results.popleft()
            if value is None:
                raise ValueError("%s: scalar result depends on unknown state" % self.name)
            self._record(KIND_RESULT, value)

    # AXI4
    def _axi_targets(self, address, length, size, burst):
        words = []
        if burst != mm.BURST_INCR:
            return words
        for i in range(length + 1):
            kind, bank, row = mm.Mvu.target(mm.Mvu.beat_address(address, size, i))
            if kind == "vector":
                words.append((bank, row))
            elif kind == "constant":
                self.axi_const = True
        return words

    def axi_write(self, address, size, beats, burst=mm.BURST_INCR, ident=0):
        length = len(beats) - 1
        if length > 255 or (burst == mm.BURST_INCR and
                            (address >> 12) != (mm.Mvu.beat_address(address, size, length) >> 12)):
            raise ValueError("%s: burst crosses a 4 KB boundary" % self.name)
        self.axi_writes.update(self._axi_targets(address, length, size, burst))
        self._check_segment()
        response = self.model.axi_write(address, size, burst, beats)
        self._record(KIND_AXI_AW, (ident & 0xF) | ((address & 0xFFFF) << 4)
                     | ((length & 0xFF) << 20) | ((size & 7) << 28)
                     | ((burst & 3) << 32) | ((response & 3) << 40))
        for data, strobes in beats:
            self._record(KIND_AXI_W, data | ((strobes & ALL_STROBES) << 256))
        return response

    def axi_read(self, address, length, size=5, burst=mm.BURST_INCR, ident=0):
        if burst == mm.BURST_INCR and \
                (address >> 12) != (mm.Mvu.beat_address(address, size, length) >> 12):
            raise ValueError("%s: burst crosses a 4 KB boundary" % self.name)
        self.axi_reads.update(self._axi_targets(address, length, size, burst))
        self._check_segment()
        beats = self.model.axi_read(address, length, size, burst)
        self._record(KIND_AXI_AR, (ident & 0xF) | ((address & 0xFFFF) << 4)
                     | ((length & 0xFF) << 20) | ((size & 7) << 28)
                     | ((burst & 3) << 32))
        for vector, response in beats:
            if any(element is None for element in vector):
                raise ValueError("%s: read of unknown memory at 0x%04x" % (self.name, address))
            self._record(KIND_AXI_R, mm.vector_to_word(vector) | ((response & 3) << 256))
        return beats

    def fill_vector(self, bank, row, vectors, ident=1):
        """Full-word writes, split at 4 KB boundaries."""
        while vectors:
            count = min(len(vectors), WORDS_PER_4K - row % WORDS_PER_4K)
            beats = [(mm.vector_to_word(v), ALL_STROBES) for v in vectors[:count]]
            self.axi_write(vm_address(bank, row), 5, beats, ident=ident)
            vectors = vectors[count:]
            row += count

    def fill_constant(self, row, vectors, ident=2):
        while vectors:
            count = min(len(vectors), WORDS_PER_4K - row % WORDS_PER_4K)
            beats = [(mm.vector_to_word(v), ALL_STROBES) for v in vectors[:count]]
            self.axi_write(const_address(row), 5, beats, ident=ident)
            vectors = vectors[count:]
            row += count

    def drain_vector(self, bank, row, count, ident=3):
        while count:
            length = min(count, WORDS_PER_4K - row % WORDS_PER_4K)
            self.axi_read(vm_address(bank, row), length - 1, ident=ident)
            count -= length
            row += length

    # AXI4-Lite
    def axil_write(self, address, data, strobes=0xF):
        offset = address & 0xFFC
        if offset == mm.REG_SCALE and strobes & 0x3:
            self.scale_written = True
        if offset == mm.REG_CBUF and strobes & 1 and (data >> 1) & 1:
            self.swap = True
        self._check_segment()
        response = self.model.axil_write(address, data, strobes)
        self._record(KIND_AXIL_WR, (address & 0xFFF) | ((data & 0xFFFFFFFF) << 12)
                     | ((strobes & 0xF) << 44) | ((response & 3) << 48))
        return response

    def axil_read(self, address):
        if address & 0xFFC == mm.REG_STATUS:
            self.status_read = True
        self._check_segment()
        data, response = self.model.axil_read(address)
        self._record(KIND_AXIL_RD, (address & 0xFFF) | ((data & 0xFFFFFFFF) << 12)
                     | ((response & 3) << 44))
        return data

    def set_scale(self, elem, scal):
        self.axil_write(mm.REG_SCALE, (elem & 0x1F) | ((scal & 0x1F) << 8))

    # barriers
    def wait_idle(self):
        self._record(KIND_WAIT_IDLE, 0)
        self._new_segment()

    def wait(self, cycles):
        self._record(KIND_WAIT, cycles & 0xFFFFFFFF)
        self._new_segment()

    def mark(self, marker):
        self.marks[marker] = self.bundle_count
        self._record(KIND_MARK, marker & 0xFF)

    # output
    def write(self, directory=CASE_DIR):
        os.makedirs(directory, exist_ok=True)
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// %s.hex: %s\n" % (self.name, self.description))
            handle.write("// Generated by model/gen_cases.py. Do not edit by hand.\n")
            for note in self.notes:
                handle.write("// %s\n" % note)
            for record in self.records + [KIND_END << 504]:
                handle.write("%0128x\n" % record)
        return path


# ------------------------------------------------------------------
# Common steps
# ------------------------------------------------------------------


def ld(bank, addr, field):
    return ldst_op(mm.LS_LD, bank=bank, addr=addr, acc=field)


def st(bank, addr, rr):
    return ldst_op(mm.LS_ST, bank=bank, addr=addr, rr=rr)


def stm(bank, addr, row):
    return ldst_op(mm.LS_STM, bank=bank, addr=addr, acc=access_field(0, 0, row))


def row_field(index, grain_code=0):
    return access_field(0, grain_code, index)


def column_field(index, grain_code=0):
    return access_field(1, grain_code, index)


def mac(**fields):
    return matrix_op(mm.OP_MAC, **fields)


def mov(src, dst):
    return matrix_op(mm.OP_MOV, src=src, dst=dst)


def movr(rr, dst):
    return matrix_op(mm.OP_MOVR, rr=rr, dst=dst)


def load_matrix(case, bank, first_addr):
    """Rows 0 to 7 of the register matrix from eight words of one bank."""
    for r in range(8):
        case.bundle(bundle_word(0, ld(bank, first_addr + r, row_field(r))))


def clear_result_rows(case):
    """Known result rows and accumulators, from a MAC with clr set and wr lanes."""
    for rr in range(4):
        case.bundle(bundle_word(mac(clr=1, ra=0, bsel=0, src=row_field(0),
                                    wr=mm.WR_LANES, rr=rr)))


# ------------------------------------------------------------------
# smoke
# ------------------------------------------------------------------


def case_smoke():
    rng = random.Random(101)
    case = Case("smoke", "ID and SCALE, loads, MACs and scalar results")

    case.axil_read(mm.REG_ID)
    case.axil_read(mm.REG_SCALE)
    case.axil_read(mm.REG_CBUF)
    case.axil_read(mm.REG_STATUS)
    case.set_scale(9, 6)
    case.axil_read(mm.REG_SCALE)

    case.fill_vector(0, 0, [random_vector(rng, 2000) for _ in range(8)])
    case.wait_idle()

    load_matrix(case, 0, 0)
    for r in range(8):
        case.bundle(bundle_word(mac(clr=1, ra=r, bsel=0, src=row_field((r + 3) % 8),
                                    wr=mm.WR_SCALAR)))
    case.bundle(bundle_word(mac(clr=1, conj=1, ra=2, src=column_field(5), wr=mm.WR_SCALAR)))
    case.bundle(bundle_word(mac(clr=0, ra=6, src=column_field(1), wr=mm.WR_LANES, rr=0)))
    case.bundle(bundle_word(mac(clr=1, ra=1, src=column_field(2, 1), wr=mm.WR_REDUCE,
                                rgrain=1, rpos=2, rr=1)))
    case.bundle(bundle_word(mac(clr=1, ra=4, src=row_field(4), wr=mm.WR_LANES, rr=1)))
    case.bundle(bundle_word(0, st(2, 0, 0), st(3, 0, 1)))
    case.bundle(bundle_word(mac(ra=3, src=column_field(3), wr=mm.WR_SCALAR)))
    case.wait_idle()

    case.drain_vector(2, 0, 1)
    case.drain_vector(3, 0, 1)
    case.axil_read(mm.REG_STATUS)
    return case


class Dump:
    """Consecutive words of one bank, written by store ops for the final drain."""

    def __init__(self, case, bank, start=0):
        self.case = case
        self.bank = bank
        self.start = start
        self.next = start

    def take(self):
        address = self.next
        self.next += 1
        if self.next > 256:
            raise ValueError("%s: dump of bank %d is full" % (self.case.name, self.bank))
        return address

    def rows(self, rng):
        for r in range(8):
            op = ldst_op(mm.LS_STM, bank=self.bank, addr=self.take(),
                         acc=access_field(rng.randrange(2), rng.randrange(4), r))
            self.case.bundle(bundle_word(0, op))

    def result_row(self, rr):
        self.case.bundle(bundle_word(0, st(self.bank, self.take(), rr)))

    def drain(self):
        self.case.drain_vector(self.bank, self.start, self.next - self.start)


# ------------------------------------------------------------------
# access
# ------------------------------------------------------------------


def case_access():
    rng = random.Random(202)
    case = Case("access", "row and column reads and writes at every grain and index")
    ones = [mm.pack(1, 0)] * 8

    case.set_scale(0, 0)
    case.fill_vector(0, 0, [random_vector(rng, 32767) for _ in range(8)] + [ones])
    case.fill_vector(0, 16, [random_vector(rng, 32767) for _ in range(8)])
    case.fill_vector(1, 0, [random_vector(rng, 32767) for _ in range(48)])
    case.wait_idle()

    # R1 through the MAC, against a row of ones
    reads = Dump(case, 2)
    load_matrix(case, 0, 0)
    case.bundle(bundle_word(0, ld(0, 8, row_field(7, 2))))
    fields = [column_field(i, g) for g in range(4) for i in range(8)]
    fields += [row_field(i, rng.randrange(4)) for i in range(8)]
    for n, field in enumerate(fields):
        case.bundle(bundle_word(mac(clr=1, ra=7, src=field, wr=mm.WR_LANES, rr=n % 4)))
        reads.result_row(n % 4)

    # R1 through MOV, with the transposed column kept in row 7
    moves = Dump(case, 3)
    load_matrix(case, 0, 16)
    for g in range(4):
        for i in range(8):
            case.bundle(bundle_word(mov(column_field(i, g), row_field(7))))
            case.bundle(bundle_word(0, stm(3, moves.take(), 7)))

    # W through MOV, rows into columns
    for g in range(4):
        for i in range(8):
            source = row_field(rng.randrange(8), rng.randrange(4))
            case.bundle(bundle_word(mov(source, column_field(i, g))))
            if i % 4 == 3:
                moves.rows(rng)

    # W through LD
    writes = Dump(case, 2, reads.next)
    load_matrix(case, 0, 0)
    word = 0
    for g in range(4):
        for i in range(8):
            case.bundle(bundle_word(0, ld(1, word, column_field(i, g))))
            word += 1
            if i % 4 == 3:
                writes.rows(rng)
    for i in range(8):
        case.bundle(bundle_word(0, ld(1, word, row_field(i, rng.randrange(4)))))
        word += 1
    writes.rows(rng)

    # W through MOVR, result rows copied from matrix rows
    load_matrix(case, 0, 16)
    case.bundle(bundle_word(0, ld(0, 8, row_field(0))))
    for g in range(4):
        for i in range(8):
            rr = i % 4
            case.bundle(bundle_word(mac(clr=1, ra=0, src=row_field(1 + (i + g) % 7),
                                        wr=mm.WR_LANES, rr=rr)))
            case.bundle(bundle_word(movr(rr, column_field(i, g))))
            if i % 4 == 3:
                moves.rows(rng)
    for i in range(1, 8):
        case.bundle(bundle_word(movr(i % 4, row_field(i, rng.randrange(4)))))
    moves.rows(rng)
    case.wait_idle()

    reads.drain()
    writes.drain()
    moves.drain()
    return case


# ------------------------------------------------------------------
# arith
# ------------------------------------------------------------------


def probe_rows():
    """Operands whose products land on rounding ties and range limits."""
    top = -32768
    return [
        [mm.pack(1, 0)] * 8,
        [mm.pack(v, -v) for v in (1, -1, 3, -3, 5, -5, 32767, -32768)],
        [mm.pack(16384, 0), mm.pack(-16384, 0), mm.pack(top, 0), mm.pack(0, top),
         mm.pack(top, top), mm.pack(32767, 32767), mm.pack(top, 32767), mm.pack(1, 1)],
        [mm.pack(3, -5), mm.pack(-3, 5), mm.pack(top, 0), mm.pack(top, 0),
         mm.pack(top, top), mm.pack(32767, top), mm.pack(top, top), mm.pack(-1, -1)],
        [mm.pack(top, top)] * 4 + [mm.pack(32767, 32767)] * 4,
        [mm.pack(top, 0)] * 4 + [mm.pack(32767, 0)] * 4,
    ]


def case_arith():
    rng = random.Random(303)
    case = Case("arith", "MAC, conj, constants, write-back modes, rounding and wrap")

    # operands and both constant buffers
    case.fill_vector(0, 0, [random_vector(rng, 2047) for _ in range(8)])
    case.fill_vector(0, 8, probe_rows() + [random_vector(rng, 32767) for _ in range(2)])
    case.fill_vector(0, 16, [random_vector(rng, 32767) for _ in range(8)])
    case.fill_vector(1, 0, [[0] * 8] * 64)
    case.fill_constant(0, [random_vector(rng, 2047) for _ in range(16)])
    case.set_scale(11, 14)
    case.wait_idle()
    case.axil_write(mm.REG_CBUF, 0x2)
    case.axil_read(mm.REG_CBUF)
    case.wait_idle()
    case.fill_constant(0, [random_vector(rng, 2047) for _ in range(16)])
    case.axil_read(mm.REG_CBUF)
    case.wait_idle()

    # conj and operand b from R1 or a constant row
    out = Dump(case, 2)
    load_matrix(case, 0, 0)
    clear_result_rows(case)
    for n in range(32):
        bsel = (n >> 1) & 1
        fields = dict(clr=int(n % 3 == 0), conj=n & 1, ra=rng.randrange(8), bsel=bsel,
                      src=access_field(rng.randrange(2), rng.randrange(4), rng.randrange(8)),
                      caddr=rng.randrange(16))
        if n % 4 == 3:
            case.bundle(bundle_word(mac(wr=mm.WR_SCALAR, **fields)))
        else:
            case.bundle(bundle_word(mac(wr=mm.WR_LANES, rr=n % 4, **fields)))
            out.result_row(n % 4)
    case.wait_idle()
    case.axil_write(mm.REG_CBUF, 0x2)
    case.wait_idle()
    for n in range(16):
        case.bundle(bundle_word(mac(clr=1, conj=n & 1, ra=n % 8, bsel=1, caddr=n,
                                    wr=mm.WR_LANES, rr=n % 4)))
        out.result_row(n % 4)
        case.bundle(bundle_word(mac(clr=0, conj=1, ra=(n + 3) % 8, bsel=1, caddr=15 - n,
                                    wr=mm.WR_SCALAR)))

    # reduction at every grain code and position
    for rgrain in range(4):
        for rpos in range(8):
            rr = (rgrain + rpos) % 4
            case.bundle(bundle_word(mac(clr=1, conj=rpos & 1, ra=rng.randrange(8),
                                        src=access_field(rng.randrange(2), rgrain, rng.randrange(8)),
                                        wr=mm.WR_REDUCE, rgrain=rgrain, rpos=rpos, rr=rr)))
            out.result_row(rr)

    # reserved codes change nothing
    case.bundle(bundle_word(mac(clr=1, ra=1, src=row_field(2), wr=mm.WR_LANES, rr=0)))
    for code in range(4, 16):
        fields = rng.getrandbits(44) << 4
        case.bundle(bundle_word(code | fields,
                                ldst_op(4 + code % 4, bank=2, addr=rng.randrange(out.start, out.next),
                                        acc=rng.getrandbits(6), rr=rng.getrandbits(2),
                                        ignored=rng.getrandbits(19)),
                                ldst_op(4 + (code + 1) % 4, bank=1, addr=40 + code,
                                        acc=rng.getrandbits(6), ignored=rng.getrandbits(19))))
    for rr in range(4):
        out.result_row(rr)
    case.bundle(bundle_word(mac(clr=0, ra=3, src=row_field(3), wr=mm.WR_SCALAR,
                                ignored=rng.getrandbits(9)),
                            st(2, out.take(), 1) | (rng.getrandbits(19) << 21)))
    out.rows(rng)
    case.wait_idle()
    out.drain()

    # SCALE shifts on random and probe operands
    shifts = Dump(case, 3)
    for elem, scal in ((0, 0), (1, 1), (15, 15), (31, 31), (7, 0), (0, 31)):
        case.set_scale(elem, scal)
        case.axil_read(mm.REG_SCALE)
        case.wait_idle()
        load_matrix(case, 0, 8 if elem != 31 else 16)
        for n in range(24):
            ra = n % 8
            src = row_field((n * 3 + 1) % 8) if n < 8 else \
                access_field(n & 1, rng.randrange(4), rng.randrange(8))
            conj = (n >> 3) & 1
            rr = n % 4
            if n % 3 == 0:
                wr = mm.WR_LANES
            elif n % 3 == 1:
                wr = mm.WR_REDUCE
            else:
                wr = mm.WR_SCALAR
            case.bundle(bundle_word(mac(clr=int(n % 5 != 4), conj=conj, ra=ra, src=src,
                                        wr=wr, rgrain=n % 4, rpos=n % 8, rr=rr)))
            if wr != mm.WR_SCALAR:
                shifts.result_row(rr)
        case.wait_idle()
    shifts.drain()

    # 40-bit wrap, both parts, observed through every write-back
    case.set_scale(24, 12)
    case.wait_idle()
    top = -32768
    lanes_a = [mm.pack(top, top), mm.pack(top, 32767), mm.pack(top, 32767), mm.pack(top, top),
               mm.pack(32767, 32767), mm.pack(top, 0), mm.pack(top, top), mm.pack(top, top)]
    lanes_b = [mm.pack(top, top), mm.pack(top, top), mm.pack(top, 32767), mm.pack(top, 0),
               mm.pack(top, top), mm.pack(32767, 0), mm.pack(32767, 32767), mm.pack(top, 0)]
    case.fill_vector(1, 200, [lanes_a, lanes_b])
    case.wait_idle()
    case.bundle(bundle_word(0, ld(1, 200, row_field(6)), ld(1, 201, row_field(7))))
    wraps = Dump(case, 1, 0)
    case.bundle(bundle_word(mac(clr=1, ra=6, src=row_field(7))))
    for n in range(1, 600):
        wr = mm.WR_NONE
        if n % 25 == 0:
            wr = mm.WR_SCALAR
        elif n % 25 == 12:
            wr = mm.WR_LANES
        case.bundle(bundle_word(mac(clr=0, ra=6, src=row_field(7), wr=wr, rr=n % 4)))
        if wr == mm.WR_LANES:
            wraps.result_row(n % 4)
    case.bundle(bundle_word(mac(clr=0, ra=6, src=row_field(7), wr=mm.WR_REDUCE,
                                rgrain=0, rpos=5, rr=2)))
    wraps.result_row(2)
    case.wait_idle()
    wraps.drain()
    case.drain_vector(1, 32, 32)

    totals = [[601 * part for part in mm.product(a, b, 0)] for a, b in zip(lanes_a, lanes_b)]
    limit = 1 << 39
    if not (any(t[0] >= limit for t in totals) and any(t[0] < -limit for t in totals)
            and any(t[1] >= limit for t in totals) and any(t[1] < -limit for t in totals)):
        raise AssertionError("arith: accumulators do not wrap at both ends")
    for total, acc in zip(totals, case.model.accumulators):
        if acc != (mm.wrap(total[0], 40), mm.wrap(total[1], 40)):
            raise AssertionError("arith: accumulator differs from the wrapped sum")
    # Lane write-back at shift 1 on values around +-2^17: the round carries a
    # shifted value of 2^16 - 1 to 2^16 in lanes 0 and 1, which must saturate
    # high; the other lanes sit one step either side and at the low end
    case.set_scale(1, 12)
    case.wait_idle()
    carry_a = [mm.pack(256, 1), mm.pack(256, -1), mm.pack(256, 1), mm.pack(-256, 1),
               mm.pack(-256, 1), mm.pack(-256, 0), mm.pack(256, 1), mm.pack(255, 1)]
    carry_b = [mm.pack(512, 1), mm.pack(1, 512), mm.pack(512, 2), mm.pack(512, -1),
               mm.pack(512, 1), mm.pack(512, 0), mm.pack(512, 3), mm.pack(257, 2)]
    case.fill_vector(1, 202, [carry_a, carry_b])
    case.wait_idle()
    case.bundle(bundle_word(0, ld(1, 202, row_field(6)), ld(1, 203, row_field(7))))
    carries = Dump(case, 1, 128)
    for conj in (0, 1):
        case.bundle(bundle_word(mac(clr=1, conj=conj, ra=6, src=row_field(7),
                                    wr=mm.WR_LANES, rr=conj)))
        carries.result_row(conj)
    case.wait_idle()
    carries.drain()

    for event in ("saturate_high_16", "saturate_low_16", "half_positive_16",
                  "half_negative_16", "carry_out_16", "saturate_high_32", "saturate_low_32",
                  "half_positive_32", "half_negative_32"):
        if not case.model.round_events[event]:
            raise AssertionError("arith: no %s" % event)
    return case


# ------------------------------------------------------------------
# hazards
# ------------------------------------------------------------------


def case_hazards():
    rng = random.Random(404)
    case = Case("hazards", "back-to-back ops on one row and bank, split bundles")

    case.set_scale(9, 12)
    case.fill_vector(0, 0, [random_vector(rng, 2047) for _ in range(32)])
    case.fill_vector(1, 0, [random_vector(rng, 2047) for _ in range(32)])
    case.wait_idle()
    load_matrix(case, 0, 0)
    clear_result_rows(case)
    out = Dump(case, 2)

    # register matrix: read after write, write after write, write after read
    case.bundle(bundle_word(0, ld(0, 8, row_field(3))))
    case.bundle(bundle_word(mac(clr=1, ra=3, src=row_field(3), wr=mm.WR_SCALAR)))
    case.bundle(bundle_word(0, ld(0, 9, row_field(4))))
    case.bundle(bundle_word(0, ld(0, 10, row_field(4))))
    case.bundle(bundle_word(0, stm(2, out.take(), 4)))
    case.bundle(bundle_word(mac(clr=1, ra=5, src=column_field(2), wr=mm.WR_SCALAR)))
    case.bundle(bundle_word(0, ld(0, 11, column_field(2))))
    case.bundle(bundle_word(mov(column_field(2), row_field(5))))
    case.bundle(bundle_word(mac(clr=1, ra=5, src=column_field(6, 2), wr=mm.WR_SCALAR)))
    case.bundle(bundle_word(mov(row_field(5), column_field(1, 1))))
    case.bundle(bundle_word(mac(clr=1, ra=0, src=row_field(7), wr=mm.WR_SCALAR)))
    case.bundle(bundle_word(mac(clr=1, ra=1, src=column_field(1, 1), wr=mm.WR_SCALAR)))
    for n in range(8):
        case.bundle(bundle_word(mac(clr=1, ra=n, src=column_field(n, n % 3), wr=mm.WR_SCALAR),
                                ld(1, n, column_field(7 - n, (n + 1) % 3))))

    # result rows: read after write, write after write, write after read
    case.bundle(bundle_word(mac(clr=1, ra=2, src=row_field(6), wr=mm.WR_LANES, rr=1)))
    out.result_row(1)
    case.bundle(bundle_word(mac(clr=1, ra=3, src=row_field(6), wr=mm.WR_LANES, rr=2)))
    case.bundle(bundle_word(mac(clr=1, ra=4, src=row_field(0), wr=mm.WR_REDUCE,
                                rgrain=1, rpos=1, rr=2)))
    out.result_row(2)
    case.bundle(bundle_word(0, st(2, out.take(), 3)))
    case.bundle(bundle_word(mac(clr=1, ra=6, src=row_field(1), wr=mm.WR_LANES, rr=3)))
    case.bundle(bundle_word(movr(3, row_field(0))))
    case.bundle(bundle_word(mac(clr=1, ra=0, src=row_field(2), wr=mm.WR_SCALAR)))
    case.bundle(bundle_word(mac(clr=1, ra=6, src=row_field(2), wr=mm.WR_LANES, rr=0),
                            st(2, out.take(), 0)))
    case.bundle(bundle_word(mac(clr=1, ra=7, src=row_field(7), wr=mm.WR_LANES, rr=0)))
    out.result_row(0)

    # banks: load after store, store after store, store after load
    case.bundle(bundle_word(0, st(1, 20, 0)))
    case.bundle(bundle_word(0, ld(1, 20, row_field(2))))
    case.bundle(bundle_word(0, st(1, 21, 1)))
    case.bundle(bundle_word(0, stm(1, 21, 2)))
    case.bundle(bundle_word(0, ld(1, 21, column_field(3, 2))))
    case.bundle(bundle_word(0, ld(1, 22, row_field(6)), st(0, 22, 0)))
    case.bundle(bundle_word(0, st(1, 22, 2)))
    out.rows(rng)

    # split bundles: one bank twice, load after store in one bundle
    case.bundle(bundle_word(mac(clr=1, ra=1, src=row_field(4), wr=mm.WR_LANES, rr=2),
                            st(1, 23, 1), ld(1, 23, row_field(5))))
    case.bundle(bundle_word(0, ld(1, 24, row_field(0)), st(1, 24, 3)))
    case.bundle(bundle_word(0, stm(1, 25, 6), ld(1, 25, column_field(6))))
    case.bundle(bundle_word(0, st(0, 26, 2), stm(0, 26, 1)))

    # split bundles: W twice, R1 twice, result-row port twice
    case.bundle(bundle_word(mov(column_field(0, 2), row_field(1)), ld(0, 12, row_field(1))))
    case.bundle(bundle_word(movr(2, column_field(4)), ld(0, 13, column_field(4, 1))))
    case.bundle(bundle_word(0, ld(0, 14, row_field(3)), ld(1, 14, row_field(3, 1))))
    case.bundle(bundle_word(mac(clr=1, ra=2, src=column_field(5), wr=mm.WR_SCALAR),
                            stm(2, out.take(), 2)))
    case.bundle(bundle_word(mov(column_field(7), row_field(4)), stm(3, 0, 4), stm(2, out.take(), 7)))
    case.bundle(bundle_word(movr(1, row_field(2)), st(2, out.take(), 1), st(3, 1, 0)))
    case.bundle(bundle_word(mov(row_field(3), column_field(3, 2)), ld(0, 15, row_field(3)),
                            stm(0, 15, 3)))
    case.bundle(bundle_word(mac(clr=1, ra=4, src=column_field(3, 2), wr=mm.WR_LANES, rr=3),
                            stm(1, 27, 4), st(3, 2, 3)))
    case.bundle(bundle_word(movr(0, row_field(6)), st(2, out.take(), 0), ld(0, 16, row_field(6))))
    out.rows(rng)
    for rr in range(4):
        out.result_row(rr)

    # scalar results back to back
    for n in range(20):
        case.bundle(bundle_word(mac(clr=int(n % 4 == 0), conj=n & 1, ra=n % 8,
                                    src=access_field(n & 1, n % 3, (n * 5) % 8),
                                    wr=mm.WR_SCALAR)), idle=n % 7 == 3)
    case.wait_idle()

    out.drain()
    case.drain_vector(0, 20, 8)
    case.drain_vector(1, 20, 8)
    case.drain_vector(3, 0, 3)
    return case


# ------------------------------------------------------------------
# axi
# ------------------------------------------------------------------


def random_word(rng):
    return mm.vector_to_word(random_vector(rng, 32767))


def slice_strobes(*slices):
    strobes = 0
    for k in slices:
        strobes |= 0xFF << (8 * k)
    return strobes


def case_axi():
    rng = random.Random(505)
    case = Case("axi", "AXI4 bursts, sizes, strobes, responses and the constant window")

    # INCR bursts of several lengths, full words
    for bank, lengths in ((0, (1, 2, 3, 4, 5, 8, 16, 31)), (1, (128,)), (2, (1, 7, 64)), (3, (2, 33))):
        row = 0
        for length in lengths:
            beats = [(random_word(rng), ALL_STROBES) for _ in range(length)]
            case.axi_write(vm_address(bank, row), 5, beats, ident=length % 16)
            row += length

    # narrow 64-bit and 128-bit writes, one slice or two a beat
    for k in range(4):
        data = random_word(rng)
        case.axi_write(vm_address(0, 100) + 8 * k, 3, [(data, slice_strobes(k))], ident=k)
    beats = [(random_word(rng), slice_strobes(k % 4)) for k in range(8)]
    case.axi_write(vm_address(0, 101), 3, beats, ident=5)
    beats = [(random_word(rng), slice_strobes(0, 1)), (random_word(rng), slice_strobes(2, 3))]
    case.axi_write(vm_address(0, 103), 4, beats, ident=6)
    case.axi_write(vm_address(0, 104), 5, [(random_word(rng), ALL_STROBES)], ident=8)
    beats = [(random_word(rng), slice_strobes(1, 2, 3)), (random_word(rng), ALL_STROBES)]
    case.axi_write(vm_address(0, 104) + 8, 5, beats, ident=7)

    # partial strobes fail the beat, clear strobes skip it
    base = random_word(rng)
    case.axi_write(vm_address(2, 100), 5, [(base, ALL_STROBES)] * 4, ident=8)
    case.axi_write(vm_address(2, 100), 5, [(random_word(rng), ALL_STROBES),
                                           (random_word(rng), 0x000000F0),
                                           (random_word(rng), slice_strobes(0, 3))], ident=9)
    case.axi_write(vm_address(2, 103), 5, [(random_word(rng), 0)], ident=10)
    case.axi_write(vm_address(2, 103), 5, [(random_word(rng), 0x7FFFFFFF)], ident=11)
    case.axi_write(vm_address(2, 103) + 4, 2, [(random_word(rng), 0xF << 4)], ident=12)
    case.axi_write(vm_address(2, 103) + 1, 0, [(random_word(rng), 1 << 1)], ident=13)
    case.axi_write(vm_address(2, 102) + 16, 1, [(random_word(rng), 0x3 << 16)], ident=14)
    case.axi_write(vm_address(2, 102) + 8, 3, [(random_word(rng), slice_strobes(1)),
                                               (random_word(rng), 0x000F0000)],
                   ident=15)

    # FIXED, WRAP and unmapped writes
    case.axi_write(vm_address(3, 100), 5, [(random_word(rng), ALL_STROBES)] * 4,
                   burst=mm.BURST_FIXED, ident=1)
    case.axi_write(vm_address(3, 100), 5, [(random_word(rng), ALL_STROBES)] * 4,
                   burst=mm.BURST_WRAP, ident=2)
    case.axi_write(vm_address(3, 100), 5, [(random_word(rng), ALL_STROBES)] * 4, ident=3)
    case.axi_write(0xA000, 5, [(random_word(rng), ALL_STROBES)] * 2, ident=4)
    case.axi_write(0xFFE0, 5, [(random_word(rng), ALL_STROBES)], ident=5)
    case.axi_write(0xC010, 3, [(random_word(rng), slice_strobes(2))], ident=6)

    # constant window: inactive buffer only
    case.fill_constant(0, [random_vector(rng, 32767) for _ in range(6)])
    case.fill_constant(250, [random_vector(rng, 32767) for _ in range(6)])
    case.axi_write(const_address(1), 5, [(random_word(rng), 0)], ident=7)
    case.axi_write(const_address(2), 5, [(random_word(rng), slice_strobes(0, 1, 2))], ident=8)
    case.axi_write(const_address(3), 3, [(random_word(rng), slice_strobes(0))], ident=9)
    case.axi_write(const_address(4), 5, [(random_word(rng), ALL_STROBES),
                                         (random_word(rng), 0x80000000)], ident=10)
    case.wait_idle()

    # read-back at every size, aligned and not
    written = ((0, 0, 70), (0, 100, 106), (1, 0, 128), (2, 0, 72), (2, 100, 104),
               (3, 0, 35), (3, 100, 104))
    for bank, row, end in written:
        while row < end:
            length = min(end - row, rng.choice((1, 3, 16, 40)), 128 - row % 128)
            case.axi_read(vm_address(bank, row), length - 1, ident=bank * 4 + length % 4)
            row += length
    for size in range(6):
        offset = (1 << size) - 1 if size else 7
        case.axi_read(vm_address(0, 101) + offset, 3 + 4 * (size == 3), size=size, ident=size)
    case.axi_read(vm_address(0, 102) + 24, 3, ident=9)
    case.axi_read(const_address(0), 5)
    case.axi_read(const_address(250), 5)

    # FIXED, WRAP and unmapped reads
    case.axi_read(vm_address(0, 0), 3, burst=mm.BURST_FIXED, ident=1)
    case.axi_read(vm_address(0, 4), 3, burst=mm.BURST_WRAP, ident=2)
    case.axi_read(0xA000, 2, ident=3)
    case.axi_read(0xF000, 0, size=3, ident=4)
    case.axi_read(0xFFE0, 0, ident=5)
    case.wait_idle()

    # swap, then the other buffer is the window
    case.axil_write(mm.REG_CBUF, 0x2)
    case.axil_read(mm.REG_CBUF)
    case.wait_idle()
    case.fill_constant(0, [random_vector(rng, 32767) for _ in range(2)])
    case.axi_read(const_address(0), 1)
    case.axil_write(mm.REG_CBUF, 0x2, strobes=0x2)
    case.axil_read(mm.REG_CBUF)
    case.wait_idle()
    case.axil_write(mm.REG_CBUF, 0x3)
    case.wait_idle()
    case.axi_read(const_address(0), 5)

    # AXI4 next to ops on other words of the same banks
    load_matrix(case, 0, 0)
    case.wait_idle()
    for n in range(16):
        case.bundle(bundle_word(0, ld(0, n % 8, row_field(n % 8)), stm(1, 200 + n, (n + 1) % 8)))
        if n % 4 == 0:
            case.axi_write(vm_address(0, 220 + n), 5,
                           [(random_word(rng), ALL_STROBES) for _ in range(4)])
            case.axi_read(vm_address(1, 2 * n), 7)
    case.wait_idle()
    case.axi_read(vm_address(1, 200), 15)
    case.axi_read(vm_address(0, 220), 15)

    # registers
    case.axil_write(mm.REG_ID, 0x12345678, 0xF)
    case.axil_write(mm.REG_STATUS, 0x0, 0xF)
    case.axil_write(0x010, 0xFFFFFFFF, 0xF)
    case.axil_write(mm.REG_SCALE, 0xFFFFFFFF, 0x2)
    case.axil_read(mm.REG_SCALE)
    case.axil_write(mm.REG_SCALE, 0xFFFFFFFF, 0x1)
    case.axil_read(mm.REG_SCALE + 2)
    case.axil_write(mm.REG_SCALE, 0x0, 0xC)
    case.axil_read(mm.REG_SCALE)
    case.axil_read(mm.REG_ID)
    case.axil_read(0x010)
    case.axil_read(0xFFC)
    case.axil_read(mm.REG_STATUS)
    return case


# ------------------------------------------------------------------
# workload
# ------------------------------------------------------------------

WORKLOAD_WINDOWS = 64
WORKLOAD_ELEM = 10


def expected_block(a_rows, b_columns, r, j, shift):
    total_i = total_q = 0
    for t in range(4):
        a = complex(*mm.unpack(a_rows[r][t]))
        b = complex(*mm.unpack(b_columns[j][t]))
        p = a * b
        total_i += int(p.real)
        total_q += int(p.imag)
    return mm.pack(mm.rnd16(total_i, shift), mm.rnd16(total_q, shift))


def case_workload():
    rng = random.Random(606)
    case = Case("workload", "sustained workload, two 4x4 products every 16 cycles")

    bank0 = [random_vector(rng, 2047) for _ in range(4 * WORKLOAD_WINDOWS)]
    bank1 = [random_vector(rng, 2047) for _ in range(4 * WORKLOAD_WINDOWS)]
    case.set_scale(WORKLOAD_ELEM, 13)
    case.fill_vector(0, 0, bank0)
    case.fill_vector(1, 0, bank1)
    case.wait_idle()

    for word in mm.workload_prologue():
        case.bundle(word)
    case.mark(1)
    for window in range(WORKLOAD_WINDOWS):
        for word in mm.workload_window(window, windows=WORKLOAD_WINDOWS):
            case.bundle(word)
    case.mark(2)
    for word in mm.workload_epilogue(WORKLOAD_WINDOWS - 1):
        case.bundle(word)
    for n in range(6):
        case.bundle(bundle_word(mac(clr=int(n == 0), ra=n % 4, src=column_field(4 + n % 4, 1),
                                    wr=mm.WR_SCALAR)))
    case.wait_idle()
    case.drain_vector(2, 0, 4 * WORKLOAD_WINDOWS)

    # products from plain complex arithmetic
    for window in range(WORKLOAD_WINDOWS):
        a_rows = [bank0[4 * window + r][0:4] for r in range(4)]
        a2_rows = [bank0[4 * window + r][4:8] for r in range(4)]
        b_cols = [bank1[4 * window + j][0:4] for j in range(4)]
        b2_cols = [bank1[4 * window + j][4:8] for j in range(4)]
        for (r, j, q, p), _, _ in mm.WORKLOAD_TABLE:
            word = case.model.vector_memory[2][4 * window + q]
            if word[p] != expected_block(a_rows, b_cols, r, j, WORKLOAD_ELEM) or \
                    word[4 + p] != expected_block(a2_rows, b2_cols, r, j, WORKLOAD_ELEM):
                raise AssertionError("workload: window %d block %d differs" % (window, q))

    _, cycles, held, rate = workload_timing(case)
    if held or cycles != 16 * WORKLOAD_WINDOWS:
        raise AssertionError("workload: %d cycles with %d holds" % (cycles, held))
    case.notes.append("Predicted throughput window: %d bundles in %d cycles, no hold, "
                      "cmac_per_cycle %.2f." % (16 * WORKLOAD_WINDOWS, cycles, rate))
    return case


def workload_timing(case):
    records = mm.IssueTiming().run(case.stream)
    first = case.marks[1]
    last = case.marks[2] - 1
    cycles = mm.window_cycles(records, first, last)
    held = sum(records[n]["held"] for n in range(first, last + 1))
    cmacs = 8 * (last - first + 1)
    return records, cycles, held, cmacs / cycles


CASES = [case_smoke, case_access, case_arith, case_hazards, case_axi, case_workload]


def main(argv):
    selected = set(argv[1:])
    for builder in CASES:
        case = builder()
        if selected and case.name not in selected:
            continue
        path = case.write()
        print("%-10s %6d records %5d bundles  %s" % (case.name, len(case.records) + 1,
                                                  case.bundle_count, os.path.relpath(path)))
        for note in case.notes:
            print("%-10s %s" % ("", note))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
