"""Bit-exact reference model of the Hollyhock-SDFEC zipper decoder.

We model the extended BCH(256,239) component code, the zipper encoder and a
quantized BPSK channel, then decode the stream the way the block does: every
row twice, in slot order, against a window of the last 256 real halves. The
tile arithmetic lives in decode_row, which the tile testbench imports on its
own, and CounterRegisters gives what reads of the three counters return. Only
the standard library and NumPy are used.
"""

import numpy as np

# sizes
ROW = 256
HALF = 128
TILE = 16
TILES = 8
INFO_BITS = 111
PARITY_BITS = 16

# schedule
DELAYS = tuple(19 + 12 * t for t in range(TILES))
SECOND_LAG = 127
OUTPUT_LAG = 250
WINDOW_ROWS = 256
START_ROWS = 103
COUNT_FAILED = 15

# GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
FIELD_POLY = 0x11D
GENERATOR = 0x16F63

EXP = np.zeros(510, dtype=np.int64)
LOG = np.zeros(256, dtype=np.int64)
_element = 1
for _power in range(255):
    EXP[_power] = _element
    LOG[_element] = _power
    _element <<= 1
    if _element & 0x100:
        _element ^= FIELD_POLY
EXP[255:] = EXP[:255]


def gf_mul(a, b):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    product = EXP[(LOG[a] + LOG[b]) % 255]
    return np.where((a == 0) | (b == 0), 0, product)


def gf_div(a, b):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    quotient = EXP[(LOG[a] - LOG[b]) % 255]
    return np.where(a == 0, 0, quotient)


def gf_cube(a):
    a = np.asarray(a, dtype=np.int64)
    return np.where(a == 0, 0, EXP[(3 * LOG[a]) % 255])


# trace and the root of z^2 + z = c
TRACE = np.zeros(256, dtype=np.int64)
ROOT = np.zeros(256, dtype=np.int64)
for _c in range(256):
    _square = _c
    _sum = 0
    for _ in range(8):
        _sum ^= _square
        _square = int(gf_mul(_square, _square))
    TRACE[_c] = _sum
for _z in range(255, -1, -1):
    ROOT[int(gf_mul(_z, _z)) ^ _z] = _z

# locators by position; 255 has none
LOCATOR = np.zeros(ROW, dtype=np.int64)
LOCATOR[:255] = EXP[254 - np.arange(255)]
LOCATOR_CUBE = gf_cube(LOCATOR)
POSITION = np.zeros(256, dtype=np.int64)
POSITION[EXP[:255]] = 254 - np.arange(255)

# arrival number a = 32 b + lane
ARRIVAL = np.zeros(ROW, dtype=np.int64)
for _p in range(HALF):
    ARRIVAL[_p] = 32 * (7 - _p // TILE) + _p % TILE
    ARRIVAL[HALF + _p] = 32 * (_p // TILE) + 16 + _p % TILE


# BCH parity as a matrix over the 239 information positions
def _parity_of(bits):
    remainder = 0
    for bit in bits:
        feedback = int(bit) ^ (remainder >> 15)
        remainder = (remainder << 1) & 0xFFFF
        if feedback:
            remainder ^= GENERATOR & 0xFFFF
    return [(remainder >> (15 - i)) & 1 for i in range(PARITY_BITS)]


PARITY_MATRIX = np.array(
    [_parity_of(np.eye(239, dtype=np.int64)[i]) for i in range(239)], dtype=np.int64)


def bch_encode(info):
    """Codeword of 256 bits from the 239 bits of positions 0 to 238."""
    info = np.asarray(info, dtype=np.int64)
    word = np.zeros(ROW, dtype=np.int64)
    word[:239] = info
    word[239:255] = (info @ PARITY_MATRIX) & 1
    word[255] = word[:255].sum() & 1
    return word


def syndromes(bits):
    bits = np.asarray(bits)[:255].astype(bool)
    s1 = int(np.bitwise_xor.reduce(LOCATOR[:255][bits])) if bits.any() else 0
    s3 = int(np.bitwise_xor.reduce(LOCATOR_CUBE[:255][bits])) if bits.any() else 0
    return s1, s3


def buffer_half(real_halves, row):
    """Buffer half of a row from earlier real halves by the map; rows before 0 are zero."""
    half = np.zeros(HALF, dtype=real_halves.dtype)
    for t in range(TILES):
        source = row - DELAYS[t]
        if source >= 0:
            u = 7 - t
            half[TILE * t:TILE * (t + 1)] = real_halves[source, TILE * u:TILE * (u + 1)]
    return half


def zipper_encode(info_rows, history=None):
    """Real halves (rows x 128 bits) of a zipper stream.

    history holds the real halves of rows already sent in the same encoder
    stream, so a stream can be continued; without it the encoder starts from
    the all-zero state.
    """
    info_rows = np.asarray(info_rows, dtype=np.int64)
    start = 0 if history is None else len(history)
    real = np.zeros((start + len(info_rows), HALF), dtype=np.int64)
    if history is not None:
        real[:start] = history
    for index, info in enumerate(info_rows):
        row = start + index
        message = np.concatenate([buffer_half(real, row), info])
        real[row] = bch_encode(message)[HALF:]
    return real[start:]


# channel bit error rate of about 1%
CHANNEL_SIGMA = 0.41
CHANNEL_GAIN = 4.0


def channel(bits, rng, sigma=CHANNEL_SIGMA, gain=CHANNEL_GAIN):
    """BPSK over AWGN, quantized to 4-bit LLRs in -7 to 7 (positive means 0)."""
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    received = symbols + sigma * rng.standard_normal(symbols.shape)
    scaled = received * gain
    rounded = np.sign(scaled) * np.floor(np.abs(scaled) + 0.5)
    return np.clip(rounded, -7, 7).astype(np.int64)


def hard(values):
    return (np.asarray(values) < 0).astype(np.int64)


def decode_row(values, scale, second, bypass, L):
    """One tile decode of a 256-position row.

    values holds the row by position (-7 to 7). Returns the row as written
    back (256 values), the 256 decision bits and the correction count, all as
    Python ints.
    """
    values = np.asarray(values, dtype=np.int64)
    if values.shape != (ROW,) or values.min() < -7 or values.max() > 7:
        raise ValueError("a row is 256 values in -7 to 7")
    if not 0 <= scale <= 15 or L not in (3, 4, 5):
        raise ValueError("scale is 0 to 15 and L is 3, 4 or 5")

    y = hard(values)
    magnitude = np.abs(values)

    # failed or bypassed decode
    def unchanged(count):
        out = values.copy()
        if second:
            out[:HALF] = np.where(y[:HALF] == 1, -7, 7)
        return out.tolist(), y.tolist(), count

    if bypass:
        return unchanged(0)

    # least reliable set and m_next
    order = np.argsort(magnitude * 256 + ARRIVAL, kind="stable")
    least = order[:L]
    m_next = magnitude[order[L]]

    s1_row, s3_row = syndromes(y)
    parity_row = int(y.sum() & 1)

    # pattern syndromes
    patterns = 1 << L
    flips = (np.arange(patterns)[:, None] >> np.arange(L)) & 1
    s1 = s1_row ^ np.bitwise_xor.reduce(flips * LOCATOR[least], axis=1)
    s3 = s3_row ^ np.bitwise_xor.reduce(flips * LOCATOR_CUBE[least], axis=1)

    # double-error decoding
    s1_cube = gf_cube(s1)
    single = (s1 != 0) & (s3 == s1_cube)
    double = (s1 != 0) & (s3 != s1_cube)
    c = gf_div(s3 ^ s1_cube, np.where(double, s1_cube, 1))
    failed = ((s1 == 0) & (s3 != 0)) | (double & (TRACE[c] == 1))
    double &= ~failed
    z0 = ROOT[c]
    error_first = np.where(single, s1, np.where(double, gf_mul(s1, z0), 0))
    error_second = np.where(double, gf_mul(s1, z0 ^ 1), 0)

    # flip sets of the candidates against y
    toggles = np.zeros((patterns, ROW), dtype=np.int64)
    toggles[:, least] ^= flips
    rows = np.arange(patterns)
    has_first = error_first != 0
    toggles[rows[has_first], POSITION[error_first[has_first]]] ^= 1
    has_second = error_second != 0
    toggles[rows[has_second], POSITION[error_second[has_second]]] ^= 1
    toggles[:, 255] = parity_row ^ (toggles[:, :255].sum(axis=1) & 1)

    # metrics
    weight = np.full(ROW, m_next, dtype=np.int64)
    weight[least] = magnitude[least]
    weight[255] = magnitude[255]
    metric = toggles @ weight

    # decision and competitor
    valid = ~failed
    if not valid.any():
        return unchanged(COUNT_FAILED)
    big = 1 << 20
    decision_index = int(np.argmin(np.where(valid, metric, big)))
    decision_metric = metric[decision_index]
    above = valid & (metric > decision_metric)
    decision = y ^ toggles[decision_index]
    if above.any():
        competitor_index = int(np.argmin(np.where(above, metric, big)))
        delta = int(metric[competitor_index] - decision_metric)
        differs = decision != (y ^ toggles[competitor_index])
    else:
        delta = 15
        differs = np.zeros(ROW, dtype=bool)

    # extrinsic values
    soft = np.where(differs, delta,
                    np.where(decision == y, np.minimum(15, delta + magnitude),
                             min(15, delta)))
    scaled = np.minimum(7, (scale * soft + 4) // 8)
    out = np.where(decision == 1, -scaled, scaled)
    if second:
        out[:HALF] = np.where(decision[:HALF] == 1, -7, 7)
    count = int(toggles[decision_index].sum())
    return out.tolist(), decision.tolist(), count


class StreamResult:
    """Rows sent on dout by one stream: decision bits of the real half and counts."""

    def __init__(self):
        self.rows = []
        self.decisions = []
        self.counts = []


def decode_stream(llrs, scale_first=6, scale_second=8, stream_start=True,
                  flush=True, L=4, stale=None, trace=None):
    """Run the window decoder over one stream in slot order.

    llrs is rows x 128 real-half LLRs as accepted (index i is position
    128 + i). Without a flush only the rows that leave during traffic are
    returned. stale gives the window contents left from before the stream
    (read only by bypassed decodes), and trace, when given, is called with
    every decode as (kind, row, values, scale, second, bypass, result).
    """
    llrs = np.clip(np.asarray(llrs, dtype=np.int64), -7, 7)
    last = len(llrs) - 1
    window = np.zeros((WINDOW_ROWS, HALF), dtype=np.int64)
    if stale is not None:
        window[:] = stale
    counts = np.zeros(len(llrs), dtype=np.int64)
    result = StreamResult()

    def read(row, u):
        if row < 0 and stream_start:
            return np.full(TILE, 7, dtype=np.int64)
        return window[row % WINDOW_ROWS, TILE * u:TILE * (u + 1)].copy()

    def write(row, u, tile_values):
        window[row % WINDOW_ROWS, TILE * u:TILE * (u + 1)] = tile_values

    def run(kind, row, real_half, scale, second):
        values = np.empty(ROW, dtype=np.int64)
        for t in range(TILES):
            values[TILE * t:TILE * (t + 1)] = read(row - DELAYS[t], 7 - t)
        values[HALF:] = real_half
        bypass = (not stream_start) and row < START_ROWS
        decoded = decode_row(values, scale, second, bypass, L)
        if trace is not None:
            trace(kind, row, values, scale, second, bypass, decoded)
        out, decisions, count = decoded
        out = np.asarray(out, dtype=np.int64)
        decisions = np.asarray(decisions, dtype=np.int64)
        for t in range(TILES):
            write(row - DELAYS[t], 7 - t, out[TILE * t:TILE * (t + 1)])
        for u in range(TILES):
            tile = out[HALF + TILE * u:HALF + TILE * (u + 1)]
            if second and final_here(row, u):
                bits = decisions[HALF + TILE * u:HALF + TILE * (u + 1)]
                tile = np.where(bits == 1, -7, 7)
            write(row, u, tile)
        return count

    # second(q) writes real tile u as hard decisions when no later decode will correct it
    def final_here(row, u):
        later = row + DELAYS[7 - u]
        return (flush and later > last) or ((not stream_start) and later < START_ROWS)

    def first(row):
        run("first", row, llrs[row], scale_first, False)

    def second(row):
        real_half = np.concatenate([read(row, u) for u in range(TILES)])
        counts[row] = run("second", row, real_half, scale_second, True)

    def output(row):
        stored = window[row % WINDOW_ROWS]
        result.rows.append(row)
        result.decisions.append(hard(stored))
        result.counts.append(int(counts[row]))

    slots = last + 1 + (OUTPUT_LAG if flush else 0)
    for row in range(slots):
        if row <= last:
            first(row)
        if row >= OUTPUT_LAG:
            output(row - OUTPUT_LAG)
        older = row - SECOND_LAG
        if 0 <= older <= last:
            second(older)
    return result


def counters(counts, start=(0, 0, 0)):
    """ROWS, CORRECTIONS and FAILED after the given rows have left, wrapping at 32 bits."""
    rows, corrections, failed = start
    for count in counts:
        rows += 1
        if count == COUNT_FAILED:
            failed += 1
        else:
            corrections += count
    mask = 0xFFFFFFFF
    return rows & mask, corrections & mask, failed & mask


class CounterRegisters:
    """ROWS, CORRECTIONS and FAILED as APB reads return them.

    A ROWS read takes a snapshot of all three counters, and CORRECTIONS and
    FAILED return the last snapshot until the next ROWS read. After a core
    reset or an APB reset they read 0 until a ROWS read has taken a snapshot.
    An APB reset leaves the counters themselves running.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.counts = []
        self.snapshot = None

    def apb_reset(self):
        self.snapshot = None

    def leave(self, count):
        self.counts.append(count)

    def read_rows(self):
        self.snapshot = counters(self.counts)
        return self.snapshot[0]

    def read_corrections(self):
        return 0 if self.snapshot is None else self.snapshot[1]

    def read_failed(self):
        return 0 if self.snapshot is None else self.snapshot[2]
