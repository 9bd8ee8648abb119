#!/usr/bin/env python3
# Self-check of the reference model and the committed cases; run from the project root.
# Exits with 1 on any failure, including a case folder that is missing or differs from its generator.

import os
import sys
import time

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdfec_model as model  # noqa: E402
import make_cases  # noqa: E402


# literal tile decode, written apart from the vectorized one
def bit_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= model.FIELD_POLY
    return product


def bit_power(a, exponent):
    result = 1
    for _ in range(exponent):
        result = bit_mul(result, a)
    return result


ALPHA_POWERS = [bit_power(2, e) for e in range(255)]


def literal_locator(position):
    return 0 if position == 255 else ALPHA_POWERS[254 - position]


def literal_inverse(a):
    return next(b for b in range(1, 256) if bit_mul(a, b) == 1)


def literal_trace(c):
    total, square = 0, c
    for _ in range(8):
        total ^= square
        square = bit_mul(square, square)
    return total


def literal_arrival(position):
    if position < 128:
        return 32 * (7 - position // 16) + position % 16
    return 32 * ((position - 128) // 16) + 16 + (position - 128) % 16


def literal_decode(values, scale, second, bypass, L):
    values = [int(v) for v in values]
    y = [1 if v < 0 else 0 for v in values]
    magnitude = [abs(v) for v in values]

    def passthrough(count):
        out = list(values)
        if second:
            for p in range(128):
                out[p] = -7 if y[p] else 7
        return out, list(y), count

    if bypass:
        return passthrough(0)

    ranked = sorted(range(256), key=lambda p: (magnitude[p], literal_arrival(p)))
    least = ranked[:L]
    m_next = magnitude[ranked[L]]

    s1 = s3 = 0
    for p in range(255):
        if y[p]:
            s1 ^= literal_locator(p)
            s3 ^= bit_mul(literal_locator(p), bit_mul(literal_locator(p), literal_locator(p)))

    candidates = []
    for k in range(1 << L):
        flipped = [least[l] for l in range(L) if (k >> l) & 1]
        t1, t3 = s1, s3
        for p in flipped:
            x = literal_locator(p)
            t1 ^= x
            t3 ^= bit_mul(x, bit_mul(x, x))
        cube = bit_mul(t1, bit_mul(t1, t1))
        if t1 == 0 and t3 == 0:
            errors = []
        elif t1 == 0:
            continue
        elif t3 == cube:
            errors = [t1]
        else:
            c = bit_mul(t3 ^ cube, literal_inverse(cube))
            if literal_trace(c) == 1:
                continue
            z0 = next(z for z in range(256) if bit_mul(z, z) ^ z == c)
            errors = [bit_mul(t1, z0), bit_mul(t1, z0 ^ 1)]
        word = list(y)
        for p in flipped:
            if p != 255:
                word[p] ^= 1
        for locator in errors:
            word[254 - ALPHA_POWERS.index(locator)] ^= 1
        word[255] = sum(word[:255]) % 2
        flip_set = [p for p in range(256) if word[p] != y[p]]
        metric = sum(magnitude[p] if (p in least or p == 255) else m_next for p in flip_set)
        candidates.append((metric, k, word, len(flip_set)))

    if not candidates:
        return passthrough(15)
    best = min(candidates, key=lambda c: (c[0], c[1]))
    higher = [c for c in candidates if c[0] > best[0]]
    rival = min(higher, key=lambda c: (c[0], c[1])) if higher else None
    delta = rival[0] - best[0] if rival else 15
    out = []
    for j in range(256):
        if rival and rival[2][j] != best[2][j]:
            soft = delta
        elif best[2][j] == y[j]:
            soft = min(15, delta + magnitude[j])
        else:
            soft = min(15, delta)
        level = min(7, (scale * soft + 4) // 8)
        out.append(-level if best[2][j] else level)
    if second:
        for p in range(128):
            out[p] = -7 if best[2][p] else 7
    return out, best[2], best[3]


def random_rows(rng, count):
    rows = []
    for index in range(count):
        style = index % 4
        if style == 0:
            rows.append(rng.integers(-7, 8, 256))
        elif style == 1:
            word = model.bch_encode(rng.integers(0, 2, 239))
            values = np.where(word == 1, -7, 7) * rng.integers(1, 3, 256) // 2
            errors = rng.choice(256, rng.integers(0, 6), replace=False)
            values[errors] = -values[errors] // 2
            rows.append(values)
        elif style == 2:
            word = model.bch_encode(rng.integers(0, 2, 239))
            noisy = (1 - 2 * word) * 3.5 + rng.normal(0, 2.0, 256)
            rows.append(np.clip(np.round(noisy), -7, 7).astype(np.int64))
        else:
            rows.append(rng.integers(-2, 3, 256))
    return rows


FAILURES = []


def expect(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        FAILURES.append(message)


def check_tile(rng):
    rows = random_rows(rng, 240)
    mismatches = 0
    for index, values in enumerate(rows):
        L = 3 + index % 3
        scale = int(rng.integers(0, 16))
        second = bool(index % 2)
        bypass = index % 17 == 0
        fast = model.decode_row(values, scale, second, bypass, L)
        slow = literal_decode(values, scale, second, bypass, L)
        if [list(fast[0]), list(fast[1]), fast[2]] != [list(slow[0]), list(slow[1]), slow[2]]:
            mismatches += 1
    expect(mismatches == 0, f"decode_row agrees with the literal decode on {len(rows)} random rows")

    path = os.path.join(make_cases.CASES, "tile_rows", "rows.hex")
    lines = open(path).read().split() if os.path.exists(path) else []
    bad = failed = 0
    for line in lines:
        L, scale, second, bypass, count, decisions, out, values = make_cases.unpack_tile_line(line)
        slow = literal_decode(values, scale, second, bypass, L)
        if slow[2] != count or list(slow[1]) != decisions or list(slow[0]) != out:
            bad += 1
        failed += count == model.COUNT_FAILED
    expect(lines and bad == 0 and failed > 0,
           f"literal decode agrees with {len(lines)} tile vectors ({failed} failed decodes)")


def minimal_polynomial(exponent):
    coefficients = [1]
    for conjugate in sorted({(exponent << i) % 255 for i in range(8)}):
        root = ALPHA_POWERS[conjugate]
        shifted = [0] + coefficients
        scaled = [bit_mul(c, root) for c in coefficients] + [0]
        coefficients = [a ^ b for a, b in zip(shifted, scaled)]
    assert all(c in (0, 1) for c in coefficients)
    return sum(c << i for i, c in enumerate(coefficients))


def binary_product(a, b):
    product = 0
    for i in range(b.bit_length()):
        if (b >> i) & 1:
            product ^= a << i
    return product


def check_code(rng):
    m1 = minimal_polynomial(1)
    generator = binary_product(m1, minimal_polynomial(3))
    expect(m1 == model.FIELD_POLY and generator == model.GENERATOR, f"m1 m3 = {generator:#x}")

    info = rng.integers(0, 2, (300, model.INFO_BITS))
    real = model.zipper_encode(info)
    clean = True
    for row in range(300):
        word = np.concatenate([model.buffer_half(real, row), real[row]])
        clean &= model.syndromes(word) == (0, 0) and word.sum() % 2 == 0
    expect(clean, "zipper rows are codewords")


def check_clean(rng):
    info = rng.integers(0, 2, (700, model.INFO_BITS))
    real = model.zipper_encode(info)
    clean = np.where(real == 1, -7, 7)
    for L in (3, 4, 5):
        result = model.decode_stream(clean[:400], L=L)
        right = all((d == real[q]).all() for q, d in zip(result.rows, result.decisions))
        expect(right and len(result.rows) == 400 and max(result.counts) == 0,
               f"clean stream, L = {L}: 400 rows right, every count 0")

    stale = rng.integers(-7, 8, (256, 128))
    for contents in (None, stale):
        result = model.decode_stream(clean[400:], stream_start=False, stale=contents)
        right = all((d == real[400 + q]).all() for q, d in zip(result.rows, result.decisions))
        label = "zero" if contents is None else "random"
        expect(right and len(result.rows) == 300 and max(result.counts) == 0,
               f"clean continued stream, stream_start 0, {label} window: 300 rows right, every count 0")

    noisy = model.channel(real[400:], np.random.default_rng(5))
    runs = [model.decode_stream(noisy, stream_start=False, stale=contents)
            for contents in (None, stale)]
    same = all((a == b).all() for a, b in zip(runs[0].decisions, runs[1].decisions))
    expect(same and runs[0].counts == runs[1].counts,
           "stream_start 0 result does not depend on the old window contents")


def check_final_decisions(rng):
    info = rng.integers(0, 2, (700, model.INFO_BITS))
    sent = model.zipper_encode(info)
    llrs = model.channel(sent, rng)
    for label, stream, start in (("stream_start 1", llrs[:400], True),
                                 ("stream_start 0", llrs[400:], False)):
        seconds = {}

        def trace(kind, row, values, scale, second, bypass, result):
            if kind == "second":
                seconds[row] = np.asarray(result[1])

        result = model.decode_stream(stream, stream_start=start, trace=trace)
        last = len(stream) - 1
        wrong = changed = 0
        for row, decisions in zip(result.rows, result.decisions):
            for u in range(model.TILES):
                real = slice(model.HALF + model.TILE * u, model.HALF + model.TILE * (u + 1))
                own = seconds[row][real]
                later = row + model.DELAYS[7 - u]
                if later <= last:
                    buffer = slice(model.TILE * (7 - u), model.TILE * (8 - u))
                    expected = seconds[later][buffer]
                    changed += int((expected != own).sum())
                else:
                    expected = own
                wrong += int((decisions[model.TILE * u:model.TILE * (u + 1)] != expected).sum())
        expect(wrong == 0 and changed > 0,
               f"{label}: dout bits are the decisions of each bit's last decode"
               f" ({changed} bits changed by second(q + d) after second(q))")


# the counter registers against their rules, written apart from the model's class
def check_counter_registers(rng):
    counts = [int(c) for c in rng.choice([0, 1, 2, 5, 8, model.COUNT_FAILED], 400)]
    registers = model.CounterRegisters()
    right = registers.read_corrections() == 0 and registers.read_failed() == 0
    rows = corrections = failed = 0
    held = None
    for index, count in enumerate(counts):
        registers.leave(count)
        rows += 1
        if count == model.COUNT_FAILED:
            failed += 1
        else:
            corrections += count
        if index % 29 == 3:
            right &= registers.read_rows() == rows
            held = (corrections, failed)
        read = (registers.read_corrections(), registers.read_failed())
        right &= read == (held or (0, 0))

    # an APB reset clears the snapshot and leaves the counts
    blind = held is None or 0 in held
    registers.apb_reset()
    registers.leave(5)
    right &= registers.read_corrections() == 0 and registers.read_failed() == 0
    right &= registers.read_rows() == rows + 1
    right &= (registers.read_corrections(), registers.read_failed()) == (corrections + 5, failed)

    # a core reset clears the snapshot as well as the counts
    registers.core_reset()
    registers.leave(4)
    right &= registers.read_corrections() == 0 and registers.read_failed() == 0
    right &= registers.read_rows() == 1 and registers.read_corrections() == 4
    expect(right and not blind, f"counter registers over {len(counts)} rows: CORRECTIONS and FAILED"
           " hold the last ROWS snapshot and read 0 after an APB reset or a core reset")


def check_cases():
    started = time.time()
    built = make_cases.build_cases()
    print(f"cases rebuilt in {time.time() - started:.1f} s")
    print()
    print(f"{'case':16} {'rows':>5} {'channel BER':>12} {'decoded BER':>12} {'rows wrong':>10} {'failed':>6}"
          f" {'hard rows':>9}")
    unspread = []
    differences = []
    present = set(os.listdir(make_cases.CASES)) if os.path.isdir(make_cases.CASES) else set()
    differences += [name + "/" for name in sorted(present - {case.name for case in built})]
    for case in built:
        folder = os.path.join(make_cases.CASES, case.name)
        files = set(os.listdir(folder)) if os.path.isdir(folder) else set()
        differences += [f"{case.name}/{name}" for name in sorted(files - set(case.files))]
        for file_name, text in case.files.items():
            path = os.path.join(folder, file_name)
            if not os.path.exists(path) or open(path).read() != text:
                differences.append(f"{case.name}/{file_name}")
        if case.sent is None:
            continue
        decisions = np.array(case.result.decisions)
        sent = case.sent[case.result.rows]
        channel_errors = (case.llrs < 0) != case.sent
        decoded_errors = decisions != sent
        failed = sum(1 for count in case.result.counts if count == model.COUNT_FAILED)
        hard = np.flatnonzero(case.kinds != make_cases.ORDINARY)
        print(f"{case.name:16} {len(sent):5} {channel_errors.mean():12.2e} {decoded_errors.mean():12.2e}"
              f" {int(decoded_errors.any(axis=1).sum()):10} {failed:6} {len(hard):9}")

        # every tile position takes first and second decodes of hard rows
        if set(hard % 4) != {0, 1, 2, 3}:
            unspread.append(case.name)
    print()
    expect(not unspread, "hard rows at every row position modulo 4 in every stream case"
           + (f" (not in: {', '.join(unspread)})" if unspread else ""))
    expect(not differences, f"{len(built)} case folders match the generator exactly"
           + (f" (differ: {', '.join(differences)})" if differences else ""))


def main():
    rng = np.random.default_rng(2024)
    started = time.time()
    check_code(rng)
    check_tile(rng)
    check_clean(rng)
    check_final_decisions(rng)
    check_counter_registers(rng)
    check_cases()
    print(f"{len(FAILURES)} failures, {time.time() - started:.1f} s")
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
