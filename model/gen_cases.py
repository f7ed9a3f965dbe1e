#!/usr/bin/env python3
"""Write tests/cases from synthetic signals (numpy) and the bit-exact model."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files
import e5_model as model

SAMPLES_PER_CHIP = 6
TURN = 1 << 32
Q16 = 1 << 16
E5B_SECONDARY = [1, 1, 1, 0]


# Synthetic AltBOC signal

class AltBocCode:
    """Four random chip sequences on a complex subcarrier at a quarter of the sample rate.

    E5a sits on the lower sideband and E5b on the upper one. At whole sample positions
    every part is -2, 0 or 2, which is also the replica that the code generator sends.
    """

    def __init__(self, period, seed):
        generator = np.random.default_rng(seed)
        chips = -(-period // SAMPLES_PER_CHIP)
        self.period = period
        self.codes = generator.choice([-1.0, 1.0], size=(4, chips))

    def value(self, position):
        position = np.mod(position, self.period)
        chip = np.floor(position / SAMPLES_PER_CHIP).astype(int)
        e5a = self.codes[0][chip] + 1j * self.codes[1][chip]
        e5b = self.codes[2][chip] + 1j * self.codes[3][chip]
        return e5a * np.exp(-0.5j * np.pi * position) + e5b * np.exp(0.5j * np.pi * position)

    def replica(self):
        values = self.value(np.arange(model.FRAME, dtype=float))
        return [(int(round(v.real)), int(round(v.imag))) for v in values]


class Satellite:
    """One signal: code phase K0 at strobe 0, carrier in turns per strobe, code Doppler."""

    def __init__(self, code, amplitude, code_phase, doppler=0.0, rate=0.0, carrier_phase=0.0,
                 code_doppler=0.0, secondary=None):
        self.code = code
        self.amplitude = amplitude
        self.code_phase = code_phase
        self.doppler = doppler
        self.rate = rate
        self.carrier_phase = carrier_phase
        self.code_doppler = code_doppler
        self.secondary = secondary

    def samples(self, strobes):
        position = self.code_phase + strobes * (1.0 + self.code_doppler)
        value = self.amplitude * self.code.value(position)
        if self.secondary:
            chip = np.floor(position / self.code.period).astype(int) % len(self.secondary)
            value = value * np.where(np.array(self.secondary)[chip] == 1, -1.0, 1.0)
        turns = self.carrier_phase + self.doppler * strobes + 0.5 * self.rate * strobes ** 2
        return value * np.exp(2j * np.pi * turns)


def record(satellites, interval, noise, seed):
    generator = np.random.default_rng(seed)
    values = []
    for b in range(model.BLOCKS):
        strobes = b * interval + np.arange(model.BLOCK_SAMPLES, dtype=float)
        block = np.zeros(model.BLOCK_SAMPLES, dtype=complex)
        for satellite in satellites:
            block += satellite.samples(strobes)
        block += noise * (generator.standard_normal(model.BLOCK_SAMPLES)
                          + 1j * generator.standard_normal(model.BLOCK_SAMPLES))
        values.extend(block)
    quantized = []
    for value in values:
        i_part = int(min(7, max(-8, round(value.real))))
        q_part = int(min(7, max(-8, round(value.imag))))
        quantized.append((i_part, q_part))
    return quantized


def clipped_fraction(samples):
    edge = sum(1 for i_part, q_part in samples if i_part in (-8, 7) or q_part in (-8, 7))
    return edge / len(samples)


# Register words from physical settings

def turns_word(turns):
    return int(round(turns * TURN)) % TURN


def q16_word(samples):
    return int(round(samples * Q16)) % TURN


def carrier_registers(interval, freq, rate=0.0, phase=0.0):
    """NCO words for a carrier phase + freq*n + rate*n*n/2 (turns, n in strobes)."""
    return [
        ("CARRIER_PHASE", turns_word(phase)),
        ("CARRIER_FREQ", turns_word(freq)),
        ("CARRIER_FSTEP", turns_word(rate * interval)),
        ("CARRIER_BSTEP", turns_word(freq * interval + 0.5 * rate * interval ** 2)),
        ("CARRIER_BACCEL", turns_word(rate * interval ** 2)),
    ]


def dechirp_registers(interval, rate):
    return [
        ("DECHIRP_STEP", turns_word(0.5 * rate * interval ** 2)),
        ("DECHIRP_ACCEL", turns_word(rate * interval ** 2)),
    ]


def code_registers(interval, code_doppler, start, rate_word=None):
    """Drift words that hold the code phase K = K0 + start over the blocks."""
    if rate_word is None:
        rate_word = int(round(-code_doppler / (1.0 + code_doppler) * Q16))
    return [
        ("CODE_START", q16_word(start)),
        ("CODE_STEP", q16_word(-interval * code_doppler)),
        ("CODE_RATE", rate_word & 0x3FF),
    ]


def sign_registers(chips):
    bits = 0
    for b in range(model.BLOCKS):
        if chips[b % len(chips)]:
            bits |= 1 << b
    return [("SIGN_LO", bits & 0xFFFFFFFF), ("SIGN_HI", bits >> 32)]


def register_list(settings):
    """Every configuration register in address order, so a case does not depend on reset."""
    values = {name: reset for name, _, reset in model.REGISTERS.values()}
    for name, value in settings:
        values[name] = value
    return [(address, values[name]) for address, (name, _, _) in sorted(model.REGISTERS.items())]


def change_list(settings):
    return [(model.ADDRESSES[name], value) for name, value in settings]


# Report helpers

def describe_search(words):
    lines = []
    for word in words:
        f = model.unpack_candidate(word)
        lines.append(f"    rank {f['rank']}  K {f['phase']:5d}  lag {f['lag']:3d}  "
                     f"block {f['block']:2d}  power {f['power']}")
    return lines


def describe_zoom(words):
    lines = []
    for word in words:
        f = model.unpack_candidate(word)
        lines.append(f"    rank {f['rank']}  c {f['candidate']}  K {f['phase']:5d}  "
                     f"bin {f['block']:2d}  power {f['power']}")
    return lines


def spectrum_margin(engine, candidate):
    """Peak bin of one zoom candidate and its power over the mean of the other bins."""
    outputs = engine.zoom_spectra[candidate]
    powers = {model.bitrev(p, 6): model.power(outputs[p]) for p in range(model.ZOOM_FRAME)}
    peak_bin = max(powers, key=powers.get)
    others = [value for bin_number, value in powers.items() if bin_number != peak_bin]
    mean = sum(others) / len(others)
    ratio = powers[peak_bin] / mean if mean else math.inf
    second = max(others)
    return peak_bin, powers[peak_bin], ratio, powers[peak_bin] / max(second, 1)


def margin_text(engine, candidate):
    peak_bin, peak, ratio, second = spectrum_margin(engine, candidate)
    return (f"candidate {candidate}: peak bin {peak_bin}, power {peak}, "
            f"{10 * math.log10(ratio):.1f} dB over the mean bin, "
            f"{10 * math.log10(second):.1f} dB over the next bin")


def hidden_dechirp_bits(engine, zoom_list):
    """Dechirp word bits below the table index that can be inverted without changing the list."""
    hidden = []
    for name in ("DECHIRP_STEP", "DECHIRP_ACCEL"):
        for bit in range(22):
            probe = model.Engine()
            probe.registers = dict(engine.registers)
            probe.record = engine.record
            probe.stored_replica = engine.stored_replica
            probe.write_name(name, engine.registers[name] ^ (1 << bit))
            probe.zoom()
            if probe.last_list == zoom_list:
                hidden.append(f"{name}[{bit}]")
    return hidden


# Each case checks its own physics, so a signal that stops showing what the case is for
# stops the generator instead of writing a meaningless expected result.
def require(condition, message):
    if not condition:
        raise SystemExit(f"physics check failed: {message}")


# Cases

def case_replica_offsets():
    code = AltBocCode(1024, seed=101)
    replica = code.replica()
    offsets = [0, 40, 128]
    samples = []
    for b in range(model.BLOCKS):
        lag = offsets[b % 3]
        block = replica[lag:lag + model.BLOCK_SAMPLES]
        if b >= 3:
            # later blocks at half amplitude, exact because every part is -2, 0 or 2
            block = [(i_part // 2, q_part // 2) for i_part, q_part in block]
        samples.extend(block)
    settings = [("BLOCK_INTERVAL", 128), ("CODE_PERIOD", 1000)]
    notes = ["blocks 0, 1, 2 hold the replica advanced by 0, 40 and 128 samples, "
             "later blocks repeat the pattern at half amplitude"]

    def check(search, zoom, engine):
        found = {(entry["block"], entry["lag"]) for entry in search[:3]}
        require(found == {(0, 0), (1, 40), (2, 128)}, f"top three are {found}")

    return dict(settings=settings, record=samples, replica=replica, notes=notes, check=check)


def satellite_setup(seed, code_phase, doppler_hz, bin_offset, rate_turns, noise, amplitude,
                    nco_rate_share=0.0, carrier_phase=0.3):
    """A satellite at I = P = 1024 with the E5b-I secondary code over the blocks."""
    interval = 1024
    sample_rate = 61.38e6
    carrier = 1191.795e6
    code = AltBocCode(interval, seed=seed)
    doppler = doppler_hz / sample_rate
    code_doppler = doppler_hz / carrier
    start = math.ceil(code_phase) - code_phase
    phase = math.ceil(code_phase)
    satellite = Satellite(code, amplitude, code_phase, doppler=doppler, rate=rate_turns,
                          carrier_phase=carrier_phase, code_doppler=code_doppler,
                          secondary=E5B_SECONDARY)
    # the NCO is set off by a whole number of zoom bins so that the peak sits in one bin
    nco_freq = doppler - bin_offset / (model.ZOOM_FRAME * interval)
    nco_rate = nco_rate_share * rate_turns
    settings = [("BLOCK_INTERVAL", interval), ("CODE_PERIOD", interval)]
    settings += carrier_registers(interval, nco_freq, nco_rate)
    settings += code_registers(interval, code_doppler, start)
    return dict(code=code, satellite=satellite, settings=settings, interval=interval,
                phase=phase, start=start, residual_rate=rate_turns - nco_rate,
                noise=noise)


def case_satellite(seed=201, noise_seed=202, threshold=None, nco_rate_share=0.0,
                   code_phase=77.3, doppler_hz=36000.0, bin_offset=11, carrier_phase=0.3,
                   dechirp_low=None):
    # 2.5 turns of quadratic phase over the 65,536 strobes of the capture
    rate = 5.0 / (model.BLOCKS * 1024) ** 2
    setup = satellite_setup(seed, code_phase, doppler_hz, bin_offset, rate, noise=1.5,
                            amplitude=0.5, nco_rate_share=nco_rate_share,
                            carrier_phase=carrier_phase)
    interval = setup["interval"]
    samples = record([setup["satellite"]], interval, setup["noise"], noise_seed)
    phase = setup["phase"]
    others = [phase + 2, phase - 2, phase + 5, 20, 110, 127, 700]
    zoom = [(f"ZOOM_PHASE{c}", value % interval) for c, value in enumerate([phase] + others)]
    zoom += sign_registers(E5B_SECONDARY)
    dechirp = dechirp_registers(interval, setup["residual_rate"])
    if dechirp_low is not None:
        # The low halves set the fraction below the table index so that any stuck bit of
        # either word below the index carries into the index of some block. They move the
        # chirp by less than 0.04 turn over the pass.
        dechirp = [(name, (value & ~0xFFFF) | low) for (name, value), low in zip(dechirp, dechirp_low)]
    zoom += dechirp
    if threshold is not None:
        zoom.append(("THRESHOLD", threshold))
    notes = [f"code phase K {phase} (K0 {code_phase} at strobe 0, CODE_START "
             f"{setup['start']:.2f}), Doppler {doppler_hz:.0f} Hz, "
             f"NCO {bin_offset} zoom bins below it, secondary code 1110 per block"]

    def check(search, zoom_list, engine):
        require(search[0]["phase"] == phase, f"search rank 0 at K {search[0]['phase']}")
        require(zoom_list[0]["candidate"] == 0 and zoom_list[0]["bin"] == bin_offset,
                f"zoom rank 0 is candidate {zoom_list[0]['candidate']} "
                f"bin {zoom_list[0]['bin']}")
        peak_bin, _, ratio, _ = spectrum_margin(engine, 0)
        require(peak_bin == bin_offset and ratio > 100, f"zoom margin {ratio:.1f}")
        if dechirp_low is not None:
            hidden = hidden_dechirp_bits(engine, zoom_list)
            require(not hidden, f"zoom list unchanged with a stuck bit in {', '.join(hidden)}")

    def extra(engine):
        lines = ["  zoom spectrum with the sign word: " + margin_text(engine, 0)]
        unsigned = model.Engine()
        unsigned.registers = dict(engine.registers)
        unsigned.record = engine.record
        unsigned.stored_replica = engine.stored_replica
        unsigned.write_name("SIGN_LO", 0)
        unsigned.write_name("SIGN_HI", 0)
        unsigned.zoom()
        outputs = unsigned.zoom_spectra[0]
        powers = sorted(((model.power(outputs[p]), model.bitrev(p, 6))
                         for p in range(model.ZOOM_FRAME)), reverse=True)
        strongest = ", ".join(f"bin {b} power {p}" for p, b in powers[:4])
        lines.append("  without the sign word (model only): " + margin_text(unsigned, 0))
        lines.append(f"    strongest bins: {strongest}")
        return lines

    return dict(settings=setup["settings"], record=samples, replica=setup["code"].replica(),
                zoom=zoom, notes=notes, check=check, extra=extra)


def case_two_phases():
    interval = 512
    code = AltBocCode(interval, seed=301)
    doppler = 3.0 / (model.ZOOM_FRAME * interval)
    strong = Satellite(code, 0.6, 40.0, doppler=doppler, carrier_phase=0.1)
    weak = Satellite(code, 0.35, 90.0, doppler=doppler, carrier_phase=0.7)
    samples = record([strong, weak], interval, 1.2, seed=302)
    settings = [("BLOCK_INTERVAL", interval), ("CODE_PERIOD", interval)]
    settings += carrier_registers(interval, doppler)
    notes = ["a strong phase at lag 40 and a weaker one at lag 90 in every block"]

    def check(search, zoom, engine):
        phases = [entry["phase"] for entry in search]
        require(phases.count(40) == 1 and phases.count(90) == 1, f"phases {phases}")
        require(phases[0] == 40, "lag 40 is not the strongest")

    return dict(settings=settings, record=samples, replica=code.replica(), notes=notes,
                check=check)


def case_equal_lags():
    interval = 512
    code = AltBocCode(interval, seed=401)
    bin_step = 1.0 / (model.ZOOM_FRAME * interval)
    signals = [
        Satellite(code, 0.55, 40.0, doppler=5 * bin_step, carrier_phase=0.2),
        Satellite(code, 0.4, 90.0, doppler=-4 * bin_step, carrier_phase=0.5),
        Satellite(code, 0.35, 0.0, doppler=17 * bin_step, carrier_phase=0.8),
        Satellite(code, 0.35, 128.0, doppler=-31 * bin_step, carrier_phase=0.4),
    ]
    samples = record(signals, interval, 1.0, seed=402)
    settings = [("BLOCK_INTERVAL", interval), ("CODE_PERIOD", interval)]
    phases = [40, 40, 40, 90, 90, 0, 128, 300]
    zoom = [(f"ZOOM_PHASE{c}", value) for c, value in enumerate(phases)]
    notes = ["zoom phases 40, 40, 40, 90, 90, 0, 128 and 300 (out of the window), "
             "signals at lags 40, 90, 0 and 128 in bins 5, 60, 17 and 33"]
    expected_bins = [5, 5, 5, 60, 60, 17, 33]

    def check(search, zoom_list, engine):
        for c, want in enumerate(expected_bins):
            peak_bin, _, ratio, _ = spectrum_margin(engine, c)
            require(peak_bin == want and ratio > 20, f"candidate {c} bin {peak_bin}")
        require(engine.zoom_spectra[0] == engine.zoom_spectra[1] == engine.zoom_spectra[2],
                "equal phases differ")
        require(all(value == (0, 0) for value in engine.zoom_spectra[7]), "candidate 7 not zero")
        require(len(zoom_list) == 8, "list is not full")

    return dict(settings=settings, record=samples, replica=code.replica(), zoom=zoom,
                notes=notes, check=check)


def case_code_doppler(rate_word, start, lag_start, bin_offset, seed):
    """Extreme code Doppler at I = P = 256: the lag sweeps most of the window."""
    interval = 256
    code = AltBocCode(interval, seed=seed)
    resample = rate_word / Q16
    code_doppler = -resample / (1.0 + resample)
    # K = K0 + start, with the lag of block 0 at lag_start
    whole = math.floor(start)
    phase = (lag_start + whole) % interval
    code_phase = phase - start
    doppler = 0.004
    satellite = Satellite(code, 0.6, code_phase, doppler=doppler, carrier_phase=0.6,
                          code_doppler=code_doppler)
    samples = record([satellite], interval, 1.2, seed=seed + 1)
    settings = [("BLOCK_INTERVAL", interval), ("CODE_PERIOD", interval)]
    settings += carrier_registers(interval, doppler - bin_offset / (model.ZOOM_FRAME * interval))
    settings += code_registers(interval, code_doppler, start, rate_word)
    zoom = [(f"ZOOM_PHASE{c}", (phase + offset) % interval)
            for c, offset in enumerate([0, 1, -1, 2, -2, 60, 100, 200])]
    notes = [f"CODE_RATE {rate_word}, CODE_START {start}, K {phase}, lag of block 0 "
             f"{lag_start}, zoom bin {bin_offset}"]

    def check(search, zoom_list, engine):
        require(search[0]["phase"] == phase, f"search rank 0 at K {search[0]['phase']}")
        peak_bin, _, ratio, _ = spectrum_margin(engine, 0)
        require(peak_bin == bin_offset and ratio > 50, f"zoom bin {peak_bin} margin {ratio:.1f}")

    return dict(settings=settings, record=samples, replica=code.replica(), zoom=zoom,
                notes=notes, check=check)


def case_code_base():
    """Whole drift from near -P to near +P and time tags near P, so that the code-phase base
    takes no, one and two additions of P."""
    interval = 248
    period = 1000
    code = AltBocCode(1024, seed=801)
    replica = code.replica()
    # eight blocks hold the replica at the lags given, the others at a lag of their own and
    # half amplitude (exact, since every part is -2, 0 or 2)
    full = {4: 128, 8: 0, 14: 40, 23: 96, 37: 7, 46: 128, 60: 64, 63: 0}
    samples = []
    for b in range(model.BLOCKS):
        lag = full.get(b, (17 * b) % 129)
        block = replica[lag:lag + model.BLOCK_SAMPLES]
        if b not in full:
            block = [(i_part // 2, q_part // 2) for i_part, q_part in block]
        samples.extend(block)
    start = -999
    step = 31
    settings = [("BLOCK_INTERVAL", interval), ("CODE_PERIOD", period),
                ("CODE_START", q16_word(start)), ("CODE_STEP", q16_word(step))]
    zoom = [(f"ZOOM_PHASE{c}", value) for c, value in enumerate([0, 3, 45, 133, 500, 700, 979, 999])]
    notes = [f"I {interval}, P {period}, whole drift from {start} in steps of {step}, "
             f"full blocks {sorted(full)} at lags {[full[b] for b in sorted(full)]}"]

    def check(search, zoom_list, engine):
        blocks = model.block_parameters(engine.config())
        steps = set()
        for b in full:
            x = blocks[b]["d"] - blocks[b]["tagmod"]
            steps.add(0 if x >= 0 else (1 if x >= -period else 2))
        require(steps == {0, 1, 2}, f"full blocks take base steps {sorted(steps)}")
        found = {(entry["block"], entry["lag"]) for entry in search}
        require(found == set(full.items()), f"search list {sorted(found)}")
        require(len(zoom_list) == 8, "zoom list is not full")

    return dict(settings=settings, record=samples, replica=replica, zoom=zoom, notes=notes,
                check=check)


def case_workload():
    # other noise and code, part of the Doppler rate in the NCO and the rest in the dechirp
    return case_satellite(seed=701, noise_seed=702, nco_rate_share=0.5, code_phase=31.65,
                          doppler_hz=-21500.0, bin_offset=50, carrier_phase=0.85)


CASES = {
    "replica_offsets": case_replica_offsets,
    "satellite": lambda: case_satellite(threshold=200000, dechirp_low=(0x32C2, 0x658E)),
    "two_phases": case_two_phases,
    "equal_lags": case_equal_lags,
    "code_doppler_max": lambda: case_code_doppler(511, 0.6, 127, 3, seed=501),
    "code_doppler_min": lambda: case_code_doppler(-512, -1.35, 0, 61, seed=601),
    "workload": case_workload,
    "code_base": case_code_base,
}


def run_case(name, definition, folder):
    model.clips.clear()
    engine = model.Engine()
    registers = register_list(definition["settings"])
    for address, data in registers:
        require(engine.write(address, data), f"register {address:03X} refused")
    engine.capture_record(definition["record"])
    engine.load_replica(definition["replica"])
    search_words = engine.search()
    search_list = engine.last_list

    zoom_registers = None
    zoom_words = None
    zoom_list = None
    if "zoom" in definition:
        zoom_registers = change_list(definition["zoom"])
        for address, data in zoom_registers:
            require(engine.write(address, data), f"register {address:03X} refused")
        zoom_words = engine.zoom()
        zoom_list = engine.last_list

    lines = [f"{name}"]
    lines += ["  " + note for note in definition["notes"]]
    lines.append(f"  samples at the 4-bit limits: {100 * clipped_fraction(definition['record']):.2f}%")
    lines.append(f"  search list ({len(search_words)} words):")
    lines += describe_search(search_words)
    if zoom_words is not None:
        lines.append(f"  zoom list ({len(zoom_words)} words):")
        lines += describe_zoom(zoom_words)
    definition["check"](search_list, zoom_list, engine)
    clip_text = ", ".join(f"{unit} {count}" for unit, count in sorted(model.clips.items()))
    lines.append(f"  saturated results: {clip_text or 'none'}")
    if "extra" in definition:
        lines += definition["extra"](engine)

    case_files.write_case(folder, registers, definition["record"], definition["replica"],
                          search_words, zoom_registers, zoom_words)
    return lines


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    names = sys.argv[1:] or list(CASES)
    for name in names:
        lines = run_case(name, CASES[name](), os.path.join(root, "tests", "cases", name))
        print("\n".join(lines))
        print()


if __name__ == "__main__":
    main()
