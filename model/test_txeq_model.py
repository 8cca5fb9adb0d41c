"""txeq model self-test."""

import cmath
import math
import random

import numpy as np
import pytest

import txeq_model as model

SIZES = (64, 128)


def random_samples(rng, count, limit=2047):
    return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit))
            for _ in range(count)]


def full_scale_cases(rng, n):
    tone = [(model.saturate(round(2047.5 * math.cos(2 * math.pi * 5 * i / n)), 12),
             model.saturate(round(2047.5 * math.sin(2 * math.pi * 5 * i / n)), 12))
            for i in range(n)]
    return [
        [(-2048, -2048)] * n,
        [(2047, 2047)] * n,
        [(2047, -2048) if i % 2 else (-2048, 2047) for i in range(n)],
        [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(n)],
        tone,
    ]


def as_complex(points):
    return np.array([re + 1j * im for re, im in points])


def delay_taps(n, delay):
    """Taps that delay the block circularly by `delay` samples."""
    taps = []
    for k in range(n):
        value = 4096 * cmath.exp(-2j * math.pi * k * delay / n)
        taps.append((round(value.real), round(value.imag)))
    return taps


def close(first, second, tolerance):
    return abs(first[0] - second[0]) <= tolerance and abs(first[1] - second[1]) <= tolerance


# Helpers and tables

def test_round_shift_and_saturate():
    assert model.round_shift(3, 1) == 2
    assert model.round_shift(-3, 1) == -1
    assert model.round_shift(-2, 2) == 0
    assert model.round_shift(-3, 2) == -1
    assert model.round_shift(5, 0) == 5
    assert model.saturate(40000, 16) == 32767
    assert model.saturate(-40000, 16) == -32768
    assert model.saturate(-5, 16) == -5


def test_bitrev_and_tdata():
    assert [model.bitrev(i, 3) for i in range(8)] == [0, 4, 2, 6, 1, 5, 3, 7]
    for re, im in [(0, 0), (-2048, 2047), (2047, -1), (-1, -2048)]:
        assert model.unpack_tdata(model.pack_tdata(re, im)) == (re, im)
    assert model.pack_tdata(-1, 0) == 0x000FFF
    assert model.pack_dac(1, -1) == 0xFFF001


def test_beat_order():
    points = [(i, -i) for i in range(64)]
    beats = model.reversed_beats(points)
    assert beats[0] == ((0, 0), (32, -32))
    assert beats[1] == ((16, -16), (48, -48))
    assert beats[31] == ((31, -31), (63, -63))
    assert model.natural_beats(points)[5] == ((5, -5), (37, -37))


@pytest.mark.parametrize("n", SIZES)
def test_twiddle_tables(n):
    forward = model.twiddles(n)
    inverse = model.inverse_twiddles(n)
    assert len(forward) == len(inverse) == n // 2
    assert forward[0] == inverse[0] == (16384, 0)
    assert forward[n // 4] == (0, -16384)
    assert inverse[n // 4] == (0, 16384)
    assert all(f == (i[0], -i[1]) for f, i in zip(forward, inverse))


def test_rsqrt_table():
    table = model.rsqrt_table()
    assert len(table) == 192
    assert table[0] == round(2 ** 19 / math.sqrt(64.5)) == 65281
    assert all(a > b for a, b in zip(table, table[1:]))
    assert max(table) < 65536


@pytest.mark.parametrize("size", [0, 32, 96, 256])
def test_other_sizes_are_rejected(size):
    with pytest.raises(ValueError):
        model.check_size(size)
    with pytest.raises(ValueError):
        model.Stream(size)
    with pytest.raises(ValueError):
        model.fft_forward([(0, 0)] * size, size)


# Forward and inverse FFT

def vector_round(values, shift):
    return (values + (1 << (shift - 1))) >> shift if shift else values


def vector_reversed(n):
    bits = n.bit_length() - 1
    return np.array([int(format(i, f"0{bits}b")[::-1], 2) for i in range(n)])


def vector_forward(x, n):
    """Stage-wise int64 version of the DIT graph, written apart from the model."""
    values = as_complex(x)[vector_reversed(n)]
    re = values.real.astype(np.int64) * 16
    im = values.imag.astype(np.int64) * 16
    span = 2
    while span <= n:
        half_span = span // 2
        k = np.arange(half_span) * (n // span)
        wr = np.round(16384 * np.cos(2 * np.pi * k / n)).astype(np.int64)
        wi = np.round(-16384 * np.sin(2 * np.pi * k / n)).astype(np.int64)
        re, im = re.reshape(-1, span), im.reshape(-1, span)
        ur, ui = re[:, :half_span], im[:, :half_span]
        vr, vi = re[:, half_span:], im[:, half_span:]
        tr = vector_round(vr * wr - vi * wi, 14)
        ti = vector_round(vr * wi + vi * wr, 14)
        re = np.hstack([ur + tr, ur - tr]).reshape(-1)
        im = np.hstack([ui + ti, ui - ti]).reshape(-1)
        span *= 2
    return list(zip(re.tolist(), im.tolist()))


def vector_inverse(spectrum, n):
    """Stage-wise int64 version of the scaled DIF graph."""
    re = np.array([p[0] for p in spectrum], dtype=np.int64)
    im = np.array([p[1] for p in spectrum], dtype=np.int64)
    stages = n.bit_length() - 1
    for stage in range(1, stages + 1):
        span = n >> (stage - 1)
        half_span = span // 2
        shift = 2 if stage == 1 else (0 if stage == stages else 1)
        k = np.arange(half_span) * (n // span)
        wr = np.round(16384 * np.cos(2 * np.pi * k / n)).astype(np.int64)
        wi = np.round(16384 * np.sin(2 * np.pi * k / n)).astype(np.int64)
        re, im = re.reshape(-1, span), im.reshape(-1, span)
        ur, ui = re[:, :half_span], im[:, :half_span]
        vr, vi = re[:, half_span:], im[:, half_span:]
        dr, di = ur - vr, ui - vi
        outputs = [vector_round(ur + vr, shift), vector_round(ui + vi, shift),
                   vector_round(dr * wr - di * wi, 14 + shift),
                   vector_round(dr * wi + di * wr, 14 + shift)]
        if stage < stages:
            outputs = [np.clip(value, -2 ** 22, 2 ** 22 - 1) for value in outputs]
        re = np.hstack([outputs[0], outputs[2]]).reshape(-1)
        im = np.hstack([outputs[1], outputs[3]]).reshape(-1)
    order = vector_reversed(n)
    y_re, y_im = np.empty_like(re), np.empty_like(im)
    y_re[order], y_im[order] = re, im
    return list(zip(y_re.tolist(), y_im.tolist()))


@pytest.mark.parametrize("n", SIZES)
def test_forward_bit_exact(n):
    rng = random.Random(5 + n)
    cases = [random_samples(rng, n) for _ in range(50)] + full_scale_cases(rng, n)
    for x in cases:
        assert model.fft_forward(x, n) == vector_forward(x, n)


@pytest.mark.parametrize("n", SIZES)
def test_inverse_bit_exact(n):
    rng = random.Random(6 + n)
    saturated = 0
    for limit in (2 ** 18, 2 ** 23 - 1):
        for _ in range(25):
            spectrum = random_samples(rng, n, limit=limit)
            y = model.fft_inverse(spectrum, n)
            assert y == vector_inverse(spectrum, n)
            unclipped = np.fft.ifft(as_complex(spectrum))
            saturated += np.abs(as_complex(y) - unclipped).max() > 2 ** 10
    print(f"inverse N={n}: {saturated} of 50 blocks saturated")
    assert saturated > 0



@pytest.mark.parametrize("n", SIZES)
def test_forward_matches_numpy(n):
    rng = random.Random(10 + n)
    cases = [random_samples(rng, n) for _ in range(100)] + full_scale_cases(rng, n)
    bias = []
    for x in cases:
        spectrum = as_complex(model.fft_forward(x, n))
        reference = np.fft.fft(as_complex(x) * 16)
        error = spectrum - reference

        # Allow 2 input LSB plus the 14-bit twiddle precision
        tolerance = 32 + np.abs(reference).max() / 2 ** 14
        assert np.abs(error.real).max() <= tolerance
        assert np.abs(error.imag).max() <= tolerance
        bias.append(error.mean())
    print(f"forward N={n}: {len(cases)} blocks, mean error {np.mean(bias):.3f}")
    assert abs(np.mean(bias).real) < 0.25
    assert abs(np.mean(bias).imag) < 0.25


@pytest.mark.parametrize("n", SIZES)
def test_inverse_matches_numpy(n):
    rng = random.Random(20 + n)
    for _ in range(50):
        spectrum = random_samples(rng, n, limit=2 ** 21)
        y = as_complex(model.fft_inverse(spectrum, n))
        reference = np.fft.ifft(as_complex(spectrum))
        tolerance = 4 + np.abs(as_complex(spectrum)).max() / 2 ** 15
        assert np.abs(y - reference).max() <= tolerance


@pytest.mark.parametrize("n", SIZES)
def test_round_trip(n):
    rng = random.Random(30 + n)
    cases = [random_samples(rng, n) for _ in range(100)] + full_scale_cases(rng, n)
    worst = 0
    for x in cases:
        spectrum = model.fft_forward(x, n)
        y = model.fft_inverse(model.equalize(spectrum, None, True), n)
        for (yr, yi), (xr, xi) in zip(y, x):
            worst = max(worst, abs(yr - 16 * xr), abs(yi - 16 * xi))
    print(f"round trip N={n}: worst error {worst} LSB of 16x")
    assert worst <= 8


# Equalizer

@pytest.mark.parametrize("n", SIZES)
def test_equalizer_bypass_equals_unity_taps(n):
    rng = random.Random(40 + n)
    spectrum = random_samples(rng, n, limit=2 ** 23 - 1)
    bypassed = model.equalize(spectrum, delay_taps(n, 3), True)
    assert bypassed == spectrum
    assert model.equalize(spectrum, model.unity_taps(n), False) == spectrum


def test_equalizer_product_and_saturation():
    rng = random.Random(41)
    n = 128
    spectrum = random_samples(rng, n, limit=2 ** 20)
    taps = random_samples(rng, n, limit=8191)
    result = model.equalize(spectrum, taps, False)
    for (yr, yi), x, h in zip(result, as_complex(spectrum), as_complex(taps)):
        expected = x * h / 4096
        assert abs(yr - expected.real) <= 0.5 and abs(yi - expected.imag) <= 0.5

    spectrum = [(2 ** 23 - 1, 0), (-2 ** 23, 0)] * (n // 2)
    result = model.equalize(spectrum, [(8191, 0)] * n, False)
    assert result[0] == (2 ** 23 - 1, 0)
    assert result[1] == (-2 ** 23, 0)


# Rate buffer, clip and DAC words

def test_rate_convert():
    assert model.rate_convert([(5, -5), (6, -6), (2 ** 23 - 1, -2 ** 23)]) == \
        [(1, -1), (2, -1), (32767, -32768)]


def test_clip_leaves_small_points():
    rng = random.Random(50)
    for threshold in (0, 100, 8191, 32767):
        points = []
        while len(points) < 500:
            radius = rng.uniform(0, threshold)
            angle = rng.uniform(-math.pi, math.pi)
            point = (round(radius * math.cos(angle)), round(radius * math.sin(angle)))
            if point[0] ** 2 + point[1] ** 2 <= threshold ** 2 and max(map(abs, point)) < 32768:
                points.append(point)
        assert model.clip(points, threshold) == points


@pytest.mark.parametrize("threshold", [256, 1000, 4096, 8191, 20000, 32767])
def test_clip_limits_large_points(threshold):
    rng = random.Random(threshold)
    checked = 0
    while checked < 2000:
        radius = rng.uniform(threshold, 46000)
        angle = rng.uniform(-math.pi, math.pi)
        point = (model.saturate(round(radius * math.cos(angle)), 16),
                 model.saturate(round(radius * math.sin(angle)), 16))
        if point[0] ** 2 + point[1] ** 2 <= threshold ** 2:
            continue
        re, im = model.clip([point], threshold)[0]
        assert abs(math.hypot(re, im) / threshold - 1) <= 0.01
        turn = math.remainder(math.atan2(im, re) - math.atan2(point[1], point[0]), 2 * math.pi)
        assert abs(turn) <= 1 / threshold
        checked += 1


def test_dac_words():
    points = [(0, 0), (1, -1), (2, -2), (-3, 3), (8191, -8192), (32767, -32768)]
    assert model.dac_words(points) == \
        [(0, 0), (0, 0), (1, 0), (-1, 1), (2047, -2048), (2047, -2048)]


# Recheck and multiplier

def test_fir_history():
    recheck = model.Recheck(coefs=(0, 1024, 512, 0))
    outputs = [recheck.filter_point(point) for point in [(100, -40), (8, 6), (0, 0)]]
    assert outputs == [(0, 0), (100, -40), (58, -14)]
    recheck.reset()
    assert recheck.filter_point((1, 1)) == (0, 0)


def test_fir_bit_exact():
    rng = random.Random(120)
    coefs = [rng.randint(-2048, 2047) for _ in range(4)]
    points = random_samples(rng, 300, limit=32767)
    recheck = model.Recheck(coefs=coefs)
    outputs = [recheck.filter_point(point) for point in points]
    for part in (0, 1):
        values = np.array([point[part] for point in points], dtype=np.int64)
        filtered = np.convolve(values, np.array(coefs, dtype=np.int64))[:len(points)]
        expected = np.clip(vector_round(filtered, 10), -32768, 32767)
        assert [output[part] for output in outputs] == expected.tolist()


def test_lambda_clamps():
    recheck = model.Recheck(clip_base=5000, lambda_max=300, peak_limit=1000, mu_shift=2)
    loud = [(9000, 0)] * 64
    quiet = [(0, 0)] * 64
    peak, lam = recheck.process_block(loud)
    assert peak == 9000 ** 2 >> 16 == 1235
    assert lam == (1235 - 1000) >> 2 == 58
    history = [lam] + [recheck.process_block(loud)[1] for _ in range(8)]
    assert history[:5] == [58, 116, 174, 232, 290]
    assert history[5:] == [300] * 4
    history = [recheck.process_block(quiet)[1] for _ in range(4)]
    assert history == [50, 0, 0, 0]


def test_thresholds_follow_lambda():
    recheck = model.Recheck(clip_base=200, lambda_max=1000, peak_limit=0, mu_shift=0)
    assert recheck.thresholds == [200, 200]
    lambdas = []
    thresholds = []
    for level in (0, 3000, 8000, 20000, 0):
        thresholds.append(recheck.next_threshold())
        lambdas.append(recheck.process_block([(level, 0)] * 64)[1])
    assert thresholds[:2] == [200, 200]
    for index in range(2, len(thresholds)):
        assert thresholds[index] == max(200 - lambdas[index - 2], 0)
    assert 0 in thresholds
    assert recheck.thresholds == [max(200 - lam, 0) for lam in lambdas[-2:]]


# Framing and stream

def run_stream(n, valids, samples, **options):
    stream = model.Stream(n, **options)
    for valid, sample in zip(valids, samples):
        stream.accept(valid, sample)
    stream.flush()
    return stream


@pytest.mark.parametrize("n", SIZES)
def test_burst_of_100_samples(n):
    rng = random.Random(60 + n)
    samples = random_samples(rng, 100, limit=1000)
    stream = run_stream(n, [True] * 100, samples)
    print(f"N={n}: {len(stream.outputs)} outputs in {len(stream.blocks)} blocks")
    assert len(stream.outputs) == 128
    assert [out.cycle for out in stream.outputs] == list(range(128))
    for out in stream.outputs:
        expected = samples[out.cycle] if out.cycle < 100 else (0, 0)
        assert close((out.dac_i, out.dac_q), expected, 1)


@pytest.mark.parametrize("n", SIZES)
def test_gaps_become_zeros(n):
    rng = random.Random(70 + n)
    valids = [False] * 7 + [True] + [rng.random() < 0.6 for _ in range(5 * n)]
    samples = random_samples(rng, len(valids), limit=1000)
    stream = run_stream(n, valids, samples)
    assert stream.start == 7
    assert stream.outputs[0].cycle == 7
    for out in stream.outputs:
        live = out.cycle < len(valids) and valids[out.cycle]
        expected = samples[out.cycle] if live else (0, 0)
        assert close((out.dac_i, out.dac_q), expected, 1)


@pytest.mark.parametrize("n", SIZES)
def test_skipped_frames_and_old_half(n):
    half = n // 2
    rng = random.Random(80 + n)
    frames = [True, True, False, False, True, True]
    valids = []
    for active in frames:
        valids += [active] * half
    samples = random_samples(rng, len(valids), limit=1000)
    settings = model.Settings(taps_a=delay_taps(n, 1), bypass=False)
    stream = run_stream(n, valids, samples, settings=settings)

    assert [block.frame for block in stream.blocks] == [0, 1, 4, 5]
    assert [block.first_cycle for block in stream.blocks] == [0, half, 4 * half, 5 * half]
    assert len(stream.outputs) == 4 * half

    # One-sample delay exposes the old half at point 0 of every block
    for out in stream.outputs:
        previous = out.cycle - 1
        expected = samples[previous] if previous >= 0 and valids[previous] else (0, 0)
        assert close((out.dac_i, out.dac_q), expected, 2)
    first_points = [stream.outputs[i * half] for i in range(4)]
    assert (first_points[0].dac_i, first_points[0].dac_q) == (0, 0)
    assert (first_points[2].dac_i, first_points[2].dac_q) == (0, 0)
    assert close((first_points[1].dac_i, first_points[1].dac_q), samples[half - 1], 2)


@pytest.mark.parametrize("n", SIZES)
def test_latency_mapping(n):
    half = n // 2
    rng = random.Random(90 + n)
    valids = [False] * 3 + [rng.random() < 0.5 for _ in range(8 * half)]
    valids[3] = True
    samples = random_samples(rng, len(valids), limit=1000)
    stream = run_stream(n, valids, samples, settings=model.Settings(taps_a=delay_taps(n, 5),
                                                                     bypass=False))
    cycles = [out.cycle for out in stream.outputs]
    assert cycles == sorted(set(cycles))
    for out in stream.outputs:
        assert (out.cycle - stream.start) // half == out.frame
    for block in stream.blocks:
        assert block.first_cycle == stream.start + block.frame * half
        frame_cycles = range(block.first_cycle, block.first_cycle + half)
        assert any(valids[cycle] for cycle in frame_cycles)

    # Every processed frame maps back to the input five cycles earlier
    processed = {block.frame for block in stream.blocks}
    for out in stream.outputs:
        source = out.cycle - 5
        old_frame = (source - stream.start) // half
        live = (stream.start <= source < len(valids) and valids[source]
                and old_frame in processed)
        expected = samples[source] if live else (0, 0)
        assert close((out.dac_i, out.dac_q), expected, 2)


def test_override_swaps_set_and_bypass():
    n, half = 128, 64
    rng = random.Random(100)
    samples = random_samples(rng, 6 * half, limit=1000)
    settings = model.Settings(taps_b=delay_taps(n, 1), bypass=False)

    stream = run_stream(n, [True] * len(samples), samples, settings=settings,
                        override={2: (1, False), 4: (1, True)})
    assert [(b.tap_set, b.bypass) for b in stream.blocks] == \
        [(0, False)] * 2 + [(1, False)] * 2 + [(1, True)] * 2
    for out in stream.outputs:
        source = out.cycle - 1 if 2 <= out.frame < 4 else out.cycle
        assert close((out.dac_i, out.dac_q), samples[source], 2)

    stream = run_stream(n, [True] * len(samples), samples, settings=settings,
                        override=lambda frame: (frame % 2, False))
    assert [b.tap_set for b in stream.blocks] == [0, 1, 0, 1, 0, 1]


def test_override_on_skipped_frame():
    half = 64
    valids = [True] * half + [False] * half + [True] * half
    stream = run_stream(128, valids, [(5, 5)] * len(valids), override={1: (1, False)})
    assert [(b.frame, b.tap_set, b.bypass) for b in stream.blocks] == [(0, 0, True), (2, 1, False)]


def test_flush_and_reset():
    stream = model.Stream(64, trace=True)
    for cycle in range(10):
        stream.accept(True, (cycle, -cycle))
    stream.flush()
    assert stream.cycle == 32
    assert len(stream.blocks) == 1 and len(stream.outputs) == 32
    assert stream.blocks[0].trace["x"][32:42] == [(c, -c) for c in range(10)]

    # Reset drops the open frame and restarts framing and the queue
    for cycle in range(5):
        stream.accept(True, (1, 1))
    stream.reset()
    assert stream.idle and stream.recheck.thresholds == [8191, 8191]
    stream.accept(False)
    stream.accept(True, model.pack_tdata(3, -3))
    stream.flush()
    assert stream.start == 38
    assert len(stream.blocks) == 2
    assert stream.outputs[32].cycle == 38 and stream.outputs[32].frame == 0
    assert close((stream.outputs[32].dac_i, stream.outputs[32].dac_q), (3, -3), 1)


def test_stream_clip_and_multiplier():
    n, half = 128, 64
    settings = model.Settings(clip_base=6000, lambda_max=4000, peak_limit=200, mu_shift=1)
    rng = random.Random(110)
    samples = random_samples(rng, 6 * half)
    stream = run_stream(n, [True] * len(samples), samples, settings=settings)

    blocks = stream.blocks
    assert [b.threshold for b in blocks[:2]] == [6000, 6000]
    for index in range(2, len(blocks)):
        assert blocks[index].threshold == max(6000 - blocks[index - 2].lam, 0)
    assert all(0 <= b.lam <= 4000 for b in blocks)
    assert blocks[-1].lam > 0
    threshold_of = {b.frame: b.threshold for b in blocks}
    for out in stream.outputs:
        limit = threshold_of[out.frame] / 4 * 1.01 + 1
        assert math.hypot(out.dac_i, out.dac_q) <= limit
    print("thresholds", [b.threshold for b in blocks], "lambda", [b.lam for b in blocks])


# DAC FIFO slip status

def bursts(lengths, gap):
    writes = []
    for length in lengths:
        writes += [True] * length + [False] * gap
    return writes


@pytest.mark.parametrize("phase", [0.0, 100.0, 300.0, 450.0, 700.0, 888.0])
def test_fifo_equal_rates_never_slip(phase):
    writes = bursts([3, 64, 100, 5000], 7) + [True] * 3000
    assert model.fifo_slips(writes, 888.9, 888.9, phase) == []


def test_fifo_slow_dac_overflows_then_underflows():
    events = model.fifo_slips([True] * 30000, 888.9, 888.9 * 1.001, 50.0)
    kinds = [kind for _, kind in events]
    assert kinds[0] == "overflow"
    assert "underflow" in kinds


def test_fifo_fast_dac_underflows_only():
    events = model.fifo_slips([True] * 30000, 888.9, 888.9 / 1.001, 50.0)
    kinds = {kind for _, kind in events}
    assert kinds == {"underflow"}


def test_fifo_dip_in_last_words_of_a_burst():
    # Find the first dip of a long burst, then end a burst one word after it
    dsp, dac = 888.9, 888.9 / 1.001
    first = model.fifo_slips([True] * 30000, dsp, dac, 50.0)[0][0]
    length = int(first / dsp)
    for extra in (0, 1, 2):
        events = model.fifo_slips([True] * (length + extra) + [False] * 50, dsp, dac, 50.0)
        assert [kind for _, kind in events][:1] == ["underflow"]
