#!/usr/bin/env python3
"""Self-check of the reference model."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import e5_model as model
import tables

results = {"passed": 0, "failed": 0}


def report(name, ok, detail=""):
    results["passed" if ok else "failed"] += 1
    status = "pass" if ok else "FAIL"
    print(f"{status}  {name}{'  ' + detail if detail else ''}")


# Every check also runs once on a deliberately wrong input (a swapped twiddle sign, natural
# output order, a convolution instead of a correlation, a list without the key rule, ...)
# and must fail there, so a check that cannot see its fault is counted as failed.
def expect(name, check, good, bad):
    good_ok, good_detail = check(*good)
    report(name, good_ok, good_detail)
    bad_ok, bad_detail = check(*bad)
    report(name + " (rejects the wrong input)", not bad_ok, bad_detail)


def random_frame(size, amplitude, seed):
    generator = random.Random(seed)
    return [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
            for _ in range(size)]


# Rounding

def check_rounding(rne):
    cases = [((3, 1), 2), ((5, 1), 2), ((-3, 1), -2), ((-5, 1), -2), ((7, 1), 4),
             ((6, 2), 2), ((10, 2), 2), ((-6, 2), -2), ((1535, 10), 1), ((1536, 10), 2),
             ((2560, 10), 2), ((-2560, 10), -2), ((9, 0), 9)]
    wrong = [(args, rne(*args), want) for args, want in cases if rne(*args) != want]
    return not wrong, f"{wrong[:2]}" if wrong else ""


def round_half_up(x, shift):
    return (x + (1 << (shift - 1))) >> shift if shift else x


def check_saturation():
    ok = (model.sat(2048, 12) == 2047 and model.sat(-2049, 12) == -2048
          and model.negate(-2048) == 2047 and model.rs(4095, 1, 12) == 2047
          and model.rs(-4097, 1, 12) == -2048 and model.sat(5, 12) == 5)
    return ok, ""


# Tables

def check_tables(cos_q, sin_q, wr, wi):
    wrong = 0
    for t in range(1024):
        angle = 2 * math.pi * t / 1024
        wrong += cos_q[t] != round(511 * math.cos(angle))
        wrong += sin_q[t] != round(511 * math.sin(angle))
    for m in range(256):
        angle = 2 * math.pi * m / 256
        wrong += wr[m] != round(511 * math.cos(angle))
        wrong += wi[m] != round(-511 * math.sin(angle))
    return wrong == 0, f"{wrong} entries differ" if wrong else ""


# Transform against a float DFT

def dft(values, inverse=False):
    size = len(values)
    sign = 1 if inverse else -1
    data = [complex(*value) for value in values]
    return [sum(data[n] * cmath.exp(sign * 2j * math.pi * n * k / size) for n in range(size))
            for k in range(size)]


def check_transform(size, outputs_by_position, inputs, order):
    scale = 16 if size == 256 else 8
    reference = dft(inputs)
    bits = int(math.log2(size))
    worst = 0.0
    for k in range(size):
        got = complex(*outputs_by_position[order(k, bits)])
        want = reference[k] / scale
        # three twiddles of gain 511/512 and one rounding per stage
        allowed = 0.008 * abs(want) + 4
        worst = max(worst, abs(got - want) / allowed)
    return worst <= 1.0, f"worst error {worst:.2f} of the allowed"


def wrong_sign_transform(values, size):
    return model.transform(values, size, tables.WR, [-value for value in tables.WI])


def check_round_trip(size, inverse_function):
    frame = random_frame(size, 300, 11 + size)
    bits = int(math.log2(size))
    spectrum = model.forward(frame, size)
    bins = [spectrum[model.bitrev(k, bits)] for k in range(size)]
    outputs = inverse_function(bins, size)
    back = [outputs[model.bitrev(n, bits)] for n in range(size)]

    # forward scales by 1/16 (1/8), the inverse by N/16 (N/8), so the frame comes back
    worst = max(abs(complex(*a) - complex(*b)) for a, b in zip(frame, back))
    return worst <= 6, f"worst error {worst:.1f}"


# Correlation lags

def offset_block(replica, lag):
    return [replica[m + lag] for m in range(model.BLOCK_SAMPLES)]


def check_correlation(make_spectrum):
    generator = random.Random(5)
    replica = [(generator.choice([-3, 3]), generator.choice([-3, 3])) for _ in range(256)]
    stored = make_spectrum(replica)
    found = []
    for lag in (0, 1, 40, 90, 127, 128):
        samples = offset_block(replica, lag)
        resampled = model.resample_block(samples, 0, 0, 0, 0)
        frame = resampled + [(0, 0)] * 128
        products = model.code_multiply(model.forward(frame), stored)
        correlation = model.inverse(model.inverse_input(0, products))
        best = max(model.valid_positions(), key=lambda p: model.power(correlation[p]))
        found.append((lag, model.lag_of_position(best)))
    wrong = [pair for pair in found if pair[0] != pair[1]]
    return not wrong, f"expected and found lags {wrong}" if wrong else ""


def check_correlation_values(multiply):
    """Every valid lag against sum(x(m) * conj(r(m + L))) / 256 in floating point."""
    generator = random.Random(8)
    replica = [(generator.choice([-2, 0, 2]), generator.choice([-2, 0, 2])) for _ in range(256)]
    noise = [(generator.randint(-3, 3), generator.randint(-3, 3)) for _ in range(128)]
    samples = [(replica[m + 40][0] + noise[m][0], replica[m + 40][1] + noise[m][1])
               for m in range(128)]
    resampled = model.resample_block(samples, 0, 0, 0, 0)
    products = multiply(model.forward(resampled + [(0, 0)] * 128),
                        model.replica_spectrum(replica))
    correlation = model.inverse(model.inverse_input(0, products))
    worst = 0.0
    for p in model.valid_positions():
        lag = model.lag_of_position(p)
        want = sum(complex(*resampled[m]) * complex(*replica[(m + lag) % 256]).conjugate()
                   for m in range(128)) / 256
        allowed = 0.02 * abs(want) + 6
        worst = max(worst, abs(complex(*correlation[p]) - want) / allowed)
    return worst <= 1.0, f"worst error {worst:.2f} of the allowed"


def multiply_shift_10(spectrum, stored):
    return [(model.rs(xr * rr - xi * ri, 10, 12), model.rs(xr * ri + xi * rr, 10, 12))
            for (xr, xi), (rr, ri) in zip(spectrum, stored)]


def convolution_spectrum(replica):
    frame = [(128 * i_part, 128 * q_part) for i_part, q_part in replica]
    return model.forward(frame)


def check_product_order():
    products = [(p, -p) for p in range(256)]
    ok = True
    for block in (0, 1):
        inputs = model.inverse_input(block, products)
        ok &= all(inputs[n] == products[model.bitrev(n, 8)] for n in range(256))
    return ok, ""


# Peak sort key rule

def check_peak_sort(list_class):
    offers = [
        (100, 7, "a"), (90, 7, "b"),      # same key, weaker: ignored
        (120, 7, "c"),                    # same key, stronger: replaces
        (50, 1, "d"), (50, 2, "e"),       # equal powers keep arrival order
        (5, 3, "f"),                      # below threshold
        (60, 4, "g"), (70, 5, "h"), (40, 6, "i"), (45, 8, "j"), (41, 9, "k"),
        (42, 10, "l"),                    # list full: drops the weakest
        (39, 11, "m"),                    # weaker than the last: ignored
        (50, 12, "n"),                    # goes after the equal entries
    ]
    peaks = list_class(10)
    for power_value, key, name in offers:
        peaks.offer(power_value, key, name=name)
    got = [entry["name"] for entry in peaks.entries]
    want = ["c", "h", "g", "d", "e", "n", "j", "l"]
    return got == want, f"got {got}"


class TopEightWithoutKeys(model.PeakList):
    def offer(self, power_value, key, **fields):
        if power_value < self.threshold:
            return
        entry = dict(fields, power=power_value, key=key)
        if len(self.entries) < model.LIST_SIZE:
            self._insert(entry)
        elif power_value > self.entries[-1]["power"]:
            self.entries.pop()
            self._insert(entry)


# Words

def check_word(pack):
    word = pack(1, 0, 0xA, 0x654321, 0x1ABCD, 128, 63, 0, 5, 8)
    fields = model.unpack_candidate(word)
    want = {"last": 1, "zoom": 0, "tag": 0xA, "power": 0x654321, "phase": 0x1ABCD,
            "lag": 128, "block": 63, "candidate": 0, "rank": 5, "count": 8}
    literal = (1 << 69) | (0xA << 64) | (0x654321 << 41) | (0x1ABCD << 24) | (128 << 16) \
        | (63 << 10) | (5 << 4) | 8
    return fields == want and word == literal, f"{word:018X}"


def swapped_fields_word(last, zoom, tag, power_value, phase, lag, block, candidate, rank, count):
    return model.candidate_word(last, zoom, tag, power_value, phase, block, lag, candidate,
                                rank, count)


def check_record_word(pack):
    samples = [(j - 4, 3 - j) for j in range(8)]
    word = pack(samples)
    ok = word == 0xC3D2E1F00F1E2D3C and model.unpack_word(word) == samples
    return ok, f"{word:016X}"


def pack_swapped(samples):
    return model.pack_word([(q_part, i_part) for i_part, q_part in samples])


# Farrow and code base

def check_farrow():
    # mu = 0 gives 384 t0, and a cubic in the tap index is interpolated exactly
    def cubic(v):
        return v ** 3 - 2 * v ** 2 + 3 * v - 1

    taps = [cubic(v) for v in (-1, 0, 1, 2)]
    ok = model.farrow(*taps, 0) == 384 * taps[1]
    worst = 0.0
    for mu in range(0, 1024, 37):
        y = model.farrow(*taps, mu)
        worst = max(worst, abs(y - 384 * cubic(mu / 1024)))
    return ok and worst <= 2.0, f"worst error {worst:.2f}"


def check_rotator(rotate):
    """Carrier removal multiplies by exp(-j*phi) with the gain 511/1024."""
    worst = 0.0
    for t in range(0, 1024, 7):
        value = (1900, -700)
        got = complex(*rotate(value, t, 10, "test"))
        want = complex(*value) * cmath.exp(-2j * math.pi * t / 1024) * 511 / 1024
        worst = max(worst, abs(got - want))
    return worst <= 2.0, f"worst error {worst:.2f}"


def rotate_backwards(value, t, shift, unit):
    return model.rotate(value, (-t) % 1024, shift, unit)


def check_code_base():
    cases = [((0, 0, 1024), 0), ((-2, 0, 1024), 1022), ((5, 900, 1000), 105),
             ((-3, 256, 256), 253), ((300, 0, 256), 44), ((-300, 0, 256), 212)]
    wrong = [(args, model.code_base(*args)) for args, want in cases
             if model.code_base(*args) != want]
    return not wrong, f"{wrong}" if wrong else ""


def main():
    expect("rounding ties to even", check_rounding, (model.rne,), (round_half_up,))
    report("saturation and saturating negation", *check_saturation())

    floor_cos = [math.floor(511 * math.cos(2 * math.pi * t / 1024)) for t in range(1024)]
    expect("sine, cosine and twiddle tables", check_tables,
           (tables.COS_Q, tables.SIN_Q, tables.WR, tables.WI),
           (floor_cos, tables.SIN_Q, tables.WR, tables.WI))

    def reversed_order(k, bits):
        return model.bitrev(k, bits)

    def natural_order(k, bits):
        return k

    for size in (256, 64):
        frame = random_frame(size, 120, size)
        expect(f"{size}-point transform against the DFT", check_transform,
               (size, model.forward(frame, size), frame, reversed_order),
               (size, wrong_sign_transform(frame, size), frame, reversed_order))
        expect(f"{size}-point output in bit-reversed order", check_transform,
               (size, model.forward(frame, size), frame, reversed_order),
               (size, model.forward(frame, size), frame, natural_order))
        expect(f"{size}-point inverse of forward", check_round_trip,
               (size, model.inverse), (size, model.forward))

    expect("correlation peaks at the offset lag", check_correlation,
           (model.replica_spectrum,), (convolution_spectrum,))
    expect("correlation values against a float correlation", check_correlation_values,
           (model.code_multiply,), (multiply_shift_10,))
    report("product buffer gives bin n as inverse input n", *check_product_order())
    expect("peak sort key rule", check_peak_sort, (model.PeakList,), (TopEightWithoutKeys,))
    expect("candidate word fields", check_word, (model.candidate_word,),
           (swapped_fields_word,))
    expect("record word packing", check_record_word, (model.pack_word,), (pack_swapped,))
    report("Farrow interpolator", *check_farrow())
    expect("rotator direction and gain", check_rotator, (model.rotate,), (rotate_backwards,))
    report("code-phase base", *check_code_base())

    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
