#!/usr/bin/env python3
# Extreme testbench cases

import argparse
import contextlib
import random
import sys
from collections import Counter

import gen_cases
from gen_cases import CaseFile, Stim, H, N, ROOT, settings, single, txeq_model

GENERATOR = "tests/gen_extremes.py"
TOP, BOTTOM = 2047, -2048
TAP_TOP, TAP_BOTTOM = 8191, -8192

# The workload run counts 9000 DAC cycles after the FIFO has primed, so every
# case streams for longer than that
MIN_CYCLES = 9600

STAGES = ("equalizer", "inverse FFT", "rate buffer", "DAC word", "recheck FIR", "clip gain",
          "multiplier high", "multiplier low", "threshold floor")
WIDTHS = {"equalizer": 24, "inverse FFT": 23, "rate buffer": 16, "DAC word": 12, "recheck FIR": 16}
CALLERS = {"equalize": "equalizer", "fft_inverse": "inverse FFT", "rate_convert": "rate buffer",
           "dac_words": "DAC word", "filter_point": "recheck FIR"}


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Model with counters, and optionally one stage that wraps instead of saturating

@contextlib.contextmanager
def instrumented(wrapped=None):
    counts = Counter()
    highest = Counter()
    lowest = Counter()
    saturate = txeq_model.saturate
    clip_gain = txeq_model.clip_gain
    recheck = txeq_model.Recheck

    def counted_saturate(value, width):
        frame = sys._getframe(1)
        while frame.f_code.co_name not in CALLERS:
            frame = frame.f_back
        stage = CALLERS[frame.f_code.co_name]
        highest[stage] = max(highest[stage], value)
        lowest[stage] = min(lowest[stage], value)
        result = saturate(value, width)
        if result != value:
            counts[stage] += 1
            if stage == wrapped:
                return wrap(value, width)
        return result

    def counted_gain(power, threshold):
        exponent = (power.bit_length() - 1) >> 1
        mantissa = (power << (30 - 2 * exponent)) >> 24
        gain = (threshold * txeq_model.rsqrt_table()[mantissa - txeq_model.RSQRT_FIRST]) >> exponent
        if gain > 65535:
            counts["clip gain"] += 1
            if wrapped == "clip gain":
                return gain & 0xFFFF
        return clip_gain(power, threshold)

    class CountedRecheck(recheck):
        def threshold_of(self, lam):
            if self.clip_base < lam:
                counts["threshold floor"] += 1
                if wrapped == "threshold floor":
                    return (self.clip_base - lam) & 0x7FFF
            return super().threshold_of(lam)

        def process_block(self, points):
            before = self.lam
            peak, lam = super().process_block(points)
            total = before + ((peak - self.peak_limit) >> self.mu_shift)
            stage = "multiplier high" if total > self.lambda_max else "multiplier low" if total < 0 else None
            if stage:
                counts[stage] += 1
                if stage == wrapped:
                    self.lam = total & 0x7FFF
                    self.queue[-1] = self.lam
            return peak, self.lam

    txeq_model.saturate = counted_saturate
    txeq_model.clip_gain = counted_gain
    txeq_model.Recheck = CountedRecheck
    try:
        yield counts, (lowest, highest)
    finally:
        txeq_model.saturate = saturate
        txeq_model.clip_gain = clip_gain
        txeq_model.Recheck = recheck


def run(stim, config, taps, wrapped=None):
    with instrumented(wrapped) as (counts, span):
        blocks, records = gen_cases.run_segment(stim.cycles, config, taps)
    return blocks, records, counts, span


# Stimulus patterns, each a whole number of frames

def constant(sample, frames=4):
    return [sample] * (frames * H)


def alternating(first, second, frames=4):
    return [first if n % 2 == 0 else second for n in range(frames * H)]


def periodic(cycle, frames=4):
    return [cycle[n % len(cycle)] for n in range(frames * H)]


def square(bin_index, frames=4):
    points = []
    for n in range(frames * H):
        phase = (bin_index * n) % N
        points.append((TOP if phase < N // 2 else BOTTOM,
                       TOP if (phase + N // 4) % N < N // 2 else BOTTOM))
    return points


def impulses(sample, offset, frames=4):
    points = [(0, 0)] * (frames * H)
    for frame in range(frames):
        points[frame * H + offset] = sample
    return points


def corners(rng, frames=4):
    return [(rng.choice((TOP, BOTTOM)), rng.choice((TOP, BOTTOM))) for _ in range(frames * H)]


def full_scale_stream(seed):
    """Full-scale patterns on both rails, with gaps between some of them."""
    rng = random.Random(seed)
    patterns = [
        constant((TOP, TOP)), constant((BOTTOM, BOTTOM)), constant((TOP, BOTTOM)), constant((BOTTOM, TOP)),
        alternating((TOP, TOP), (BOTTOM, BOTTOM)), alternating((TOP, BOTTOM), (BOTTOM, TOP)),
        alternating((BOTTOM, BOTTOM), (TOP, TOP)), alternating((TOP, TOP), (0, 0)),
        periodic([(TOP, TOP)] * 3 + [(BOTTOM, BOTTOM)]), periodic([(BOTTOM, BOTTOM)] * 3 + [(TOP, TOP)]),
        periodic([(TOP, BOTTOM), (BOTTOM, TOP), (TOP, BOTTOM), (TOP, BOTTOM)]),
        periodic([(BOTTOM, TOP), (TOP, BOTTOM)] * 2 + [(BOTTOM, TOP)] * 2),
        square(1), square(3), square(H - 1), square(H), square(H + 1),
        impulses((BOTTOM, BOTTOM), 0), impulses((TOP, BOTTOM), H - 1), impulses((BOTTOM, TOP), H // 2),
        corners(rng), corners(rng, 8), gen_cases.noise(4 * H, 2600, seed=seed),
    ]
    stim = Stim()
    while len(stim.cycles) < MIN_CYCLES:
        rng.shuffle(patterns)
        for pattern in patterns:
            stim.samples(pattern)
            if rng.random() < 0.2:
                stim.idle(rng.choice((1, 2)) * H)
    return stim


# Tap tables at the limits

def mixed_limits(seed):
    values = [(TAP_TOP, TAP_TOP), (TAP_BOTTOM, TAP_BOTTOM), (TAP_TOP, TAP_BOTTOM), (TAP_BOTTOM, TAP_TOP),
              (TAP_TOP, 0), (TAP_BOTTOM, 0), (0, TAP_TOP), (0, TAP_BOTTOM)]
    rng = random.Random(seed)
    table = [values[k % len(values)] for k in range(N)]
    rng.shuffle(table)
    return table


CASES = {
    "extreme_rchk": dict(
        config=settings(bypass=1, clip_base=32767, lambda_max=32767, peak_limit=20000, mu_shift=1,
                        coef=(2047, 2047, 2047, -2048)),
        taps=txeq_model.unity_taps(N), seed=11,
        saturates={"recheck FIR", "multiplier high", "multiplier low"}, visible={"recheck FIR"}),
    "extreme_tap_top": dict(
        config=settings(bypass=0, clip_base=32767, lambda_max=32767, peak_limit=24000, mu_shift=2,
                        coef=(-2048, -2048, -2048, 2047)),
        taps=[(TAP_TOP, TAP_TOP)] * N, seed=12,
        saturates={"DAC word", "recheck FIR", "multiplier low"}, visible={"recheck FIR"}),
    "extreme_tap_bottom": dict(
        config=settings(bypass=0, clip_base=32767, lambda_max=0, coef=(2047, -2048, 2047, -2048)),
        taps=[(TAP_BOTTOM, TAP_BOTTOM)] * N, seed=13,
        saturates={"equalizer", "rate buffer", "DAC word", "recheck FIR", "clip gain"}, visible=set()),
    "extreme_tap_mixed": dict(
        config=settings(bypass=0, clip_base=20000, lambda_max=32767, peak_limit=1000, mu_shift=0,
                        coef=(-2048, 2047, -2048, 2047)),
        taps=mixed_limits(14), seed=14,
        saturates={"rate buffer", "DAC word", "recheck FIR", "multiplier high", "threshold floor"}, visible=set()),
}


def build(name, spec, check):
    config, taps = spec["config"], spec["taps"]
    stim = full_scale_stream(spec["seed"])
    blocks, records, counts, (lowest, highest) = run(stim, config, taps)
    print(f"{name}: {len(stim.cycles)} cycles, {len(blocks)} blocks, coefficients {config['coef']}, "
          f"CLIP_BASE {config['clip_base']}, LAMBDA_MAX {config['lambda_max']}")
    gen_cases.report_limiter(records, config)
    gen_cases.report_blocks("output", single(blocks))
    words = [word for _, block in blocks for word in block]
    missing = sorted(spec["saturates"] - {stage for stage in STAGES if counts[stage]})
    if missing:
        raise SystemExit(f"{name}: the model never saturates {', '.join(missing)}")
    for stage in STAGES:
        line = f"  {stage}: {counts[stage]} saturations"
        if stage in WIDTHS:
            width = WIDTHS[stage]
            line += (f", values {lowest[stage]} to {highest[stage]} against "
                     f"{-(1 << (width - 1))} to {(1 << (width - 1)) - 1}")
        if check and counts[stage]:
            changed = run(stim, config, taps, wrapped=stage)[0]
            moved = sum(1 for a, b in zip(words, [w for _, block in changed for w in block]) if a != b)
            line += f", {moved} DAC words change if it wraps instead"
            if stage in spec["visible"] and not moved:
                raise SystemExit(f"{name}: a wrapping {stage} would leave every DAC word alone")
        print(line)
    case = CaseFile(name)
    case.config(config)
    case.taps(taps)
    case.segment(stim, single(blocks))
    case.write()
    path = ROOT / "tests" / "cases" / f"{name}.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[0] = f"// Generated by {GENERATOR} from the reference model, do not edit\n"
    path.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the extreme cases tests/cases/extreme_*.hex.")
    parser.add_argument("--no-check", action="store_true", help="skip the runs with one stage wrapping")
    args = parser.parse_args()
    for name, spec in CASES.items():
        build(name, spec, not args.no_check)
    return 0


if __name__ == "__main__":
    sys.exit(main())
