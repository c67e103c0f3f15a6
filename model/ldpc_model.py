#!/usr/bin/env python3
import argparse
import os
import sys

# numpy work here is elementwise, so one thread is enough
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np

POLY = 0x13
K_MISSING = 1
REL_MAX = 31

BLOCK_COLUMNS = 36
PAYLOAD_COLUMNS = 32
BLOCK_ROWS = 4
OFFSETS = 64
SLOTS = 18
CIRCULANTS = 72
SYMBOLS = BLOCK_COLUMNS * OFFSETS
PAYLOAD_SYMBOLS = PAYLOAD_COLUMNS * OFFSETS
CHECKS = BLOCK_ROWS * OFFSETS

BEATS_IN = SYMBOLS // 8
BEATS_OUT = PAYLOAD_SYMBOLS // 16

RA = ((0, 1), (2, 3), (0, 2), (1, 3), (0, 3), (1, 2))
RB = ((2, 3), (0, 1), (1, 3), (0, 2), (1, 2), (0, 3))

EMPTY_ENTRY = 0x3FFF
EMPTY_COPY = sum(EMPTY_ENTRY << (14 * k) for k in range(4))

ELEMENTS = np.arange(16, dtype=np.int64)
DEVIATIONS = np.arange(1, 16, dtype=np.int64)
PAIRS = [(j, k) for j in range(4) for k in range(j + 1, 4)]
NO_CANDIDATE = 99


# field arithmetic

def gf_mul_scalar(a, b):
    product = 0
    for i in range(4):
        if (b >> i) & 1:
            product ^= a << i
    for i in range(6, 3, -1):
        if (product >> i) & 1:
            product ^= POLY << (i - 4)
    return product


MUL = np.array([[gf_mul_scalar(a, b) for b in range(16)] for a in range(16)], dtype=np.int64)
INV = np.zeros(16, dtype=np.int64)
for _a in range(1, 16):
    INV[_a] = int(np.nonzero(MUL[_a] == 1)[0][0])


def rows_of(column):
    pattern = RA if column % 2 == 0 else RB
    return pattern[(column // 2) % 6]


# column unit, one row per column

def _intrinsic(llr12):
    fields = (llr12[:, None] >> (3 * np.arange(4))) & 7
    signed = np.where(fields >= 4, fields - 8, fields)
    magnitude = np.abs(signed)
    hard = ((signed < 0).astype(np.int64) << np.arange(4)).sum(axis=1)
    differs = ((ELEMENTS[None, :, None] ^ hard[:, None, None]) >> np.arange(4)) & 1
    return (differs * magnitude[:, None, :]).sum(axis=2)


def _unpack_copy(copy):
    entries = (copy[:, None] >> (14 * np.arange(4))) & 0x3FFF
    rel = entries & 31
    elem = (entries >> 5) & 15
    slot = entries >> 9
    beta = (copy >> 56) & 15
    return rel, elem, slot, beta


def _extra(copy, slot, k_missing):
    rel, elem, entry_slot, beta = _unpack_copy(copy)
    valid = entry_slot != slot[:, None]

    # one-deviation and two-deviation candidates
    cand_elem = [elem[:, k] for k in range(4)]
    cand_rel = [rel[:, k] for k in range(4)]
    cand_ok = [valid[:, k] for k in range(4)]
    for j, k in PAIRS:
        cand_elem.append(elem[:, j] ^ elem[:, k])
        cand_rel.append(np.maximum(rel[:, j], rel[:, k]))
        cand_ok.append(valid[:, j] & valid[:, k] & (entry_slot[:, j] != entry_slot[:, k]))
    cand_elem = np.stack(cand_elem, axis=1)
    cand_rel = np.stack(cand_rel, axis=1)
    cand_ok = np.stack(cand_ok, axis=1)

    hit = cand_ok[:, :, None] & (cand_elem[:, :, None] == ELEMENTS[None, None, :])
    best = np.where(hit, cand_rel[:, :, None], NO_CANDIDATE).min(axis=1)
    missing = np.minimum(REL_MAX, rel[:, 3] + k_missing)
    extra = np.where(best == NO_CANDIDATE, missing[:, None], best)
    extra[:, 0] = 0
    return extra, beta


def _message(copy, h, z_old, slot, k_missing):
    extra, beta = _extra(copy, slot, k_missing)
    index = MUL[h[:, None], ELEMENTS[None, :] ^ z_old[:, None]] ^ beta[:, None]
    return np.take_along_axis(extra, index, axis=1)


def _deviations(q, z, h):
    rows = np.arange(len(z))
    base = q[rows, z]
    dev = np.maximum(0, q[rows[:, None], z[:, None] ^ DEVIATIONS[None, :]] - base[:, None])
    elem = MUL[h[:, None], DEVIATIONS[None, :]]
    kept = np.sort(dev * 16 + elem, axis=1)[:, :4]
    entries = ((kept & 15) << 5) | (kept >> 4)
    return (entries << (9 * np.arange(4))).sum(axis=1)


def column_update_batch(llr12, z_old, h0, h1, old0, old1, slot, first_iter, k_missing=K_MISSING):
    llr12, z_old, h0, h1, old0, old1, slot = (
        np.asarray(v, dtype=np.int64) for v in (llr12, z_old, h0, h1, old0, old1, slot))
    first_iter = np.broadcast_to(np.asarray(first_iter, dtype=bool), llr12.shape)

    intrinsic = _intrinsic(llr12)
    r0 = np.where(first_iter[:, None], 0, _message(old0, h0, z_old, slot, k_missing))
    r1 = np.where(first_iter[:, None], 0, _message(old1, h1, z_old, slot, k_missing))

    # variable update
    app = np.minimum(REL_MAX, intrinsic + r0 + r1)
    q0 = np.minimum(REL_MAX, intrinsic + r1)
    q1 = np.minimum(REL_MAX, intrinsic + r0)
    z_new = np.argmin(app, axis=1).astype(np.int64)

    dev0 = _deviations(q0, z_new, h0)
    dev1 = _deviations(q1, z_new, h1)
    return z_new, dev0, MUL[h0, z_new], dev1, MUL[h1, z_new]


def column_update(llr12, z_old, h0, h1, old0, old1, slot, first_iter, k_missing=K_MISSING):
    result = column_update_batch([llr12], [z_old], [h0], [h1], [old0], [old1], [slot],
                                 bool(first_iter), k_missing)
    return tuple(int(v[0]) for v in result)


# check summary merge

def merge_batch(copy, dev36, slot, syn, first_slot):
    copy, dev36, syn = (np.asarray(v, dtype=np.int64) for v in (copy, dev36, syn))
    slot = np.broadcast_to(np.asarray(slot, dtype=np.int64), copy.shape)
    first_slot = np.broadcast_to(np.asarray(first_slot, dtype=bool), copy.shape)
    carried = np.where(first_slot, EMPTY_COPY, copy)

    rel, elem, entry_slot, beta = _unpack_copy(carried)
    carried_keys = (rel << 9) | (entry_slot << 4) | elem
    column = (dev36[:, None] >> (9 * np.arange(4))) & 0x1FF
    column_keys = ((column & 31) << 9) | (slot[:, None] << 4) | (column >> 5)
    kept = np.sort(np.concatenate([carried_keys, column_keys], axis=1), axis=1)[:, :4]

    entries = (((kept >> 4) & 31) << 9) | ((kept & 15) << 5) | (kept >> 9)
    packed = (entries << (14 * np.arange(4))).sum(axis=1)
    return packed | ((beta ^ syn) << 56)


def merge(copy, dev36, slot, syn, first_slot):
    return int(merge_batch([copy], [dev36], [slot], [syn], bool(first_slot))[0])


def pack_copy(entries, beta=0):
    entries = sorted(entries, key=lambda entry: (entry[0], entry[2], entry[1]))
    entries += [(REL_MAX, 15, 31)] * (4 - len(entries))
    packed = 0
    for k, (rel, elem, slot) in enumerate(entries):
        packed |= ((slot << 9) | (elem << 5) | rel) << (14 * k)
    return packed | (beta << 56)


def unpack_copy(copy):
    rel, elem, slot, beta = _unpack_copy(np.array([copy], dtype=np.int64))
    entries = [(int(r), int(e), int(s)) for r, e, s in zip(rel[0], elem[0], slot[0])]
    return entries, int(beta[0])


def extra_column(copy, slot, k_missing=K_MISSING):
    extra, _ = _extra(np.array([copy], dtype=np.int64), np.array([slot], dtype=np.int64), k_missing)
    return [int(v) for v in extra[0]]


# code from the 72-entry table

class Code:
    def __init__(self, shift, coef):
        self.shift = np.asarray(shift, dtype=np.int64)
        self.coef = np.asarray(coef, dtype=np.int64)
        if self.shift.shape != (CIRCULANTS,) or self.coef.shape != (CIRCULANTS,):
            raise ValueError("table must have 72 entries")
        if np.any(self.coef == 0) or np.any(self.coef > 15) or np.any(self.shift > 63):
            raise ValueError("table entry out of range")

        symbol = np.arange(SYMBOLS)
        column = symbol // OFFSETS
        offset = symbol % OFFSETS
        rows = np.array([rows_of(j) for j in range(BLOCK_COLUMNS)])
        self.slot = column // 2
        self.h0 = self.coef[2 * column]
        self.h1 = self.coef[2 * column + 1]
        self.check0 = OFFSETS * rows[column, 0] + (offset + self.shift[2 * column]) % OFFSETS
        self.check1 = OFFSETS * rows[column, 1] + (offset + self.shift[2 * column + 1]) % OFFSETS

        self.slot_symbols = [np.nonzero(self.slot == p)[0] for p in range(SLOTS)]
        for members in self.slot_symbols:
            checks = np.concatenate([self.check0[members], self.check1[members]])
            assert len(np.unique(checks)) == CHECKS
        self._parity_inverse = None

    @classmethod
    def from_registers(cls, words):
        words = [int(w) for w in words]
        return cls([w & 63 for w in words], [(w >> 8) & 15 for w in words])

    def registers(self):
        return [int(c) << 8 | int(s) for s, c in zip(self.shift, self.coef)]

    def syndrome(self, symbols):
        symbols = np.asarray(symbols, dtype=np.int64)
        beta = np.zeros(CHECKS, dtype=np.int64)
        np.bitwise_xor.at(beta, self.check0, MUL[self.h0, symbols])
        np.bitwise_xor.at(beta, self.check1, MUL[self.h1, symbols])
        return beta

    def parity_matrix(self):
        matrix = np.zeros((CHECKS, SYMBOLS - PAYLOAD_SYMBOLS), dtype=np.int64)
        parity = np.arange(PAYLOAD_SYMBOLS, SYMBOLS)
        matrix[self.check0[parity], parity - PAYLOAD_SYMBOLS] = self.h0[parity]
        matrix[self.check1[parity], parity - PAYLOAD_SYMBOLS] = self.h1[parity]
        return matrix

    def parity_inverse(self):
        if self._parity_inverse is None:
            self._parity_inverse = gf_inverse(self.parity_matrix())
        return self._parity_inverse

    def encode(self, payload):
        symbols = np.zeros(SYMBOLS, dtype=np.int64)
        symbols[:PAYLOAD_SYMBOLS] = payload
        target = self.syndrome(symbols)
        products = MUL[self.parity_inverse(), target[None, :]]
        symbols[PAYLOAD_SYMBOLS:] = np.bitwise_xor.reduce(products, axis=1)
        return symbols


def no_four_cycles(shift):
    seen = set()
    for column in range(BLOCK_COLUMNS):
        difference = (shift[2 * column] - shift[2 * column + 1]) % OFFSETS
        key = (rows_of(column), int(difference))
        if key in seen:
            return False
        seen.add(key)
    return True


def random_table(rng):
    while True:
        shift = rng.integers(0, OFFSETS, CIRCULANTS)
        coef = rng.integers(1, 16, CIRCULANTS)
        if parity_invertible(coef) and no_four_cycles(shift):
            return Code(shift, coef)


def gf_inverse(matrix):
    size = matrix.shape[0]
    work = np.concatenate([matrix % 16, np.eye(size, dtype=np.int64)], axis=1)
    for col in range(size):
        candidates = np.nonzero(work[col:, col])[0]
        if len(candidates) == 0:
            raise ValueError("parity part is singular")
        pivot = col + candidates[0]
        if pivot != col:
            work[[col, pivot]] = work[[pivot, col]]
        work[col] = MUL[INV[work[col, col]], work[col]]
        factors = work[:, col].copy()
        factors[col] = 0
        rows = np.nonzero(factors)[0]
        work[rows] ^= MUL[factors[rows, None], work[col][None, :]]
    return work[:, size:]


def parity_invertible(coef):
    # each 2x2 block of circulants [ha hb; hc hd] of the parity part must have ha*hd != hb*hc
    blocks = {}
    for column in range(PAYLOAD_COLUMNS, BLOCK_COLUMNS):
        blocks.setdefault(rows_of(column), []).append(column)
    for first, second in blocks.values():
        ha, hc = coef[2 * first], coef[2 * first + 1]
        hb, hd = coef[2 * second], coef[2 * second + 1]
        if MUL[ha, hd] == MUL[hb, hc]:
            return False
    return True


# decoder, flood form

def decode(code, llr12, limit, k_missing=K_MISSING, trace=None):
    llr12 = np.asarray(llr12, dtype=np.int64)
    z = np.zeros(SYMBOLS, dtype=np.int64)
    copies = np.full(CHECKS, EMPTY_COPY, dtype=np.int64)

    for iteration in range(1, limit + 1):
        first_iter = iteration == 1
        z_new, dev0, syn0, dev1, syn1 = column_update_batch(
            llr12, z, code.h0, code.h1, copies[code.check0], copies[code.check1],
            code.slot, first_iter, k_missing)

        # slots ascend in odd iterations and descend in even ones
        order = range(SLOTS) if iteration % 2 == 1 else range(SLOTS - 1, -1, -1)
        built = np.full(CHECKS, EMPTY_COPY, dtype=np.int64)
        for position, p in enumerate(order):
            members = code.slot_symbols[p]
            checks = np.concatenate([code.check0[members], code.check1[members]])
            devs = np.concatenate([dev0[members], dev1[members]])
            syns = np.concatenate([syn0[members], syn1[members]])
            built[checks] = merge_batch(built[checks], devs, p, syns, position == 0)

        copies = built
        z = z_new
        if trace is not None:
            trace(iteration, copies, z)

        unsatisfied = int(np.count_nonzero((copies >> 56) & 15))
        if unsatisfied == 0:
            break

    converged = unsatisfied == 0
    status = iteration | (int(converged) << 8) | (unsatisfied << 16)
    return z, status


def status_fields(status):
    return status & 31, (status >> 8) & 1, (status >> 16) & 511


# channel: BPSK over AWGN, amplitude 1, quantized llr = clamp(round(LLR_SCALE * y), -4, 3)

LLR_SCALE = 4.0
CODE_RATE = PAYLOAD_SYMBOLS / SYMBOLS


def sigma_from_ebn0(ebn0_db):
    return float(np.sqrt(1.0 / (2.0 * CODE_RATE * 10.0 ** (ebn0_db / 10.0))))


def pack_llr(llr):
    llr = np.asarray(llr, dtype=np.int64)
    return ((llr & 7) << (3 * np.arange(4))).sum(axis=1)


def unpack_llr(llr12):
    fields = (np.asarray(llr12, dtype=np.int64)[:, None] >> (3 * np.arange(4))) & 7
    return np.where(fields >= 4, fields - 8, fields)


def channel(symbols, sigma, rng, scale=LLR_SCALE):
    bits = (np.asarray(symbols, dtype=np.int64)[:, None] >> np.arange(4)) & 1
    received = 1.0 - 2.0 * bits + sigma * rng.standard_normal(bits.shape)
    llr = np.clip(np.rint(scale * received), -4, 3).astype(np.int64)
    return pack_llr(llr)


# streams

def input_beats(llr12):
    beats = []
    for b in range(BEATS_IN):
        data = 0
        for k in range(8):
            data |= int(llr12[8 * b + k]) << (12 * k)
        beats.append((int(b == BEATS_IN - 1), data))
    return beats


def output_beats(z, status):
    beats = []
    for b in range(BEATS_OUT):
        data = 0
        for k in range(16):
            data |= int(z[16 * b + k]) << (4 * k)
        beats.append((0, data))
    beats.append((1, status))
    return beats


def frame_codewords(beats):
    # framing rule of the loader: an early last drops the partial codeword, and a missing
    # last drops everything up to and including the next last
    codewords = []
    current = []
    skipping = False
    for last, data in beats:
        if skipping:
            skipping = not last
            continue
        current.append(data)
        if last and len(current) < BEATS_IN:
            current = []
        elif len(current) == BEATS_IN:
            if last:
                llr12 = [(word >> (12 * k)) & 0xFFF for word in current for k in range(8)]
                codewords.append(np.array(llr12, dtype=np.int64))
            else:
                skipping = True
            current = []
    return codewords


# case folders

def read_hex(path):
    with open(path) as handle:
        lines = [line.split("//")[0].strip() for line in handle]
    return [line for line in lines if line]


def read_case(folder):
    params = [int(v, 16) for v in read_hex(os.path.join(folder, "params.hex"))]
    tables = [Code.from_registers(int(v, 16) for v in read_hex(os.path.join(folder, "table.hex")))]
    second = os.path.join(folder, "table2.hex")
    if os.path.exists(second):
        tables.append(Code.from_registers(int(v, 16) for v in read_hex(second)))
    beats = [(int(v[0], 16), int(v[1:], 16)) for v in read_hex(os.path.join(folder, "input.hex"))]
    codewords = frame_codewords(beats)
    switch = params[2] if len(params) > 2 else len(codewords)
    codes = [tables[0] if n < switch else tables[-1] for n in range(len(codewords))]
    return params[0], codes, codewords


def expected_beats(z, status):
    return ["%x%016x" % beat for beat in output_beats(z, status)]


def dump_writer(folder, codeword):
    def write(iteration, copies, z):
        stem = os.path.join(folder, "cw%03d_it%02d" % (codeword, iteration))
        with open(stem + "_copies.txt", "w") as handle:
            handle.writelines("%016x\n" % int(c) for c in copies)
        with open(stem + "_decisions.txt", "w") as handle:
            handle.writelines("%x\n" % int(v) for v in z)
    return write


def main(argv=None):
    parser = argparse.ArgumentParser(description="decode a case folder with the reference model")
    parser.add_argument("case")
    parser.add_argument("--dump", metavar="DIR", help="write every iteration's copies and decisions")
    parser.add_argument("--k-missing", type=int, default=K_MISSING)
    args = parser.parse_args(argv)

    limit, codes, codewords = read_case(args.case)
    expect_path = os.path.join(args.case, "expect.hex")
    expected = read_hex(expect_path) if os.path.exists(expect_path) else None
    if args.dump:
        os.makedirs(args.dump, exist_ok=True)

    mismatches = 0
    for n, (code, llr12) in enumerate(zip(codes, codewords)):
        trace = dump_writer(args.dump, n) if args.dump else None
        z, status = decode(code, llr12, limit, args.k_missing, trace)
        iterations, converged, unsatisfied = status_fields(status)
        line = "codeword %d: iterations %d converged %d unsatisfied %d" % (
            n, iterations, converged, unsatisfied)
        if expected is not None:
            beats = expected_beats(z, status)
            want = expected[n * len(beats):(n + 1) * len(beats)]
            if want != beats:
                mismatches += 1
                line += " MISMATCH"
        print(line)

    if expected is not None and len(expected) != len(codewords) * (BEATS_OUT + 1):
        print("expect.hex holds %d beats for %d codewords" % (len(expected), len(codewords)))
        mismatches += 1
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
