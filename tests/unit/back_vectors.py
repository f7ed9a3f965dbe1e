#!/usr/bin/env python3
"""Vectors and checks for the unit benches of code_mult, zoom_store, zoom_read and peak_sort."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import e5_model as model  # noqa: E402

KIND_FORWARD = 0
KIND_INVERSE = 1
KIND_REPLICA = 2
KIND_ZOOM = 3


class Stimulus:
    """Per-cycle input values, written as one line of hex fields per cycle."""

    def __init__(self, fields, length):
        self.fields = fields
        self.rows = [dict() for _ in range(length)]

    def set(self, cycle, **values):
        self.rows[cycle].update(values)

    def hold(self, start, stop, **values):
        for cycle in range(start, stop):
            self.rows[cycle].update(values)

    def write(self, path):
        with open(path, "w") as handle:
            for row in self.rows:
                text = []
                for name, width in self.fields:
                    text.append(format(row.get(name, 0) & ((1 << width) - 1), "x"))
                handle.write(" ".join(text) + "\n")


def field16(value):
    return value & 0xFFFF


def word32(value):
    """A 12-bit complex value sign-extended into two 16-bit fields, I low."""
    return field16(value[0]) | (field16(value[1]) << 16)


def fft_out(stim, cycle, kind, frame, pos, value):
    stim.set(cycle, fft_valid=1, fft_kind=kind, fft_frame=frame, fft_pos=pos,
             fft_i=value[0], fft_q=value[1])


def random_value(rng, amplitude=2047):
    """Mostly uniform values with the extremes of the 12-bit range mixed in."""
    choice = rng.random()
    if choice < 0.05:
        return (-2048, rng.choice([-2048, 2047, 0]))
    if choice < 0.10:
        return (rng.choice([-2048, 2047]), -2048)
    return (rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))


# code_mult

CODE_MULT_FIELDS = [
    ("rst_n", 1), ("fft_valid", 1), ("fft_kind", 2), ("fft_frame", 6), ("fft_pos", 8),
    ("fft_i", 12), ("fft_q", 12), ("rd_start", 1), ("rd_kind", 2), ("rd_parity", 1),
    ("abort", 1), ("stg_men", 1), ("stg_wen", 1), ("stg_addr", 8), ("stg_din", 32),
]


def gen_code_mult(rng, folder):
    length = 7000
    stim = Stimulus(CODE_MULT_FIELDS, length)
    stim.hold(5, length, rst_n=1)
    expect = []
    product_writes = []
    reads = []

    # staging writes with gaps, as the replica port may stall
    replica = [(rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(256)]
    cycle = 10
    for j, (i_part, q_part) in enumerate(replica):
        cycle += rng.choice([1, 1, 1, 2, 3])
        word = (i_part & 0xF) | ((q_part & 0xF) << 4)
        stim.set(cycle, stg_men=1, stg_wen=1, stg_addr=j, stg_din=word)
        expect.append(("pa", cycle, j, word))
        product_writes.append((cycle, j, word))

    # replica frame read back as 128 times each sample
    start = cycle + 10
    stim.set(start, rd_start=1, rd_kind=KIND_REPLICA, rd_parity=1)
    for n in range(256):
        reads.append((start + 1 + n, n, "replica"))

    # replica frame output, conjugated into u_replica
    spectrum = model.forward([(128 * i, 128 * q) for i, q in replica])
    spectrum = [value if rng.random() > 0.08 else random_value(rng) for value in spectrum]
    spectrum[5] = (100, -2048)

    # small odd replica bins, which give exact rounding ties against bins of +-1024
    for p in range(100, 132):
        spectrum[p] = (rng.choice([1, 3, 5, -1, -7, 0]), rng.choice([1, -3, 5, 0]))

    # replica bins for products that round to just outside the 12-bit range
    spectrum[200] = (-2048, 0)
    spectrum[201] = (2047, -2047)
    frame_start = start + 300
    stored = []
    for p, value in enumerate(spectrum):
        fft_out(stim, frame_start + p, KIND_REPLICA, 0, p, value)
        conjugate = model.conj(value)
        stored.append(conjugate)
        expect.append(("rep", frame_start + p + 1, p, word32(conjugate)))

    # pass schedule with six blocks
    pass_start = frame_start + 600
    blocks = 6
    for b in range(blocks):
        period = pass_start + 512 * b
        amplitude = 2047 if b in (0, 3) else 300
        forward_bins = [random_value(rng, amplitude) for _ in range(256)]
        if b in (1, 4):
            for p in range(100, 132):
                forward_bins[p] = (rng.choice([1024, -1024, 0]), rng.choice([1024, -1024, 0]))
            forward_bins[200] = (-2048, 0)
            forward_bins[201] = (-1026, 1024)
        products = model.code_multiply(forward_bins, stored)
        for p in range(256):
            fft_out(stim, period + 273 + p, KIND_FORWARD, b, p, forward_bins[p])
            address = model.product_write_address(b, p)
            word = word32(products[p])
            expect.append(("pa", period + 278 + p, address, word))
            product_writes.append((period + 278 + p, address, word))
        expect.append(("fw", period + 278, b))
        read_start = period + 512 + 252
        stim.set(read_start, rd_start=1, rd_kind=KIND_INVERSE, rd_parity=b & 1)
        for n in range(256):
            reads.append((read_start + 1 + n, model.product_read_address(b, n), "product"))

    # an inverse read stopped after ten words
    abort_start = pass_start + 512 * (blocks + 1) + 100
    stim.set(abort_start, rd_start=1, rd_kind=KIND_INVERSE, rd_parity=0)
    stim.set(abort_start + 10, abort=1)
    for n in range(10):
        reads.append((abort_start + 1 + n, n, "product"))
    assert abort_start + 40 < length

    # read data from the writes that precede each read
    for cycle, address, source in reads:
        earlier = [w for w in product_writes if w[1] == address and w[0] <= cycle]
        assert earlier and earlier[-1][0] < cycle, "read meets a write in one cycle"
        word = earlier[-1][2]
        if source == "replica":
            value = (128 * model.signed(word, 4), 128 * model.signed(word >> 4, 4))
        else:
            value = model.conj((model.signed(word, 12), model.signed(word >> 16, 12)))
        expect.append(("buf", cycle + 3, value[0] & 0xFFF, value[1] & 0xFFF))

    stim.write(os.path.join(folder, "stim.txt"))
    return expect


# zoom_store

ZOOM_STORE_FIELDS = [
    ("rst_n", 1), ("enable", 1), ("inv_base", 17), ("code_period", 17),
    ("zoom_phase", 136), ("fft_valid", 1), ("fft_kind", 2), ("fft_frame", 6),
    ("fft_pos", 8), ("fft_i", 12), ("fft_q", 12),
]


def zoom_pass(rng, stim, expect, start, period, phases, bases, enable):
    """Forward and inverse outputs of a pass of len(bases) blocks from cycle start."""
    blocks = len(bases)
    packed = sum(phase << (17 * c) for c, phase in enumerate(phases))
    stop = start + 512 * (blocks + 1) + 300
    stim.hold(start, stop, code_period=period, zoom_phase=packed, enable=int(enable))
    stim.hold(start, start + 812, inv_base=rng.randrange(period))
    for b in range(blocks):
        stim.hold(start + 512 * (b + 1) + 300, start + 512 * (b + 2) + 300, inv_base=bases[b])
    for b in range(blocks):
        period_start = start + 512 * b
        for p in range(256):
            fft_out(stim, period_start + 273 + p, KIND_FORWARD, b, p, random_value(rng))
        # the inverse frame of block b leaves in period b + 1, after the forward frame
        values = [random_value(rng) for _ in range(256)]
        inverse_start = period_start + 512 + 529
        for p in range(256):
            fft_out(stim, inverse_start + p, KIND_INVERSE, b, p, values[p])
        if not enable:
            continue
        for c, phase in enumerate(phases):
            lag = model.zoom_lag(phase, bases[b], period)
            value = values[model.position_of_lag(lag)] if lag <= model.MAX_LAG else (0, 0)
            expect.append(("zw", inverse_start + 257 + c, (c << 6) | b, word32(value)))
    return stop


def gen_zoom_store(rng, folder):
    length = 12000
    stim = Stimulus(ZOOM_STORE_FIELDS, length)
    stim.hold(5, length, rst_n=1)
    expect = []

    # small code period, so that most lags are valid, with every edge case in some block
    period = 300
    phases = [40, 40, 0, 128, 129, 5, 299, 1000]
    bases = [0, 40, 171, 295, 170, 299, 39, rng.randrange(period)]
    cycle = zoom_pass(rng, stim, expect, 20, period, phases, bases, True)

    # full code period, lags near base
    period = 61380
    bases = [rng.randrange(period) for _ in range(4)] + [61300, 61379]
    phases = [(bases[1] + rng.randrange(140)) % period for _ in range(6)] + [0, 100]
    cycle = zoom_pass(rng, stim, expect, cycle + 7, period, phases, bases, True)

    # search pass, no writes
    zoom_pass(rng, stim, expect, cycle + 3, 300, phases, [1, 2], False)
    stim.write(os.path.join(folder, "stim.txt"))
    return expect


# zoom_read

ZOOM_READ_FIELDS = [
    ("rst_n", 1), ("start", 1), ("abort", 1), ("sign", 64), ("dechirp_step", 32),
    ("dechirp_accel", 32),
]


def chirps(step, accel):
    values = []
    chirp = 0
    for _ in range(64):
        values.append(chirp)
        chirp = (chirp + step) & model.MASK32
        step = (step + accel) & model.MASK32
    return values


def gen_zoom_read(rng, folder):
    length = 3200
    stim = Stimulus(ZOOM_READ_FIELDS, length)
    stim.hold(5, length, rst_n=1)
    expect = []

    # values that rotate by 45 degrees to just outside the 12-bit range
    bank = [random_value(rng) for _ in range(512)]
    edges = [(1452, 1453), (-1454, -1453), (-1453, -1453), (-1453, 1453), (1453, -1453), (2047, 2047)]
    for b in range(1, 64, 8):
        bank[b] = edges[b % len(edges)]
        bank[64 + b] = edges[(b + 1) % len(edges)]
    with open(os.path.join(folder, "bank.hex"), "w") as handle:
        for value in bank:
            handle.write(f"{word32(value):08x}\n")

    runs = [
        (20, rng.getrandbits(64), rng.getrandbits(32), rng.getrandbits(32)),
        (20 + 530, 0xFFFFFFFFFFFFFFFF, 0x00400000, 0),
        (20 + 530 * 2, rng.getrandbits(64), 0xFFC00000, 0x00010000),
        (20 + 530 * 3, 0, 0x20000000, 0),
    ]
    for start, sign, step, accel in runs:
        stim.hold(start - 2, start + 520, sign=sign, dechirp_step=step, dechirp_accel=accel)
        stim.set(start, start=1)
        for c in range(8):
            for b, chirp in enumerate(chirps(step, accel)):
                value = model.zoom_input(bank[(c << 6) | b], (sign >> b) & 1, chirp)
                cycle = start + 7 + 64 * c + b
                expect.append(("z", cycle, int(b == 0), c, value[0] & 0xFFF, value[1] & 0xFFF))
        expect.append(("done", start + 7 + 512))

    # an abort removes every sample still in the pipeline
    start = 20 + 530 * 4
    stim.hold(start - 2, start + 520, sign=0, dechirp_step=0, dechirp_accel=0)
    stim.set(start, start=1)
    stim.set(start + 40, abort=1)
    for b in range(40 - 7 + 1):
        value = model.zoom_input(bank[b], 0, 0)
        expect.append(("z", start + 7 + b, int(b == 0), 0, value[0] & 0xFFF, value[1] & 0xFFF))
    assert start + 600 < length

    stim.write(os.path.join(folder, "stim.txt"))
    return expect


# peak_sort

PEAK_SORT_FIELDS = [
    ("rst_n", 1), ("fft_valid", 1), ("fft_kind", 2), ("fft_frame", 6), ("fft_pos", 8),
    ("fft_i", 12), ("fft_q", 12), ("inv_base", 17), ("code_period", 17), ("threshold", 32),
    ("mode", 1), ("zoom_phase", 136), ("pass_tag", 4), ("list_clear", 1), ("copy_req", 1),
    ("abort", 1), ("cand_ready", 1),
]


def inverse_value(rng):
    """A full-scale inverse output, whose imaginary part passed a saturating conjugation."""
    value = random_value(rng)
    return (value[0], max(value[1], -2047))


def small_value(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def search_pass(rng, stim, start, config):
    """A search pass of inverse frames from cycle start; returns (words, end cycle)."""
    period = config["period"]
    bases = config["bases"]
    blocks = len(bases)
    stop = start + 512 * (blocks + 1) + 300
    stim.hold(start, stop, code_period=period, threshold=config["threshold"], mode=0,
              pass_tag=config["tag"])
    stim.set(start, list_clear=1)
    for b in range(blocks):
        stim.hold(start + 512 * (b + 1) + 300, start + 512 * (b + 2) + 300, inv_base=bases[b])
    peaks = model.PeakList(config["threshold"])
    positions = set(model.valid_positions())
    for b in range(blocks):
        period_start = start + 512 * b
        for p in range(256):
            fft_out(stim, period_start + 273 + p, KIND_FORWARD, b, p, random_value(rng))
        for p in range(256):
            value = config["value"](rng, b, p)
            fft_out(stim, period_start + 512 + 529 + p, KIND_INVERSE, b, p, value)
            if p in positions:
                lag = model.lag_of_position(p)
                phase = model.code_phase(lag, bases[b], period)
                peaks.offer(model.power(value), phase, phase=phase, lag=lag, block=b)
    # copy as early as the list allows, three cycles after the last lag leaves the transform
    copy = start + 512 * (blocks + 1) + 272 + 3
    stim.set(copy, copy_req=1)
    return model.list_words(peaks.entries, False, config["tag"]), len(peaks.entries), copy, stop


def zoom_sort_pass(rng, stim, start, config):
    phases = config["phases"]
    packed = sum(phase << (17 * c) for c, phase in enumerate(phases))
    stop = start + 512 + 200
    stim.hold(start, stop, threshold=config["threshold"], mode=1, pass_tag=config["tag"],
              zoom_phase=packed)
    stim.set(start, list_clear=1)
    peaks = model.PeakList(config["threshold"])
    for c in range(8):
        for p in range(64):
            value = config["value"](rng, c, p)
            fft_out(stim, start + 20 + 64 * c + p, KIND_ZOOM, c, p, value)
            peaks.offer(model.power(value), c, phase=phases[c], bin=model.bitrev(p, 6),
                        candidate=c)
    copy = start + 20 + 511 + 3
    stim.set(copy, copy_req=1)
    # the word carries a power of 2^23 as 2^23 - 1
    top = (1 << model.POWER_BITS) - 1
    entries = [dict(entry, power=min(entry["power"], top)) for entry in peaks.entries]
    return model.list_words(entries, True, config["tag"]), len(peaks.entries), copy, stop


def gen_peak_sort(rng, folder):
    length = 80000
    stim = Stimulus(PEAK_SORT_FIELDS, length)
    stim.hold(5, length, rst_n=1)
    expect = []
    ready_low = []

    def add(result):
        words, count, copy, stop = result
        expect.extend([("copy", count)] + [("word", w) for w in words])
        return copy, stop

    # ties at the threshold: equal bases repeat K, and small values repeat powers
    config = {
        "period": 300, "tag": 3, "threshold": 8,
        "bases": [0, 0, 128, 299, 172, 44, 0, 1],
        "value": lambda r, b, p: small_value(r, 2),
    }
    first_copy, stop = add(search_pass(rng, stim, 20, config))

    # zoom pass ending while the queue still holds most of the search list
    config = {
        "tag": 4, "threshold": 2, "phases": [7, 7, 100, 0, 131071, 7, 5, 6],
        "value": lambda r, c, p: small_value(r, 1) if p % 5 else small_value(r, 3),
    }
    copy, stop = add(zoom_sort_pass(rng, stim, stop + 10, config))
    ready_low.append((first_copy + 6, copy + 2000))
    stop = copy + 2100

    # nothing reaches the threshold
    config = {
        "period": 61380, "tag": 5, "threshold": 0xFFFFFFFF, "bases": [5, 6],
        "value": lambda r, b, p: inverse_value(r),
    }
    copy, stop = add(search_pass(rng, stim, stop, config))

    # one base for every block, so each code phase comes back in every block and
    # a stronger repeat moves its entry up
    config = {
        "period": 256, "tag": 6, "threshold": 200, "bases": [0] * 12,
        "value": lambda r, b, p: small_value(r, 12 + 2 * b),
    }
    copy, stop = add(search_pass(rng, stim, stop + 10, config))

    # random bases over a short code period, with full-scale values mixed in
    config = {
        "period": 256, "tag": 7, "threshold": 0,
        "bases": [rng.randrange(256) for _ in range(16)],
        "value": lambda r, b, p: inverse_value(r) if r.random() < 0.02 else small_value(r, 40),
    }
    copy, stop = add(search_pass(rng, stim, stop + 10, config))

    # zoom with equal powers everywhere, so insertion order alone decides
    config = {
        "tag": 8, "threshold": 0, "phases": list(range(8)),
        "value": lambda r, c, p: (3, 4) if p % 3 == 0 else (0, 5),
    }
    copy, stop = add(zoom_sort_pass(rng, stim, stop + 10, config))

    # zoom with random powers and repeated code phases
    config = {
        "tag": 9, "threshold": 50, "phases": [rng.choice([3, 9, 61379]) for _ in range(8)],
        "value": lambda r, c, p: small_value(r, 6 + 3 * c),
    }
    copy, stop = add(zoom_sort_pass(rng, stim, stop + 10, config))

    # a zoom bin at -2048 - 2048j, whose power needs 24 bits
    config = {
        "tag": 14, "threshold": 0, "phases": list(range(8)),
        "value": lambda r, c, p: (-2048, -2048) if (c, p) in ((2, 5), (6, 0)) else small_value(r, 2047),
    }
    copy, stop = add(zoom_sort_pass(rng, stim, stop + 10, config))

    # a pass aborted while it waits for the queue sends nothing
    config = {
        "period": 1000, "tag": 10, "threshold": 0, "bases": [3, 4],
        "value": lambda r, b, p: small_value(r, 30),
    }
    copy, stop = add(search_pass(rng, stim, stop + 10, config))
    aborted, _, abort_copy, stop = search_pass(rng, stim, stop + 10, dict(config, tag=11))
    stim.set(abort_copy + 20, abort=1)
    ready_low.append((copy + 2, abort_copy + 40))
    stop = abort_copy + 1100
    assert aborted

    # code phase 0 reached through the wrap in three blocks, strongest last
    wrap_lags = {0: 128, 1: 1, 2: 40}
    config = {
        "period": 61380, "tag": 13, "threshold": 0, "bases": [61252, 61379, 61340],
        "value": lambda r, b, p: ((100 + 10 * b, 3) if model.lag_of_position(p) == wrap_lags[b]
                                  else small_value(r, 20)),
    }
    copy, stop = add(search_pass(rng, stim, stop, config))

    # and the next pass is copied normally
    config = {
        "period": 61380, "tag": 12, "threshold": 1000, "bases": [61379, 0, 61300],
        "value": lambda r, b, p: small_value(r, 60),
    }
    copy, stop = add(search_pass(rng, stim, stop + 10, config))
    assert stop + 100 < length

    # cand_ready random, except where the queue has to stay full
    for cycle in range(length):
        low = any(first <= cycle < last for first, last in ready_low)
        stim.set(cycle, cand_ready=0 if low else int(rng.random() < 0.6))

    stim.write(os.path.join(folder, "stim.txt"))
    return expect


GENERATORS = {
    "code_mult": gen_code_mult,
    "zoom_store": gen_zoom_store,
    "zoom_read": gen_zoom_read,
    "peak_sort": gen_peak_sort,
}


def write_expect(expect, folder):
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        for event in expect:
            handle.write(" ".join(str(x) for x in event) + "\n")


def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts:
                events.append(tuple([parts[0]] + [int(x, 0) for x in parts[1:]]))
    return events


def check(unit, folder):
    expect = read_events(os.path.join(folder, "expect.txt"))
    seen = read_events(os.path.join(folder, "events.txt"))
    errors = [e for e in seen if e[0] == "error"]
    if unit == "peak_sort":
        # word order and copy counts matter, the cycles of the port do not
        seen = [e for e in seen if e[0] in ("word", "copy")]
    else:
        expect = sorted(expect, key=lambda e: (e[1], e))
        seen = sorted([e for e in seen if e[0] != "error"], key=lambda e: (e[1], e))
    mismatches = 0
    for index in range(max(len(expect), len(seen))):
        want = expect[index] if index < len(expect) else None
        got = seen[index] if index < len(seen) else None
        if want != got:
            mismatches += 1
            if mismatches <= 10:
                print(f"  mismatch {index}: expected {want}, got {got}")
    print(f"{unit}: {len(expect)} events expected, {len(seen)} seen, "
          f"{mismatches} mismatches, {len(errors)} bench errors")
    for error in errors[:5]:
        print(f"  bench error at cycle {error[1]}")
    return mismatches == 0 and not errors


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("gen", "check") or sys.argv[2] not in GENERATORS:
        print("usage: back_vectors.py gen|check UNIT FOLDER")
        return 2
    action, unit, folder = sys.argv[1:4]
    if action == "gen":
        os.makedirs(folder, exist_ok=True)
        rng = random.Random(0xE5AC + len(unit))
        write_expect(GENERATORS[unit](rng, folder), folder)
        return 0
    return 0 if check(unit, folder) else 1


if __name__ == "__main__":
    sys.exit(main())
