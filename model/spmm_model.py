#!/usr/bin/env python3
"""Bit-exact reference model of the spmm engine."""

import argparse
import sys

ROWS = 1024
COLUMNS = 1024
VECTORS = 4
QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
ONE = 0x3F800000

FLAG_ADVANCE_OPEN = 1 << 0
FLAG_ADVANCE_ZERO = 1 << 1
FLAG_ROW_RANGE = 1 << 2
FLAG_TILE_OPEN = 1 << 3
FLAG_BLOCK_OPEN = 1 << 4
FLAG_RESERVED = 1 << 5

MASK32 = 0xFFFFFFFF

REVISIONS = ("base", "eco")
BANKS = 8
SKID_BEATS = 2
FILL_PRIORITY_DENIALS = 24


# operand classes
ZERO, FINITE, INFINITE, NAN = range(4)


def decode(bits):
    """Return (class, sign, mantissa, exponent) with value = mantissa * 2**exponent."""
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        return (NAN if fraction else INFINITE), sign, 0, 0

    # subnormal inputs are read as zero of the same sign
    if biased == 0:
        return ZERO, sign, 0, 0
    return FINITE, sign, (1 << 23) | fraction, biased - 150


def round_to_float(sign, mantissa, exponent):
    """Round sign * mantissa * 2**exponent (mantissa > 0) once, nearest even."""
    width = mantissa.bit_length()
    if width > 24:
        shift = width - 24
        kept = mantissa >> shift
        remainder = mantissa - (kept << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = mantissa << (24 - width)
        exponent -= 24 - width

    leading = exponent + 23
    if leading >= 128:
        return (sign << 31) | POSITIVE_INFINITY

    # flushed with the sign of the exact result
    if leading < -126:
        return sign << 31
    return (sign << 31) | ((leading + 127) << 23) | (kept - (1 << 23))


def fma(a, b, c):
    """a * b + c with one rounding."""
    class_a, sign_a, mant_a, exp_a = decode(a)
    class_b, sign_b, mant_b, exp_b = decode(b)
    class_c, sign_c, mant_c, exp_c = decode(c)
    sign_p = sign_a ^ sign_b

    if NAN in (class_a, class_b, class_c):
        return QUIET_NAN

    # infinities
    if INFINITE in (class_a, class_b):
        if ZERO in (class_a, class_b):
            return QUIET_NAN
        if class_c == INFINITE and sign_c != sign_p:
            return QUIET_NAN
        return (sign_p << 31) | POSITIVE_INFINITY
    if class_c == INFINITE:
        return (sign_c << 31) | POSITIVE_INFINITY

    # exact sum
    product_zero = ZERO in (class_a, class_b)
    if product_zero and class_c == ZERO:
        return (sign_p & sign_c) << 31
    if product_zero:
        return c
    product = mant_a * mant_b
    product_exp = exp_a + exp_b
    if class_c == ZERO:
        return round_to_float(sign_p, product, product_exp)

    low = min(product_exp, exp_c)
    total = (-product if sign_p else product) << (product_exp - low)
    total += (-mant_c if sign_c else mant_c) << (exp_c - low)
    if total == 0:
        return 0
    return round_to_float(1 if total < 0 else 0, abs(total), low)


def add(a, b):
    return fma(a, ONE, b)


def tree(slots, seed):
    """Row sum over the slot registers and the seed, adjacent pairs from the left."""
    level = list(slots) + [seed]
    while len(level) > 1:
        paired = []
        for index in range(0, len(level) - 1, 2):
            paired.append(add(level[index], level[index + 1]))
        if len(level) % 2:
            paired.append(level[-1])
        level = paired
    return level[0]


def row_sum(products, seed, depth):
    """products: list of (value, x) in stream order for one vector."""
    slots = [0] * depth
    for index, (value, x) in enumerate(products):
        slot = index % depth
        slots[slot] = fma(value, x, slots[slot])
    return tree(slots, seed)


def split_vectors(word):
    return [(word >> (32 * k)) & MASK32 for k in range(VECTORS)]


def join_vectors(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & MASK32) << (32 * k)
    return word


def make_word(value, column=0, advance=0, end_row=0, end_tile=0, end_block=0, reserved=0):
    return ((value & MASK32)
            | (column & 0x3FF) << 32
            | (advance & 0x3FF) << 42
            | (end_row & 1) << 52
            | (end_tile & 1) << 53
            | (end_block & 1) << 54
            | (reserved & 0x1FF) << 55)


class BlockRecord:
    def __init__(self):
        self.words = 0
        self.fill_beats = 0
        self.error = 0
        self.error_count = 0
        self.nonzero_count = 0
        self.row_count = 0
        self.tile_count = 0

    def as_list(self):
        return [self.words, self.fill_beats, self.error, self.error_count,
                self.nonzero_count, self.row_count, self.tile_count]


class Engine:
    """Stream-level model: words in, y beats and register values out."""

    def __init__(self, depth=4):
        if depth not in (4, 5, 6):
            raise ValueError("FMA depth must be 4, 5 or 6")
        self.depth = depth
        self.fill_beats = []
        self.tile = 0
        self.tile_gathers = [[]]
        self.ystore = [[0] * VECTORS for _ in range(ROWS)]
        self.beats = []
        self.blocks = []
        self.current_block = BlockRecord()

        # decoder state
        self.first_word = True
        self.first_tile = True
        self.row_open = False
        self.row = 0
        self.products = []

        # registers
        self.error = 0
        self.error_count = 0
        self.nonzero_count = 0
        self.row_count = 0
        self.tile_count = 0
        self.block_count = 0

    def fill(self, beats):
        self.fill_beats.extend(beats)

    def x_vector(self, column):
        index = self.tile * COLUMNS + column
        if index >= len(self.fill_beats):
            raise ValueError("word of tile %d before its x fill" % self.tile)
        return split_vectors(self.fill_beats[index])

    def close_row(self):
        seed = [0] * VECTORS if self.first_tile else self.ystore[self.row]
        result = []
        for k in range(VECTORS):
            products = [(value, x[k]) for value, x in self.products]
            result.append(row_sum(products, seed[k], self.depth))
        self.ystore[self.row] = result
        self.row_count = (self.row_count + 1) & MASK32
        self.current_block.row_count += 1
        self.products = []
        self.row_open = False

    def word(self, word):
        value = word & MASK32
        column = (word >> 32) & 0x3FF
        advance = (word >> 42) & 0x3FF
        end_row = (word >> 52) & 1
        end_tile = (word >> 53) & 1
        end_block = (word >> 54) & 1
        reserved = (word >> 55) & 0x1FF
        flags = 0
        record = self.current_block
        record.words += 1

        # field checks
        if reserved:
            flags |= FLAG_RESERVED
        if end_block and not end_tile:
            flags |= FLAG_BLOCK_OPEN
            end_tile = 1
        if end_tile and not end_row:
            flags |= FLAG_TILE_OPEN
            end_row = 1

        # row pointer
        keep = True
        if self.row_open:
            if advance:
                flags |= FLAG_ADVANCE_OPEN
        else:
            if not self.first_word and advance == 0:
                flags |= FLAG_ADVANCE_ZERO
                advance = 1
            target = advance if self.first_word else self.row + advance
            if target >= ROWS:
                flags |= FLAG_ROW_RANGE
                keep = False
            else:
                self.row = target
                self.row_open = True

        if flags:
            self.error |= flags
            self.error_count = min(self.error_count + 1, MASK32)
            record.error |= flags
            record.error_count += 1

        self.tile_gathers[-1].append(column % BANKS if keep else None)

        # multiply
        if keep:
            self.products.append((value, self.x_vector(column)))
            self.nonzero_count = (self.nonzero_count + 1) & MASK32
            record.nonzero_count += 1
            if end_row:
                self.close_row()
        self.first_word = False

        # tile and block ends
        if end_tile:
            self.tile_count = (self.tile_count + 1) & MASK32
            record.tile_count += 1
            record.fill_beats += COLUMNS
            self.tile += 1
            self.tile_gathers.append([])
            self.first_word = True
            self.first_tile = False
            self.row = 0
        if end_block:
            self.drain()

    def drain(self):
        for row in range(ROWS):
            self.beats.append(join_vectors(self.ystore[row]))
            self.ystore[row] = [0] * VECTORS
        self.block_count = (self.block_count + 1) & MASK32
        self.blocks.append(self.current_block)
        self.current_block = BlockRecord()
        self.first_tile = True

    def registers(self):
        return {
            "ERROR": self.error,
            "ERROR_COUNT": self.error_count,
            "NONZERO_COUNT": self.nonzero_count,
            "ROW_COUNT": self.row_count,
            "TILE_COUNT": self.tile_count,
            "BLOCK_COUNT": self.block_count,
        }


class BankSelect:
    """One cycle of an x bank between a gather and the pending fill write."""

    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError("revision must be base or eco")
        self.revision = revision
        self.denied = 0

    def step(self, gather_bank, fill_bank, head_bank=None):
        """Banks are None where there is no request; head_bank is that of the kept word
        that would issue in this cycle and gather in the next. Returns whether the fill
        write is performed and whether the head word is held."""
        if self.revision == "eco" and self.denied == FILL_PRIORITY_DENIALS and gather_bank == fill_bank:
            raise AssertionError("gather on the fill's bank while the count is 24")
        taken = fill_bank is not None and gather_bank == fill_bank
        written = fill_bank is not None and not taken
        held = (self.revision == "eco" and taken and self.denied == FILL_PRIORITY_DENIALS - 1
                and head_bank == fill_bank)
        self.denied = self.denied + 1 if taken else 0
        return written, held


def fill_contention(gathers, revision, beats=COLUMNS):
    """The next tile's fill, offered in every cycle, against a tile that issues one word
    a cycle except where the bank select holds it. gathers lists the bank of each word,
    None for a dropped word. The first word issues in the first cycle in which the fill
    write of beat 0 is pending. Returns the denials of each beat, the xf_ready low
    stretches and the number of held cycles."""
    select = BankSelect(revision)
    waits = [0] * beats
    stretches = []
    stretch = 0
    skid = 1
    offered = 1
    written = 0
    issued = 0
    gather_bank = None
    holds = 0
    while written < beats:
        head_bank = gathers[issued] if issued < len(gathers) else None
        fill_bank = written % BANKS if skid else None
        performed, held = select.step(gather_bank, fill_bank, head_bank)
        if skid and not performed:
            waits[written] += 1

        # xf_ready is low while the skid is full
        accepted = skid < SKID_BEATS and offered < beats
        if skid == SKID_BEATS and offered < beats:
            stretch += 1
        elif stretch:
            stretches.append(stretch)
            stretch = 0

        gather_bank = None
        if issued < len(gathers) and not held:
            gather_bank = gathers[issued]
            issued += 1
        holds += int(held)
        offered += int(accepted)
        written += int(performed)
        skid += int(accepted) - int(performed)
    if stretch:
        stretches.append(stretch)
    return waits, stretches, holds


def run(words, fill_beats, depth):
    engine = Engine(depth)
    engine.fill(fill_beats)
    for word in words:
        engine.word(word)
    return engine


def read_hex(path):
    """Read a $readmemh file, with @address lines and zero for entries left out."""
    values = []
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            if address >= len(values):
                values.extend([0] * (address + 1 - len(values)))
            values[address] = int(line, 16)
            address += 1
    return values


# hand-checked cases: (a, b, c, a*b+c)
FMA_CASES = [
    (0x3F800000, 0x3F800000, 0x00000000, 0x3F800000),
    (0x3FC00000, 0x40000000, 0x3E800000, 0x40500000),
    (0x3F800001, 0x3F800001, 0x00000000, 0x3F800002),
    (0x3F800001, 0x3F800001, 0xBF800002, 0x28800000),
    (0x33800000, 0x3F800000, 0x3F800000, 0x3F800000),
    (0x33800000, 0x3F800000, 0x3F800001, 0x3F800002),
    (0xB3800000, 0x3F800000, 0x3F800001, 0x3F800000),
    (0x33C00000, 0x3F800000, 0x3F800000, 0x3F800001),
    (0x3F800000, 0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x40A00000, 0x00000000, 0x00000000),
    (0x80000000, 0x40A00000, 0x80000000, 0x80000000),
    (0x80000000, 0xC0A00000, 0x80000000, 0x00000000),
    (0x00000000, 0x40A00000, 0xC0400000, 0xC0400000),
    (0x7F7FFFFF, 0x40000000, 0x00000000, 0x7F800000),
    (0x7F7FFFFF, 0x3F800000, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x3F800000, 0x72800000, 0x7F7FFFFF),
    (0xFF7FFFFF, 0x40000000, 0x7F7FFFFF, 0xFF7FFFFF),
    (0x0D800000, 0x30800000, 0x00000000, 0x00000000),
    (0x8D800000, 0x30800000, 0x00000000, 0x80000000),
    (0x9A000000, 0x19800000, 0x00800000, 0x00800000),
    (0x9A000000, 0x1A000000, 0x00800000, 0x00000000),
    (0x1A000000, 0x1A000000, 0x80800000, 0x80000000),
    (0x00400000, 0x3F800000, 0x80000000, 0x00000000),
    (0x80400000, 0x3F800000, 0x80000000, 0x80000000),
    (0x3F800000, 0x3F800000, 0x00000001, 0x3F800000),
    (0x3F800000, 0x00000001, 0x3F800000, 0x3F800000),
    (0x7F800000, 0x00000000, 0x3F800000, QUIET_NAN),
    (0x7F800000, 0x00400000, 0x3F800000, QUIET_NAN),
    (0x7F800000, 0x3F800000, 0xFF800000, QUIET_NAN),
    (0x7F800000, 0xBF800000, 0x3F800000, 0xFF800000),
    (0x3F800000, 0x3F800000, 0xFF800000, 0xFF800000),
    (0xFF800000, 0xBF800000, 0x7F800000, 0x7F800000),
    (0x7F800001, 0x3F800000, 0x3F800000, QUIET_NAN),
    (0xFFC00000, 0x00000000, 0x00000000, QUIET_NAN),
    (0x3F800000, 0x3F800000, 0x7FFFFFFF, QUIET_NAN),
    (0x3DCCCCCD, 0x3F800000, 0x3E4CCCCD, 0x3E99999A),
    (0x4B800000, 0x3F800000, 0x3F800000, 0x4B800000),
    (0x4B800000, 0x3F800000, 0x40000000, 0x4B800001),
    (0x4B800000, 0x3F800000, 0x40400000, 0x4B800002),
]

# 2**30 - 2**30 + 1 loses the 1 when it shares a slot with 2**30
CANCEL_ROW = [(0x4E800000, ONE), (0xCE800000, ONE), (0, ONE), (0, ONE), (ONE, ONE)]

# hand-checked row sums: (depth, [(value, x)], seed, result)
ROW_CASES = [
    (4, [(ONE, ONE)] * 5, 0, 0x40A00000),
    (4, CANCEL_ROW, 0, 0x00000000),
    (5, CANCEL_ROW, 0, ONE),
    (6, CANCEL_ROW, 0, ONE),
    (5, [(0x7F7FFFFF, ONE), (0x7F7FFFFF, ONE)], 0xFF7FFFFF, 0x7F800000),
    (5, [(0x80000000, ONE)], 0x80000000, 0x00000000),
    (6, [(ONE, 0x40000000)] * 7, 0x3F000000, 0x41680000),
]

# hand-checked fill waits against one tile's gathers: (revision, banks, beats, {beat: denials}, holds)
FILL_CASES = [
    ("base", [0] * 100, 16, {8: 93}, 0),
    ("eco", [0] * 100, 16, {8: 24}, 1),
    ("base", [3] * 20 + [None] * 5 + [3] * 40, 16, {3: 18, 11: 37}, 0),
    ("eco", [3] * 20 + [None] * 5 + [3] * 40, 16, {3: 18, 11: 24}, 1),
    ("eco", [2] * 25 + [4] * 5, 8, {2: 24, 4: 3}, 0),
    ("eco", [2] * 25 + [None] + [2] * 10, 8, {2: 24}, 0),
    ("base", [2] * 25 + [None] + [2] * 10, 8, {2: 24}, 0),
]


def self_test():
    failures = 0
    for a, b, c, expected in FMA_CASES:
        result = fma(a, b, c)
        if result != expected:
            print("fma(%08x, %08x, %08x) = %08x, expected %08x" % (a, b, c, result, expected))
            failures += 1
    for depth, pairs, seed, expected in ROW_CASES:
        result = row_sum(pairs, seed, depth)
        if result != expected:
            print("row sum at depth %d = %08x, expected %08x" % (depth, result, expected))
            failures += 1
    for revision, gathers, beats, denials, holds in FILL_CASES:
        waits, stretches, held = fill_contention(gathers, revision, beats)
        expected = [denials.get(beat, 0) for beat in range(beats)]

        # each run of denials keeps xf_ready low for as many cycles
        if waits != expected or held != holds or stretches != [wait for wait in waits if wait]:
            print("%s fill waits %s, xf_ready low %s, %d holds, expected waits %s and %d holds" % (
                revision, waits, stretches, held, expected, holds))
            failures += 1
    total = len(FMA_CASES) + len(ROW_CASES) + len(FILL_CASES)
    if failures:
        print("SELF-TEST FAIL: %d of %d cases" % (failures, total))
        return 1
    print("SELF-TEST PASS: %d cases" % total)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="spmm reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    parser.add_argument("--words", help="matrix words, hex, one a line")
    parser.add_argument("--fill", help="x fill beats, hex, one a line")
    arguments = parser.parse_args(argv)

    if arguments.self_test:
        return self_test()
    if not arguments.words or not arguments.fill:
        parser.error("--words and --fill are needed")

    engine = run(read_hex(arguments.words), read_hex(arguments.fill), arguments.depth)
    for beat in engine.beats:
        print("%032x" % beat)
    for name, value in engine.registers().items():
        print("// %s %08x" % (name, value))
    for tile in range(1, engine.tile):
        waits, _, holds = fill_contention(engine.tile_gathers[tile - 1], arguments.revision)
        print("// tile %d fill, %s revision, one word a cycle: longest wait %d, %d waits, %d holds" % (
            tile, arguments.revision, max(waits), sum(waits), holds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
