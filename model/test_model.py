import math
import sys

import numpy as np

import dfb_model as dfb

# --broken-twiddle flips the sine of every twiddle to show the fft check failing
SINE_SIGN = -1 if "--broken-twiddle" in sys.argv else 1


def fft_error(sine_sign, coef_width=16):
    tables = dfb.make_tables(coef_width)
    rng = np.random.default_rng(7)
    re = rng.integers(-60, 61, (16, dfb.POINTS))
    im = rng.integers(-60, 61, (16, dfb.POINTS))
    re, im = dfb.apply_window(re, im, tables)
    worst = 0.0

    # unscaled, then every stage scaled with the exponent undone
    for gain, scales in ((1, False), (128, True)):
        pattern = np.full((16, dfb.STAGES), scales)
        out_re, out_im, _, overflow = dfb.fft256(re * gain, im * gain, pattern, tables, sine_sign)
        assert not overflow
        exponent = dfb.STAGES if scales else 0
        reference = np.fft.fft((re + 1j * im) * gain, axis=1) / 2 ** exponent
        error = np.abs(out_re + 1j * out_im - reference).max()
        worst = max(worst, error)
    return worst


def fft_matches_numpy(sine_sign, coef_width=16):
    return fft_error(sine_sign, coef_width) < 16


def test_fft_matches_numpy():
    for width in (14, 16, 18):
        assert fft_matches_numpy(SINE_SIGN, width), f"COEF_WIDTH {width}"


def test_fft_check_rejects_wrong_twiddle_sign():
    assert not fft_matches_numpy(sine_sign=-1)


def sat16(value):
    return max(-32768, min(32767, value))


def literal_fft(frame, scales, tables):
    x = list(frame)
    peaks = []
    overflow = False
    width = tables.width
    for stage in range(1, 9):
        span = 256 >> stage
        peak = 0
        out = list(x)
        for block in range(0, 256, 2 * span):
            for i in range(span):
                u, v = x[block + i], x[block + span + i]
                if stage % 2 == 0 and block & (2 * span):
                    v = (sat16(v[1]), sat16(-v[0]))
                    overflow |= v[1] != -x[block + span + i][0]
                p = (u[0] + v[0], u[1] + v[1])
                q = (u[0] - v[0], u[1] - v[1])
                peak = max(peak, *(abs(t) for t in p + q))
                results = []
                for t in p + q:
                    t = (t + 1) >> 1 if scales[stage - 1] else t
                    overflow |= sat16(t) != t
                    results.append(sat16(t))
                out[block + i] = tuple(results[:2])
                out[block + span + i] = tuple(results[2:])
        x = out
        peaks.append(peak)
        if stage in (2, 4, 6):
            for r in range(256):
                quarter = [0, 2, 1, 3]
                e = {2: (r & 63) * quarter[(r >> 6) & 3],
                     4: 4 * (r & 15) * quarter[(r >> 4) & 3],
                     6: 16 * (r & 3) * quarter[(r >> 2) & 3]}[stage]
                if e == 0:
                    continue
                a, b = x[r]
                c, s = int(tables.cos[e]), int(tables.sin[e])
                real = (a * c + b * s + 2 ** (width - 2)) >> (width - 1)
                imag = (b * c - a * s + 2 ** (width - 2)) >> (width - 1)
                overflow |= sat16(real) != real or sat16(imag) != imag
                x[r] = (sat16(real), sat16(imag))
    return [x[dfb.bitrev(k, 8)] for k in range(256)], peaks, overflow


def test_fft_follows_butterfly_definition():
    tables = dfb.make_tables()
    rng = np.random.default_rng(11)
    for level in (300, 9000, 32768):
        re = rng.integers(-level, level, (4, dfb.POINTS))
        im = rng.integers(-level, level, (4, dfb.POINTS))
        re[0, 200], im[0, 200] = -32768, -32768
        scales = rng.integers(0, 2, (4, dfb.STAGES)).astype(bool)
        out_re, out_im, peaks, overflow = dfb.fft256(re, im, scales, tables)
        any_overflow = False
        for beam in range(4):
            frame = list(zip(re[beam].tolist(), im[beam].tolist()))
            bins, literal_peaks, literal_overflow = literal_fft(frame, scales[beam], tables)
            assert bins == list(zip(out_re[beam].tolist(), out_im[beam].tolist()))
            assert literal_peaks == peaks[beam].tolist()
            any_overflow |= literal_overflow
        assert overflow == any_overflow
        assert overflow or level < 32768


def test_tone_lands_in_its_bin():
    tables = dfb.make_tables()
    n = np.arange(dfb.POINTS)
    for k in (0, 1, 37, 127, 128, 200, 253, 255):
        x = 12000 * np.exp(2j * np.pi * (k * n / dfb.POINTS + 0.3))
        re, im = dfb.apply_window(np.round(x.real).astype(np.int64)[None],
                                  np.round(x.imag).astype(np.int64)[None], tables)
        out_re, out_im, _, _ = dfb.fft256(re, im, np.ones((1, dfb.STAGES), bool), tables)
        power = dfb.bin_power(out_re, out_im)[0]
        assert int(np.argmax(power)) == k
        assert power[(k + 1) % 256] < power[k] / 3 and power[(k + 3) % 256] < power[k] / 1000


def test_coefficient_tables():
    # no raw value lies near a rounding boundary, so any careful computation gives these integers
    pi = np.longdouble("3.14159265358979323846264338327950288")
    angle = 2 * pi * np.arange(dfb.POINTS, dtype=np.longdouble) / dfb.POINTS
    for raw, table, limit in (((0.5 - 0.5 * np.cos(angle)) * 2 ** 18, dfb.hann18, 2 ** 18 - 1),
                              (np.cos(angle) * 2 ** 17, dfb.cos18, 2 ** 17 - 1),
                              (np.sin(angle) * 2 ** 17, dfb.sin18, 2 ** 17 - 1)):
        shifted = raw + np.longdouble(0.5)
        margin = np.abs(shifted - np.round(shifted))
        exact = margin < 1e-9
        assert np.all(margin[~exact] > 1e-4)
        expected = [min(int(np.floor(value)), limit) for value in shifted]
        assert [table(n) for n in range(dfb.POINTS)] == expected

    for width in (14, 16, 18):
        tables = dfb.make_tables(width)
        assert tables.hann[0] == 0 and tables.hann[128] == 2 ** width - 1
        assert tables.cos[0] == 2 ** (width - 1) - 1 and tables.cos[128] == -2 ** (width - 1)
        assert tables.sin[64] == 2 ** (width - 1) - 1 and tables.sin[192] == -2 ** (width - 1)
        assert tables.cos[64] == 0
    assert list(dfb.make_tables(18).cos) == [dfb.cos18(e) for e in range(dfb.POINTS)]


def test_scale_rule():
    assert dfb.choose_scales([True] * 8, [14] * 8) == [False] + [True] * 7
    assert dfb.choose_scales([True] * 8, [15] * 8) == [True] * 8
    assert dfb.choose_scales([False] * 8, [14] * 8) == [False] * 8
    assert dfb.choose_scales([True, True, False, False, False, False, False, False],
                             [13, 13, 13, 13, 13, 13, 13, 13]) == [False, False, True] + [False] * 5
    assert dfb.choose_scales([True, True, False, False, False, False, False, False],
                             [13, 14, 13, 12, 12, 12, 12, 12]) == [False, True] + [False] * 6


def test_float_encoding():
    values = list(range(5000))
    for bits in range(10, 58):
        values += [2 ** bits - 2, 2 ** bits - 1, 2 ** bits, 2 ** bits + 1]
    values += [int(v) for v in np.random.default_rng(3).integers(0, 2 ** 62, 5000)]
    values = sorted(set(v for v in values if v < 2 ** 57))
    codes = [dfb.encode_float(v) for v in values]
    assert all(a <= b for a, b in zip(codes, codes[1:]))
    assert all(code < 2 ** 16 for code in codes)
    for value, code in zip(values, codes):
        exponent = code >> 10
        assert dfb.decode_float(code) <= value < dfb.decode_float(code) + (1 << exponent)
        if value < 1024:
            assert code == value
    assert dfb.encode_float(2 ** 57 - 1) >> 10 == 47


def brute_force_threshold(power, guard, reference, alpha):
    threshold = []
    for k in range(dfb.POINTS):
        total = 0
        for offset in range(guard + 1, guard + reference + 1):
            total += int(power[(k - offset) % 256]) + int(power[(k + offset) % 256])
        threshold.append(alpha * total // 2 ** (8 + int(math.log2(2 * reference))))
    return threshold


def test_cfar_matches_brute_force():
    rng = np.random.default_rng(5)
    for trial in range(12):
        power = rng.integers(0, 2 ** 20, dfb.POINTS)
        power[rng.integers(0, 256, 8)] = dfb.POWER_LIMIT
        guard = trial % 4
        reference = dfb.REFERENCE_CELLS[trial % 3]
        alpha = int(rng.integers(0, 2 ** 16))
        model = dfb.cfar_threshold(power, guard, reference, alpha)
        assert list(model) == brute_force_threshold(power, guard, reference, alpha)


def test_ridge_search_and_notch():
    power = np.zeros(dfb.POINTS, dtype=np.int64)
    power[[253, 3]] = 50
    power[10] = 99
    assert dfb.search_peak(power, 0, 4) == 3
    assert dfb.search_peak(power, 0, 10) == 10
    assert dfb.search_peak(np.zeros(dfb.POINTS), 2, 4) == 0
    assert dfb.notch_centre(None, 7, 4) == 7
    assert dfb.notch_centre(3, 7, 4) == 3 and dfb.notch_centre(2, 7, 4) == 7
    assert list(np.flatnonzero(dfb.notch_mask(255, 2, True))) == [0, 1, 253, 254, 255]
    assert list(np.flatnonzero(dfb.notch_mask(40, 0, True))) == [40]
    assert not dfb.notch_mask(40, 5, False).any()
    assert dfb.ridge_prediction(64, -28672, 256) == 200
    assert dfb.ridge_prediction(-1, 1, 256) == 255


def tone_words(hops, ping_ops):
    ops = []
    for word in range(hops * dfb.HOP_WORDS):
        ops += ping_ops.get(word, [])
        sample = word // dfb.BEAMS
        value = 8000 * np.exp(2j * np.pi * 40 * sample / 256)
        ops.append(dfb.word_op(int(round(value.real)), int(round(value.imag))))
    return ops


def test_ping_and_range():
    last_word = 64 * 63 + 63
    ops = tone_words(66, {0: [dfb.ping_op(9)],
                          last_word: [dfb.ping_with_word_op(5)],
                          last_word + 70: [dfb.ping_op(6), dfb.ping_op(7)]})
    model = dfb.run_model(ops)
    tags = [(hop.hop, hop.ping, hop.range_index) for hop in model.hops]
    assert tags == [(63, 9, 63), (64, 5, 0), (65, 7, 0)]
    assert all(hop.records for hop in model.hops)
    fields = [dfb.unpack_record(r) for r in model.records]
    assert {(f["range"], f["beam"]) for f in fields if f["bin"] == 40} == {
        (range_index, beam) for range_index in (63, 0) for beam in range(16)}


def test_first_frame_scales_every_stage():
    model = dfb.run_model(tone_words(65, {}))
    assert model.hops[0].exponents == [8] * 16
    assert model.hops[1].exponents[0] < 8


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
