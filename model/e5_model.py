"""Bit-exact reference model of e5_acq, in integer arithmetic on (re, im) tuples."""

from collections import Counter

import tables

MASK32 = 0xFFFFFFFF
DATA_WIDTH = 12
BLOCKS = 64
BLOCK_SAMPLES = 128
RECORD_SAMPLES = BLOCKS * BLOCK_SAMPLES
FRAME = 256
ZOOM_FRAME = 64
CANDIDATES = 8
LIST_SIZE = 8
MAX_LAG = 128
POWER_BITS = 23

# Clipped values per unit, for checking that a test signal is sized sensibly
clips = Counter()


# Rounding and saturation

def rne(x, shift):
    if shift == 0:
        return x
    quotient = x >> shift
    remainder = x - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, width, unit="other"):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    if x > top:
        clips[unit] += 1
        return top
    if x < bottom:
        clips[unit] += 1
        return bottom
    return x


def rs(x, shift, width, unit="other"):
    return sat(rne(x, shift), width, unit)


def negate(x, unit="other"):
    return sat(-x, DATA_WIDTH, unit)


def conj(value, unit="other"):
    return (value[0], negate(value[1], unit))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Record words

def pack_word(samples):
    word = 0
    for j, (i_part, q_part) in enumerate(samples):
        word |= (i_part & 0xF) << (8 * j)
        word |= (q_part & 0xF) << (8 * j + 4)
    return word


def unpack_word(word):
    samples = []
    for j in range(8):
        i_part = signed(word >> (8 * j), 4)
        q_part = signed(word >> (8 * j + 4), 4)
        samples.append((i_part, q_part))
    return samples


def capture(strobes, interval):
    """Record words from the strobe stream of a capture, strobe 0 first."""
    record = []
    for b in range(BLOCKS):
        start = b * interval
        record.extend(strobes[start:start + BLOCK_SAMPLES])
    if len(record) != RECORD_SAMPLES:
        raise ValueError("capture ended before block 63 was complete")
    return [pack_word(record[8 * g:8 * g + 8]) for g in range(RECORD_SAMPLES // 8)]


def record_address(g):
    """Macro and address of record word g."""
    if g < 512:
        return "u_rec0", g
    return "u_rec1", g - 512


# Per-block parameters

def tagmods(interval, period):
    values = [0]
    for _ in range(BLOCKS - 1):
        value = values[-1] + interval
        if value >= period:
            value -= period
        values.append(value)
    return values


def code_base(whole_drift, tagmod, period):
    x = whole_drift - tagmod
    if x < 0:
        x += period
    if x < 0:
        x += period
    if x >= period:
        x -= period
    return x


def code_phase(lag, base, period):
    phase = lag + base
    if phase >= period:
        phase -= period
    return phase


def block_parameters(config):
    """phase, freq, drift, chirp and the derived d, mu0, tagmod, base of every block."""
    period = config["CODE_PERIOD"]
    tags = tagmods(config["BLOCK_INTERVAL"], period)
    phase = config["CARRIER_PHASE"]
    bstep = config["CARRIER_BSTEP"]
    freq = config["CARRIER_FREQ"]
    drift = config["CODE_START"]
    chirp = 0
    cstep = config["DECHIRP_STEP"]
    blocks = []
    for b in range(BLOCKS):
        whole = signed(drift, 32) >> 16
        blocks.append({
            "phase": phase,
            "freq": freq,
            "drift": drift,
            "d": whole,
            "mu0": drift & 0xFFFF,
            "chirp": chirp,
            "tagmod": tags[b],
            "base": code_base(whole, tags[b], period),
        })
        phase = (phase + bstep) & MASK32
        bstep = (bstep + config["CARRIER_BACCEL"]) & MASK32
        freq = (freq + config["CARRIER_FSTEP"]) & MASK32
        drift = (drift + config["CODE_STEP"]) & MASK32
        chirp = (chirp + cstep) & MASK32
        cstep = (cstep + config["DECHIRP_ACCEL"]) & MASK32
    return blocks


# Resampler

def farrow(tm1, t0, t1, t2, mu):
    c3 = (t2 - tm1) + 3 * (t0 - t1)
    c2 = 3 * (t1 + tm1) - 6 * t0
    c1 = 6 * t1 - t2 - 3 * t0 - 2 * tm1
    v3 = 64 * c3
    v2 = 64 * c2 + rne(mu * v3, 10)
    v1 = 64 * c1 + rne(mu * v2, 10)
    return sat(384 * t0 + rne(mu * v1, 10), 14, "farrow")


def rotate(value, t, shift, unit):
    cos_q = tables.COS_Q[t]
    sin_q = tables.SIN_Q[t]
    zr = value[0] * cos_q + value[1] * sin_q
    zi = value[1] * cos_q - value[0] * sin_q
    return (rs(zr, shift, DATA_WIDTH, unit), rs(zi, shift, DATA_WIDTH, unit))


def resample_detail(samples, mu0, code_rate, phase, freq):
    """Tap index, fraction, Farrow output, table index and result of every output sample."""

    def tap(index):
        if 0 <= index < BLOCK_SAMPLES:
            return samples[index]
        return (0, 0)

    details = []
    for n in range(BLOCK_SAMPLES):
        position = mu0 + n * (65536 + code_rate)
        k = position >> 16
        mu = (position >> 6) & 0x3FF
        taps = [tap(k - 1), tap(k), tap(k + 1), tap(k + 2)]
        yr = farrow(*(value[0] for value in taps), mu)
        yi = farrow(*(value[1] for value in taps), mu)
        t = ((phase + n * freq) & MASK32) >> 22
        details.append({"k": k, "mu": mu, "y": (yr, yi), "t": t,
                        "x": rotate((yr, yi), t, 10, "rotator")})
    return details


def resample_block(samples, mu0, code_rate, phase, freq):
    """128 transform inputs of one block from its 128 record samples."""
    return [detail["x"] for detail in resample_detail(samples, mu0, code_rate, phase, freq)]


# Transform

def _add(a, b, unit):
    return (sat(a[0] + b[0], DATA_WIDTH, unit), sat(a[1] + b[1], DATA_WIDTH, unit))


def _sub(a, b, unit):
    return (sat(a[0] - b[0], DATA_WIDTH, unit), sat(a[1] - b[1], DATA_WIDTH, unit))


def _half_add(a, b, unit):
    return (rs(a[0] + b[0], 1, DATA_WIDTH, unit), rs(a[1] + b[1], 1, DATA_WIDTH, unit))


def _half_sub(a, b, unit):
    return (rs(a[0] - b[0], 1, DATA_WIDTH, unit), rs(a[1] - b[1], 1, DATA_WIDTH, unit))


def transform(values, size, twiddle_real=None, twiddle_imag=None, stages=None):
    """Radix-2^2 in-place procedure. Output position p holds bin bitrev(p).

    With a list in stages, the array is appended after every step of every stage pair.
    """
    wr = twiddle_real or tables.WR
    wi = twiddle_imag or tables.WI
    x = list(values)
    assert len(x) == size and size in (FRAME, ZOOM_FRAME)
    span = size
    while span >= 4:
        half = span // 2
        quarter = span // 4
        unit = f"fft{size}_m{span}"
        for base in range(0, size, span):
            for n in range(half):
                a = x[base + n]
                b = x[base + n + half]
                x[base + n] = _add(a, b, unit)
                x[base + n + half] = _sub(a, b, unit)
        if stages is not None:
            stages.append((f"M{span} first stage", list(x)))

        for base in range(0, size, span):
            # trivial twiddle -j
            for n in range(3 * quarter, span):
                re, im = x[base + n]
                x[base + n] = (im, negate(re, unit))

            for n in list(range(quarter)) + list(range(half, half + quarter)):
                a = x[base + n]
                b = x[base + n + quarter]
                x[base + n] = _half_add(a, b, unit)
                x[base + n + quarter] = _half_sub(a, b, unit)
        if stages is not None:
            stages.append((f"M{span} second stage", list(x)))

        if span > 4:
            for base in range(0, size, span):
                for r in range(span):
                    k1 = (r // quarter) >> 1
                    k2 = (r // quarter) & 1
                    n3 = r % quarter
                    m = (n3 * (k1 + 2 * k2)) * (FRAME // span)
                    if m != 0:
                        re, im = x[base + r]
                        x[base + r] = (
                            rs(re * wr[m] - im * wi[m], 9, DATA_WIDTH, unit),
                            rs(re * wi[m] + im * wr[m], 9, DATA_WIDTH, unit),
                        )
            if stages is not None:
                stages.append((f"M{span} twiddle", list(x)))
        span //= 4
    return x


def forward(values, size=FRAME):
    return transform(values, size)


def inverse(values, size=FRAME):
    conjugated = [conj(value, "inverse_conj") for value in values]
    return [conj(value, "inverse_conj") for value in transform(conjugated, size)]


# Replica spectrum

def replica_spectrum(replica):
    """u_replica contents by address (output position): conjugated forward bins."""
    frame = [(128 * i_part, 128 * q_part) for i_part, q_part in replica]
    return [conj(value, "replica_conj") for value in forward(frame)]


# Code multiply and product buffer

def code_multiply(spectrum, stored_replica):
    products = []
    for (xr, xi), (rr, ri) in zip(spectrum, stored_replica):
        products.append((
            rs(xr * rr - xi * ri, 11, DATA_WIDTH, "code_mult"),
            rs(xr * ri + xi * rr, 11, DATA_WIDTH, "code_mult"),
        ))
    return products


def product_write_address(block, position):
    if block % 2 == 0:
        return bitrev(position, 8)
    return position


def product_read_address(block, n):
    if block % 2 == 0:
        return n
    return bitrev(n, 8)


def inverse_input(block, products):
    """Inverse frame input n through the product buffer, which gives bin n."""
    buffer = [None] * FRAME
    for position, value in enumerate(products):
        buffer[product_write_address(block, position)] = value
    return [buffer[product_read_address(block, n)] for n in range(FRAME)]


# Correlation lags

def lag_of_position(position):
    return (FRAME - bitrev(position, 8)) % FRAME


def position_of_lag(lag):
    return bitrev((FRAME - lag) % FRAME, 8)


def valid_positions():
    """Inverse output positions with a valid lag, in output order."""
    return [p for p in range(FRAME) if lag_of_position(p) <= MAX_LAG]


def power(value):
    return min(value[0] * value[0] + value[1] * value[1], (1 << POWER_BITS) - 1)


# Peak sort

class PeakList:
    def __init__(self, threshold):
        self.threshold = threshold
        self.entries = []

    def _insert(self, entry):
        index = 0
        while index < len(self.entries) and self.entries[index]["power"] >= entry["power"]:
            index += 1
        self.entries.insert(index, entry)

    def offer(self, power_value, key, **fields):
        if power_value < self.threshold:
            return
        entry = dict(fields, power=power_value, key=key)
        for index, held in enumerate(self.entries):
            if held["key"] == key:
                if power_value > held["power"]:
                    del self.entries[index]
                    self._insert(entry)
                return
        if len(self.entries) < LIST_SIZE:
            self._insert(entry)
        elif power_value > self.entries[-1]["power"]:
            self.entries.pop()
            self._insert(entry)


# Candidate words

def candidate_word(last, zoom, tag, power_value, phase, lag, block_or_bin, candidate, rank, count):
    if power_value >= 1 << POWER_BITS:
        raise ValueError("power does not fit the 23-bit field")
    word = (last & 1) << 69
    word |= (zoom & 1) << 68
    word |= (tag & 0xF) << 64
    word |= power_value << 41
    word |= (phase & 0x1FFFF) << 24
    word |= (lag & 0xFF) << 16
    word |= (block_or_bin & 0x3F) << 10
    word |= (candidate & 0x7) << 7
    word |= (rank & 0x7) << 4
    word |= count & 0xF
    return word


def unpack_candidate(word):
    return {
        "last": (word >> 69) & 1,
        "zoom": (word >> 68) & 1,
        "tag": (word >> 64) & 0xF,
        "power": (word >> 41) & ((1 << POWER_BITS) - 1),
        "phase": (word >> 24) & 0x1FFFF,
        "lag": (word >> 16) & 0xFF,
        "block": (word >> 10) & 0x3F,
        "candidate": (word >> 7) & 0x7,
        "rank": (word >> 4) & 0x7,
        "count": word & 0xF,
    }


def list_words(entries, zoom, tag):
    words = []
    count = len(entries)
    for rank, entry in enumerate(entries):
        last = 1 if rank == count - 1 else 0
        if zoom:
            words.append(candidate_word(last, 1, tag, entry["power"], entry["phase"], 0,
                                        entry["bin"], entry["candidate"], rank, count))
        else:
            words.append(candidate_word(last, 0, tag, entry["power"], entry["phase"],
                                        entry["lag"], entry["block"], 0, rank, count))
    return words


# Zoom

def zoom_lag(zoom_phase, base, period):
    lag = zoom_phase - base
    if lag < 0:
        lag += period
    return lag


def zoom_input(value, sign, chirp):
    if sign:
        value = (negate(value[0], "zoom_sign"), negate(value[1], "zoom_sign"))
    return rotate(value, chirp >> 22, 9, "dechirp")


# Registers

REGISTERS = {
    0x00C: ("BLOCK_INTERVAL", 17, 128),
    0x010: ("CODE_PERIOD", 17, 61380),
    0x014: ("THRESHOLD", 32, 0),
    0x018: ("CARRIER_PHASE", 32, 0),
    0x01C: ("CARRIER_FREQ", 32, 0),
    0x020: ("CARRIER_FSTEP", 32, 0),
    0x024: ("CARRIER_BSTEP", 32, 0),
    0x028: ("CARRIER_BACCEL", 32, 0),
    0x02C: ("CODE_START", 32, 0),
    0x030: ("CODE_STEP", 32, 0),
    0x034: ("CODE_RATE", 10, 0),
    0x038: ("DECHIRP_STEP", 32, 0),
    0x03C: ("DECHIRP_ACCEL", 32, 0),
    0x040: ("SIGN_LO", 32, 0),
    0x044: ("SIGN_HI", 32, 0),
}
for _c in range(CANDIDATES):
    REGISTERS[0x080 + 4 * _c] = (f"ZOOM_PHASE{_c}", 17, 0)
ADDRESSES = {name: address for address, (name, _, _) in REGISTERS.items()}


class Engine:
    """Command-level engine: register writes, capture, replica load and passes."""

    def __init__(self, trace=False):
        self.registers = {name: reset for name, _, reset in REGISTERS.values()}
        self.record = None
        self.stored_replica = None
        self.pass_tag = 0
        self.trace = trace
        self.dump = {}

    def write(self, address, data):
        """Configuration write; False where the transfer would get apb_pslverr."""
        if address not in REGISTERS:
            return False
        name, width, _ = REGISTERS[address]
        value = data & ((1 << width) - 1)
        if name == "BLOCK_INTERVAL" and value < 128:
            return False
        if name == "CODE_PERIOD" and value < 256:
            return False
        self.registers[name] = value
        return True

    def write_name(self, name, data):
        return self.write(ADDRESSES[name], data & MASK32)

    def config(self):
        config = dict(self.registers)
        config["CODE_RATE"] = signed(config["CODE_RATE"], 10)
        return config

    def capture(self, strobes):
        self.record = capture(strobes, self.registers["BLOCK_INTERVAL"])

    def capture_record(self, record_samples):
        """Capture of a stream in which strobe b*I + m carries record sample 128*b + m."""
        interval = self.registers["BLOCK_INTERVAL"]
        strobes = [(0, 0)] * (BLOCKS * interval)
        for b in range(BLOCKS):
            start = b * interval
            strobes[start:start + BLOCK_SAMPLES] = \
                record_samples[BLOCK_SAMPLES * b:BLOCK_SAMPLES * (b + 1)]
        self.capture(strobes)

    def load_replica(self, replica):
        self.stored_replica = replica_spectrum(replica)
        if self.trace:
            self.dump["replica_spectrum"] = list(self.stored_replica)

    def block_samples(self, b):
        samples = []
        for word in self.record[16 * b:16 * b + 16]:
            samples.extend(unpack_word(word))
        return samples

    def _correlate_blocks(self, config, blocks, consume):
        """Run every block through resampler, transform, multiply and inverse."""
        for b in range(BLOCKS):
            parameters = blocks[b]
            samples = self.block_samples(b)
            details = resample_detail(samples, parameters["mu0"], config["CODE_RATE"],
                                      parameters["phase"], parameters["freq"])
            resampled = [detail["x"] for detail in details]
            frame = resampled + [(0, 0)] * (FRAME - BLOCK_SAMPLES)
            spectrum = forward(frame)
            products = code_multiply(spectrum, self.stored_replica)
            correlation = inverse(inverse_input(b, products))
            if self.trace:
                self.dump.setdefault("blocks", []).append({
                    "resampler": details,
                    "forward": spectrum,
                    "products": products,
                    "inverse": correlation,
                })
            consume(b, correlation)

    def _start_pass(self):
        if self.record is None or self.stored_replica is None:
            raise RuntimeError("pass refused: record or replica not valid")
        config = self.config()
        tag = self.pass_tag
        self.pass_tag = (self.pass_tag + 1) % 16
        blocks = block_parameters(config)
        if self.trace:
            self.dump = {"replica_spectrum": self.dump.get("replica_spectrum"),
                         "parameters": blocks}
        return config, tag, blocks

    def search(self):
        config, tag, blocks = self._start_pass()
        peaks = PeakList(config["THRESHOLD"])
        positions = valid_positions()
        period = config["CODE_PERIOD"]

        def consume(b, correlation):
            base = blocks[b]["base"]
            for p in positions:
                lag = lag_of_position(p)
                peaks.offer(power(correlation[p]), code_phase(lag, base, period),
                            phase=code_phase(lag, base, period), lag=lag, block=b)

        self._correlate_blocks(config, blocks, consume)
        self.last_list = peaks.entries
        return list_words(peaks.entries, False, tag)

    def zoom(self):
        config, tag, blocks = self._start_pass()
        period = config["CODE_PERIOD"]
        phases = [config[f"ZOOM_PHASE{c}"] for c in range(CANDIDATES)]
        bank = [[(0, 0)] * BLOCKS for _ in range(CANDIDATES)]
        lags = [[None] * BLOCKS for _ in range(CANDIDATES)]

        def consume(b, correlation):
            base = blocks[b]["base"]
            for c in range(CANDIDATES):
                lag = zoom_lag(phases[c], base, period)
                if lag <= MAX_LAG:
                    bank[c][b] = correlation[position_of_lag(lag)]
                    lags[c][b] = lag

        self._correlate_blocks(config, blocks, consume)

        signs = config["SIGN_LO"] | (config["SIGN_HI"] << 32)
        peaks = PeakList(config["THRESHOLD"])
        zoom_inputs = []
        zoom_outputs = []
        for c in range(CANDIDATES):
            frame = [zoom_input(bank[c][b], (signs >> b) & 1, blocks[b]["chirp"])
                     for b in range(BLOCKS)]
            outputs = forward(frame, ZOOM_FRAME)
            zoom_inputs.append(frame)
            zoom_outputs.append(outputs)
            for p in range(ZOOM_FRAME):
                doppler_bin = bitrev(p, 6)
                peaks.offer(power(outputs[p]), c, phase=phases[c], bin=doppler_bin,
                            candidate=c)
        if self.trace:
            self.dump["zoom_lags"] = lags
            self.dump["zoom_bank"] = bank
            self.dump["zoom_inputs"] = zoom_inputs
            self.dump["zoom_outputs"] = zoom_outputs
        self.last_list = peaks.entries
        self.zoom_spectra = zoom_outputs
        return list_words(peaks.entries, True, tag)
