#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py   Stimulus and expected gates for the engine testbench
# ---------------------------------------------------------------------------
"""Write the memory files of the engine testbench for every case.

    python3 tests/unit/engine/make_cases.py OUTPUT_DIRECTORY

Each case folder holds:

    beats.hex      one input beat a line: gap[63:48] tuser[33] tlast[32] data[31:0]
    configs.hex    one pulse a line: measure[30] missed[29] overflow[28] replica[24]
                   mask[23:16] number[15:0]
    expected.hex   one gate a line: number[51:36] saturation[35] overflow[34]
                   first[33] last[32] data[31:0], or one line for a pulse
                   that loses samples: unchecked[52] number[51:36]
    replica.hex    256 bins, replica 1 in 63:32 and replica 0 in 31:0
    counts.hex     beats, pulses, gates
"""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import pcp_model as model  # noqa: E402

FULL_RATE_GAP = 1
SLOW_GAP = 12
BLOCK_CYCLES = 2450


# ---------------------------------------------------------------------------
# Signals
# ---------------------------------------------------------------------------

def random_words(generator, count, amplitude):
    return [model.pack(generator.randint(-amplitude, amplitude),
                       generator.randint(-amplitude, amplitude)) for _ in range(count)]


def full_scale_words(generator, count):
    values = (-32768, 32767)
    return [model.pack(generator.choice(values), generator.choice(values)) for _ in range(count)]


def impulse(count, position, value=0x4000):
    words = [0] * count
    words[position] = model.pack(value, 0)
    return words


def filter_replica(generator, taps, amplitude):
    """Spectrum of a short filter, quantized to Q1.15 by the model's rounding."""
    import numpy as np
    coefficients = np.zeros(model.POINTS, dtype=complex)
    for index in range(taps):
        coefficients[index] = complex(generator.uniform(-1, 1), generator.uniform(-1, 1))
    spectrum = np.fft.fft(coefficients)
    spectrum *= amplitude / max(1e-9, np.max(np.abs(spectrum.real)), np.max(np.abs(spectrum.imag)))
    words = []
    for value in spectrum:
        real = model.sat16(int(np.floor(value.real * 32768 + 0.5)))[0]
        imaginary = model.sat16(int(np.floor(value.imag * 32768 + 0.5)))[0]
        words.append(model.pack(real, imaginary))
    return words


# ---------------------------------------------------------------------------
# Expected gates
# ---------------------------------------------------------------------------

def pulse_gates(samples, replica, mask):
    gates = []
    saturated = False
    count = len(samples)
    for block in range((count + model.BLOCK_NEW - 1) // model.BLOCK_NEW):
        result, flag = model.process_block(model.block_samples(samples, block), replica, mask)
        saturated = saturated or flag
        gates.extend(result[model.BLOCK_OVERLAP:])
    return gates[:count], saturated


class Case:
    def __init__(self, name, replicas):
        self.name = name
        self.replicas = replicas
        self.beats = []
        self.configs = []
        self.expected = []
        self.previous_blocks = 0

    def pulse(self, samples, mask, replica_select=0, gap=SLOW_GAP, missed=False,
              measure=False, lead=None, ends=True, overflow=False, dropped=False):
        # By default a pulse starts once the engine has room for it
        if lead is None:
            lead = 20 + BLOCK_CYCLES * self.previous_blocks
        self.previous_blocks = 0 if missed else -(-len(samples) // model.BLOCK_NEW)
        number = len(self.configs) + 1
        self.configs.append((measure << 30) | (missed << 29) | ((overflow or dropped) << 28)
                            | (replica_select << 24) | (mask << 16) | number)
        for index, word in enumerate(samples):
            tuser = int(index == 0)
            tlast = int(ends and index == len(samples) - 1)
            wait = lead if index == 0 else gap
            self.beats.append((wait << 48) | (tuser << 33) | (tlast << 32) | word)
        if missed or dropped:
            return
        if overflow:
            self.expected.append((1 << 52) | (number << 36))
            return
        cut = len(samples) > model.PULSE_SAMPLE_LIMIT
        gates, saturated = pulse_gates(samples[:model.PULSE_SAMPLE_LIMIT],
                                       self.replicas[replica_select], mask)
        for index, gate in enumerate(gates):
            first = int(index == 0)
            last = int(index == len(gates) - 1)
            flags = (saturated << 3) | (cut << 2) | (first << 1) | last if last else (first << 1)
            self.expected.append((number << 36) | (flags << 32) | gate)

    def write(self, directory):
        folder = directory / self.name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "beats.hex").write_text("".join(f"{word:016x}\n" for word in self.beats))
        (folder / "configs.hex").write_text("".join(f"{word:08x}\n" for word in self.configs))
        (folder / "expected.hex").write_text("".join(f"{word:016x}\n" for word in self.expected))
        replica = [(self.replicas[1][index] << 32) | self.replicas[0][index]
                   for index in range(model.POINTS)]
        (folder / "replica.hex").write_text("".join(f"{word:016x}\n" for word in replica))
        counts = (len(self.beats), len(self.configs), len(self.expected))
        (folder / "counts.hex").write_text("".join(f"{value:08x}\n" for value in counts))


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def build_cases():
    generator = random.Random(1)
    unit = [model.pack(32767, 0)] * model.POINTS
    filters = [filter_replica(generator, 65, 0.9), filter_replica(generator, 17, 0.5)]
    cases = []

    case = Case("random", filters)
    case.pulse(random_words(generator, 384, 6000), 0x00, gap=FULL_RATE_GAP, measure=True)
    case.pulse(random_words(generator, 600, 12000), 0x0F, replica_select=1)
    case.pulse(random_words(generator, 250, 3000), 0x00)
    cases.append(case)

    case = Case("impulse", [unit, filters[0]])
    case.pulse(impulse(256, 0), 0x00)
    case.pulse(impulse(300, 200), 0x00, replica_select=1)
    case.pulse(impulse(192, 191, 0x7fff), 0x00)
    cases.append(case)

    case = Case("full_scale", filters)
    case.pulse(full_scale_words(generator, 400), 0x00)
    case.pulse(full_scale_words(generator, 200), 0xFF, replica_select=1)
    cases.append(case)

    case = Case("masks", filters)
    for mask in (0x00, 0xFF, 0x0F, 0xA5, 0x80):
        case.pulse(random_words(generator, 200, 20000), mask, replica_select=mask & 1)
    cases.append(case)

    case = Case("short", filters)
    for length in (1, 2, 63, 64, 65, 191, 192, 193, 385):
        case.pulse(random_words(generator, length, 8000), 0x03, gap=3)
    case.pulse(random_words(generator, 10, 8000), 0x00, missed=True, gap=3)
    case.pulse(random_words(generator, 130, 8000), 0x00, gap=0, lead=0)
    cases.append(case)

    # A pulse without tlast ends at the next first sample: with samples still
    # in the FIFO (200 at full rate), and with the FIFO empty. The second
    # pulse is short because the first one's last block holds most of the
    # input buffer until the engine is free. Then a pulse at full rate that
    # overflows the FIFO, and a normal one after it.
    case = Case("framer", filters)
    case.pulse(random_words(generator, 200, 8000), 0x01, gap=0, ends=False)
    case.pulse(random_words(generator, 30, 8000), 0x00, lead=0, ends=False)
    case.pulse(random_words(generator, 50, 8000), 0x00, lead=30)
    case.pulse(random_words(generator, 900, 8000), 0x00, gap=0, overflow=True)
    case.pulse(random_words(generator, 200, 8000), 0x02, lead=4 * BLOCK_CYCLES)
    cases.append(case)

    # Four short pulses fill the pulse table while the engine works on the
    # first, so the next two are dropped whole
    case = Case("table", filters)
    for index in range(6):
        case.pulse(random_words(generator, 5, 8000), 0x00, gap=0,
                   lead=None if index == 0 else 1, dropped=index >= 4)
    case.pulse(random_words(generator, 100, 8000), 0x00, lead=5 * BLOCK_CYCLES)
    cases.append(case)

    # The longest pulse: the 65,535th sample ends it and sets its overflow
    # flag, and the samples after it are dropped
    case = Case("long", filters)
    case.pulse(random_words(generator, 65540, 4000), 0x00, ends=True)
    case.pulse(random_words(generator, 300, 4000), 0x01, lead=2 * BLOCK_CYCLES)
    cases.append(case)

    return cases


def main(arguments):
    if len(arguments) != 1:
        print("usage: make_cases.py OUTPUT_DIRECTORY", file=sys.stderr)
        return 2
    directory = pathlib.Path(arguments[0])
    for case in build_cases():
        case.write(directory)
        print(case.name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
