# ------------------------------------------------------------------
# mvu_model.py: transaction-level reference model of the MVU
# ------------------------------------------------------------------

from collections import Counter, deque

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

ID_VALUE = 0x4D565501

OKAY = 0
SLVERR = 2

BURST_FIXED = 0
BURST_INCR = 1
BURST_WRAP = 2

REG_ID = 0x000
REG_SCALE = 0x004
REG_CBUF = 0x008
REG_STATUS = 0x00C

OP_NOP = 0
OP_MAC = 1
OP_MOV = 2
OP_MOVR = 3

LS_NOP = 0
LS_LD = 1
LS_ST = 2
LS_STM = 3

WR_NONE = 0
WR_LANES = 1
WR_REDUCE = 2
WR_SCALAR = 3

ROW_DISTANCE = 6
RESULT_ROW_DISTANCE = 12
RESULT_QUEUE_DEPTH = 8
RESULT_STAGE = 14
INTAKE_DEPTH = 2

CONST_BASE = 0x8000
UNMAPPED_BASE = 0xA000

# ------------------------------------------------------------------
# Element arithmetic
# ------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(value, bits):
    return signed(value, bits)


def pack(real, imag):
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def unpack(element):
    return signed(element, 16), signed(element >> 16, 16)


def product(a, b, conj):
    a_i, a_q = unpack(a)
    b_i, b_q = unpack(b)
    if conj:
        return a_i * b_i + a_q * b_q, a_i * b_q - a_q * b_i
    return a_i * b_i - a_q * b_q, a_i * b_q + a_q * b_i


def round_shift(value, shift, bits):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def rnd16(part, shift):
    return round_shift(part, shift, 16)


def rnd32(part, shift):
    return round_shift(part, shift, 32)


def vector_to_word(vector):
    word = 0
    for m, element in enumerate(vector):
        if element is None:
            raise ValueError("vector holds an unknown element")
        word |= (element & 0xFFFFFFFF) << (32 * m)
    return word


def word_to_vector(word):
    return [(word >> (32 * m)) & 0xFFFFFFFF for m in range(8)]


# ------------------------------------------------------------------
# Access fields
# ------------------------------------------------------------------

GRAIN_OF_CODE = {0: 1, 1: 2, 2: 4, 3: 1}


def access_field(direction, grain_code, index):
    return (direction & 1) | ((grain_code & 3) << 1) | ((index & 7) << 3)


def access_cells(field):
    """Matrix cell (row, column) connected with each vector position."""
    direction = field & 1
    grain = GRAIN_OF_CODE[(field >> 1) & 3]
    index = (field >> 3) & 7
    if direction == 0:
        return [(index, m) for m in range(8)]
    size = 8 // grain
    block_row, j = divmod(index, size)
    cells = []
    for m in range(8):
        block_column, t = divmod(m, size)
        cells.append((block_row * size + t, block_column * size + j))
    return cells


# ------------------------------------------------------------------
# Bundle encoding
# ------------------------------------------------------------------


def matrix_op(opcode, clr=0, conj=0, ra=0, bsel=0, src=0, caddr=0, wr=0,
              rgrain=0, rpos=0, rr=0, dst=0, ignored=0):
    return ((opcode & 0xF) | ((clr & 1) << 4) | ((conj & 1) << 5)
            | ((ra & 7) << 6) | ((bsel & 1) << 9) | ((src & 0x3F) << 10)
            | ((caddr & 0xFF) << 16) | ((wr & 3) << 24)
            | ((rgrain & 3) << 26) | ((rpos & 7) << 28) | ((rr & 3) << 31)
            | ((dst & 0x3F) << 33) | ((ignored & 0x1FF) << 39))


def ldst_op(opcode, bank=0, addr=0, acc=0, rr=0, ignored=0):
    return ((opcode & 7) | ((bank & 3) << 3) | ((addr & 0xFF) << 5)
            | ((acc & 0x3F) << 13) | ((rr & 3) << 19)
            | ((ignored & 0x7FFFF) << 21))


def bundle_word(matrix=0, slot0=0, slot1=0):
    return (matrix & ((1 << 48) - 1)) | ((slot0 & ((1 << 40) - 1)) << 48) \
        | ((slot1 & ((1 << 40) - 1)) << 88)


def decode_matrix(bits):
    return {
        "opcode": bits & 0xF,
        "clr": (bits >> 4) & 1,
        "conj": (bits >> 5) & 1,
        "ra": (bits >> 6) & 7,
        "bsel": (bits >> 9) & 1,
        "src": (bits >> 10) & 0x3F,
        "caddr": (bits >> 16) & 0xFF,
        "wr": (bits >> 24) & 3,
        "rgrain": (bits >> 26) & 3,
        "rpos": (bits >> 28) & 7,
        "rr": (bits >> 31) & 3,
        "dst": (bits >> 33) & 0x3F,
    }


def decode_ldst(bits):
    return {
        "opcode": bits & 7,
        "bank": (bits >> 3) & 3,
        "addr": (bits >> 5) & 0xFF,
        "acc": (bits >> 13) & 0x3F,
        "rr": (bits >> 19) & 3,
    }


def split_bundle(word):
    matrix = decode_matrix(word & ((1 << 48) - 1))
    slot0 = decode_ldst((word >> 48) & ((1 << 40) - 1))
    slot1 = decode_ldst((word >> 88) & ((1 << 40) - 1))
    return matrix, slot0, slot1


# ------------------------------------------------------------------
# Resources, reads and writes of each op
# ------------------------------------------------------------------


def matrix_usage(op):
    """Shared resources, matrix cells read and written, result rows read and written."""
    code = op["opcode"]
    usage = {"resources": set(), "cells_read": set(), "cells_written": set(),
             "rows_read": set(), "rows_written": set(), "scalar": False,
             "mac": False}
    if code == OP_MAC:
        usage["mac"] = True
        usage["cells_read"].update((op["ra"], m) for m in range(8))
        if not op["bsel"]:
            usage["resources"].add("R1")
            usage["cells_read"].update(access_cells(op["src"]))
        if op["wr"] in (WR_LANES, WR_REDUCE):
            usage["rows_written"].add(op["rr"])
        if op["wr"] == WR_SCALAR:
            usage["scalar"] = True
    elif code == OP_MOV:
        usage["resources"].update(("R1", "W"))
        usage["cells_read"].update(access_cells(op["src"]))
        usage["cells_written"].update(access_cells(op["dst"]))
    elif code == OP_MOVR:
        usage["resources"].update(("W", "RRPORT"))
        usage["rows_read"].add(op["rr"])
        usage["cells_written"].update(access_cells(op["dst"]))
    return usage


def ldst_usage(op):
    code = op["opcode"]
    usage = {"resources": set(), "cells_read": set(), "cells_written": set(),
             "rows_read": set(), "rows_written": set(), "scalar": False,
             "mac": False}
    bank = "BANK%d" % op["bank"]
    if code == LS_LD:
        usage["resources"].update((bank, "W"))
        usage["cells_written"].update(access_cells(op["acc"]))
    elif code == LS_ST:
        usage["resources"].update((bank, "RRPORT"))
        usage["rows_read"].add(op["rr"])
    elif code == LS_STM:
        usage["resources"].update((bank, "R1"))
        row = (op["acc"] >> 3) & 7
        usage["cells_read"].update((row, m) for m in range(8))
    return usage


def bundle_parts(word):
    """Slot usages grouped into the parts that leave the queue one a cycle."""
    matrix, slot0, slot1 = split_bundle(word)
    usages = [matrix_usage(matrix), ldst_usage(slot0), ldst_usage(slot1)]
    parts = []
    current = None
    for usage in usages:
        if current is None or current["resources"] & usage["resources"]:
            current = {"resources": set(), "usages": []}
            parts.append(current)
        current["resources"] |= usage["resources"]
        current["usages"].append(usage)
    return parts


# ------------------------------------------------------------------
# Functional model
# ------------------------------------------------------------------


class Mvu:
    """State of the unit, changed one transaction at a time.

    Unknown contents (power-up state never written) are held as None and
    propagate through every op, so that a case never expects an undefined value.
    """

    def __init__(self):
        self.matrix = [[None] * 8 for _ in range(8)]
        self.result_rows = [[None] * 8 for _ in range(4)]
        self.accumulators = [None] * 8
        self.vector_memory = [[[None] * 8 for _ in range(256)] for _ in range(4)]
        self.constant = [[[None] * 8 for _ in range(256)] for _ in range(2)]
        self.results = deque()
        self.round_events = Counter()
        self.reset_registers()

    # resets
    def reset_registers(self):
        self.elem_shift = 0
        self.scal_shift = 0
        self.active = 0

    def core_reset(self):
        self.results.clear()

    def config_reset(self):
        self.reset_registers()

    # register matrix access
    def read_access(self, snapshot, field):
        return [snapshot[r][c] for r, c in access_cells(field)]

    def write_access(self, field, vector):
        for (r, c), element in zip(access_cells(field), vector):
            self.matrix[r][c] = element

    # bundles
    def execute(self, word):
        matrix, slot0, slot1 = split_bundle(word)
        matrix_before = [row[:] for row in self.matrix]
        rows_before = [row[:] for row in self.result_rows]

        self._matrix_op(matrix, matrix_before, rows_before)
        for op in (slot0, slot1):
            self._ldst_op(op, matrix_before, rows_before)

    def _matrix_op(self, op, matrix_before, rows_before):
        code = op["opcode"]
        if code == OP_MAC:
            self._mac(op, matrix_before)
        elif code == OP_MOV:
            self.write_access(op["dst"], self.read_access(matrix_before, op["src"]))
        elif code == OP_MOVR:
            self.write_access(op["dst"], rows_before[op["rr"]][:])

    def _mac(self, op, matrix_before):
        operand_a = matrix_before[op["ra"]][:]
        if op["bsel"]:
            operand_b = self.constant[self.active][op["caddr"]][:]
        else:
            operand_b = self.read_access(matrix_before, op["src"])

        for m in range(8):
            start = (0, 0) if op["clr"] else self.accumulators[m]
            a, b = operand_a[m], operand_b[m]
            if start is None or a is None or b is None:
                self.accumulators[m] = None
                continue
            real, imag = product(a, b, op["conj"])
            self.accumulators[m] = (wrap(start[0] + real, 40), wrap(start[1] + imag, 40))

        wr = op["wr"]
        if wr == WR_LANES:
            row = self.result_rows[op["rr"]]
            for m in range(8):
                row[m] = self._round_element(self.accumulators[m:m + 1])
        elif wr == WR_REDUCE:
            grain = GRAIN_OF_CODE[op["rgrain"]]
            size = 8 // grain
            row = self.result_rows[op["rr"]]
            for q in range(grain):
                group = self.accumulators[q * size:(q + 1) * size]
                row[q * size + op["rpos"] % size] = self._round_element(group)
        elif wr == WR_SCALAR:
            if any(acc is None for acc in self.accumulators):
                self.results.append(None)
            else:
                real = sum(acc[0] for acc in self.accumulators)
                imag = sum(acc[1] for acc in self.accumulators)
                real = self._round(real, self.scal_shift, 32)
                imag = self._round(imag, self.scal_shift, 32)
                self.results.append((real & 0xFFFFFFFF) | ((imag & 0xFFFFFFFF) << 32))

    def _round_element(self, group):
        if any(acc is None for acc in group):
            return None
        real = sum(acc[0] for acc in group)
        imag = sum(acc[1] for acc in group)
        return pack(self._round(real, self.elem_shift, 16),
                    self._round(imag, self.elem_shift, 16))

    def _round(self, part, shift, bits):
        """Round and saturate one part, counting the edge cases it meets."""
        unsaturated = (part + ((1 << shift) >> 1)) >> shift
        if unsaturated > (1 << (bits - 1)) - 1:
            self.round_events["saturate_high_%d" % bits] += 1
        if unsaturated < -(1 << (bits - 1)):
            self.round_events["saturate_low_%d" % bits] += 1
        if part >> shift == (1 << bits) - 1 and unsaturated == 1 << bits:
            # the round carries the shifted value out of bits + 1 signed bits
            self.round_events["carry_out_%d" % bits] += 1
        if shift > 0 and part & ((1 << shift) - 1) == 1 << (shift - 1):
            sign = "negative" if part < 0 else "positive"
            self.round_events["half_%s_%d" % (sign, bits)] += 1
        return round_shift(part, shift, bits)

    def _ldst_op(self, op, matrix_before, rows_before):
        code = op["opcode"]
        bank = self.vector_memory[op["bank"]]
        if code == LS_LD:
            self.write_access(op["acc"], bank[op["addr"]][:])
        elif code == LS_ST:
            bank[op["addr"]] = rows_before[op["rr"]][:]
        elif code == LS_STM:
            bank[op["addr"]] = matrix_before[(op["acc"] >> 3) & 7][:]

    # AXI4 slave
    @staticmethod
    def beat_address(address, size, beat):
        if beat == 0:
            return address
        step = 1 << size
        return (address & ~(step - 1)) + beat * step

    @staticmethod
    def target(address):
        if address > 0xFFFF:
            raise ValueError("burst runs past the 16-bit address space")
        if address < CONST_BASE:
            return ("vector", (address >> 13) & 3, (address >> 5) & 0xFF)
        if address < UNMAPPED_BASE:
            return ("constant", None, (address >> 5) & 0xFF)
        return ("none", None, None)

    def axi_write(self, address, size, burst, beats):
        """Apply a write burst. beats holds (wdata, wstrb) pairs. Returns BRESP."""
        if burst != BURST_INCR:
            return SLVERR
        error = False
        for i, (data, strobes) in enumerate(beats):
            kind, bank, row = self.target(self.beat_address(address, size, i))
            vector = word_to_vector(data)
            if kind == "vector":
                masks = [(strobes >> (8 * k)) & 0xFF for k in range(4)]
                if any(mask not in (0, 0xFF) for mask in masks):
                    error = True
                    continue
                word = self.vector_memory[bank][row]
                for k, mask in enumerate(masks):
                    if mask:
                        word[2 * k] = vector[2 * k]
                        word[2 * k + 1] = vector[2 * k + 1]
            elif kind == "constant":
                if strobes == 0xFFFFFFFF:
                    self.constant[1 - self.active][row] = vector
                elif strobes != 0:
                    error = True
            else:
                error = True
        return SLVERR if error else OKAY

    def axi_read(self, address, length, size, burst):
        """Return (rdata vector, rresp) for each beat. rdata is None when undefined."""
        beats = []
        for i in range(length + 1):
            if burst != BURST_INCR:
                beats.append(([0] * 8, SLVERR))
                continue
            kind, bank, row = self.target(self.beat_address(address, size, i))
            if kind == "vector":
                beats.append((self.vector_memory[bank][row][:], OKAY))
            elif kind == "constant":
                beats.append((self.constant[1 - self.active][row][:], OKAY))
            else:
                beats.append(([0] * 8, SLVERR))
        return beats

    # AXI4-Lite slave
    def scale_value(self):
        return (self.elem_shift & 0x1F) | ((self.scal_shift & 0x1F) << 8)

    def axil_write(self, address, data, strobes):
        offset = address & 0xFFC
        if offset == REG_SCALE:
            mask = 0
            for byte in range(4):
                if (strobes >> byte) & 1:
                    mask |= 0xFF << (8 * byte)
            value = (self.scale_value() & ~mask) | (data & mask)
            self.elem_shift = value & 0x1F
            self.scal_shift = (value >> 8) & 0x1F
            return OKAY
        if offset == REG_CBUF:
            if (strobes & 1) and (data >> 1) & 1:
                self.active ^= 1
            return OKAY
        return SLVERR

    def axil_read(self, address):
        offset = address & 0xFFC
        if offset == REG_ID:
            return ID_VALUE, OKAY
        if offset == REG_SCALE:
            return self.scale_value(), OKAY
        if offset == REG_CBUF:
            return self.active, OKAY
        if offset == REG_STATUS:
            return 1, OKAY
        return 0, SLVERR


# ------------------------------------------------------------------
# Issue timing
# ------------------------------------------------------------------


class IssueTiming:
    """Edge-by-edge model of the intake queue and the issue holds.

    The bundle source presents a bundle whenever it has one (after one idle
    cycle where asked), result_ready is held high and no AXI4 traffic waits
    for a bank. Edge numbers count from the first edge at which bundle_valid
    can be high.
    """

    def __init__(self, mults_per_lane=4):
        self.mults_per_lane = mults_per_lane

    def run(self, stream):
        """stream: list of (bundle word, idle_before). Returns one record a bundle."""
        records = [{"accept": None, "e0": [], "held": 0} for _ in stream]
        parts = [bundle_parts(word) for word, _ in stream]
        queue = deque()
        cell_free = {}
        row_free = {}
        scalar_e0 = []
        result_arrivals = deque()
        result_occupancy = 0
        last_mac_e0 = None
        ready = True
        next_bundle = 0
        offer_edge = 2 if stream and stream[0][1] else 1
        edge = 0

        while next_bundle < len(stream) or queue:
            edge += 1
            if edge > 1000 * (len(stream) + 10):
                raise RuntimeError("issue timing does not converge")

            # departure of the head part, whose E0 is the edge before it leaves
            if queue and records[queue[0]]["accept"] < edge:
                e0 = edge - 1
                index = queue[0]
                record = records[index]
                part_number = len(record["e0"])
                part = parts[index][part_number]
                leave = True
                if part_number == 0:
                    for usage in (u for p in parts[index] for u in p["usages"]):
                        for cell in usage["cells_read"]:
                            if cell_free.get(cell, 0) > e0:
                                leave = False
                        for row in usage["rows_read"]:
                            if row_free.get(row, 0) > e0:
                                leave = False
                is_scalar = any(u["scalar"] for u in part["usages"])
                is_mac = any(u["mac"] for u in part["usages"])
                if is_scalar:
                    in_flight = sum(1 for other in scalar_e0 if other + RESULT_STAGE > edge - 1)
                    if RESULT_QUEUE_DEPTH - result_occupancy <= in_flight:
                        leave = False
                if is_mac and self.mults_per_lane == 2 and last_mac_e0 == e0 - 1:
                    leave = False

                if leave:
                    record["e0"].append(e0)
                    for usage in part["usages"]:
                        for cell in usage["cells_written"]:
                            cell_free[cell] = e0 + ROW_DISTANCE
                        for row in usage["rows_written"]:
                            row_free[row] = e0 + RESULT_ROW_DISTANCE
                    if is_scalar:
                        scalar_e0.append(e0)
                        result_arrivals.append(e0 + RESULT_STAGE)
                    if is_mac:
                        last_mac_e0 = e0
                    if len(record["e0"]) == len(parts[index]):
                        queue.popleft()
                elif part_number == 0:
                    record["held"] += 1

            # result queue, drained one a cycle
            if result_occupancy:
                result_occupancy -= 1
            while result_arrivals and result_arrivals[0] == edge:
                result_arrivals.popleft()
                result_occupancy += 1

            # intake
            if ready and next_bundle < len(stream) and edge >= offer_edge:
                records[next_bundle]["accept"] = edge
                queue.append(next_bundle)
                next_bundle += 1
                if next_bundle < len(stream):
                    offer_edge = edge + (2 if stream[next_bundle][1] else 1)
            ready = len(queue) < INTAKE_DEPTH

        return records


def window_cycles(records, first, last):
    """Cycles from the acceptance of bundle first to that of bundle last."""
    return records[last]["accept"] - records[first]["accept"] + 1


# ------------------------------------------------------------------
# Sustained workload
# ------------------------------------------------------------------

# cycle: (r, j, q, p), load/store op 0, load/store op 1
WORKLOAD_TABLE = [
    ((1, 0, 0, 0), ("LDC", 1, 3, 7, 0), None),
    ((1, 1, 0, 1), None, None),
    ((0, 0, 0, 2), None, None),
    ((0, 1, 0, 3), ("ST", 2, 1, 1, -1), None),
    ((2, 0, 1, 0), None, None),
    ((2, 1, 1, 1), None, None),
    ((3, 0, 1, 2), ("LDC", 1, 0, 4, 1), None),
    ((3, 1, 1, 3), ("LDC", 1, 1, 5, 1), ("ST", 2, 2, 2, -1)),
    ((1, 2, 2, 0), None, None),
    ((1, 3, 2, 1), ("LDR", 0, 1, 1, 1), None),
    ((0, 2, 2, 2), None, None),
    ((0, 3, 2, 3), ("LDR", 0, 0, 0, 1), ("ST", 2, 3, 3, -1)),
    ((2, 2, 3, 0), None, None),
    ((2, 3, 3, 1), ("LDR", 0, 2, 2, 1), None),
    ((3, 2, 3, 2), ("LDC", 1, 2, 6, 1), None),
    ((3, 3, 3, 3), ("LDR", 0, 3, 3, 1), ("ST", 2, 0, 0, 0)),
]
"""Load entries: (kind, bank, word offset, row or column, window offset).
Store entries: ("ST", bank, word offset, result row, window offset)."""

GRAIN2 = 1


def workload_ldst(entry, window):
    if entry is None:
        return ldst_op(LS_NOP)
    kind, bank, offset, target, window_offset = entry
    address = 4 * (window + window_offset) + offset
    if kind == "ST":
        return ldst_op(LS_ST, bank=bank, addr=address % 256, rr=target)
    direction = 1 if kind == "LDC" else 0
    return ldst_op(LS_LD, bank=bank, addr=address % 256,
                   acc=access_field(direction, GRAIN2, target))


def workload_window(window, skip_missing_stores=True, windows=None):
    """The sixteen bundles of one window. Stores of window -1 and loads past
    the last window become NOPs."""
    bundles = []
    for (r, j, q, p), first, second in WORKLOAD_TABLE:
        mac = matrix_op(OP_MAC, clr=1, ra=r, bsel=0,
                        src=access_field(1, GRAIN2, 4 + j), wr=WR_REDUCE,
                        rgrain=GRAIN2, rpos=p, rr=q)
        slots = []
        for entry in (first, second):
            if (skip_missing_stores and entry is not None and entry[0] == "ST"
                    and window + entry[4] < 0):
                entry = None
            if (windows is not None and entry is not None and entry[0] != "ST"
                    and window + entry[4] >= windows):
                entry = None
            slots.append(workload_ldst(entry, window))
        bundles.append(bundle_word(mac, slots[0], slots[1]))
    return bundles


def workload_prologue():
    """Loads of window 0, ordered so that window 0 is never held."""
    order = [("LDR", 0, 1, 1, 0), ("LDC", 1, 0, 4, 0), ("LDC", 1, 1, 5, 0),
             ("LDR", 0, 0, 0, 0), ("LDR", 0, 2, 2, 0), ("LDR", 0, 3, 3, 0),
             ("LDC", 1, 2, 6, 0)]
    return [bundle_word(0, workload_ldst(entry, 0), 0) for entry in order]


def workload_epilogue(last_window):
    return [bundle_word(0, workload_ldst(("ST", 2, q, q, 0), last_window), 0)
            for q in (1, 2, 3)]
