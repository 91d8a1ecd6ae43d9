import argparse
import math

import numpy as np
from scipy import sparse
from scipy.optimize import linprog

import dfb_model as dfb

FULL_SCALE = 32768
LIMIT = 1 << 14
SAMPLES = dfb.POINTS + dfb.HOP_SAMPLES


def stage_maps(tables):
    """Complex matrices from a frame to each stage's sums p and q, as the RTL forms them less rounding."""
    gain = 2.0 ** (tables.width - 1)
    x = np.eye(dfb.POINTS, dtype=complex)
    maps = []
    for stage in range(1, dfb.STAGES + 1):
        span = dfb.POINTS >> stage
        blocks = x.reshape(-1, 2, span, dfb.POINTS)
        u, v = blocks[:, 0], blocks[:, 1]
        if stage % 2 == 0:
            odd = (np.arange(blocks.shape[0]) & 1).astype(bool)[:, None, None]
            v = np.where(odd, -1j * v, v)
        x = np.stack([u + v, u - v], axis=1).reshape(dfb.POINTS, dfb.POINTS)
        maps.append(x.copy())
        if stage in (2, 4, 6):
            exponent = dfb.twiddle_exponents(stage)
            twiddle = (tables.cos[exponent] - 1j * tables.sin[exponent]) / gain
            twiddle[exponent == 0] = 1.0
            x = twiddle[:, None] * x
    return maps


class Frames:
    """Stage sums of two successive windows of one beam over samples 0 to 259: the older ends at 255, the newer at 259."""

    def __init__(self, coef_width=dfb.COEF_WIDTH):
        self.tables = dfb.make_tables(coef_width)
        window = self.tables.hann / 2.0 ** self.tables.width
        self.older, self.newer = [], []
        for matrix in stage_maps(self.tables):
            older = np.zeros((dfb.POINTS, SAMPLES), dtype=complex)
            newer = np.zeros_like(older)
            older[:, :dfb.POINTS] = matrix * window
            newer[:, dfb.HOP_SAMPLES:] = matrix * window
            self.older.append(older)
            self.newer.append(newer)

    @staticmethod
    def parts(rows):
        """Real rows over (re, im) of the samples for the real and the imaginary part of complex rows."""
        rows = np.where(np.abs(rows) > 1e-12, rows, 0)
        return np.hstack([rows.real, -rows.imag]), np.hstack([rows.imag, rows.real])

    def limits(self, stages):
        """Rows that keep every part of the older window's sums within a bound, at the given stages."""
        rows = []
        for stage in stages:
            real, imaginary = self.parts(self.older[stage - 1])
            rows += [real, -real, imaginary, -imaginary]
        return sparse.csr_matrix(np.vstack(rows))

    def largest(self, stage, output, bound, angle=0.0, stages=None):
        """Largest part of the newer sum at one output, turned by angle, with the older peaks below bound.

        With stages None every stage up to this one keeps its older peak below the bound, as when none of
        them scales in the newer frame. Returns the value and the samples as complex numbers."""
        rows = self.limits(stages or range(1, stage + 1))
        real, imaginary = self.parts(self.newer[stage - 1][output][None, :])
        objective = -(math.cos(angle) * real[0] + math.sin(angle) * imaginary[0])
        result = linprog(objective, A_ub=rows, b_ub=np.full(rows.shape[0], float(bound)),
                         bounds=(-FULL_SCALE, FULL_SCALE - 1), method="highs")
        if result.status != 0:
            raise RuntimeError(f"stage {stage} output {output}: {result.message}")
        return -result.fun, result.x[:SAMPLES] + 1j * result.x[SAMPLES:]


def witness(stage=6, output=96, bound=16000):
    """Integer samples 0 to 259 of a beam whose newer frame overflows at the stage without scaling it."""
    _, samples = Frames().largest(stage, output, bound)
    return np.round(samples.real).astype(np.int64), np.round(samples.imag).astype(np.int64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", type=int, nargs="*", default=[1, 2, 3, 4, 5, 6])
    parser.add_argument("--power", action="store_true",
                        help="bound the stage 8 sum towards -(1 + j), with the older stage 8 peak alone")
    arguments = parser.parse_args()

    frames = Frames()
    if arguments.power:
        # conjugating the input mirrors bin k onto 256 - k, so half the outputs suffice
        best, at = 0.0, 0
        for output in range(dfb.POINTS // 2):
            value, _ = frames.largest(8, output, LIMIT, math.pi / 4, stages=[8])
            if value > best:
                best, at = value, output
        print(f"stage 8, older stage 8 peak below {LIMIT}: sum towards -(1 + j) at most {best:.0f} "
              f"(output {at}), bin power saturation needs {FULL_SCALE * math.sqrt(2):.0f}")
        return

    print(f"older peaks below {LIMIT} at every stage up to the one shown, samples within +-{FULL_SCALE}")
    print("stage  output  largest part  growth  saturates")
    for stage in arguments.stages:
        best, at = 0.0, 0
        for output in range(dfb.POINTS):
            value, _ = frames.largest(stage, output, LIMIT)
            if value > best:
                best, at = value, output
        print(f"{stage:5d}  {at:6d}  {best:12.0f}  {best / LIMIT:6.3f}  {'yes' if best >= FULL_SCALE else 'no'}")


if __name__ == "__main__":
    main()
