"""Bit-exact txeq reference model."""

import math
from collections import deque
from dataclasses import dataclass, field
from functools import lru_cache

FFT_SIZES = (64, 128)
SAMPLE_BITS = 12
FFT_BITS = 24
INNER_BITS = 23
TAP_BITS = 14
POINT_BITS = 16
THRESHOLD_BITS = 15
COEF_BITS = 12
RSQRT_FIRST = 64
RSQRT_ENTRIES = 192


# Integer helpers

def round_shift(value, shift):
    """Round half up and shift right (floor), as rnd(v, s)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def bitrev(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def check_size(n):
    if n not in FFT_SIZES:
        raise ValueError(f"FFT_POINTS must be 64 or 128, got {n}")
    return n.bit_length() - 1


def check_points(points, width, what, count=None):
    if count is not None and len(points) != count:
        raise ValueError(f"{what}: expected {count} points, got {len(points)}")
    for index, (re, im) in enumerate(points):
        if not (fits(re, width) and fits(im, width)):
            raise ValueError(f"{what}: point {index} ({re}, {im}) exceeds {width} bits")


def check_unsigned(value, width, what):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{what} = {value} exceeds {width} unsigned bits")


# Stream words

def pack_tdata(re, im):
    return ((im & 0xFFF) << 12) | (re & 0xFFF)


def unpack_tdata(word):
    def signed12(value):
        return value - 0x1000 if value & 0x800 else value
    return signed12(word & 0xFFF), signed12((word >> 12) & 0xFFF)


def pack_dac(dac_i, dac_q):
    """FIFO word {dac_q, dac_i}."""
    return ((dac_q & 0xFFF) << 12) | (dac_i & 0xFFF)


# Beat order of the two-lane streams

def reversed_beats(points):
    """Beat m carries (points[j], points[j + n/2]) with j = bitrev(m)."""
    half = len(points) // 2
    bits = check_size(len(points)) - 1
    return [(points[bitrev(beat, bits)], points[bitrev(beat, bits) + half])
            for beat in range(half)]


def natural_beats(points):
    """Beat p carries (points[p], points[p + n/2])."""
    half = len(points) // 2
    return [(points[beat], points[beat + half]) for beat in range(half)]


# Tables

@lru_cache(maxsize=None)
def twiddles(n):
    """Forward twiddles W_N^k for k = 0..n/2-1 as (wr, wi)."""
    check_size(n)
    return tuple((round(16384 * math.cos(2 * math.pi * k / n)),
                  round(-16384 * math.sin(2 * math.pi * k / n)))
                 for k in range(n // 2))


@lru_cache(maxsize=None)
def inverse_twiddles(n):
    """Inverse twiddles for k = 0..n/2-1 as (wr, wi)."""
    check_size(n)
    return tuple((round(16384 * math.cos(2 * math.pi * k / n)),
                  round(16384 * math.sin(2 * math.pi * k / n)))
                 for k in range(n // 2))


@lru_cache(maxsize=None)
def rsqrt_table():
    """Clip reciprocal table, entry i holds R[u] for u = 64 + i."""
    return tuple(round(2 ** 19 / math.sqrt(u + 0.5))
                 for u in range(RSQRT_FIRST, RSQRT_FIRST + RSQRT_ENTRIES))


# Forward FFT

def fft_forward(x, n):
    """Return X[0..n-1] of n 12-bit samples (natural order) through the DIT graph."""
    log_n = check_size(n)
    check_points(x, SAMPLE_BITS, "fft_forward input", n)
    half = n // 2
    table = twiddles(n)

    # Arrange bit-reversed and scale to 16 bits
    re = [0] * n
    im = [0] * n
    for beat in range(half):
        j = bitrev(beat, log_n - 1)
        re[2 * beat], im[2 * beat] = x[j][0] << 4, x[j][1] << 4
        re[2 * beat + 1], im[2 * beat + 1] = x[j + half][0] << 4, x[j + half][1] << 4

    for stage in range(1, log_n + 1):
        span = 1 << stage
        half_span = span >> 1
        stride = n // span
        for k0 in range(0, n, span):
            for j in range(half_span):
                wr, wi = table[j * stride]
                top = k0 + j
                bottom = top + half_span
                vr, vi = re[bottom], im[bottom]
                tr = round_shift(vr * wr - vi * wi, 14)
                ti = round_shift(vr * wi + vi * wr, 14)
                ur, ui = re[top], im[top]
                re[top], im[top] = ur + tr, ui + ti
                re[bottom], im[bottom] = ur - tr, ui - ti

        # Guard the width the pipeline provides for this stage
        width = 17 + stage
        for index in range(n):
            if not (fits(re[index], width) and fits(im[index], width)):
                raise OverflowError(f"forward stage {stage} exceeds {width} bits")

    return list(zip(re, im))


# Equalizer

def equalize(spectrum, taps, bypass):
    """Multiply X[k] by H[k] (Q2.12), or pass X through when bypass is set."""
    n = len(spectrum)
    check_size(n)
    check_points(spectrum, FFT_BITS, "equalize input")
    if bypass:
        return [tuple(point) for point in spectrum]
    check_points(taps, TAP_BITS, "taps", n)
    result = []
    for (xr, xi), (hr, hi) in zip(spectrum, taps):
        yr = saturate(round_shift(xr * hr - xi * hi, 12), FFT_BITS)
        yi = saturate(round_shift(xr * hi + xi * hr, 12), FFT_BITS)
        result.append((yr, yi))
    return result


def unity_taps(n):
    return [(4096, 0)] * n


# Inverse FFT

def fft_inverse(spectrum, n):
    """Return y[0..n-1] (natural order, 24-bit) of Y through the scaled DIF graph."""
    log_n = check_size(n)
    check_points(spectrum, FFT_BITS, "fft_inverse input", n)
    table = inverse_twiddles(n)
    re = [point[0] for point in spectrum]
    im = [point[1] for point in spectrum]

    for stage in range(1, log_n + 1):
        span = n >> (stage - 1)
        half_span = span >> 1
        stride = n // span
        last = stage == log_n
        shift = 2 if stage == 1 else (0 if last else 1)
        for k0 in range(0, n, span):
            for j in range(half_span):
                wr, wi = table[j * stride]
                top = k0 + j
                bottom = top + half_span
                ur, ui = re[top], im[top]
                vr, vi = re[bottom], im[bottom]
                sr, si = ur + vr, ui + vi
                dr, di = ur - vr, ui - vi
                sr = round_shift(sr, shift)
                si = round_shift(si, shift)
                pr = round_shift(dr * wr - di * wi, 14 + shift)
                pi = round_shift(dr * wi + di * wr, 14 + shift)
                if not last:
                    sr, si = saturate(sr, INNER_BITS), saturate(si, INNER_BITS)
                    pr, pi = saturate(pr, INNER_BITS), saturate(pi, INNER_BITS)
                re[top], im[top] = sr, si
                re[bottom], im[bottom] = pr, pi

    # Undo the bit-reversed output order
    y = [None] * n
    for index in range(n):
        y[bitrev(index, log_n)] = (re[index], im[index])
    return y


# Rate buffer

def rate_convert(y_upper):
    """Convert y[n/2..n-1] to 16-bit points."""
    check_points(y_upper, FFT_BITS, "rate_convert input")
    return [(saturate(round_shift(re, 2), POINT_BITS),
             saturate(round_shift(im, 2), POINT_BITS)) for re, im in y_upper]


# Clip and DAC words

def clip_gain(power, threshold):
    """Gain g (unsigned Q0.16) for a point of power p above T*T."""
    leading = power.bit_length() - 1
    exponent = leading >> 1
    mantissa = (power << (30 - 2 * exponent)) >> 24
    reciprocal = rsqrt_table()[mantissa - RSQRT_FIRST]
    return min(65535, (threshold * reciprocal) >> exponent)


def clip_point(point, threshold):
    re, im = point
    power = re * re + im * im
    if power <= threshold * threshold:
        return (re, im)
    gain = clip_gain(power, threshold)
    return (round_shift(re * gain, 16), round_shift(im * gain, 16))


def clip(points, threshold):
    """Limit each 16-bit point to magnitude T."""
    check_unsigned(threshold, THRESHOLD_BITS, "threshold")
    check_points(points, POINT_BITS, "clip input")
    return [clip_point(point, threshold) for point in points]


def dac_words(points):
    """Return (dac_i, dac_q) 12-bit words of clipped points."""
    return [(saturate(round_shift(re, 2), SAMPLE_BITS),
             saturate(round_shift(im, 2), SAMPLE_BITS)) for re, im in points]


# Recheck and Lagrange multiplier

class Recheck:
    """FIR recheck, block peak, multiplier and threshold queue."""

    def __init__(self, coefs=(1024, 0, 0, 0), clip_base=8191, lambda_max=0,
                 peak_limit=65535, mu_shift=4):
        if len(coefs) != 4 or not all(fits(c, COEF_BITS) for c in coefs):
            raise ValueError(f"FIR coefficients must be four 12-bit values: {coefs}")
        check_unsigned(clip_base, THRESHOLD_BITS, "clip_base")
        check_unsigned(lambda_max, THRESHOLD_BITS, "lambda_max")
        check_unsigned(peak_limit, 16, "peak_limit")
        check_unsigned(mu_shift, 4, "mu_shift")
        self.coefs = tuple(coefs)
        self.clip_base = clip_base
        self.lambda_max = lambda_max
        self.peak_limit = peak_limit
        self.mu_shift = mu_shift
        self.reset()

    def reset(self):
        """Datapath reset."""
        self.history = [(0, 0)] * 3
        self.lam = 0
        self.queue = deque([0, 0])

    def threshold_of(self, lam):
        return max(self.clip_base - lam, 0)

    @property
    def thresholds(self):
        """Queued thresholds, head first, at the present CLIP_BASE."""
        return [self.threshold_of(lam) for lam in self.queue]

    def next_threshold(self):
        """Pop the threshold for the block entering the clip.

        The queue holds lambda, and CLIP_BASE is applied when the block
        starts, so a new CLIP_BASE reaches the next block.
        """
        return self.threshold_of(self.queue.popleft())

    def filter_point(self, point):
        taps = [point] + self.history
        acc_re = sum(c * p[0] for c, p in zip(self.coefs, taps))
        acc_im = sum(c * p[1] for c, p in zip(self.coefs, taps))
        self.history = taps[:3]
        return (saturate(round_shift(acc_re, 10), POINT_BITS),
                saturate(round_shift(acc_im, 10), POINT_BITS))

    def process_block(self, points):
        """Filter a block of yc points, update lambda, push the next threshold.

        Returns (peak, lambda after the update).
        """
        peak = 0
        for point in points:
            re, im = self.filter_point(point)
            peak = max(peak, (re * re + im * im) >> 16)
        step = (peak - self.peak_limit) >> self.mu_shift
        self.lam = min(max(self.lam + step, 0), self.lambda_max)
        self.queue.append(self.lam)
        return peak, self.lam


# Cycle-level stream

@dataclass
class Settings:
    """DSP-side copies of the control words. Tap sets default to unity."""
    taps_a: list = None
    taps_b: list = None
    active_set: int = 0
    bypass: bool = True
    clip_base: int = 8191
    lambda_max: int = 0
    peak_limit: int = 65535
    mu_shift: int = 4
    fir_coefs: tuple = (1024, 0, 0, 0)


@dataclass
class OutputSample:
    dac_i: int
    dac_q: int
    cycle: int
    frame: int


@dataclass
class BlockRecord:
    frame: int
    block: int
    first_cycle: int
    tap_set: int
    bypass: bool
    threshold: int
    peak: int
    lam: int
    trace: dict = field(default=None, repr=False)


class Stream:
    """Whole datapath fed once per dsp_clk cycle.

    `override` changes the active set and bypass from a given frame on. It is
    either a dict frame -> (set, bypass) or a callable frame -> (set, bypass) or
    None. A dict entry for a frame that is not processed takes effect at the
    next processed block. With `trace` set, each block record keeps its
    intermediate values.
    """

    def __init__(self, n=128, settings=None, override=None, trace=False):
        check_size(n)
        if settings is None:
            settings = Settings()
        elif isinstance(settings, dict):
            settings = Settings(**settings)
        self.n = n
        self.half = n // 2
        self.taps = [settings.taps_a or unity_taps(n), settings.taps_b or unity_taps(n)]
        for taps in self.taps:
            check_points(taps, TAP_BITS, "taps", n)
        if settings.active_set not in (0, 1):
            raise ValueError(f"active_set must be 0 (A) or 1 (B): {settings.active_set}")
        self.active_set = settings.active_set
        self.bypass = bool(settings.bypass)
        self.recheck = Recheck(settings.fir_coefs, settings.clip_base,
                               settings.lambda_max, settings.peak_limit,
                               settings.mu_shift)
        self.override = override
        self.pending = dict(override) if isinstance(override, dict) else None
        self.trace = trace
        self.outputs = []
        self.blocks = []
        self.cycle = 0
        self.reset()

    def reset(self):
        """Datapath reset (mute or dsp reset): back to idle, open frame dropped."""
        self.start = None
        self.frame = 0
        self.current = []
        self.current_active = False
        self.previous = None
        self.recheck.reset()

    @property
    def idle(self):
        return self.start is None

    def accept(self, valid, sample=(0, 0)):
        """Advance one dsp_clk cycle. `sample` is (re, im) or an s_axis_tdata word."""
        if isinstance(sample, int):
            sample = unpack_tdata(sample)
        if valid:
            check_points([sample], SAMPLE_BITS, "sample")

        # Open frame 0 on the first accepted sample
        if self.start is None:
            if not valid:
                self.cycle += 1
                return
            self.start = self.cycle

        self.current.append(tuple(sample) if valid else (0, 0))
        self.current_active |= bool(valid)
        if len(self.current) == self.half:
            self.close_frame()
        self.cycle += 1

    def flush(self):
        """Complete an open frame with empty cycles."""
        while self.start is not None and self.current:
            self.accept(False)

    def close_frame(self):
        if self.current_active:
            self.process_block()
            self.previous = self.current
        else:
            self.previous = None
        self.frame += 1
        self.current = []
        self.current_active = False

    def apply_override(self):
        if self.pending is not None:
            for frame in sorted(key for key in self.pending if key <= self.frame):
                self.active_set, self.bypass = self.pending.pop(frame)
        elif callable(self.override):
            change = self.override(self.frame)
            if change is not None:
                self.active_set, self.bypass = change
        if self.active_set not in (0, 1):
            raise ValueError(f"active_set must be 0 (A) or 1 (B): {self.active_set}")

    def process_block(self):
        self.apply_override()
        n, half = self.n, self.half
        old = self.previous or [(0, 0)] * half
        x = old + self.current

        spectrum = fft_forward(x, n)
        equalized = equalize(spectrum, self.taps[self.active_set], self.bypass)
        y = fft_inverse(equalized, n)
        points = rate_convert(y[half:])
        threshold = self.recheck.next_threshold()
        clipped = clip(points, threshold)
        words = dac_words(clipped)
        peak, lam = self.recheck.process_block(clipped)

        # Record outputs against their input cycles
        first_cycle = self.start + self.frame * half
        for offset, (dac_i, dac_q) in enumerate(words):
            self.outputs.append(OutputSample(dac_i, dac_q, first_cycle + offset, self.frame))
        trace = None
        if self.trace:
            trace = dict(x=x, spectrum=spectrum, equalized=equalized, y=y,
                         points=points, clipped=clipped)
        self.blocks.append(BlockRecord(self.frame, len(self.blocks), first_cycle,
                                       self.active_set, self.bypass, threshold,
                                       peak, lam, trace))


# DAC FIFO slip status (release 1.1)

class DacFifo:
    """Cycle model of the DAC FIFO and its slip rules, without the crossing to pclk.

    The write pointer reaches the read side through two dac_clk flops, and
    an overflow seen by the lap compare counts two dac_clk cycles later.
    """

    PRIME_LEVEL = 4

    def __init__(self):
        self.mem = [(0, 0)] * 8
        self.wptr = 0
        self.last_commit = False
        self.wptr_seen = [0, 0]
        self.rptr = 0
        self.dac_valid = False
        self.dip_flagged = False
        self.lap_pipe = [False, False]
        self.events = []

    def write(self, valid):
        """One dsp_clk edge with w_valid as given."""
        if valid:
            self.mem[self.wptr % 8] = ((self.wptr >> 3) & 1, int(self.last_commit))
            self.wptr = (self.wptr + 1) % 16
        self.last_commit = valid

    def read(self, time):
        """One dac_clk edge at the given time."""
        if self.lap_pipe[1]:
            self.events.append((time, "overflow"))
        level = (self.wptr_seen[1] - self.rptr) % 16
        read_now = (self.dac_valid or level >= self.PRIME_LEVEL) and level != 0
        lap, cont = self.mem[self.rptr % 8]
        if not self.dac_valid and level != 0 and cont and not self.dip_flagged:
            self.events.append((time, "underflow"))
            self.dip_flagged = True
        if self.dac_valid:
            self.dip_flagged = False
        self.lap_pipe = [read_now and lap != (self.rptr >> 3) & 1, self.lap_pipe[0]]
        self.wptr_seen = [self.wptr, self.wptr_seen[0]]
        if read_now:
            self.rptr = (self.rptr + 1) % 16
        self.dac_valid = read_now


def fifo_slips(writes, dsp_period, dac_period, dac_phase=0.0):
    """Slip events of a write schedule (one w_valid a dsp_clk cycle) at the given clock periods.

    Returns the (time, kind) events in time order, kind overflow or underflow.
    """
    fifo = DacFifo()
    end = len(writes) * dsp_period + 40 * dac_period
    edges = [(cycle * dsp_period, 0, cycle) for cycle in range(len(writes))]
    read_time = dac_phase
    while read_time < end:
        edges.append((read_time, 1, None))
        read_time += dac_period
    for time, side, cycle in sorted(edges):
        if side == 0:
            fifo.write(writes[cycle])
        else:
            fifo.read(time)
    return fifo.events
