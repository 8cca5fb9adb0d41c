#!/usr/bin/env python3
# Testbench case generator

import math
import pathlib
import random
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import txeq_model  # noqa: E402

N = 64
H = N // 2
FORMAT = 1

# Empty frames before a pause, longer than the latency limit, so that no block is
# still ahead of the equalizer when the testbench swaps sets with the stream stopped
LATENCY_LIMIT = 360
DRAIN = H * (LATENCY_LIMIT // H + 1)

# Stimulus word codes
SAMPLE, IDLE, SYNC, REPEAT = 0, 1, 2, 3

# Reset values of the control registers
DEFAULTS = dict(bypass=1, clip_base=8191, lambda_max=0, peak_limit=65535, mu_shift=4, coef=(1024, 0, 0, 0))


def settings(**changes):
    values = dict(DEFAULTS)
    values.update(changes)
    return values


# Model interface

def run_segment(cycles, config, taps):
    """Blocks of one datapath run as (frame, DAC words), from per-cycle (valid, sample word) pairs."""
    stream = txeq_model.Stream(N, txeq_model.Settings(
        taps_a=list(taps), active_set=0, bypass=bool(config["bypass"]), clip_base=config["clip_base"],
        lambda_max=config["lambda_max"], peak_limit=config["peak_limit"], mu_shift=config["mu_shift"],
        fir_coefs=tuple(config["coef"])))
    for valid, word in cycles:
        stream.accept(valid, word if valid else 0)
    stream.flush()
    blocks = {}
    for sample in stream.outputs:
        blocks.setdefault(sample.frame, []).append(pack(sample.dac_i, sample.dac_q))
    return sorted(blocks.items()), stream.blocks


def clip_inputs(cycles, config, taps):
    """16-bit points at the clip input, which do not depend on the clip settings."""
    stream = txeq_model.Stream(N, txeq_model.Settings(taps_a=list(taps), bypass=bool(config["bypass"])), trace=True)
    for valid, word in cycles:
        stream.accept(valid, word if valid else 0)
    stream.flush()
    return numpy.array([point for record in stream.blocks for point in record.trace["points"]], dtype=numpy.int64)


def rounding_phase(points, threshold):
    """Per point and part, the clipped product plus the DAC rounding offset, modulo one DAC step.

    Unclipped points give -1. A phase of 0 or 1 lies just above a rounding step, and
    2^18 - 2 or 2^18 - 1 just below it, so an error of two in the product moves the DAC word.
    """
    power = points[:, 0] * points[:, 0] + points[:, 1] * points[:, 1]
    exponent = (numpy.frexp(numpy.maximum(power, 1).astype(numpy.float64))[1] - 1) >> 1
    mantissa = (power << (30 - 2 * exponent)) >> 24
    table = numpy.array(txeq_model.rsqrt_table())
    reciprocal = table[numpy.clip(mantissa - txeq_model.RSQRT_FIRST, 0, len(table) - 1)]
    gain = numpy.minimum(65535, (threshold * reciprocal) >> exponent)
    phase = (points * gain[:, None] + (5 << 15)) % (1 << 18)
    return numpy.where((power > threshold * threshold)[:, None], phase, -1)


def dc_points(level_re, level_im, tap):
    """Clip input of a block whose samples all equal the level, where only bin 0 carries power."""
    spectrum = [16 * N * level_re, 16 * N * level_im]
    values = [(spectrum[0] * tap[0] - spectrum[1] * tap[1] + 2048) >> 12,
              (spectrum[0] * tap[1] + spectrum[1] * tap[0] + 2048) >> 12]
    shifts = [2] + [1] * (N.bit_length() - 3) + [2]
    for shift in shifts:
        values = [(value + (1 << (shift - 1))) >> shift for value in values]
    return numpy.stack(values, axis=-1)


def boundary_levels(tap, threshold, count, seed):
    """DC levels whose clipped products sit next to a rounding step, count of each kind."""
    rng = numpy.random.default_rng(seed)
    kinds = {(part, below): [] for part in (0, 1) for below in (False, True)}
    while any(len(found) < count for found in kinds.values()):
        levels = rng.integers(-2048, 2048, size=(1 << 16, 2))
        phase = rounding_phase(dc_points(levels[:, 0], levels[:, 1], tap), threshold)
        for (part, below), found in kinds.items():
            hits = (phase[:, part] >= (1 << 18) - 2) if below else ((phase[:, part] >= 0) & (phase[:, part] < 2))
            for index in numpy.flatnonzero(hits)[:count - len(found)]:
                found.append((int(levels[index, 0]), int(levels[index, 1])))
    return [level for found in kinds.values() for level in found]


def block_output(old, new, config, taps, bypass):
    """DAC words of one block with the limiter in its reset state."""
    cycles = [(1, pack(*sample)) for sample in old + new]
    config = dict(config, bypass=bypass)
    return run_segment(cycles, config, taps)[0][1][1]


# Sample packing

def pack(re, im):
    return ((im & 0xFFF) << 12) | (re & 0xFFF)


def tap_word(re, im):
    return ((im & 0x3FFF) << 16) | (re & 0x3FFF)


# Signals

def lowpass(length, cutoff):
    taps = []
    for n in range(length):
        x = n - (length - 1) / 2
        sinc = 2 * cutoff if x == 0 else math.sin(2 * math.pi * cutoff * x) / (math.pi * x)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * n / (length - 1))
        taps.append(sinc * window)
    return taps


def noise(count, rms, seed, cutoff=0.4):
    """Band-limited complex Gaussian samples as (re, im), clamped to 12 bits."""
    rng = random.Random(seed)
    taps = lowpass(15, cutoff)
    gain = 1 / math.sqrt(sum(t * t for t in taps))
    raw = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(count + len(taps))]
    out = []
    for n in range(count):
        acc = sum(t * raw[n + i] for i, t in enumerate(taps)) * gain * rms / math.sqrt(2)
        out.append((clamp(round(acc.real), 12), clamp(round(acc.imag), 12)))
    return out


def clamp(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def pre_emphasis(delay, tilt, limit=1.95):
    """DAC hold and driver roll-off inverse, with a small delay, as 14-bit Q2.12 taps."""
    table = []
    for k in range(N):
        f = k / N if k < H else (k - N) / N
        hold = 1.0 if f == 0 else math.pi * f / math.sin(math.pi * f)
        mag = min(limit, hold * (1 + tilt * (2 * f) ** 2))
        phase = -2 * math.pi * f * delay
        table.append((clamp(round(4096 * mag * math.cos(phase)), 14), clamp(round(4096 * mag * math.sin(phase)), 14)))
    return table


def random_taps(seed, scale=1.0):
    rng = random.Random(seed)
    table = []
    for _ in range(N):
        mag = scale * rng.uniform(0.3, 1.4)
        phase = rng.uniform(-math.pi, math.pi)
        table.append((clamp(round(4096 * mag * math.cos(phase)), 14), clamp(round(4096 * mag * math.sin(phase)), 14)))
    return table


# Stimulus

class Stim:
    def __init__(self):
        self.words = []
        self.cycles = []
        self.syncs = {}

    def samples(self, pairs, valid=None):
        for index, sample in enumerate(pairs):
            bit = 1 if valid is None else valid[index]
            word = pack(*sample) if bit else 0
            self.words.append((SAMPLE << 30) | (bit << 24) | word)
            self.cycles.append((bit, word))
        return self

    def idle(self, count):
        if count:
            self.words.append((IDLE << 30) | count)
            self.cycles.extend([(0, 0)] * count)
        return self

    def idle_to_frame(self):
        return self.idle(-len(self.cycles) % H)

    def sync(self, event, pause):
        frame = len(self.cycles) // H
        assert len(self.cycles) % H == 0, "a sync point must sit on a frame boundary"
        if pause:
            assert frame > 0 and not any(v for v, _ in self.cycles[-H:]), "a pause must follow an empty frame"
        self.words.append((SYNC << 30) | (int(pause) << 8) | event)
        self.syncs[event] = frame
        return self

    def repeat(self, length, times):
        tail = self.words[-length:]
        assert all(word >> 30 == SAMPLE for word in tail)
        self.words.append((REPEAT << 30) | (length << 12) | times)
        self.cycles.extend(self.cycles[-length:] * times)
        return self

    @property
    def frames(self):
        return (len(self.cycles) + H - 1) // H


# Case files

class CaseFile:
    DIRECTORY = 64

    def __init__(self, name):
        self.name = name
        self.configs = []
        self.tables = []
        self.params = []
        self.segments = []

    def config(self, values):
        words = [2 if values["bypass"] else 0, values["clip_base"], values["lambda_max"], values["peak_limit"],
                 values["mu_shift"]] + [c & 0xFFF for c in values["coef"]]
        self.configs.append(words + [0] * (16 - len(words)))
        return len(self.configs) - 1

    def taps(self, table):
        self.tables.append([tap_word(re, im) for re, im in table])
        return len(self.tables) - 1

    def param(self, *values):
        self.params.extend(values)
        return len(self.params) - len(values)

    def segment(self, stim, blocks):
        """blocks: list of (frame, group, [variant words, ...])."""
        assert stim.cycles[0][0], "frame 0 opens with the first word of a segment"
        self.segments.append(("list", stim, blocks))
        return len(self.segments) - 1

    def periodic_segment(self, stim, templates):
        """templates[state]: words of the first, odd and even blocks under that tap state."""
        assert stim.cycles[0][0], "frame 0 opens with the first word of a segment"
        self.segments.append(("state", stim, templates))
        return len(self.segments) - 1

    def write(self):
        image = [0] * self.DIRECTORY
        data = {}

        def place(words):
            key = tuple(words)
            if key not in data:
                data[key] = None
            return key

        config_base = len(image)
        for words in self.configs:
            image += words
        table_base = len(image)
        for words in self.tables:
            image += words
        param_base = len(image)
        image += self.params
        segment_base = len(image)
        image += [0] * (8 * len(self.segments))
        entries = []
        for kind, stim, content in self.segments:
            stim_start = len(image)
            image += stim.words
            entries.append([stim_start, len(stim.words)])
        for number, (kind, stim, content) in enumerate(self.segments):
            entry = entries[number]
            if kind == "list":
                start = len(image)
                image += [0] * (3 * len(content))
                for index, (frame, group, variants) in enumerate(content):
                    assert 1 <= len(variants) <= 2 and all(len(v) == H for v in variants)
                    header = (0xB << 28) | (len(variants) << 24) | (group << 16) | frame
                    image[start + 3 * index] = header
                    for slot, words in enumerate(variants):
                        image[start + 3 * index + 1 + slot] = place(words)
                samples = len(content) * H
                segment = [0, entry[0], entry[1], start, len(content), samples, 0, 0]
            else:
                start = len(image)
                for state in content:
                    for words in state:
                        image += words
                segment = [1, entry[0], entry[1], start, len(content), 0, 0, 0]
            image[segment_base + 8 * number:segment_base + 8 * number + 8] = segment
        for key in data:
            data[key] = len(image)
            image += list(key)
        image = [data[word] if isinstance(word, tuple) else word for word in image]
        directory = [FORMAT, H, config_base, len(self.configs), table_base, len(self.tables),
                     segment_base, len(self.segments), param_base, len(self.params), len(image)]
        image[:len(directory)] = directory
        CASES.mkdir(parents=True, exist_ok=True)
        path = CASES / f"{self.name}.hex"
        with open(path, "w") as out:
            out.write("// Generated by tests/gen_cases.py from the reference model, do not edit\n")
            for word in image:
                out.write(f"{word & 0xFFFFFFFF:08x}\n")
        print(f"{path.relative_to(ROOT)}: {len(image)} words, {len(self.segments)} segments")
        return len(image)


def single(blocks):
    return [(frame, 0, [words]) for frame, words in blocks]


def report_limiter(records, config):
    lams = [record.lam for record in records]
    print(f"  multiplier from {min(lams)} to {max(lams)}, {lams.count(config['lambda_max'])} blocks at LAMBDA_MAX, "
          f"{lams.count(0)} at 0, thresholds {min(r.threshold for r in records)} to {max(r.threshold for r in records)}")


def report_blocks(label, blocks):
    first = [entry[2][0] if len(entry) == 3 else entry[1] for entry in blocks]
    words = [w for block in first for w in block]
    full = sum(1 for w in words if (w & 0xFFF) in (0x7FF, 0x800) or (w >> 12) in (0x7FF, 0x800))
    print(f"  {label}: {len(blocks)} blocks, {len(words)} samples, {full} at full scale")


# Expected blocks of a stream whose tap set or bypass changes between frames

def compose(stim, config, tables, plan):
    """plan(frame) gives the (table, bypass) choices allowed for that frame and its group.

    Outputs are taken block by block from whole-segment runs, which is exact only while
    the limiter threshold stays constant (LAMBDA_MAX = 0).
    """
    runs = {}
    blocks = []
    frames = []
    for frame in range(stim.frames):
        choices, group = plan(frame)
        frames.append((frame, group, choices))
        if len(set(choices)) > 1 or len({c for f in frames for c in f[2]}) > 1:
            assert config["lambda_max"] == 0, "variant blocks need a constant threshold"
    for frame, group, choices in frames:
        words = []
        for table, bypass in choices:
            if (table, bypass) not in runs:
                out, _ = run_segment(stim.cycles, dict(config, bypass=bypass), tables[table])
                runs[(table, bypass)] = dict(out)
            if frame in runs[(table, bypass)]:
                words.append(runs[(table, bypass)][frame])
        if words:
            assert len(words) == len(choices)
            if len(words) == 2:
                assert words[0] != words[1], f"frame {frame}: both variants give the same block"
            blocks.append((frame, group, words))
    return blocks


# Frames around a register write in traffic whose blocks may show either value, with the
# margins in cycles so that they hold the same time at every block size
def window(frame, center, before=448, after=320):
    return center - before // H <= frame < center + after // H


# Limiter settings with a multiplier that moves between its clamps
MOVING = dict(bypass=0, clip_base=5600, lambda_max=300, peak_limit=330, mu_shift=3, coef=(900, 200, -80, 30))

# Settings that drive the threshold to zero and back
HARSH = dict(bypass=0, clip_base=2000, lambda_max=4000, peak_limit=400, mu_shift=0, coef=(2047, 2047, 2047, -2048))


# Workload

def workload():
    case = CaseFile("workload")
    config = settings(**MOVING)
    case.config(config)
    taps = pre_emphasis(delay=0.3, tilt=0.5)
    case.taps(taps)

    # Alternate loud and quiet stretches so that the multiplier both rises and falls.
    # Lengths are in samples, whatever the block size, to keep the throughput window.
    samples = []
    for part in range(14):
        rms = 700 if part % 2 == 0 else 260
        samples += noise(768, rms, seed=100 + part)
    stim = Stim().samples(samples)
    blocks, records = run_segment(stim.cycles, config, taps)
    case.segment(stim, single(blocks))
    report_limiter(records, config)
    report_blocks("workload", blocks)
    case.write()


# DR-1: loads on a muted chain, refusal during dsp reset, load in an idle window

def dr1():
    case = CaseFile("dr1")
    config = settings(bypass=0, clip_base=7000)
    case.config(config)
    reloaded = dict(config, clip_base=3500)
    case.config(reloaded)
    tables = [pre_emphasis(0.3, 0.5), pre_emphasis(-0.6, 0.2), random_taps(7, 0.9)]
    for table in tables:
        case.taps(table)
    case.param(37, tap_word(-3000, 2500))

    for number, table in enumerate((0, 1)):
        stim = Stim().samples(noise(512, 500, seed=200 + number))
        blocks, _ = run_segment(stim.cycles, config, tables[table])
        case.segment(stim, single(blocks))

    # Table 1, swap to table 0 while stopped, load table 2 and swap while stopped
    stim = Stim().samples(noise(384, 500, seed=210)).idle(DRAIN).sync(1, pause=True)
    second = stim.frames
    stim.samples(noise(384, 500, seed=211)).idle(DRAIN).sync(2, pause=True)
    third = stim.frames
    stim.samples(noise(384, 500, seed=212))

    def plan(frame):
        return ([(1, 0)] if frame < second else [(0, 0)] if frame < third else [(2, 0)]), 0

    blocks = compose(stim, reloaded, tables, plan)
    case.segment(stim, blocks)
    report_blocks("stopped-stream swaps", blocks)
    case.write()


# DR-2: swap then a tap write at every request offset, on a stream of period two frames

def dr2():
    case = CaseFile("dr2")
    config = settings(bypass=0, clip_base=8191)
    case.config(config)
    tables = [pre_emphasis(0.3, 0.5), random_taps(11, 0.8)]
    for table in tables:
        case.taps(table)
    swaps = 80
    rng = random.Random(23)
    writes = [((17 * n + 5) % N, (rng.randint(-6000, 6000), rng.randint(-6000, 6000))) for n in range(swaps)]
    case.param(swaps)
    for index, (re, im) in writes:
        case.param(index, tap_word(re, im))

    first, second = noise(H, 600, seed=300), noise(H, 600, seed=301)
    zero = [(0, 0)] * H
    active, shadow = list(tables[0]), list(tables[1])
    templates = []
    for step in range(swaps + 1):
        templates.append([block_output(zero, first, config, active, 0),
                          block_output(first, second, config, active, 0),
                          block_output(second, first, config, active, 0)])
        if step < swaps:
            active, shadow = shadow, active
            index, value = writes[step]
            shadow[index] = value
    for step in range(swaps):
        assert templates[step][1] != templates[step + 1][1]
    stim = Stim().samples(first).samples(second).repeat(2 * H, 57600 // (2 * H))
    case.periodic_segment(stim, templates)
    print(f"  {swaps + 1} tap states, {stim.frames} frames of stimulus")
    case.write()


# DR-3: mute, dsp reset and APB reset, with the control words restored

def dr3():
    case = CaseFile("dr3")
    config = settings(**MOVING)
    case.config(config)
    tables = [pre_emphasis(0.3, 0.5), random_taps(31, 0.9)]
    for table in tables:
        case.taps(table)

    stim = Stim().samples(noise(384, 700, seed=400)).sync(1, pause=False).samples(noise(256, 700, seed=401))
    blocks, records = run_segment(stim.cycles, config, tables[0])
    case.segment(stim, single(blocks))
    report_limiter(records, config)
    report_blocks("mute cases", blocks)

    stim = Stim().samples(noise(512, 500, seed=402))
    blocks, _ = run_segment(stim.cycles, settings(), tables[0])
    case.segment(stim, single(blocks))
    case.write()


# DR-4: fast resets at every FIFO pointer phase

def dr4():
    case = CaseFile("dr4")
    config = settings(**MOVING)
    case.config(config)
    harsh = settings(**HARSH)
    case.config(harsh)
    taps = pre_emphasis(0.3, 0.5)
    case.taps(taps)

    samples = []
    for part in range(5):
        samples += noise(1536, 700 if part % 2 == 0 else 300, seed=500 + part)
    stim = Stim().samples(samples)
    blocks, _ = run_segment(stim.cycles, config, taps)
    case.segment(stim, single(blocks))
    report_blocks("dac resets", blocks)

    stim = Stim().samples(noise(768, 1100, seed=510))
    blocks, records = run_segment(stim.cycles, harsh, taps)
    case.segment(stim, single(blocks))
    report_limiter(records, harsh)
    case.write()


# Resets at the minimum length, alone and together, and in transfers

def resets():
    case = CaseFile("resets")
    config = settings(**MOVING)
    case.config(config)
    taps = pre_emphasis(0.3, 0.5)
    case.taps(taps)
    case.param(21, tap_word(1234, -2345))
    stim = Stim().samples(noise(384, 700, seed=600)).sync(1, pause=False).samples(noise(256, 700, seed=601))
    blocks, _ = run_segment(stim.cycles, config, taps)
    case.segment(stim, single(blocks))
    report_blocks("reset cases", blocks)
    case.write()


# Framing: bursts, gaps, skipped frames, bypass changes and a swap while stopped

def framing():
    case = CaseFile("framing")
    config = settings(bypass=0, clip_base=6000)
    case.config(config)
    case.config(dict(config, bypass=1))
    tables = [pre_emphasis(0.3, 0.5), pre_emphasis(-0.4, 0.8)]
    for table in tables:
        case.taps(table)
    case.param(9, tap_word(-100, 200))
    rng = random.Random(700)
    seed = iter(range(710, 800))

    stim = Stim()
    stim.samples(noise(100, 600, next(seed))).idle_to_frame().idle(H)
    stim.samples(noise(100, 600, next(seed))).idle_to_frame().idle(2 * H)
    stim.idle(17).samples(noise(100, 600, next(seed))).idle_to_frame().idle(H)
    gaps = [0 if rng.random() < 0.15 else 1 for _ in range(4 * H)]
    stim.samples(noise(4 * H, 600, next(seed)), gaps)
    for point in (0, H - 1, None, H // 2 - 1):
        valid = [0] * H
        if point is not None:
            valid[point] = 1
        stim.samples(noise(H, 900, next(seed)), valid)
    stim.samples(noise(384, 600, next(seed))).sync(1, pause=False)
    bypass_on = stim.frames
    stim.samples(noise(896, 600, next(seed))).sync(2, pause=False)
    bypass_off = stim.frames
    stim.samples(noise(896, 600, next(seed))).idle(DRAIN).sync(3, pause=True)
    swapped = stim.frames
    stim.samples(noise(384, 600, next(seed)))

    def plan(frame):
        if window(frame, bypass_on):
            return [(0, 0), (0, 1)], 1
        if window(frame, bypass_off):
            return [(0, 1), (0, 0)], 2
        if bypass_on <= frame < bypass_off:
            return [(0, 1)], 0
        return [(1, 0) if frame >= swapped else (0, 0)], 0

    blocks = compose(stim, config, tables, plan)
    case.segment(stim, blocks)
    report_blocks("framing", blocks)

    # Full-scale input through taps near the 14-bit limit, to reach every saturation
    hot = settings(bypass=0, clip_base=32767)
    case.config(hot)
    loud = [(2047, 2047)] * 128 + [(-2048, -2048)] * 128
    loud += [(2047 if n % 2 else -2048, -2048 if n % 2 else 2047) for n in range(128)]
    loud += [(2047 if (n // 5) % 2 else -2048, 2047 if (n // 3) % 2 else -2048) for n in range(128)]
    loud += noise(128, 2000, seed=790)
    steep = [(8191, 8191) if k in (0, H) else ((8191, 0) if k % 3 else (0, -8192)) for k in range(N)]
    case.taps(steep)
    stim = Stim().samples(loud)
    blocks, _ = run_segment(stim.cycles, hot, steep)
    case.segment(stim, single(blocks))
    report_blocks("full scale", blocks)

    # Clipped products next to a DAC rounding step, on both sides and in both parts, where
    # an error of two in a gain product shows. Each level fills two frames, so the second
    # block carries only bin 0 and gives that point in every sample.
    tap = (5003, 3001)
    near = [tap] + pre_emphasis(0.3, 0.5)[1:]
    case.taps(near)
    rounding = settings(bypass=0, clip_base=6000)
    case.config(rounding)
    levels = boundary_levels(tap, rounding["clip_base"], 4, seed=792)
    stim = Stim()
    for level in levels:
        stim.samples([level] * (2 * H))
    phase = rounding_phase(clip_inputs(stim.cycles, rounding, near), rounding["clip_base"])
    for part in (0, 1):
        below = int(numpy.sum(phase[:, part] >= (1 << 18) - 2))
        above = int(numpy.sum((phase[:, part] >= 0) & (phase[:, part] < 2)))
        assert below >= 4 * H and above >= 4 * H, f"part {part}: {below} below and {above} above a rounding step"
        print(f"  {'im' if part else 're'} products: {below} just below and {above} just above a rounding step")
    blocks, _ = run_segment(stim.cycles, rounding, near)
    case.segment(stim, single(blocks))
    report_blocks("rounding steps", blocks)
    case.write()


# Scan: a stream whose words are distinct over any short window

def scan():
    case = CaseFile("scan")
    config = settings(bypass=0, clip_base=32767)
    case.config(config)
    taps = pre_emphasis(0.3, 0.5)
    case.taps(taps)
    stim = Stim().samples(noise(640, 500, seed=800))
    blocks, _ = run_segment(stim.cycles, config, taps)
    words = [w for _, block in blocks for w in block]
    for start in range(len(words)):
        span = words[start:start + 32]
        assert len(set(span)) == len(span), f"repeated DAC word near sample {start}"
    case.segment(stim, single(blocks))
    report_blocks("scan", blocks)
    case.write()


def main():
    for build in (workload, dr1, dr2, dr3, dr4, resets, framing, scan):
        print(f"{build.__name__}:")
        build()


if __name__ == "__main__":
    main()
