#!/usr/bin/env python3
# Usage, from the project root: python3 model/make_cases.py rewrites every folder under tests/cases,
# and python3 model/check_model.py checks the model and that the committed folders match it.
# tile_rows/rows.hex has one decode a line, 581 hex digits from the left: L, scale, pass, bypass, count (one digit each), decisions (64 digits, bit p = position p), values out, values in (256 digits each, bits [4p+3:4p] = position p).
# flush_input/dout.hex holds the rows of every stream that ends in a flush after 1 to 40 of its din rows, shortest first.
# counter_snapshot/snapshots.hex and reset_apb/snapshots.hex have on line R the ROWS, CORRECTIONS and FAILED (8 hex digits each) read once a ROWS read has found R rows.
# flush_final_a/streams.hex and flush_final_b/streams.hex have a line for each stream of dout.hex: its rows and the line of dout.hex that holds its first row (4 hex digits each, comments not counted).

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
                 counters=False, snapshots=False, encoder=None, skip=0, quiet=False,
                 failing_tail=0, pattern_rows=(), competitor_rows=()):
        self.name = name
        self.rows = rows
        self.seed = seed
        self.scales = scales
        self.stream_start = stream_start
        self.flush = flush
        self.counters = counters
        self.snapshots = snapshots
        self.encoder = encoder
        self.skip = skip
        self.quiet = quiet
        self.failing_tail = failing_tail
        self.pattern_rows = pattern_rows
        self.competitor_rows = competitor_rows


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
    # hand-set rows, each kind in at least four rows in a row so that every tile position takes one
    Segment("flush_c", 43, 119, quiet=True, competitor_rows=range(0, 8), pattern_rows=range(8, 12)),
    Segment("reset_core_a", 300, 109),
    Segment("reset_core_b", 300, 110),
    Segment("reset_apb", 1100, 111, snapshots=True),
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
ORDINARY, NOISY, COARSE, WEAK_PARITY, DESIGNED = range(5)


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


# an encoder stream without channel errors, at magnitudes 3 to 7, for hand-set rows
def quiet_case_data(seed, rows):
    rng = np.random.default_rng(seed)
    info = rng.integers(0, 2, (rows, model.INFO_BITS))
    sent = model.zipper_encode(info)
    magnitude = rng.integers(3, 8, sent.shape)
    return sent, np.where(sent == 1, -magnitude, magnitude), np.full(rows, ORDINARY, dtype=np.int64)


def build_stream_cases():
    cases = []
    encoders = {}
    totals = {}
    for segment in SEGMENTS:
        if segment.quiet:
            sent, llrs, kinds = quiet_case_data(segment.seed, segment.rows)
        elif segment.encoder is None:
            sent, llrs, kinds = stream_case_data(segment.seed, segment.rows)
        else:
            if segment.encoder not in encoders:
                length = max(s.skip + s.rows for s in SEGMENTS if s.encoder == segment.encoder)
                encoders[segment.encoder] = stream_case_data(segment.seed, length)
            span = slice(segment.skip, segment.skip + segment.rows)
            sent, llrs, kinds = (data[span] for data in encoders[segment.encoder])

        traced = []
        designs = designed_rows(segment, sent)
        if designs:
            llrs = with_designed_rows(segment, designs, llrs)
            kinds = kinds.copy()
            kinds[[row for design in designs for row in design.owned]] = DESIGNED
        result = model.decode_stream(llrs, segment.scales[0], segment.scales[1],
                                     segment.stream_start, segment.flush, L,
                                     trace=lambda *args: traced.append(args))
        check_designed_rows(segment, designs, traced)

        run = next((r for r in COUNTER_RUNS if segment.name in r), (segment.name,))
        start = totals.get(run, (0, 0, 0))
        totals[run] = model.counters(result.counts, start)

        case = Case(segment.name)
        case.sent, case.llrs, case.result, case.kinds = sent, llrs, result, kinds
        case.files["din.hex"] = text(din_line(row) for row in llrs)
        case.files["dout.hex"] = text(dout_line(d, c) for d, c in zip(result.decisions, result.counts))
        if segment.counters:
            case.files["counters.hex"] = text(format(v, "08x") for v in totals[run])
        if segment.snapshots:
            registers = model.CounterRegisters()
            snapshots = [snapshot_line(registers)]
            for count in result.counts:
                registers.leave(count)
                snapshots.append(snapshot_line(registers))
            case.files["snapshots.hex"] = text(["// generated by model/make_cases.py, do not edit"] + snapshots)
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


# The counter test reads ROWS, then CORRECTIONS and FAILED, while rows leave at
# full rate, and again after a core reset with the first COUNTER_RESENT rows
# sent anew. A count of 15 needs a decode that fails in every pattern, which
# ordinary traffic almost never gives, so this stream is noisy and decoded at
# scales (2, 0). The draw leaves six failed rows on dout, three of them among
# the resent rows.
COUNTER_ROWS = 1000
COUNTER_RESENT = 500
COUNTER_SEED = 122
COUNTER_SIGMA = 0.6
COUNTER_SCALES = (2, 0)
COUNTER_FAILED = 2


def snapshot_line(registers):
    rows = registers.read_rows()
    return f"{rows:08x}{registers.read_corrections():08x}{registers.read_failed():08x}"


def build_counter_case():
    rng = np.random.default_rng(COUNTER_SEED)
    info = rng.integers(0, 2, (COUNTER_ROWS, model.INFO_BITS))
    sent = model.zipper_encode(info)
    llrs = model.channel(sent, rng, COUNTER_SIGMA)
    result = model.decode_stream(llrs, *COUNTER_SCALES, True, False, L)

    # The bench checks the resent stream against the first rows of dout.hex.
    resent = model.decode_stream(llrs[:COUNTER_RESENT], *COUNTER_SCALES, True, False, L)
    prefix = len(resent.rows)
    if (resent.counts != result.counts[:prefix]
            or any((a != b).any() for a, b in zip(resent.decisions, result.decisions))):
        raise RuntimeError("counter_snapshot: the resent rows do not leave as the full stream's first rows")
    for counts in (result.counts, resent.counts):
        if counts.count(model.COUNT_FAILED) < COUNTER_FAILED:
            raise RuntimeError(f"counter_snapshot: fewer than {COUNTER_FAILED} failed rows in {len(counts)}")

    registers = model.CounterRegisters()
    snapshots = [snapshot_line(registers)]
    for count in result.counts:
        registers.leave(count)
        snapshots.append(snapshot_line(registers))

    header = "// generated by model/make_cases.py, do not edit"
    case = Case("counter_snapshot")
    case.sent, case.llrs, case.result = sent, llrs, result
    case.kinds = np.full(COUNTER_ROWS, NOISY, dtype=np.int64)
    case.files["din.hex"] = text([header] + [din_line(row) for row in llrs])
    case.files["dout.hex"] = text([header] + [dout_line(d, c) for d, c in zip(result.decisions, result.counts)])
    case.files["snapshots.hex"] = text([header] + snapshots)
    return case


# The flush_final test flushes a short stream A once its input has stopped,
# then flushes a stream B against full-rate input. A second decode in flight
# when B's flush arrives must keep its real tile soft unless B ends within
# d(7 - u) rows of it, whatever A was. The second-decode scale 0 writes
# every soft real tile as 0, so a hard write in its place changes the row on
# dout. B is caught after a number of rows that depends on the crossing, so
# its file holds every length the bench may see around each flush point.
FINAL_SCALES = (4, 0)
FINAL_A_SEED = 123
FINAL_B_SEED = 124
FINAL_A_ROWS = (20, 156)
FINAL_B_ROWS = 380
# the lengths that the bench's flushes written after rows 320 and 260 can catch
FINAL_B_STREAMS = (range(334, 351), range(274, 291))
FINAL_ERRORS = 3


# an encoder stream on a clean channel, every LLR 7 or -7 but for up to three
# weak errors a row (the wrong sign at magnitude 1 or 2)
def clean_case_data(seed, rows):
    rng = np.random.default_rng(seed)
    info = rng.integers(0, 2, (rows, model.INFO_BITS))
    sent = model.zipper_encode(info)
    llrs = np.where(sent == 1, -7, 7)
    for row in range(rows):
        errors = rng.choice(model.HALF, int(rng.integers(0, FINAL_ERRORS + 1)), replace=False)
        llrs[row, errors] = np.where(sent[row, errors] == 1, 1, -1) * rng.integers(1, 3, len(errors))
    return sent, llrs


def build_flush_stream_case(name, seed, rows, lengths):
    sent, llrs = clean_case_data(seed, rows)
    header = "// generated by model/make_cases.py, do not edit"
    expected = [header]
    index = [header]
    offset = 0
    for length in lengths:
        result = model.decode_stream(llrs[:length], *FINAL_SCALES, True, True, L)
        expected.append(f"// stream of {length} rows")
        expected += [dout_line(d, c) for d, c in zip(result.decisions, result.counts)]
        index.append(f"{length:04x}{offset:04x}")
        offset += length

    case = Case(name)
    case.files["din.hex"] = text([header] + [din_line(row) for row in llrs])
    case.files["dout.hex"] = text(expected)
    case.files["streams.hex"] = text(index)
    return case


def build_flush_final_cases():
    lengths = [length for span in FINAL_B_STREAMS for length in span]
    return [build_flush_stream_case("flush_final_a", FINAL_A_SEED, max(FINAL_A_ROWS), FINAL_A_ROWS),
            build_flush_stream_case("flush_final_b", FINAL_B_SEED, FINAL_B_ROWS, lengths)]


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


def position_syndromes(positions):
    positions = list(positions)
    if not positions:
        return 0, 0
    return (int(np.bitwise_xor.reduce(model.LOCATOR[positions])),
            int(np.bitwise_xor.reduce(model.LOCATOR_CUBE[positions])))


def pattern_fails(s1, s3):
    return PATTERN_FAILS[(np.asarray(s1) << 8) | np.asarray(s3)]


# whether every test pattern over least fails, for arrays of row syndromes
def every_pattern_fails(s1, s3, least):
    every = np.ones(np.shape(s1), dtype=bool)
    for k in range(1 << len(least)):
        o1, o3 = position_syndromes(p for bit, p in enumerate(least) if (k >> bit) & 1)
        every &= pattern_fails(s1 ^ o1, s3 ^ o3)
    return every


def failing_syndromes(least):
    return np.flatnonzero(every_pattern_fails(ALL_S1, ALL_S3, least))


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


# S1 of the pattern that flips every least reliable position
def all_flip_first(values):
    least = least_reliable(values)
    first, _ = model.syndromes(model.hard(values))
    return first ^ int(np.bitwise_xor.reduce(model.LOCATOR[least]))


def least_reliable(values):
    return np.argsort(np.abs(values) * 256 + model.ARRIVAL, kind="stable")[:L]


class FailingTail:
    def __init__(self, segment, sent):
        if segment.failing_tail > model.DELAYS[0]:
            raise ValueError(f"{segment.name}: a failing tail has at most {model.DELAYS[0]} rows")
        self.sent = sent
        self.rows = range(segment.rows - segment.failing_tail, segment.rows)
        self.owned = list(self.rows)

    def misses(self, decodes):
        return [row for row in self.rows
                if decodes["first", row][1][2] != model.COUNT_FAILED
                or decodes["second", row][1][2] != model.COUNT_FAILED
                or all_flip_first(decodes["second", row][0]) != 0]

    def draw(self, rng, row, decodes):
        return failing_tail_row(rng, self.sent[row], decodes["first", row][0][:model.HALF],
                                decodes["second", row][0][:model.HALF])


# Hand-set rows of a short flushed stream. Real tile u of row q is read by
# first(q + d(7 - u)) and by nothing else before second(q), so once
# q + d(7 - u) is past the end the tile keeps its received values up to
# second(q), where it is final. Tile 7 (d = 19) is still rewritten by a clean
# first(q + 19), which raises its magnitudes. Three zeros there (the decoys) are
# the least reliable positions of first(q), which fails in every pattern, while
# second(q) sees the set we chose. The other rows are sent without errors,
# because a failed first(q) leaves its buffer half as it found it.
EARLY = np.arange(model.HALF, model.HALF + 5 * model.TILE)
TILE_SIX = np.arange(model.HALF + 6 * model.TILE, model.HALF + 7 * model.TILE)
TILE_SEVEN = np.arange(model.HALF + 7 * model.TILE, model.ROW - 1)
REAL = np.arange(model.HALF, model.ROW - 1)
DRAWS = 4000


# the positions of a double-error decode, or -1 where the syndromes do not give two
def double_errors(s1, s3):
    s1, s3 = np.asarray(s1), np.asarray(s3)
    cube = model.gf_cube(s1)
    c = model.gf_div(s3 ^ cube, np.where(cube == 0, 1, cube))
    two = (s1 != 0) & (s3 != cube) & (model.TRACE[c] == 0)
    z = model.ROOT[c]
    first = np.where(two, model.POSITION[model.gf_mul(s1, z)], -1)
    second = np.where(two, model.POSITION[model.gf_mul(s1, z ^ 1)], -1)
    return first, second


# every pair of the positions, with its syndromes
def pairs_of(positions):
    first, second = np.triu_indices(len(positions), 1)
    first, second = positions[first], positions[second]
    return (first, second, model.LOCATOR[first] ^ model.LOCATOR[second],
            model.LOCATOR_CUBE[first] ^ model.LOCATOR_CUBE[second])


def truth_of(sent, row):
    return np.concatenate([model.buffer_half(sent, row), sent[row]])


def buffers_of(decodes, row):
    return [model.hard(decodes[kind, row][0][:model.HALF]) for kind in ("first", "second")]


def decoys_of(rng, real):
    # a zero decides 0, so the decoys go where the row's bit is 0
    return np.sort(rng.choice(TILE_SEVEN[real[TILE_SEVEN - model.HALF] == 0], L, replace=False))


def flipped(word, positions):
    word = word.copy()
    word[np.asarray(positions) - model.HALF] ^= 1
    return word


def hand_row(rng, word, magnitudes):
    magnitude = rng.integers(3, 8, model.HALF)
    for positions, value in magnitudes:
        magnitude[np.asarray(positions) - model.HALF] = value
    return np.where(word == 1, -magnitude, magnitude)


# The tile solves the pattern equations in the tower field GF(((2^2)^2)^2), and
# TILE_BASIS[i] is its image of alpha^i. In the ratio (S3 + S1^3) / S1^3, the
# GF(4) product of bits 3 and 2 of both factors has a cross term only when the
# two bits differ in each factor.
TILE_BASIS = (0x01, 0x43, 0x6B, 0x49, 0x5E, 0x8D, 0x65, 0x10)
TILE_VALUE = np.zeros(256, dtype=np.int64)
for _bit, _image in enumerate(TILE_BASIS):
    TILE_VALUE[(np.arange(256) >> _bit) & 1 == 1] ^= _image


def low_cross_term(s1, s3):
    cube = model.gf_cube(s1)
    difference = TILE_VALUE[np.asarray(s3) ^ cube]
    inverse = TILE_VALUE[model.gf_div(1, np.where(cube == 0, 1, cube))]
    return (((difference >> 3) ^ (difference >> 2)) & ((inverse >> 3) ^ (inverse >> 2)) & 1) == 1


# Rows whose second decode corrects them with pattern 4 and two algebraic
# errors. Positions L0 < L1 < e3 sit at magnitude 1 in tiles 0 to 4 (e3 wrong),
# and the errors e1 and e2 at 2. Patterns 0 to 2 fail there, so only pattern 4
# (e3 flipped) corrects the row, with the cross term of the ratio in use. A
# tile that puts e1 and e2 elsewhere sends them on dout.
class PatternRows:
    def __init__(self, segment, sent):
        last = segment.rows - 1
        self.sent = sent
        self.rows = segment.pattern_rows
        self.owned = list(self.rows)
        if self.rows[-1] + model.DELAYS[0] > last or self.rows[0] + model.DELAYS[3] <= last:
            raise ValueError(f"{segment.name}: pattern rows need tile 7 rewritten and tiles 0 to 4 final")
        self.plans = {}

    def misses(self, decodes):
        missed = []
        for row in self.rows:
            values, decoded = decodes["second", row]
            least = least_reliable(values)
            s1, s3 = model.syndromes(model.hard(values))
            o1, o3 = position_syndromes(least[2:])
            if not (row in self.plans and np.array_equal(least, self.plans[row])
                    and decodes["first", row][1][2] == model.COUNT_FAILED
                    and decoded[2] == 3 and np.array_equal(decoded[1], truth_of(self.sent, row))
                    and low_cross_term(s1 ^ o1, s3 ^ o3)):
                missed.append(row)
        return missed

    def draw(self, rng, row, decodes):
        real = self.sent[row]
        first_buffer, second_buffer = buffers_of(decodes, row)
        for _ in range(DRAWS):
            decoys = decoys_of(rng, real)
            least = np.sort(rng.choice(EARLY, L, replace=False))
            word = flipped(real, least[2:])
            first, second, pair_s1, pair_s3 = pairs_of(np.setdiff1d(EARLY, least))
            f1, f3 = model.syndromes(np.concatenate([first_buffer, word]))
            s1, s3 = model.syndromes(np.concatenate([second_buffer, word]))
            fits = every_pattern_fails(f1 ^ pair_s1, f3 ^ pair_s3, decoys)
            for flips in ([], least[:1], least[1:2]):
                o1, o3 = position_syndromes(flips)
                fits &= pattern_fails(s1 ^ pair_s1 ^ o1, s3 ^ pair_s3 ^ o3)
            o1, o3 = position_syndromes(least[2:])
            fits &= low_cross_term(s1 ^ pair_s1 ^ o1, s3 ^ pair_s3 ^ o3)
            found = np.flatnonzero(fits)
            if len(found):
                pick = found[rng.integers(0, len(found))]
                errors = [first[pick], second[pick]]
                self.plans[row] = least
                return hand_row(rng, flipped(word, errors), [(decoys, 0), (least, 1), (errors, 2)])
        raise RuntimeError(f"no pattern row {row} against these buffer halves")


# Pairs of rows q and p = q + d(1) whose result depends on what second(q)
# writes where its competitor differs. Second(q) has L0 wrong at magnitude 1,
# L1 and L2 right at 2, and two errors a and b at 3 or more. D flips L0, a and
# b (metric 1 + 2 m_next), and C flips L1 and the two positions X and X' of
# tile 6, which sit at 2 (metric 2 + 2 m_next), so at X and X' second(q) writes
# Delta = 1 instead of min(15, Delta + 2). Row p is a tail row whose errors f,
# e1 and e2 defeat every pattern over its decoy g0, X and X' (now in its buffer
# tile 1), while f at magnitude 2 comes right after X and X'. Second(p) fails
# like first(p), but a tile that lost C's flip at X or X' would let f into the
# least reliable set and decode p.
class CompetitorRows:
    def __init__(self, segment, sent):
        last = segment.rows - 1
        self.sent = sent
        self.scale = segment.scales[1]
        self.rows = segment.competitor_rows
        self.partners = [row + model.DELAYS[1] for row in self.rows]
        self.owned = list(self.rows) + self.partners
        if (self.rows[-1] + model.DELAYS[0] > last or self.rows[0] + model.DELAYS[2] <= last
                or self.partners[-1] > last or self.partners[0] + model.DELAYS[0] <= last):
            raise ValueError(f"{segment.name}: competitor rows and their partners do not fit the stream")
        self.written = min(7, (self.scale + 4) // 8)
        self.lost = min(7, (3 * self.scale + 4) // 8)
        if self.written == self.lost:
            raise ValueError(f"{segment.name}: at scale {self.scale} a lost flip writes the same magnitude")
        self.plans = {}

    def misses(self, decodes):
        missed = []
        for row, partner in zip(self.rows, self.partners):
            plan = self.plans.get(row)
            values, decoded = decodes["second", row]
            if (plan is None or decodes["first", row][1][2] != model.COUNT_FAILED
                    or decoded[2] != 3 or not np.array_equal(decoded[1], truth_of(self.sent, row))
                    or any(abs(values[x]) != 2 or decoded[0][x] != np.sign(values[x]) * self.written
                           for x in plan["tile"])):
                missed += [row, partner]
                continue
            values, decoded = decodes["second", partner]
            if (self.plans.get(partner) != plan["tile"].tolist()
                    or decodes["first", partner][1][2] != model.COUNT_FAILED
                    or decoded[2] != model.COUNT_FAILED
                    or any(self.without_flip(values, x) == model.COUNT_FAILED for x in plan["buffer"])):
                missed.append(partner)
        return missed

    # count of second(p) had second(q) written X as though C agreed with D there
    def without_flip(self, values, position):
        values = np.array(values)
        values[position] = self.lost if values[position] > 0 else -self.lost
        return model.decode_row(values, self.scale, True, False, L)[2]

    def draw(self, rng, row, decodes):
        if row in self.partners:
            return self.draw_partner(rng, row, decodes)
        real = self.sent[row]
        first_buffer, second_buffer = buffers_of(decodes, row)
        f1, f3 = model.syndromes(np.concatenate([first_buffer, real]))
        s1, s3 = model.syndromes(np.concatenate([second_buffer, real]))
        x_first, x_second, x_s1, x_s3 = pairs_of(TILE_SIX)
        for _ in range(DRAWS):
            decoys = decoys_of(rng, real)
            least = np.sort(rng.choice(EARLY, L, replace=False))

            # errors a and b that put y + L1 + X + X' on a codeword
            o1, o3 = position_syndromes(least[:2])
            a, b = double_errors(s1 ^ o1 ^ x_s1, s3 ^ o3 ^ x_s3)
            fits = np.isin(a, EARLY) & np.isin(b, EARLY) & ~np.isin(a, least) & ~np.isin(b, least)
            a, b = np.maximum(a, 0), np.maximum(b, 0)

            o1, o3 = position_syndromes(least[:1])
            o1 = o1 ^ model.LOCATOR[a] ^ model.LOCATOR[b]
            o3 = o3 ^ model.LOCATOR_CUBE[a] ^ model.LOCATOR_CUBE[b]
            fits &= every_pattern_fails(f1 ^ o1, f3 ^ o3, decoys) & pattern_fails(s1 ^ o1, s3 ^ o3)
            found = np.flatnonzero(fits)
            if len(found):
                pick = found[rng.integers(0, len(found))]
                tile = np.array([x_first[pick], x_second[pick]])
                self.plans[row] = {"tile": tile, "buffer": tile - (model.HALF + 5 * model.TILE)}
                word = flipped(real, [least[0], a[pick], b[pick]])
                return hand_row(rng, word, [(decoys, 0), (least[1:], 2), (tile, 2), (least[:1], 1)])
        raise RuntimeError(f"no competitor row {row} against these buffer halves")

    def draw_partner(self, rng, row, decodes):
        plan = self.plans[self.rows[self.partners.index(row)]]
        real = self.sent[row]
        first_buffer, second_buffer = buffers_of(decodes, row)
        for _ in range(DRAWS):
            decoy = rng.choice(EARLY[real[EARLY - model.HALF] == 0])
            late = rng.choice(np.concatenate([TILE_SIX, TILE_SEVEN]))
            least = [decoy] + plan["buffer"].tolist()
            word = flipped(real, [late])
            first, second, pair_s1, pair_s3 = pairs_of(np.setdiff1d(REAL, [decoy, late]))
            f1, f3 = model.syndromes(np.concatenate([first_buffer, word]))
            s1, s3 = model.syndromes(np.concatenate([second_buffer, word]))
            fits = (every_pattern_fails(f1 ^ pair_s1, f3 ^ pair_s3, least)
                    & every_pattern_fails(s1 ^ pair_s1, s3 ^ pair_s3, least))
            found = np.flatnonzero(fits)
            if len(found):
                pick = found[rng.integers(0, len(found))]
                self.plans[row] = plan["tile"].tolist()
                return hand_row(rng, flipped(word, [first[pick], second[pick]]), [([decoy], 0), ([late], 2)])
        raise RuntimeError(f"no partner row {row} against these buffer halves")


def designed_rows(segment, sent):
    designs = []
    if (segment.failing_tail or segment.pattern_rows or segment.competitor_rows) and not segment.flush:
        raise ValueError(f"{segment.name}: designed rows need a flush")
    if segment.failing_tail:
        designs.append(FailingTail(segment, sent))
    if segment.pattern_rows:
        designs.append(PatternRows(segment, sent))
    if segment.competitor_rows:
        designs.append(CompetitorRows(segment, sent))
    return designs


def traced_decodes(segment, llrs):
    traced = []
    model.decode_stream(llrs, segment.scales[0], segment.scales[1], segment.stream_start, True, L,
                        trace=lambda *args: traced.append(args))
    return {(kind, row): (values, decoded) for kind, row, values, _, _, _, decoded in traced}


# Each designed row is drawn against the buffer halves of the last run, and since
# it also changes what earlier rows hand on, rows are drawn again until a run keeps them all.
def with_designed_rows(segment, designs, llrs):
    rng = np.random.default_rng([segment.seed, 1])
    llrs = llrs.copy()
    for _ in range(16):
        decodes = traced_decodes(segment, llrs)
        missed = [(design, row) for design in designs for row in design.misses(decodes)]
        if not missed:
            return llrs
        for design, row in missed:
            llrs[row] = design.draw(rng, row, decodes)
    raise RuntimeError(f"{segment.name}: the designed rows do not settle")


def check_designed_rows(segment, designs, traced):
    decodes = {(kind, row): (values, decoded) for kind, row, values, _, _, _, decoded in traced}
    missed = sorted(row for design in designs for row in design.misses(decodes))
    if missed:
        raise RuntimeError(f"{segment.name}: designed rows {missed} do not decode as drawn")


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
    return (build_stream_cases() + [build_flush_input_case(), build_counter_case()]
            + build_flush_final_cases() + [build_tile_case()])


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
