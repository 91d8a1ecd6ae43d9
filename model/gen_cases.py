import argparse
from pathlib import Path

import numpy as np

import bfp_bound
import dfb_model as dfb

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE = 32767
NOMINAL_GAP = 79
OVERFLOW_BEAM = 15


# signals, arrays are (samples, beams) complex

def sample_times(hops):
    return np.arange(hops * dfb.HOP_SAMPLES)[:, None]


def noise(rng, hops, deviation):
    shape = (hops * dfb.HOP_SAMPLES, dfb.BEAMS)
    return deviation * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def tone(times, bins, amplitude, phase=0.0):
    return amplitude * np.exp(1j * (2 * np.pi * bins * times / dfb.POINTS + phase))


def chirp(times, start_bin, drift, amplitude, phase=0.0):
    # drift in bins per sample
    bins = start_bin + drift * times
    return amplitude * np.exp(1j * (2 * np.pi * np.cumsum(bins, axis=0) / dfb.POINTS + phase))


def reverberation(rng, hops, centres, amplitude, spread=0.8, lines=6):
    times = sample_times(hops)
    signal = np.zeros((hops * dfb.HOP_SAMPLES, dfb.BEAMS), dtype=complex)
    for _ in range(lines):
        offsets = rng.uniform(-spread, spread, dfb.BEAMS)
        phases = rng.uniform(0, 2 * np.pi, dfb.BEAMS)
        gains = rng.uniform(0.3, 1.0, dfb.BEAMS)
        signal += tone(times, np.asarray(centres) + offsets, amplitude * gains / lines * 2, phases)
    return signal


def quantize(signal):
    re = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return re, im


# stimulus

def word_index(hop, word=0):
    return hop * dfb.HOP_WORDS + word


class Stimulus:
    def __init__(self):
        self.before = {}
        self.prologue = []

    def at(self, index, *operations):
        self.before.setdefault(index, []).extend(operations)

    def commit(self, index, writes, wait=True):
        operations = [dfb.reg_write_op(address, data) for address, data in writes]
        operations.append(dfb.commit_wait_op() if wait else dfb.commit_nowait_op())
        if index is None:
            self.prologue.extend(operations)
        else:
            self.at(index, *operations)

    def build(self, signal, gap=lambda index: 0, words=None):
        re, im = quantize(signal)
        re = re.reshape(-1)[:words]
        im = im.reshape(-1)[:words]
        operations = list(self.prologue)
        for index in range(re.size):
            operations.extend(self.before.get(index, []))
            operations.append(dfb.word_op(int(re[index]), int(im[index]), gap(index)))
        operations.extend(self.before.get(re.size, []))
        return operations


def ridge_writes(search_width, notch_width):
    return [(dfb.ADDR_RIDGE, notch_width << 16 | search_width)]


def cfar_writes(reference_code, guard):
    return [(dfb.ADDR_CFAR, guard << 4 | reference_code)]


def beam_cos_writes(values):
    return [(dfb.ADDR_BEAM_COS + 4 * beam, int(value) & 0xFFFF) for beam, value in enumerate(values)]


# cases

def workload():
    hops = 90
    rng = np.random.default_rng(101)
    times = sample_times(hops)
    signal = noise(rng, hops, 180)
    signal += reverberation(rng, hops, np.zeros(dfb.BEAMS), 6000)
    for _ in range(3):
        starts = rng.uniform(10, 246, dfb.BEAMS)
        drifts = rng.uniform(-0.012, 0.012, dfb.BEAMS)
        amplitudes = rng.uniform(700, 3000, dfb.BEAMS)
        signal += chirp(times, starts, drifts, amplitudes, rng.uniform(0, 2 * np.pi, dfb.BEAMS))
    return Stimulus().build(signal)


def latency():
    hops = 68
    rng = np.random.default_rng(202)
    times = sample_times(hops)
    signal = noise(rng, hops, 120)
    signal += reverberation(rng, hops, np.zeros(dfb.BEAMS), 5000)
    signal += chirp(times, rng.uniform(20, 230, dfb.BEAMS), 0.004, 2500)

    # beam 15: a clean ridge in bin 0 and a target three bins below it
    signal[:, 15] = (noise(rng, hops, 40)[:, 15] + tone(times[:, 0], 0, 9000, 0.4)
                     + tone(times[:, 0], 253, 9000 * np.sqrt(0.88), 1.9))
    first_slow = word_index(dfb.FIRST_SPECTRUM_HOP)
    return Stimulus().build(signal, lambda index: NOMINAL_GAP if index >= first_slow else 0)


def cfar_wrap():
    hops = 73
    rng = np.random.default_rng(303)
    times = sample_times(hops)
    signal = noise(rng, hops, 100)
    wrap_bins = list(range(0, 21)) + list(range(235, 256))
    for k in wrap_bins:
        amplitudes = np.exp(rng.uniform(np.log(300), np.log(7000), dfb.BEAMS))
        signal += tone(times, k, amplitudes, rng.uniform(0, 2 * np.pi, dfb.BEAMS))
    for k in (253, 254, 255):
        signal += tone(times, k, rng.uniform(9000, 14000, dfb.BEAMS),
                       rng.uniform(0, 2 * np.pi, dfb.BEAMS))

    # notch off so that the last bins can detect
    stimulus = Stimulus()
    stimulus.commit(None, [(dfb.ADDR_CONTROL, 0), (dfb.ADDR_ALPHA, 0x0100)] + cfar_writes(2, 3))
    stimulus.commit(word_index(67, 20), cfar_writes(0, 1))
    stimulus.commit(word_index(69, 20), cfar_writes(1, 2) + [(dfb.ADDR_ALPHA, 0x00C0)])
    stimulus.commit(word_index(71, 20), cfar_writes(3, 3) + [(dfb.ADDR_ALPHA, 0x0100)])
    stimulus.commit(word_index(72, 20), cfar_writes(2, 0))
    return stimulus.build(signal)


def bfp():
    hops = 75
    rng = np.random.default_rng(404)
    times = sample_times(hops).astype(float)
    beams = np.arange(dfb.BEAMS)

    # 0.2 full scale from reset, a decay of its own in every beam, full scale in even beams
    decay_start = 40 + 8 * beams
    halving = np.array([8, 12, 20, 32])[beams % 4]
    full_start = np.where(beams % 2 == 0, 200 + 6 * beams, np.inf)
    level = np.where(times < decay_start, 1.0, 2.0 ** (-(times - decay_start) / halving))
    amplitude = np.where(times >= full_start, FULL_SCALE, 0.2 * FULL_SCALE * level)

    signal = tone(times, 20 + 13 * beams, amplitude, rng.uniform(0, 2 * np.pi, dfb.BEAMS))
    signal += noise(rng, hops, 30)

    # beam 15 carries samples whose hop 63 keeps every stage's peak below 2^14, so that no stage up
    # to 6 scales in hop 64, where the stage 6 sums overflow
    re, im = bfp_bound.witness()
    signal[:re.size, OVERFLOW_BEAM] = re + 1j * im
    return Stimulus().build(signal)


def settings():
    hops = 75
    rng = np.random.default_rng(505)
    times = sample_times(hops)
    beams = np.arange(dfb.BEAMS)
    cosines = [min((beam - 7) * 4096, 32767) for beam in beams]
    ridge_bins = (8 * (beams - 7)) % dfb.POINTS

    signal = noise(rng, hops, 150)
    signal += reverberation(rng, hops, ridge_bins, 6000)
    signal += tone(times, (ridge_bins + 30) % dfb.POINTS, 2500, rng.uniform(0, 2 * np.pi, dfb.BEAMS))
    signal += chirp(times, rng.uniform(60, 200, dfb.BEAMS), -0.006, 1800)

    stimulus = Stimulus()
    stimulus.commit(word_index(30, 7), [(dfb.ADDR_ALPHA, 0x0A00)])
    stimulus.commit(word_index(64, 12), beam_cos_writes(cosines) + [(dfb.ADDR_SPEED, 64)])

    # three commits back to back, hop 66 takes the last set
    stimulus.commit(word_index(66, 3), [(dfb.ADDR_SPEED, 72)])
    stimulus.commit(word_index(66, 3), ridge_writes(6, 3))
    stimulus.commit(word_index(66, 3), cfar_writes(2, 2) + [(dfb.ADDR_ALPHA, 0x0600)])

    # one commit in each of three hops while earlier hops wait in the store
    stimulus.commit(word_index(67, 40), [(dfb.ADDR_ALPHA, 0x0900)])
    stimulus.commit(word_index(68, 40), ridge_writes(3, 1) + cfar_writes(0, 0))
    stimulus.commit(word_index(69, 40), [(dfb.ADDR_SPEED, -40), (dfb.ADDR_CONTROL, 0)])

    # commit without waiting, more writes, then a waiting commit
    stimulus.commit(word_index(71, 25), [(dfb.ADDR_SPEED, 64), (dfb.ADDR_CONTROL, 1)], wait=False)
    stimulus.commit(word_index(71, 25), ridge_writes(5, 0) + cfar_writes(1, 3)
                    + [(dfb.ADDR_DOPPLER_SCALE, 0x0140), (dfb.ADDR_ALPHA, 0x0700)])
    return stimulus.build(signal)


def ridge(tie_phase, tie_amplitude):
    hops = 75
    rng = np.random.default_rng(606)
    times = sample_times(hops)
    beams = np.arange(dfb.BEAMS)
    cosines = [min((beam - 7) * 4096, 32767) for beam in beams]
    ridge_bins = (8 * (beams - 7)) % dfb.POINTS

    signal = noise(rng, hops, 150)
    signal += reverberation(rng, hops, ridge_bins, 7000, spread=0.5)
    signal += tone(times, (ridge_bins + 12) % dfb.POINTS, 2200, rng.uniform(0, 2 * np.pi, dfb.BEAMS))

    # beam 7 looks along the track (pred 0) and sees a real tone, so bins 3 and 253 tie
    signal[:, 7] = tie_amplitude * np.cos(2 * np.pi * 3 * times[:, 0] / dfb.POINTS + tie_phase)

    stimulus = Stimulus()
    stimulus.commit(None, beam_cos_writes(cosines) + [(dfb.ADDR_SPEED, 64)] + ridge_writes(4, 2))
    stimulus.commit(word_index(65, 30), [(dfb.ADDR_SPEED, 72)])
    stimulus.commit(word_index(67, 30), ridge_writes(4, 0))
    stimulus.commit(word_index(68, 30), [(dfb.ADDR_SPEED, 70)])
    stimulus.commit(word_index(70, 30), ridge_writes(8, 5))
    stimulus.commit(word_index(72, 30), [(dfb.ADDR_DOPPLER_SCALE, 0x0080)] + ridge_writes(4, 35))
    return stimulus.build(signal)


def ridge_with_tie():
    # search the tone for an exact tie of bins 3 and 253 at the peak of beam 7
    rng = np.random.default_rng(607)
    for _ in range(400):
        phase = float(rng.uniform(0, 2 * np.pi))
        amplitude = float(rng.choice([9.0, 12.0, 15.0, 20.0, 30.0]))
        operations = ridge(phase, amplitude)
        model = dfb.run_model(operations)
        for hop in model.hops[:-1]:
            centre, peak, tied = hop.ridge[7]
            if tied == 2 and peak == 3 and hop.hop >= 65:
                return operations
    raise RuntimeError("no tie found for the ridge case")


def ping():
    hops = 73
    rng = np.random.default_rng(707)
    times = sample_times(hops)
    signal = noise(rng, hops, 180)
    signal += reverberation(rng, hops, np.zeros(dfb.BEAMS), 5000)
    signal += chirp(times, rng.uniform(10, 246, dfb.BEAMS), 0.008, 2500)

    stimulus = Stimulus()
    stimulus.at(word_index(20), dfb.ping_op(3))
    stimulus.at(word_index(64), dfb.ping_op(10))
    stimulus.at(word_index(65, 63), dfb.ping_with_word_op(11))
    stimulus.at(word_index(67, 30), dfb.ping_op(12))
    stimulus.at(word_index(69, 5), dfb.ping_op(13))
    stimulus.at(word_index(69, 50), dfb.ping_op(14))
    stimulus.at(word_index(71), dfb.ping_with_word_op(15))
    stimulus.at(word_index(72, 17), dfb.ping_op(16), dfb.ping_op(17))
    return stimulus.build(signal)


def resets():
    rng = np.random.default_rng(808)
    beams = np.arange(dfb.BEAMS)
    cosines = [min((beam - 7) * 4096, 32767) for beam in beams]

    def segment(hops, ridge_bins):
        times = sample_times(hops)
        signal = noise(rng, hops, 160)
        signal += reverberation(rng, hops, ridge_bins, 6000)
        signal += chirp(times, rng.uniform(40, 220, dfb.BEAMS), 0.005, 2600)
        return signal

    # before the sclk reset: 21 words into hop 67, then idle while hops drain
    first = Stimulus()
    first.commit(None, beam_cos_writes(cosines) + [(dfb.ADDR_SPEED, 48), (dfb.ADDR_ALPHA, 0x0600)])
    first.at(word_index(40), dfb.reg_write_op(dfb.ADDR_RIDGE, 4 << 16 | 6))
    operations = first.build(segment(68, (6 * (beams - 7)) % dfb.POINTS), words=word_index(67, 21))
    operations += [dfb.idle_op(10000), dfb.sreset_op(6)]

    # after it: uncommitted RIDGE is in use, then an hclk reset and a commit
    second = Stimulus()
    second.at(word_index(64, 21), dfb.hreset_op(3))
    second.commit(word_index(65, 44), cfar_writes(1, 2))
    operations += second.build(segment(68, (6 * (beams - 7)) % dfb.POINTS))
    return operations


CASES = {
    "workload": workload,
    "latency": latency,
    "cfar_wrap": cfar_wrap,
    "bfp": bfp,
    "settings": settings,
    "ridge": ridge_with_tie,
    "ping": ping,
    "resets": resets,
}


# files

def write_hex(path, values):
    lines = [f"{len(values):016X}"] + [f"{value:016X}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def summarize(name, operations, model):
    hops = sum(1 for op in operations if op >> 56 == dfb.WORD) // dfb.HOP_WORDS
    processed = len(model.hops)
    records = sum(len(hop.records) for hop in model.hops)
    counts = [len(hop.records) for hop in model.hops]
    every_hop = bool(model.hops) and min(counts) > 0
    print(f"{name:10s} hops {hops:4d}  processed {processed:3d}  records {records:5d}  "
          f"per hop {min(counts)}..{max(counts)}  overflow {int(model.overflow)}  "
          f"every hop {int(every_hop)}")
    return every_hop


def generate(names, cases_dir):
    for name in names:
        operations = CASES[name]()
        model = dfb.run_model(operations)
        if model.hazards:
            raise RuntimeError(f"{name}: {model.hazards}")
        every_hop = summarize(name, operations, model)
        folder = cases_dir / name
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "stimulus.hex", operations)
        write_hex(folder / "expected.hex", model.records)
        write_hex(folder / "status.hex", [int(model.overflow) | int(every_hop) << 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()
    generate(arguments.names, arguments.out)


if __name__ == "__main__":
    main()
