#!/usr/bin/env python3
"""Write stimulus and expected outputs for one datapath unit testbench.

The expected values come from the bit-exact model. Each file holds one hex
line per dsp_clk cycle.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import txeq_model as model  # noqa: E402

# Unit latencies in cycles, input beat to output beat (block builder: from
# point 0 of a frame to the first beat of its block)
LATENCY = {
    ("blk", 128): 65,
    ("blk", 64): 33,
    ("rbuf", 128): 55,
    ("rbuf", 64): 27,
}
LATENCY_ANY = {
    "eq": 7,
    "clip_yc": 9,
    "clip_out": 9,
}


def latency(unit, n):
    return LATENCY.get((unit, n), LATENCY_ANY.get(unit))


def pack(fields):
    """Pack (value, width) pairs, first pair in the top bits."""
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def width_of(fields):
    return sum(width for _, width in fields)


class Trace:
    """Per-cycle stimulus and expected words."""

    def __init__(self):
        self.stim = []
        self.expect = {}

    def write(self, folder, stim_bits, expect_bits, idle_expect=0):
        os.makedirs(folder, exist_ok=True)
        stim_digits = (stim_bits + 3) // 4
        expect_digits = (expect_bits + 3) // 4
        with open(os.path.join(folder, "stim.hex"), "w") as handle:
            for word in self.stim:
                handle.write(f"{word:0{stim_digits}x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            for cycle in range(len(self.stim)):
                word = self.expect.get(cycle, idle_expect)
                handle.write(f"{word:0{expect_digits}x}\n")
        with open(os.path.join(folder, "length.hex"), "w") as handle:
            handle.write(f"{len(self.stim):08x}\n")


def random_point(rng, bits, small_share=0.3):
    if rng.random() < small_share:
        span = 1 << (bits // 2)
        return rng.randint(-span, span - 1)
    extreme = rng.random()
    if extreme < 0.03:
        return -(1 << (bits - 1))
    if extreme < 0.06:
        return (1 << (bits - 1)) - 1
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def extreme_point(rng, bits, small_share=0.0):
    """A value at or next to a limit of its width, or zero now and then."""
    top = (1 << (bits - 1)) - 1
    return rng.choice((top, -top - 1, top, -top - 1, top, -top - 1, top - 1, -top, 0, 1, -1))


# Block builder

def blk_vectors(rng, n, folder):
    half = n // 2
    logh = half.bit_length() - 1
    seq = []
    state = {"start": None}

    def idle(count):
        seq.extend([(0, 0, 0)] * count)

    def sample(valid):
        if valid and state["start"] is None:
            state["start"] = len(seq)
        seq.append((0, int(valid), rng.getrandbits(24)))

    def burst(length, gap_share):
        for _ in range(length):
            sample(rng.random() >= gap_share)

    def reset(count=3):
        seq.extend([(1, 0, 0)] * count)
        state["start"] = None

    def align(offset):
        while (len(seq) - state["start"]) % half != offset:
            idle(1)

    reset()
    idle(7)
    burst(3 * half + 17, 0.1)
    idle(3 * half + 5)
    burst(half // 2, 0.0)
    idle(2 * half)
    align(half - 1)
    sample(True)
    idle(2 * half)
    align(half // 2)
    sample(True)
    idle(half - 1)
    sample(True)
    idle(4 * half)
    for _ in range(6 * half):
        sample(rng.random() < 0.02)
    idle(2 * half + 9)
    burst(5 * half + 3, 0.0)
    idle(half // 3)
    reset(4)
    idle(2)
    burst(4 * half, 0.05)
    idle(5)
    reset(2)
    burst(2 * half + 1, 0.2)
    idle(5 * half)
    for _ in range(3):
        burst(rng.randint(1, 3 * half), rng.random() * 0.5)
        idle(rng.randint(0, 3 * half))
    idle(latency("blk", n) + 2 * half + 8)

    trace = Trace()
    trace.stim = [pack([(rst, 1), (valid, 1), (word, 24)]) for rst, valid, word in seq]
    rst = [item[0] for item in seq] + [0]

    # Split into runs between resets and replay the framing rule
    blocks = 0
    cycle = 0
    while cycle < len(seq):
        if rst[cycle]:
            cycle += 1
            continue
        begin = cycle
        while cycle < len(seq) and not rst[cycle]:
            cycle += 1
        end = cycle
        start = None
        halves = {}
        for now in range(begin, end):
            _, valid, word = seq[now]
            if not valid or rst[now + 1]:
                continue
            if start is None:
                start = now
            frame, offset = divmod(now - start, half)
            halves.setdefault(frame, [(0, 0)] * half)[offset] = model.unpack_tdata(word)
        for frame in sorted(halves):
            old = halves.get(frame - 1, [(0, 0)] * half)
            new = halves[frame]
            base = start + frame * half + latency("blk", n)
            for beat in range(half):
                when = base + beat
                if when > end:
                    continue
                point = model.bitrev(beat, logh)
                fields = [(1, 1), (int(beat == 0), 1)]
                fields += [(old[point][0], 12), (old[point][1], 12)]
                fields += [(new[point][0], 12), (new[point][1], 12)]
                trace.expect[when] = pack(fields)
            blocks += 1
    trace.write(folder, 26, 50)
    return f"{len(seq)} cycles, {blocks} blocks"


# Equalizer

def eq_vectors(rng, n, folder, draw=random_point):
    half = n // 2
    frames = 64
    lead = 40
    total = lead + frames * half + 4 * half
    seq = [[0, 0, 0, 0, rng.getrandbits(1), rng.getrandbits(1), 0, 0, 0, 0] for _ in range(total)]
    for cycle in range(3):
        seq[cycle][0] = 1
        seq[cycle][1] = 1
    for item in seq:
        for lane in range(6, 10):
            item[lane] = rng.getrandbits(24)

    # Datapath reset inside a long gap, with tap writes under it
    reset_frames = range(30, 34)
    reset_begin = lead + 31 * half
    for cycle in range(reset_begin, reset_begin + 2 * half):
        seq[cycle][0] = 1

    # Phases: frame range, active set, bypass share, set written and when
    phases = [
        (range(0, 12), 0, 1.0, 1, lead + 20),
        (range(12, 30), 1, 0.25, 0, lead + 12 * half + 20),
        (range(34, 48), 0, 0.25, 1, reset_begin + 10),
        (range(48, frames), 1, 0.25, None, None),
    ]
    commands = []
    blocks = []
    written_sets = []
    for frames_in, active, bypass_share, written, write_cycle in phases:
        blocks.append(("phase", written_sets[-1] if written_sets else None))
        if written is not None:
            new_taps = [(draw(rng, 14, 0.1), draw(rng, 14, 0.1)) for _ in range(n)]
            order = list(range(n))
            rng.shuffle(order)
            for index, tap in enumerate(order):
                commands.append((write_cycle + index, written, tap, new_taps[tap]))
            written_sets.append((written, new_taps))
        for frame in frames_in:
            if frame in reset_frames or rng.random() < 0.2:
                continue
            blocks.append((frame, active, rng.random() < bypass_share))

    # Expected outputs per block, with the taps written in the phase before
    trace = Trace()
    tap_state = [None, None]
    expect_blocks = 0
    for block in blocks:
        if block[0] == "phase":
            if block[1] is not None:
                which, values = block[1]
                tap_state[which] = values
            continue
        frame, active, bypass = block
        start = lead + frame * half
        spectrum = [(draw(rng, 24), draw(rng, 24)) for _ in range(n)]
        if not bypass and tap_state[active] is None:
            raise RuntimeError(f"set {active} used before it was written")
        result = model.equalize(spectrum, tap_state[active], bypass)
        for beat in range(half):
            item = seq[start + beat]
            item[2] = 1
            item[3] = int(beat == 0)
            if beat == 0:
                item[4] = int(bypass)
                item[5] = active
            item[6], item[7] = spectrum[beat]
            item[8], item[9] = spectrum[beat + half]
            low, high = result[beat], result[beat + half]
            trace.expect[start + beat + latency("eq", n)] = pack(
                [(1, 1), (int(beat == 0), 1), (0, 2),
                 (low[0], 24), (low[1], 24), (high[0], 24), (high[1], 24)])
        expect_blocks += 1

    # busy and boundary follow the valid beats
    for cycle, item in enumerate(seq):
        valid = item[2]
        before = seq[cycle - 1][2] and not seq[cycle - 1][0] if cycle else 0
        flags = (int(bool(valid or before)) << 1) | int(bool(valid and item[3]))
        word = trace.expect.get(cycle, 0)
        trace.expect[cycle] = word | (flags << 96)

    trace.stim = [pack([(item[0], 1), (item[1], 1), (item[2], 1), (item[3], 1),
                        (item[4], 1), (item[5], 1)] + [(value, 24) for value in item[6:]])
                  for item in seq]
    trace.write(folder, 102, 100)
    with open(os.path.join(folder, "taps.hex"), "w") as handle:
        for cycle, which, tap, (re, im) in commands:
            handle.write(f"{pack([(cycle, 24), (which, 1), (tap, 7), (im, 14), (re, 14)]):015x}\n")
    with open(os.path.join(folder, "tap_count.hex"), "w") as handle:
        handle.write(f"{len(commands):08x}\n")
    return f"{total} cycles, {expect_blocks} blocks, {len(commands)} tap writes"


# Rate buffer

def rbuf_vectors(rng, n, folder, draw=random_point):
    half = n // 2
    logh = half.bit_length() - 1
    frames = 40
    lead = 10
    total = lead + frames * half + latency("rbuf", n) + half + 10
    seq = [[0, 0, 0, rng.getrandbits(24), rng.getrandbits(24)] for _ in range(total)]
    for cycle in range(3):
        seq[cycle][0] = 1
    reset_frame = 25
    reset_cycle = lead + reset_frame * half + 30
    trace = Trace()
    blocks = 0
    for frame in range(frames):
        if frame in (reset_frame, reset_frame + 1) or (frame > 2 and rng.random() < 0.25):
            continue
        start = lead + frame * half
        beats = [(draw(rng, 24, 0.0) >> rng.choice([0, 5, 7]),
                  draw(rng, 24, 0.0) >> rng.choice([0, 5, 7])) for _ in range(half)]
        for beat in range(half):
            item = seq[start + beat]
            item[1] = 1
            item[2] = int(beat == 0)
            item[3], item[4] = beats[beat]
        natural = [beats[model.bitrev(point, logh)] for point in range(half)]
        converted = model.rate_convert(natural)
        for point in range(half):
            when = start + latency("rbuf", n) + point
            if start < reset_cycle < when:
                continue
            trace.expect[when] = pack([(1, 1), (int(point == 0), 1),
                                       (converted[point][0], 16), (converted[point][1], 16)])
        blocks += 1
    seq[reset_cycle][0] = 1
    seq[reset_cycle + 1][0] = 1
    trace.stim = [pack([(item[0], 1), (item[1], 1), (item[2], 1), (item[3], 24), (item[4], 24)])
                  for item in seq]
    trace.write(folder, 51, 34)
    return f"{total} cycles, {blocks} blocks"


# Clip

CLIP_THRESHOLDS = [0, 1, 100, 1000, 4000, 8191, 16384, 23170, 32767]


def clip_vectors(rng, n, folder, draw=random_point, thresholds=CLIP_THRESHOLDS, listed_share=0.5, edge_share=0.0):
    half = n // 2
    frames = 48
    lead = 10
    total = lead + frames * half + 20
    seq = [[0, 0, 0, 0, 0, rng.getrandbits(15)] for _ in range(total)]
    for cycle in range(3):
        seq[cycle][0] = 1
    trace = Trace()
    clipped = 0
    passed = 0
    gain_clamped = 0
    blocks = 0
    for frame in range(frames):
        if frame > 1 and rng.random() < 0.2:
            continue
        start = lead + frame * half
        threshold = rng.choice(thresholds) if rng.random() < listed_share else rng.getrandbits(15)
        points = []
        for _ in range(half):
            if edge_share and rng.random() < edge_share:
                # Just above the threshold, where the gain reaches its clamp
                near = (rng.choice((threshold, -threshold)), rng.randint(-3, 3))
                points.append(near if rng.random() < 0.5 else near[::-1])
                continue
            kind = rng.random()
            if kind < 0.05:
                point = (-32768, -32768)
            elif kind < 0.1:
                point = (rng.choice([-32768, 32767]), 0)
            elif kind < 0.15:
                point = (0, 0)
            else:
                scale = rng.choice([0, 4, 8, 12])
                point = (draw(rng, 16, 0.0) >> scale, draw(rng, 16, 0.0) >> scale)
            points.append(point)
        result = model.clip(points, threshold)
        words = model.dac_words(result)
        for beat in range(half):
            item = seq[start + beat]
            item[1] = 1
            item[2] = int(beat == 0)
            item[3], item[4] = points[beat]
            if beat == 0:
                item[5] = threshold
            power = points[beat][0] ** 2 + points[beat][1] ** 2
            if result[beat] == points[beat] and power <= threshold ** 2:
                passed += 1
            else:
                clipped += 1
                exponent = (power.bit_length() - 1) >> 1
                mantissa = (power << (30 - 2 * exponent)) >> 24
                gain = (threshold * model.rsqrt_table()[mantissa - model.RSQRT_FIRST]) >> exponent
                gain_clamped += gain > 65535
            yc = pack([(1, 1), (int(beat == 0), 1), (result[beat][0], 16), (result[beat][1], 16)])
            out = pack([(1, 1), (model.pack_dac(*words[beat]), 24)])
            yc_when = start + beat + latency("clip_yc", n)
            out_when = start + beat + latency("clip_out", n)
            trace.expect[yc_when] = trace.expect.get(yc_when, 0) | yc
            trace.expect[out_when] = trace.expect.get(out_when, 0) | (out << 34)
        blocks += 1
    trace.stim = [pack([(item[0], 1), (item[1], 1), (item[2], 1), (item[3], 16),
                        (item[4], 16), (item[5], 15)]) for item in seq]
    trace.write(folder, 50, 59)
    summary = f"{total} cycles, {blocks} blocks, {clipped} points clipped, {passed} passed"
    if edge_share:
        summary += f", {gain_clamped} gains at the clamp"
    return summary


# Recheck

RCHK_EPOCHS = [
    dict(coefs=(1024, 0, 0, 0), clip_base=8191, lambda_max=3000, peak_limit=0, mu_shift=2,
         later=dict(peak_limit=65535, mu_shift=1)),
    dict(coefs=(900, -200, 150, -60), clip_base=1000, lambda_max=5000, peak_limit=2000,
         mu_shift=0, later=dict(mu_shift=15)),
    dict(coefs=(2047, -2048, 2047, -2048), clip_base=32767, lambda_max=32767,
         peak_limit=30000, mu_shift=4, later=dict(peak_limit=100, coefs=(-2048, 2047, 1, -1))),
    dict(coefs=(1024, 0, 0, 0), clip_base=8191, lambda_max=0, peak_limit=65535, mu_shift=4,
         later=dict(clip_base=5000)),
]

# Each coefficient alone at both limits, then whole sets at the limits, all at the largest CLIP_BASE
RCHK_EXTREME_EPOCHS = [
    dict(coefs=(2047, 0, 0, 0), clip_base=32767, lambda_max=32767, peak_limit=0, mu_shift=0,
         later=dict(coefs=(-2048, 0, 0, 0), peak_limit=65535)),
    dict(coefs=(0, 2047, 0, 0), clip_base=32767, lambda_max=32767, peak_limit=20000, mu_shift=1,
         later=dict(coefs=(0, -2048, 0, 0), mu_shift=15)),
    dict(coefs=(0, 0, 2047, 0), clip_base=32767, lambda_max=32767, peak_limit=30000, mu_shift=2,
         later=dict(coefs=(0, 0, -2048, 0), peak_limit=65535, mu_shift=0)),
    dict(coefs=(0, 0, 0, 2047), clip_base=32767, lambda_max=32767, peak_limit=16384, mu_shift=0,
         later=dict(coefs=(0, 0, 0, -2048))),
    dict(coefs=(2047, 2047, 2047, -2048), clip_base=32767, lambda_max=32767, peak_limit=16384, mu_shift=1,
         later=dict(coefs=(-2048, -2048, -2048, 2047), peak_limit=65535, mu_shift=15)),
    dict(coefs=(-2048, -2048, -2048, -2048), clip_base=32767, lambda_max=32767, peak_limit=32768, mu_shift=4,
         later=dict(coefs=(2047, 2047, 2047, 2047), lambda_max=20000)),
]


class CountingRecheck(model.Recheck):
    """Recheck that counts the filter outputs beyond 16 bits."""

    saturated = 0

    def filter_point(self, point):
        taps = [point] + self.history
        for part in (0, 1):
            total = model.round_shift(sum(c * p[part] for c, p in zip(self.coefs, taps)), 10)
            CountingRecheck.saturated += not model.fits(total, model.POINT_BITS)
        return super().filter_point(point)


def rchk_vectors(rng, n, folder, draw=random_point, epochs=RCHK_EPOCHS):
    half = n // 2
    settings_fields = ("coefs", "clip_base", "lambda_max", "peak_limit", "mu_shift")
    CountingRecheck.saturated = 0
    seq = []
    expect = {}
    pops = 0

    def settings_word(current):
        return [(c, 12) for c in current["coefs"]] + [
            (current["clip_base"], 15), (current["lambda_max"], 15),
            (current["peak_limit"], 16), (current["mu_shift"], 4)]

    for epoch in epochs:
        current = {name: epoch[name] for name in settings_fields}
        recheck = CountingRecheck(current["coefs"], current["clip_base"], current["lambda_max"],
                                current["peak_limit"], current["mu_shift"])
        base = len(seq)
        frames = 36
        length = 12 + frames * half + 3 * half
        rows = [[0, 0, 0, 0, 0, 0, dict(current)] for _ in range(length)]
        for cycle in range(3):
            rows[cycle][0] = 1
        change_frame = 18
        plan = [frame for frame in range(frames)
                if frame not in (change_frame, change_frame + 1)
                and (frame <= 3 or rng.random() >= 0.2)]

        # Change settings in the gap, after the last update before it
        switch = 12 + (change_frame + 1) * half
        for row in rows[switch:]:
            row[6] = dict(row[6], **epoch["later"])
        changed = False
        for frame in plan:
            if frame > change_frame and not changed:
                for name, value in epoch["later"].items():
                    setattr(recheck, name, tuple(value) if name == "coefs" else value)
                changed = True
            start = 12 + latency("clip_yc", n) + frame * half
            scale = rng.choice([0, 2, 4, 6])
            points = [(draw(rng, 16, 0.0) >> scale, draw(rng, 16, 0.0) >> scale)
                      for _ in range(half)]
            rows[start - latency("clip_yc", n)][5] = 1
            expect[base + start - latency("clip_yc", n)] = (1 << 15) | recheck.next_threshold()
            pops += 1
            for beat in range(half):
                row = rows[start + beat]
                row[1] = 1
                row[2] = int(beat == 0)
                row[3], row[4] = points[beat]
            recheck.process_block(points)
        seq.extend(rows)

    trace = Trace()
    trace.stim = [pack([(row[0], 1), (row[1], 1), (row[2], 1), (row[3], 16), (row[4], 16),
                        (row[5], 1)] + settings_word(row[6])) for row in seq]
    trace.expect = expect
    trace.write(folder, 134, 16)
    summary = f"{len(seq)} cycles, {pops} blocks"
    if epochs is not RCHK_EPOCHS:
        summary += f", {CountingRecheck.saturated} filter outputs saturated"
    return summary


UNITS = {
    "blk": blk_vectors,
    "eq": eq_vectors,
    "rbuf": rbuf_vectors,
    "clip": clip_vectors,
    "rchk": rchk_vectors,
}

# Full-scale data, taps and coefficients at their limits, the largest CLIP_BASE
EXTREME = {
    "eq": dict(draw=extreme_point),
    "rbuf": dict(draw=extreme_point),
    "clip": dict(draw=extreme_point, thresholds=[32767] * 6 + [32766, 23170, 1, 0], listed_share=0.9,
                 edge_share=0.15),
    "rchk": dict(draw=extreme_point, epochs=RCHK_EXTREME_EPOCHS),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("--points", type=int, default=128, choices=(64, 128))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--extreme", action="store_true",
                        help="values at their limits and saturating settings (eq, rbuf, clip, rchk)")
    args = parser.parse_args()
    if args.extreme and args.unit not in EXTREME:
        parser.error(f"no extreme vectors for {args.unit}")
    rng = random.Random(args.seed)
    options = EXTREME[args.unit] if args.extreme else {}
    summary = UNITS[args.unit](rng, args.points, args.out, **options)
    kind = "extreme vectors, " if args.extreme else ""
    print(f"dp_vectors: {args.unit} at {args.points} points, {kind}seed {args.seed}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
