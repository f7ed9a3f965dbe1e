#!/usr/bin/env python3
"""Vectors and check for the fft_pipe unit bench.

  fft_pipe_vectors.py gen DIR [SEED]   writes DIR/stim.txt (one line of inputs per cycle)
                                       and DIR/expect.txt (one line per output sample)
  fft_pipe_vectors.py check DIR EVENTS compares the bench's output log with DIR/expect.txt
"""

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

LATENCY = 273
ZOOM_LATENCY = 78
STAGE3_OFFSET = 195

FIELDS = [
    ("in_sof", 1), ("in_kind", 2), ("in_frame", 6),
    ("fwd_valid", 1), ("fwd_i", 12), ("fwd_q", 12),
    ("buf_valid", 1), ("buf_i", 12), ("buf_q", 12),
    ("z_sof", 1), ("z_frame", 3), ("z_valid", 1), ("z_i", 12), ("z_q", 12),
]


def random_value(rng, amplitude=2047):
    return (rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))


def extreme_value(rng):
    return (rng.choice([-2048, 2047, -2047, 0]), rng.choice([-2048, 2047, -2047, 0]))


class Schedule:
    """Frames placed on the input ports, with the checks that no two overlap in a stage."""

    def __init__(self, rng):
        self.rng = rng
        self.frames = []
        self.stage1_free = 0
        self.stage3_free = 0

    def full(self, start, kind, values, frame, forward_half=False):
        assert start >= self.stage1_free and start + STAGE3_OFFSET >= self.stage3_free
        self.frames.append(("full", start, kind, frame, values, forward_half))
        self.stage1_free = start + 256
        self.stage3_free = start + STAGE3_OFFSET + 256

    def zoom(self, start, values, frame):
        assert start >= self.stage3_free
        self.frames.append(("zoom", start, KIND_ZOOM, frame, values, False))
        self.stage3_free = start + 64

    def earliest_zoom(self):
        return self.stage3_free

    def earliest_full(self):
        return max(self.stage1_free, self.stage3_free - STAGE3_OFFSET)


def build(rng):
    schedule = Schedule(rng)
    frame_numbers = iter(rng.randrange(64) for _ in range(10000))

    # pass periods: forward frames of 128 samples and inverse frames back to back
    cycle = 40
    for b in range(5):
        values = [random_value(rng, rng.choice([2047, 600, 40])) for _ in range(128)]
        schedule.full(cycle, KIND_FORWARD, values + [(0, 0)] * 128, b, forward_half=True)
        cycle += 256
        if b:
            values = [random_value(rng) for _ in range(256)]
            schedule.full(cycle, KIND_INVERSE, values, b - 1)
        cycle += 256

    # replica frame and frames of every kind with gaps and extreme values
    cycle = schedule.earliest_full() + 37
    replica = [(128 * rng.randint(-8, 7), 128 * rng.randint(-8, 7)) for _ in range(256)]
    schedule.full(cycle, KIND_REPLICA, replica, next(frame_numbers))
    for n in range(14):
        cycle = schedule.earliest_full() + rng.choice([0, 0, 1, 3, 60, 255])
        kind = rng.choice([KIND_FORWARD, KIND_INVERSE, KIND_REPLICA])
        if n % 3 == 0:
            values = [extreme_value(rng) for _ in range(256)]
        elif n % 3 == 1:
            corner = rng.choice([(-2048, -2048), (2047, -2048), (-2048, 2047), (2047, 2047)])
            values = [corner] * 256
        else:
            values = [random_value(rng) for _ in range(256)]
        schedule.full(cycle, kind, values, next(frame_numbers))

    # zoom frames once stage 3 is free, back to back and with gaps
    cycle = schedule.earliest_zoom()
    for c in range(8):
        values = [random_value(rng, rng.choice([2047, 300])) for _ in range(64)]
        schedule.zoom(cycle, values, c)
        cycle += 64
    for c in range(6):
        cycle = schedule.earliest_zoom() + rng.choice([0, 1, 5, 40])
        values = [extreme_value(rng) for _ in range(64)]
        schedule.zoom(cycle, values, c)

    # a full frame entering as soon as the zoom frames allow, then zoom again
    cycle = schedule.earliest_full()
    schedule.full(cycle, KIND_INVERSE, [random_value(rng) for _ in range(256)], 63)
    cycle = schedule.earliest_full()
    schedule.full(cycle, KIND_FORWARD, [random_value(rng) for _ in range(256)], 62)
    cycle = schedule.earliest_zoom()
    for c in range(3):
        schedule.zoom(cycle + 64 * c, [random_value(rng) for _ in range(64)], 7 - c)

    return schedule


def generate(folder, seed):
    rng = random.Random(seed)
    schedule = build(rng)
    length = max(start for _, start, *_ in schedule.frames) + 400
    rows = [dict() for _ in range(length)]

    # gap inputs: garbage on every source that the pipeline must ignore
    for cycle in range(length):
        rows[cycle].update(fwd_i=rng.getrandbits(12), fwd_q=rng.getrandbits(12),
                           buf_i=rng.getrandbits(12), buf_q=rng.getrandbits(12),
                           z_i=rng.getrandbits(12), z_q=rng.getrandbits(12),
                           in_kind=rng.getrandbits(2), in_frame=rng.getrandbits(6),
                           z_frame=rng.getrandbits(3))
        if rng.random() < 0.3:
            rows[cycle]["fwd_valid"] = 1
        elif rng.random() < 0.3:
            rows[cycle]["buf_valid"] = 1

    expect = []
    for shape, start, kind, frame, values, forward_half in schedule.frames:
        if shape == "zoom":
            rows[start]["z_sof"] = 1
            rows[start]["z_frame"] = frame
            for n, (re, im) in enumerate(values):
                rows[start + n].update(z_valid=1, z_i=re, z_q=im)
            result = model.forward(values, model.ZOOM_FRAME)
            first = start + ZOOM_LATENCY
        else:
            rows[start].update(in_sof=1, in_kind=kind, in_frame=frame)
            for n, (re, im) in enumerate(values):
                row = rows[start + n]
                if forward_half and n >= 128:
                    row.update(fwd_valid=0, buf_valid=0)
                elif kind == KIND_FORWARD:
                    row.update(fwd_valid=1, fwd_i=re, fwd_q=im)
                else:
                    # the forward source wins, so it must be idle here, and the product
                    # buffer's reader has conjugated the samples of an inverse frame
                    if kind == KIND_INVERSE:
                        re, im = model.conj((re, im))
                    row.update(fwd_valid=0, buf_valid=1, buf_i=re, buf_q=im)
            if kind == KIND_INVERSE:
                result = model.inverse(values)
            else:
                result = model.forward(values)
            first = start + LATENCY
        for p, (re, im) in enumerate(result):
            expect.append((first + p, kind, frame, p, re, im))

    with open(os.path.join(folder, "stim.txt"), "w") as handle:
        for row in rows:
            fields = [format(row.get(name, 0) & ((1 << width) - 1), "x") for name, width in FIELDS]
            handle.write(" ".join(fields) + "\n")
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        for line in sorted(expect):
            handle.write(" ".join(str(value) for value in line) + "\n")
    clipped = sum(count for unit, count in model.clips.items() if unit.startswith("fft"))
    print(f"{len(schedule.frames)} frames, {length} cycles, {clipped} saturated transform values")


def read_lines(path):
    with open(path) as handle:
        return [tuple(line.split()) for line in handle if line.strip()]


def check(folder, events_path):
    name = os.path.splitext(os.path.basename(events_path))[0]
    expect = read_lines(os.path.join(folder, "expect.txt"))
    events = read_lines(events_path)
    wanted = {line[0]: line for line in expect}
    seen = {line[0]: line for line in events}
    passed = 0
    failed = 0
    shown = 0
    for cycle, line in wanted.items():
        if seen.get(cycle) == line:
            passed += 1
            continue
        failed += 1
        if shown < 10:
            print(f"cycle {cycle}: expected {' '.join(line[1:])}, got "
                  f"{' '.join(seen[cycle][1:]) if cycle in seen else 'no output'}")
            shown += 1
    extra = [cycle for cycle in seen if cycle not in wanted]
    if extra:
        failed += len(extra)
        print(f"{len(extra)} outputs where none was expected, first in cycle {extra[0]}")
    print(f"{name}: {passed} passed, {failed} failed")
    return failed == 0


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "gen":
        os.makedirs(sys.argv[2], exist_ok=True)
        generate(sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        sys.exit(0 if check(sys.argv[2], sys.argv[3]) else 1)
    else:
        print(__doc__)
        sys.exit(2)


if __name__ == "__main__":
    main()
