#!/usr/bin/env python3
# Usage, from the project root: python3 model/make_cases.py rewrites every folder under tests/cases,
# and python3 model/check_model.py checks the model and that the committed folders match it.
# tile_rows/rows.hex has one decode a line, 581 hex digits from the left: L, scale, pass, bypass, count (one digit each), decisions (64 digits, bit p = position p), values out, values in (256 digits each, bits [4p+3:4p] = position p).
# flush_input/dout.hex holds the rows of every stream that ends in a flush after 1 to 40 of its din rows, shortest first.

import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdfec_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# The stream cases are for the tile built with 8 test patterns.
L = 3


class Segment:
    def __init__(self, name, rows, seed, scales=(6, 8), stream_start=True, flush=True,
                 counters=False, encoder=None, skip=0, failing_tail=0):
        self.name = name
        self.rows = rows
        self.seed = seed
        self.scales = scales
        self.stream_start = stream_start
        self.flush = flush
        self.counters = counters
        self.encoder = encoder
        self.skip = skip
        self.failing_tail = failing_tail


# Segments run in this order; counters carry over only where a run has several segments.
SEGMENTS = [
    Segment("workload", 1100, 101, flush=False, counters=True),
    Segment("idle", 300, 102, flush=False),
    Segment("gapped", 400, 103, counters=True),
    Segment("scale_a", 300, 104, scales=(2, 0)),
    Segment("scale_b", 300, 105, scales=(0, 2)),
    Segment("scale_c", 300, 106, scales=(15, 15), counters=True),
    Segment("flush_a", 200, 107),
    Segment("flush_b", 100, 108, failing_tail=8),
    Segment("reset_core_a", 300, 109),
    Segment("reset_core_b", 300, 110),
    Segment("reset_apb", 400, 111),
    Segment("reset_both_a", 300, 112),
    Segment("reset_both_b", 300, 113),
    Segment("handshake", 150, 114, scales=(5, 7)),
    Segment("core_reset_apb", 150, 115, scales=(3, 9)),
    Segment("start_clear_a", 400, 116, encoder="E"),
    Segment("start_clear_b", 300, 116, stream_start=False, encoder="E", skip=400),
    Segment("disabled_b", 100, 117),
]

# counters run on over these segments
COUNTER_RUNS = [("scale_a", "scale_b", "scale_c")]


class Case:
    def __init__(self, name):
        self.name = name
        self.files = {}
        self.sent = None
        self.llrs = None
        self.result = None
        self.kinds = None


def din_line(llrs):
    return "".join(format(int(v) & 0xF, "x") for v in reversed(llrs))


def dout_line(decisions, count):
    value = count << 128
    for index, bit in enumerate(decisions):
        value |= int(bit) << index
    return format(value, "033x")


def text(lines):
    return "".join(line + "\n" for line in lines)


# an encoder stream at the nominal channel, for the tile vectors
def stream_data(seed, rows):
    rng = np.random.default_rng(seed)
    info = rng.integers(0, 2, (rows, model.INFO_BITS))
    sent = model.zipper_encode(info)
    llrs = model.channel(sent, rng)
    return sent, llrs


# hard rows of the stream cases, each kind at about 3% bit errors
NOISY_SIGMA = (0.49, 0.56)
COARSE_SIGMA = 0.42
COARSE_GAIN = 1.5
BURST_LENGTH = (4, 12)
BURST_GAP = (6, 30)
PARITY = model.HALF - 1
ORDINARY, NOISY, COARSE, WEAK_PARITY = range(4)


def burst_rows(rng, rows):
    # Bursts are at least four rows long, so that every tile position takes
    # some of their first decodes, and 127 rows later some of their second ones.
    kinds = np.full(rows, ORDINARY, dtype=np.int64)
    row = int(rng.integers(*BURST_GAP))
    while row < rows:
        length = int(rng.integers(BURST_LENGTH[0], BURST_LENGTH[1] + 1))
        kinds[row:row + length] = rng.integers(NOISY, WEAK_PARITY + 1)
        row += length + int(rng.integers(*BURST_GAP))
    return kinds


# ordinary rows at about 1% bit errors with bursts of noisy, coarse or weak-parity rows
def stream_channel(sent, rng):
    rows = len(sent)
    kinds = burst_rows(rng, rows)
    sigma = np.full(rows, model.CHANNEL_SIGMA)
    gain = np.full(rows, model.CHANNEL_GAIN)

    noisy = kinds == NOISY
    sigma[noisy] = rng.uniform(*NOISY_SIGMA, int(noisy.sum()))
    coarse = kinds == COARSE
    sigma[coarse] = COARSE_SIGMA
    gain[coarse] = COARSE_GAIN
    weak = kinds == WEAK_PARITY
    sigma[weak] = NOISY_SIGMA[0]
    llrs = model.channel(sent, rng, sigma[:, None], gain[:, None])

    # position 255 at magnitude 0 or 1, of either sign
    level = rng.integers(-1, 2, int(weak.sum()))
    llrs[weak, PARITY] = level
    return llrs, kinds


# one encoder stream and its channel, shared by the segments that name it
def stream_case_data(seed, rows):
    rng = np.random.default_rng(seed)
    info = rng.integers(0, 2, (rows, model.INFO_BITS))
    sent = model.zipper_encode(info)
    llrs, kinds = stream_channel(sent, rng)
    return sent, llrs, kinds


def build_stream_cases():
    cases = []
    encoders = {}
    totals = {}
    for segment in SEGMENTS:
        if segment.encoder is None:
            sent, llrs, kinds = stream_case_data(segment.seed, segment.rows)
        else:
            if segment.encoder not in encoders:
                length = max(s.skip + s.rows for s in SEGMENTS if s.encoder == segment.encoder)
                encoders[segment.encoder] = stream_case_data(segment.seed, length)
            span = slice(segment.skip, segment.skip + segment.rows)
            sent, llrs, kinds = (data[span] for data in encoders[segment.encoder])

        traced = []
        if segment.failing_tail:
            llrs = with_failing_tail(segment, sent, llrs)
        result = model.decode_stream(llrs, segment.scales[0], segment.scales[1],
                                     segment.stream_start, segment.flush, L,
                                     trace=lambda *args: traced.append(args))
        if segment.failing_tail:
            check_failing_tail(segment, traced)

        run = next((r for r in COUNTER_RUNS if segment.name in r), (segment.name,))
        start = totals.get(run, (0, 0, 0))
        totals[run] = model.counters(result.counts, start)

        case = Case(segment.name)
        case.sent, case.llrs, case.result, case.kinds = sent, llrs, result, kinds
        case.files["din.hex"] = text(din_line(row) for row in llrs)
        case.files["dout.hex"] = text(dout_line(d, c) for d, c in zip(result.decisions, result.counts))
        if segment.counters:
            case.files["counters.hex"] = text(format(v, "08x") for v in totals[run])
        cases.append(case)
    return cases


# A flush written against full-rate input catches the stream after a number of
# rows that depends on the crossing, so the bench finds it from the rows on dout.
FLUSH_INPUT_ROWS = 40
FLUSH_INPUT_SEED = 118


def build_flush_input_case():
    sent, llrs, kinds = stream_case_data(FLUSH_INPUT_SEED, FLUSH_INPUT_ROWS)
    header = "// generated by model/make_cases.py, do not edit"
    expected = [header]
    for rows in range(1, FLUSH_INPUT_ROWS + 1):
        result = model.decode_stream(llrs[:rows], 6, 8, True, True, L)
        expected.append(f"// stream of {rows} rows")
        expected += [dout_line(d, c) for d, c in zip(result.decisions, result.counts)]

    case = Case("flush_input")
    case.sent, case.llrs, case.result, case.kinds = sent, llrs, result, kinds
    case.files["din.hex"] = text([header] + [din_line(row) for row in llrs])
    case.files["dout.hex"] = text(expected)
    return case


# tile vectors
def pack_tile_line(L_value, scale, second, bypass, values, decoded):
    out, decisions, count = decoded
    value = 0
    for index, field in enumerate((values, out)):
        for position, v in enumerate(field):
            value |= (int(v) & 0xF) << (1024 * index + 4 * position)
    for position, bit in enumerate(decisions):
        value |= int(bit) << (2048 + position)
    for index, field in enumerate((count, int(bypass), int(second), scale, L_value)):
        value |= field << (2304 + 4 * index)
    return format(value, "0581x")


def unpack_tile_line(line):
    value = int(line, 16)

    def signed(nibble):
        return nibble - 16 if nibble >= 8 else nibble

    values = [signed((value >> (4 * p)) & 0xF) for p in range(256)]
    out = [signed((value >> (1024 + 4 * p)) & 0xF) for p in range(256)]
    decisions = [(value >> (2048 + p)) & 1 for p in range(256)]
    count, bypass, second, scale, L_value = [(value >> (2304 + 4 * i)) & 0xF for i in range(5)]
    return L_value, scale, bool(second), bool(bypass), count, decisions, out, values


# syndromes for which every test pattern of a least reliable set fails
ALL_S1 = np.repeat(np.arange(256), 256)
ALL_S3 = np.tile(np.arange(256), 256)
_cube = model.gf_cube(ALL_S1)
_c = model.gf_div(ALL_S3 ^ _cube, np.where(_cube == 0, 1, _cube))
PATTERN_FAILS = (((ALL_S1 == 0) & (ALL_S3 != 0))
                 | ((ALL_S1 != 0) & (ALL_S3 != _cube) & (model.TRACE[_c] == 1)))


def failing_syndromes(least):
    s1, s3, fails = ALL_S1, ALL_S3, PATTERN_FAILS
    every = np.ones(65536, dtype=bool)
    for k in range(1 << len(least)):
        chosen = [p for bit, p in enumerate(least) if (k >> bit) & 1]
        o1 = int(np.bitwise_xor.reduce(model.LOCATOR[chosen])) if chosen else 0
        o3 = int(np.bitwise_xor.reduce(model.LOCATOR_CUBE[chosen])) if chosen else 0
        every &= fails[((s1 ^ o1) << 8) | (s3 ^ o3)]
    return np.flatnonzero(every)


def weight_three_error(rng, target):
    s1_target, s3_target = target
    while True:
        first = int(rng.integers(0, 255))
        s1 = s1_target ^ int(model.LOCATOR[first])
        s3 = s3_target ^ int(model.LOCATOR_CUBE[first])
        cube = int(model.gf_cube(s1))
        if s1 == 0 or s3 == cube:
            continue
        c = int(model.gf_div(s3 ^ cube, cube))
        if model.TRACE[c]:
            continue
        z0 = int(model.ROOT[c])
        others = [int(model.POSITION[int(model.gf_mul(s1, z))]) for z in (z0, z0 ^ 1)]
        if first not in others:
            return [first] + others


def failing_row(rng, L_value):
    while True:
        # Position 255 has no locator, so putting it in the set halves the distinct patterns.
        least = sorted(rng.choice(255, L_value - 1, replace=False).tolist()) + [255]
        found = failing_syndromes(least)
        if len(found):
            break
    pick = int(found[rng.integers(0, len(found))])
    errors = weight_three_error(rng, (pick >> 8, pick & 0xFF))
    word = model.bch_encode(rng.integers(0, 2, 239))
    word[errors] ^= 1
    word[255] = int(rng.integers(0, 2))
    magnitude = rng.integers(2, 8, 256)
    magnitude[least] = rng.integers(0, 2, L_value)
    return np.where(word == 1, -magnitude, magnitude)


# A flushed stream's last DELAYS[0] rows reach their second decode with the real
# half as received, since no later first decode rewrites it. A tail row has three
# errors and its three least reliable positions (at 0) in the real half, so that
# both decodes fail in every pattern and the all-flip pattern has S1 = 0 with S3
# nonzero. A decoder that misses that S1 = 0 sends a count other than 15.
def failing_tail_row(rng, real, first_buffer, second_buffer):
    for _ in range(2000):
        least = sorted(rng.choice(np.arange(model.HALF, model.ROW - 1), L, replace=False).tolist())
        word = real.copy()
        word[np.array(least) - model.HALF] = 0
        base = model.syndromes(np.concatenate([model.hard(second_buffer), word]))
        all_first = int(np.bitwise_xor.reduce(model.LOCATOR[least]))
        found = failing_syndromes(least)
        found = found[(found >> 8) == all_first]
        if not len(found):
            continue
        pick = int(found[rng.integers(0, len(found))])
        choices = real_half_errors(((pick >> 8) ^ base[0], (pick & 0xFF) ^ base[1]), least)
        if not choices:
            continue
        errors = choices[rng.integers(0, len(choices))]
        word[np.array(errors) - model.HALF] ^= 1
        magnitude = rng.integers(2, 8, model.HALF)
        magnitude[np.array(least) - model.HALF] = 0
        values = np.where(word == 1, -magnitude, magnitude)
        rows = [np.concatenate([buffer, values]) for buffer in (first_buffer, second_buffer)]
        if (all(model.decode_row(row, 0, False, False, L)[2] == model.COUNT_FAILED for row in rows)
                and all_flip_first(rows[1]) == 0):
            return values
    raise RuntimeError("no failing tail row against these buffer halves")


# every set of three real-half positions outside least with the given syndromes
def real_half_errors(target, least):
    found = []
    for first in range(model.HALF, model.ROW - 1):
        s1 = target[0] ^ int(model.LOCATOR[first])
        s3 = target[1] ^ int(model.LOCATOR_CUBE[first])
        cube = int(model.gf_cube(s1))
        if s1 == 0 or s3 == cube:
            continue
        c = int(model.gf_div(s3 ^ cube, cube))
        if model.TRACE[c]:
            continue
        z0 = int(model.ROOT[c])
        others = [int(model.POSITION[int(model.gf_mul(s1, z))]) for z in (z0, z0 ^ 1)]
        errors = sorted([first] + others)
        if (first < min(others) and len(set(errors)) == 3 and errors[0] >= model.HALF
                and not set(errors) & set(least)):
            found.append(errors)
    return found


# Each tail row is drawn against the buffer halves of the last run, and since the
# tail also changes what earlier rows hand on, rows are drawn again until a run keeps them all.
def with_failing_tail(segment, sent, llrs):
    if not segment.flush or segment.failing_tail > model.DELAYS[0]:
        raise ValueError(f"{segment.name}: a failing tail needs a flush and at most {model.DELAYS[0]} rows")
    rng = np.random.default_rng([segment.seed, 1])
    llrs = llrs.copy()
    for _ in range(8):
        traced = []
        model.decode_stream(llrs, segment.scales[0], segment.scales[1], segment.stream_start, True, L,
                            trace=lambda *args: traced.append(args))
        bad = tail_misses(segment, traced)
        if not bad:
            return llrs
        buffers = {(kind, row): values[:model.HALF] for kind, row, values, *_ in traced}
        for row in bad:
            llrs[row] = failing_tail_row(rng, sent[row], buffers["first", row], buffers["second", row])
    raise RuntimeError(f"{segment.name}: the failing tail does not settle")


# S1 of the pattern that flips every least reliable position
def all_flip_first(values):
    least = np.argsort(np.abs(values) * 256 + model.ARRIVAL, kind="stable")[:L]
    first, _ = model.syndromes(model.hard(values))
    return first ^ int(np.bitwise_xor.reduce(model.LOCATOR[least]))


def tail_misses(segment, traced):
    last = max(row for _, row, *_ in traced)
    tail = range(last + 1 - segment.failing_tail, last + 1)
    decodes = {(kind, row): (values, decoded) for kind, row, values, _, _, _, decoded in traced}
    return [row for row in tail
            if decodes["first", row][1][2] != model.COUNT_FAILED
            or decodes["second", row][1][2] != model.COUNT_FAILED
            or all_flip_first(decodes["second", row][0]) != 0]


def check_failing_tail(segment, traced):
    missed = tail_misses(segment, traced)
    if missed:
        raise RuntimeError(f"{segment.name}: tail rows {missed} are decoded, or S1 of their all-flip pattern is not 0")


def random_row(rng, style):
    if style == 0:
        return rng.integers(-7, 8, 256)
    if style == 1:
        return rng.integers(-2, 3, 256)
    word = model.bch_encode(rng.integers(0, 2, 239))
    noisy = (1 - 2 * word) * 3.5 + rng.normal(0, 2.0 if style == 2 else 1.0, 256)
    return np.clip(np.round(noisy), -7, 7).astype(np.int64)


def build_tile_case():
    rng = np.random.default_rng(200)
    lines = []
    for L_value in (3, 4, 5):
        inputs = []

        # decodes of a short stream
        traced = []
        _, llrs = stream_data(300 + L_value, 260)
        model.decode_stream(llrs, 6, 8, True, True, L_value,
                            trace=lambda *args: traced.append(args))
        for index in rng.choice(len(traced), 48, replace=False):
            _, _, values, scale, second, bypass, _ = traced[index]
            inputs.append((scale, second, bypass, values))

        # rows of every kind at every scale
        for index in range(40):
            values = random_row(rng, index % 4)
            inputs.append((index % 16, bool(index % 2), index % 13 == 5, values))

        # constant rows, where small scales meet a Delta above 15
        for fill in (7, 0, -7, 1, -1):
            for scale in (2, 3, 8):
                for second in (False, True):
                    inputs.append((scale, second, False, np.full(256, fill)))

        # decodes that fail
        for index in range(6):
            inputs.append((int(rng.integers(0, 16)), bool(index % 2), False,
                           failing_row(rng, L_value)))

        for scale, second, bypass, values in inputs:
            decoded = model.decode_row(values, scale, second, bypass, L_value)
            lines.append(pack_tile_line(L_value, scale, second, bypass, values, decoded))
    case = Case("tile_rows")
    case.files["rows.hex"] = text(lines)
    return case


def build_cases():
    return build_stream_cases() + [build_flush_input_case(), build_tile_case()]


def main():
    for case in build_cases():
        folder = os.path.join(CASES, case.name)
        os.makedirs(folder, exist_ok=True)
        for file_name, contents in case.files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(contents)
        print(f"{case.name:16} {', '.join(sorted(case.files))}")


if __name__ == "__main__":
    main()
