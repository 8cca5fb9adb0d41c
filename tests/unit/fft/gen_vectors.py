#!/usr/bin/env python3
"""Stimulus and expected-output files for the FFT unit benches."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import txeq_model as model  # noqa: E402

CONTROL_RESET = 1
CONTROL_VALID = 2
CONTROL_FIRST = 4
CONTROL_END = 8
EXPECT_FIRST = 1
EXPECT_END = 8


# Short reference of the two flow graphs, kept apart from the model to cross-check it

def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def twiddle(k, n, sign):
    angle = 2 * math.pi * k / n
    return round(16384 * math.cos(angle)), round(sign * 16384 * math.sin(angle))


def reference_fft(x, n):
    logn = n.bit_length() - 1
    a = [(x[model.bitrev(i, logn)][0] << 4, x[model.bitrev(i, logn)][1] << 4) for i in range(n)]
    for stage in range(1, logn + 1):
        m = 1 << stage
        hm = m // 2
        for k0 in range(0, n, m):
            for j in range(hm):
                wr, wi = twiddle(j * n // m, n, -1)
                ur, ui = a[k0 + j]
                vr, vi = a[k0 + j + hm]
                tr = rnd(vr * wr - vi * wi, 14)
                ti = rnd(vr * wi + vi * wr, 14)
                a[k0 + j] = (ur + tr, ui + ti)
                a[k0 + j + hm] = (ur - tr, ui - ti)
    return a


def reference_ifft(spectrum, n, counter):
    logn = n.bit_length() - 1
    b = list(spectrum)
    for stage in range(1, logn + 1):
        m = n >> (stage - 1)
        hm = m // 2
        shift = 2 if stage == 1 else (0 if stage == logn else 1)
        for k0 in range(0, n, m):
            for j in range(hm):
                wr, wi = twiddle(j * n // m, n, 1)
                ur, ui = b[k0 + j]
                vr, vi = b[k0 + j + hm]
                dr, di = ur - vr, ui - vi
                values = [rnd(ur + vr, shift), rnd(ui + vi, shift),
                          rnd(dr * wr - di * wi, 14 + shift), rnd(dr * wi + di * wr, 14 + shift)]
                if stage < logn:
                    clamped = [sat(value, 23) for value in values]
                    counter[0] += sum(1 for p, q in zip(values, clamped) if p != q)
                    values = clamped
                b[k0 + j] = (values[0], values[1])
                b[k0 + j + hm] = (values[2], values[3])
    return b


# Test blocks

def fft_blocks(n, rng):
    half = n // 2
    blocks = []
    blocks.append(("random", [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(n)]))
    blocks.append(("all -2048", [(-2048, -2048)] * n))
    blocks.append(("all 2047", [(2047, 2047)] * n))
    blocks.append(("corners", [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(n)]))
    for bin_index in (1, half - 1, half, n - 3):
        # Square waves of full scale load one bin as hard as the input allows
        points = []
        for k in range(n):
            angle = 2 * math.pi * bin_index * k / n
            points.append((2047 if math.cos(angle) >= 0 else -2048,
                           2047 if math.sin(angle) >= 0 else -2048))
        blocks.append((f"square bin {bin_index}", points))
    blocks.append(("alternating", [(2047, -2048) if k % 2 else (-2048, 2047) for k in range(n)]))
    blocks.append(("impulse", [(2047, -2048) if k == 5 else (0, 0) for k in range(n)]))
    blocks.append(("small", [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(n)]))
    for index in range(8):
        blocks.append((f"random {index}", [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(n)]))
    return blocks


def ifft_blocks(n, rng):
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    blocks = []
    blocks.append(("random 24-bit", [(rng.randint(bottom, top), rng.randint(bottom, top)) for _ in range(n)]))
    blocks.append(("all max", [(top, top)] * n))
    blocks.append(("all min", [(bottom, bottom)] * n))
    blocks.append(("corners", [(rng.choice((bottom, top)), rng.choice((bottom, top))) for _ in range(n)]))
    blocks.append(("alternating", [(top, bottom) if k % 2 else (bottom, top) for k in range(n)]))
    blocks.append(("impulse", [(top, bottom) if k == 3 else (0, 0) for k in range(n)]))
    for index in range(3):
        x = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(n)]
        blocks.append((f"round trip {index}", model.fft_forward(x, n)))
    x = [(2047 if k % 4 < 2 else -2048, -2048 if k % 3 else 2047) for k in range(n)]
    blocks.append(("round trip full scale", model.fft_forward(x, n)))
    for scale in (20, 21, 22):
        limit = 1 << scale
        blocks.append((f"random 2^{scale}", [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1))
                                            for _ in range(n)]))
    blocks.append(("small", [(rng.randint(-9, 9), rng.randint(-9, 9)) for _ in range(n)]))
    for index in range(6):
        blocks.append((f"random {index}", [(rng.randint(bottom, top), rng.randint(bottom, top)) for _ in range(n)]))
    return blocks


# Full-scale blocks, taps at their limits and saturating spectra

def corner_values(low, high):
    return [(high, high), (low, low), (high, low), (low, high)]


def fft_extreme_blocks(n, rng):
    half = n // 2
    corners = corner_values(-2048, 2047)
    blocks = [(f"all {value}", [value] * n) for value in corners]
    for first, second in ((corners[0], corners[1]), (corners[2], corners[3])):
        blocks.append((f"alternating {first} {second}", [first if k % 2 == 0 else second for k in range(n)]))
        blocks.append((f"halves {first} {second}", [first if k < half else second for k in range(n)]))
    for position in (0, 1, half - 1, half, n - 1):
        for value in corners:
            blocks.append((f"impulse {value} at {position}", [value if k == position else (0, 0) for k in range(n)]))
    for bin_index in (1, n // 4, half - 1, half, half + 1, n - 1):
        points = []
        for k in range(n):
            angle = 2 * math.pi * bin_index * k / n
            points.append((2047 if math.cos(angle) >= 0 else -2048, 2047 if math.sin(angle) >= 0 else -2048))
        blocks.append((f"square bin {bin_index}", points))
    for index in range(6):
        blocks.append((f"corners {index}", [rng.choice(corners) for _ in range(n)]))
    return blocks


def limit_taps(n, rng):
    values = corner_values(-8192, 8191) + [(8191, 0), (-8192, 0), (0, 8191), (0, -8192)]
    return {"all 8191": [(8191, 8191)] * n, "all -8192": [(-8192, -8192)] * n,
            "mixed": [rng.choice(values) for _ in range(n)]}


def ifft_extreme_blocks(n, rng):
    half = n // 2
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    corners = corner_values(bottom, top)
    blocks = [(f"all {value}", [value] * n) for value in corners]
    for first, second in ((corners[0], corners[1]), (corners[2], corners[3])):
        blocks.append((f"alternating {first} {second}", [first if k % 2 == 0 else second for k in range(n)]))
        blocks.append((f"halves {first} {second}", [first if k < half else second for k in range(n)]))
    for position in (0, 1, half - 1, half, n - 1):
        for value in corners:
            blocks.append((f"impulse {value} at {position}", [value if k == position else (0, 0) for k in range(n)]))
    for index in range(6):
        blocks.append((f"corners {index}", [rng.choice(corners) for _ in range(n)]))

    # Spectra that the forward transform and the equalizer can deliver
    inputs = [block for name, block in fft_extreme_blocks(n, rng) if not name.startswith("impulse")]
    for name, taps in limit_taps(n, rng).items():
        for x in inputs[::3]:
            blocks.append((f"equalized, taps {name}", model.equalize(model.fft_forward(x, n), taps, False)))
    return blocks


# Beats of one block at the unit input and output

def fft_beats(x, n):
    logn = n.bit_length() - 1
    half = n // 2
    spectrum = model.fft_forward(x, n)
    reference = reference_fft(x, n)
    if spectrum != reference:
        raise SystemExit("model and short reference disagree on the forward FFT")
    inputs = []
    for m in range(half):
        j = model.bitrev(m, logn - 1)
        inputs.append((x[j], x[j + half]))
    outputs = [(spectrum[p], spectrum[p + half]) for p in range(half)]
    return inputs, outputs, 0


def ifft_beats(spectrum, n):
    logn = n.bit_length() - 1
    half = n // 2
    y = model.fft_inverse(spectrum, n)
    counter = [0]
    reference = reference_ifft(spectrum, n, counter)
    if any(y[model.bitrev(i, logn)] != reference[i] for i in range(n)):
        raise SystemExit("model and short reference disagree on the inverse FFT")
    inputs = [(spectrum[p], spectrum[p + half]) for p in range(half)]
    outputs = []
    for m in range(half):
        j = model.bitrev(m, logn - 1)
        outputs.append((y[j], y[j + half]))
    return inputs, outputs, counter[0]


# File lines

def field(value):
    return f"{value & 0xFFFFFF:06x}"


def stimulus_line(control, lanes):
    (re0, im0), (re1, im1) = lanes
    return f"{control:x}{field(re0)}{field(im0)}{field(re1)}{field(im1)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=["fft", "ifft"])
    parser.add_argument("--points", type=int, default=128, choices=[64, 128])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--extreme", action="store_true",
                        help="full-scale and saturating blocks in place of the usual set")
    args = parser.parse_args()

    n = args.points
    half = n // 2
    rng = random.Random(args.seed)
    width = 12 if args.unit == "fft" else 24
    if args.extreme:
        blocks = fft_extreme_blocks(n, rng) if args.unit == "fft" else ifft_extreme_blocks(n, rng)
    else:
        blocks = fft_blocks(n, rng) if args.unit == "fft" else ifft_blocks(n, rng)
    to_beats = fft_beats if args.unit == "fft" else ifft_beats

    stimulus = []
    expected = []
    saturated = 0

    def junk():
        limit = 1 << (width - 1)
        return ((rng.randrange(-limit, limit), rng.randrange(-limit, limit)),
                (rng.randrange(-limit, limit), rng.randrange(-limit, limit)))

    def idle(cycles, control=0):
        for _ in range(cycles):
            stimulus.append(stimulus_line(control, junk()))

    def send(points):
        nonlocal saturated
        inputs, outputs, count = to_beats(points, n)
        saturated += count
        for beat, lanes in enumerate(inputs):
            stimulus.append(stimulus_line(CONTROL_VALID | (CONTROL_FIRST if beat == 0 else 0), lanes))
        for beat, lanes in enumerate(outputs):
            expected.append(stimulus_line(EXPECT_FIRST if beat == 0 else 0, lanes))

    # Reset, then an idle stretch off the later grid
    idle(5, CONTROL_RESET)
    idle(13)

    # Back-to-back blocks, then gaps of whole empty frames
    gaps = [0, 0, 0, 1, 0, 2, 3, 0, 1, 0, 4, 0, 0, 2, 1, 0, 0, 0, 0]
    for index, (_, points) in enumerate(blocks):
        send(points)
        if index < len(blocks) - 1:
            idle(gaps[index % len(gaps)] * half)

    # Reset in the middle of a block, which must then leave no output
    idle(3 * half)
    inputs, _, _ = to_beats(blocks[0][1], n)
    for beat in range(half // 2):
        stimulus.append(stimulus_line(CONTROL_VALID | (CONTROL_FIRST if beat == 0 else 0), inputs[beat]))
    idle(3, CONTROL_RESET)

    # Restart on a new grid
    idle(7)
    for name, points in blocks[:4]:
        send(points)
    idle(2 * half)
    send(blocks[4][1])

    stimulus.append(stimulus_line(CONTROL_END, junk()))
    expected.append(stimulus_line(EXPECT_END, ((0, 0), (0, 0))))

    os.makedirs(args.out, exist_ok=True)
    stem = os.path.join(args.out, f"{args.unit}_{n}")
    with open(stem + "_stimulus.hex", "w", encoding="ascii") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(stem + "_expected.hex", "w", encoding="ascii") as handle:
        handle.write("\n".join(expected) + "\n")
    if args.extreme and args.unit == "ifft" and saturated == 0:
        raise SystemExit("the extreme blocks saturate no stage")
    print(f"{args.unit} N={n}: {len(blocks) + 5} blocks, {len(stimulus) - 1} cycles, "
          f"{len(expected) - 1} output beats, {saturated} saturations in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
