import argparse
import sys

import numpy as np

import dfb_model as dfb

FULL = 32768


def window_floor(tables):
    """Lowest window output over every position and every input part."""
    parts = np.arange(-FULL, FULL, dtype=np.int64)
    lowest = FULL
    for n in range(dfb.POINTS):
        out, _ = dfb.apply_window(parts, parts, dfb.Tables(tables.width, np.full(parts.shape, tables.hann[n]),
                                                           tables.cos, tables.sin))
        lowest = min(lowest, int(out.min()))
    return lowest


def rotated_floor():
    """Lowest imaginary part of v turned by -j, sat16(-v.re), over every v.re."""
    parts = np.arange(-FULL, FULL, dtype=np.int64)
    return int(np.minimum(-parts, FULL - 1).min())


def halved_sums():
    """Every sum of two parts that a scaled butterfly turns into -32768."""
    sums = np.arange(-2 * FULL, 2 * FULL - 1, dtype=np.int64)
    halved, _ = dfb.saturate16((sums + 1) >> 1)
    return sums[halved == -FULL]


def twiddle_margin(tables):
    """For each exponent that a twiddle multiplier forms other than 0, how far the lowest value of
    re + im before the shift stays above what both parts at -32768 need, in LSB of the products."""
    half = 1 << (tables.width - 2)
    shift = tables.width - 1
    # (x + half) >> shift <= -32768 holds exactly for x <= -32767 * 2^shift - half - 1
    need = 2 * (-(FULL - 1) * (1 << shift) - half - 1)
    margins = {}
    for stage in (2, 4, 6):
        for e in sorted(set(int(e) for e in dfb.twiddle_exponents(stage)) - {0}):
            c, s = int(tables.cos[e]), int(tables.sin[e])
            # re + im = a (c - s) + b (c + s), lowest at a corner of the input square
            lowest = min(a * (c - s) + b * (c + s) for a in (-FULL, FULL - 1) for b in (-FULL, FULL - 1))
            margins[e] = lowest - need
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--coef-width", type=int, default=dfb.COEF_WIDTH)
    arguments = parser.parse_args()
    tables = dfb.make_tables(arguments.coef_width)
    failed = []

    floor = window_floor(tables)
    print(f"window: lowest output {floor}")
    if floor <= -FULL:
        failed.append("the window can give -32768")

    rotated = rotated_floor()
    print(f"-j: lowest imaginary part of a turned operand {rotated}")
    if rotated <= -FULL:
        failed.append("-j can give -32768 in the imaginary part")

    sums = halved_sums()
    print(f"scaled butterfly: sums that halve to -32768: {sums.tolist()}")
    if sums.tolist() != [-2 * FULL]:
        failed.append("a scaled butterfly gives -32768 from other sums than -32768 + -32768")

    margins = twiddle_margin(tables)
    worst = min(margins, key=margins.get)
    print(f"twiddles: {len(margins)} exponents other than 0, smallest margin {margins[worst]} at exponent {worst}")
    if margins[worst] <= 0:
        failed.append(f"a twiddle multiplier can give -32768 in both parts at exponent {worst}")

    if failed:
        for reason in failed:
            print(f"REDUCTION FAILS: {reason}")
        sys.exit(1)
    print("REDUCTION HOLDS: a bin of -32768 in both parts needs a stage that does not scale, whose sum is "
          "-32768 or less in both parts of one output")


if __name__ == "__main__":
    main()
