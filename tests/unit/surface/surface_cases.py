#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# surface_cases.py   Locator and subtractor vectors from the model
# ---------------------------------------------------------------------------
"""Writes the stimulus and expected output of the surface unit testbench.

    python3 tests/unit/surface/surface_cases.py OUTPUT_DIR [--seed N] [--random N]

The files are generated and are not kept in the repository.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import pcp_model as model  # noqa: E402


# ---------------------------------------------------------------------------
# Pulse descriptor flags
# ---------------------------------------------------------------------------

FLAG_FIRST       = 1 << 0
FLAG_SUBTRACT    = 1 << 1
FLAG_OVERFLOW    = 1 << 2
FLAG_SATURATION  = 1 << 3
READY_ALWAYS     = 0 << 4
READY_RANDOM     = 1 << 4
READY_BURSTS     = 2 << 4
FLAG_GAPS        = 1 << 6
FLAG_MEASURE     = 1 << 7
FLAG_RESET       = 1 << 8
FLAG_MEMORY      = 1 << 9

NONE = 0xFFFF_FFFF
HEADER_WORDS = 13


def complex_word(i, q):
    return model.pack(max(-32768, min(32767, int(i))), max(-32768, min(32767, int(q))))


def noise(generator, count, level):
    return [complex_word(generator.randint(-level, level), generator.randint(-level, level))
            for _ in range(count)]


def echo(gates, centre, amplitude, width, generator, phase=None):
    """Adds a surface echo with a triangular envelope around centre."""
    if phase is None:
        phase = (generator.uniform(-1.0, 1.0), generator.uniform(-1.0, 1.0))
    norm = max(abs(phase[0]), abs(phase[1]), 1e-3)
    for offset in range(-width, width + 1):
        gate = centre + offset
        if 0 <= gate < len(gates):
            scale = amplitude * (1.0 - abs(offset) / (width + 1))
            i, q = model.unpack(gates[gate])
            gates[gate] = complex_word(i + scale * phase[0] / norm, q + scale * phase[1] / norm)


class Pulse:
    def __init__(self, gates, first=False, subtract=True, window_start=0, window_offset=0,
                 window_width=64, thresholds=(0xE000, 0x0000, 0x2000), ready=READY_ALWAYS,
                 gaps=False, measure=False, memory=False, overflow=False, saturation=0,
                 strobe_offset=0, reset_after=False):
        self.gates = [int(g) & 0xFFFF_FFFF for g in gates]
        self.first = first
        self.subtract = subtract
        self.window_start = window_start
        self.window_offset = window_offset
        self.window_width = window_width
        self.thresholds = thresholds
        self.ready = ready
        self.gaps = gaps
        self.measure = measure
        self.memory = memory
        self.overflow = overflow
        self.saturation = min(int(saturation), model.SATURATION_HOLD)
        self.strobe_offset = strobe_offset
        self.reset_after = reset_after


def last_gate_saturates(pulse, templates):
    """True when the last gate of a first pulse is corrected and saturates."""
    surface = model.locate(pulse.gates, pulse.window_start, pulse.window_width, pulse.thresholds)
    if not (surface["found"] and pulse.subtract):
        return False
    if surface["peak"] + model.CORRECTED_AFTER < len(pulse.gates) - 1:
        return False
    _, with_last = model.subtract_counted(pulse.gates, surface["peak"], surface["index"],
                                          templates)
    _, without_last = model.subtract_counted(pulse.gates[:-1], surface["peak"],
                                             surface["index"], templates)
    return with_last > without_last


# ---------------------------------------------------------------------------
# Templates
# ---------------------------------------------------------------------------

def make_templates(generator):
    words = []
    for index in range(4):
        for entry in range(model.TEMPLATE_LENGTH):
            shape = 1.0 - abs(entry - 32 - index * 0.25) / 33.0
            i = 30000 * shape * (1 if entry % 3 else -1)
            q = 12000 * shape + generator.randint(-500, 500)
            words.append(complex_word(i, q))
    # Template 3 holds small integers, so a peak value of one half gives
    # products that lie exactly halfway between two results
    for entry in range(model.TEMPLATE_LENGTH):
        words[192 + entry] = complex_word(entry - 32, 2 * entry - 63)
    # Full-scale words drive the subtraction into saturation
    words[32] = complex_word(32767, 32767)
    words[33] = complex_word(-32768, 32767)
    words[64 + 32] = complex_word(-32768, -32768)
    return words


# ---------------------------------------------------------------------------
# Directed and random pulses
# ---------------------------------------------------------------------------

def directed_pulses(generator, templates):
    pulses = []

    def surface(count, centre, amplitude=12000, width=3, level=300):
        gates = noise(generator, count, level)
        echo(gates, centre, amplitude, width, generator)
        return gates

    # Latency: peak at the second, middle and second-last window gate
    gates = surface(400, 151)
    pulses.append(Pulse(gates, first=True, window_start=150, window_width=64,
                        measure=True, memory=True))
    gates = surface(400, 152)
    pulses.append(Pulse(gates, window_offset=2, window_width=64, measure=True, memory=True))
    gates = surface(400, 214)
    pulses.append(Pulse(gates, first=True, window_start=150, window_width=128,
                        measure=True, memory=True))
    gates = surface(400, 212)
    pulses.append(Pulse(gates, first=True, window_start=150, window_width=64,
                        measure=True, memory=True))

    # Peak that moves to the second-last gate of a full window
    gates = noise(generator, 600, 300)
    echo(gates, 210, 9000, 2, generator)
    echo(gates, 326, 15000, 1, generator)
    pulses.append(Pulse(gates, first=True, window_start=200, window_width=128,
                        measure=True, memory=True))

    # Tracking from the last peak, and an offset beyond the peak
    gates = surface(500, 330)
    pulses.append(Pulse(gates, window_offset=20, window_width=40, ready=READY_RANDOM))
    gates = surface(300, 20)
    pulses.append(Pulse(gates, window_offset=1000, window_width=60, ready=READY_RANDOM,
                        gaps=True))

    # Window at the pulse start, peak before gate 32
    gates = surface(100, 5)
    pulses.append(Pulse(gates, first=True, window_start=0, window_width=16, measure=True,
                        memory=True))

    # Window clipped by the pulse end, correction cut by the last gate
    gates = surface(200, 198, width=1)
    pulses.append(Pulse(gates, first=True, window_start=170, window_width=64, measure=True))

    # Windows under three gates, empty windows and a window past the pulse
    gates = surface(120, 60)
    pulses.append(Pulse(gates, first=True, window_start=118, window_width=64))
    pulses.append(Pulse(surface(120, 60), first=True, window_start=50, window_width=2))
    pulses.append(Pulse(surface(120, 60), first=True, window_start=50, window_width=1))
    pulses.append(Pulse(surface(120, 60), first=True, window_start=50, window_width=0))
    pulses.append(Pulse(surface(120, 60), first=True, window_start=140, window_width=64,
                        ready=READY_RANDOM))
    pulses.append(Pulse(surface(120, 60), first=True, window_start=119, window_width=64))

    # A pulse without a surface sends the next window back to WIN_START
    pulses.append(Pulse(surface(300, 100), first=True, window_start=80, window_width=40))
    pulses.append(Pulse(surface(300, 110), window_offset=400, window_width=0))
    pulses.append(Pulse(surface(300, 105), window_start=70, window_offset=10, window_width=40))
    pulses.append(Pulse(surface(300, 108), window_start=70, window_offset=10, window_width=40))

    # Peaks at the window ends are not candidates; equal maxima take the earliest
    gates = noise(generator, 200, 100)
    gates[50] = complex_word(20000, 0)
    gates[59] = complex_word(0, 20000)
    gates[53] = complex_word(3000, 4000)
    gates[56] = complex_word(4000, -3000)
    pulses.append(Pulse(gates, first=True, window_start=50, window_width=10))

    # Saturation in the subtraction and flags carried by the gate stream
    gates = noise(generator, 150, 20000)
    gates[70] = complex_word(32767, -32768)
    pulses.append(Pulse(gates, first=True, window_start=60, window_width=20, saturation=0,
                        ready=READY_RANDOM))
    pulses.append(Pulse(surface(150, 70), first=True, window_start=60, window_width=20,
                        overflow=True, saturation=1))

    # Engine count near the hold value, then added to by the subtraction
    gates = noise(generator, 150, 20000)
    gates[70] = complex_word(32767, -32768)
    pulses.append(Pulse(gates, first=True, window_start=60, window_width=20,
                        saturation=model.SATURATION_HOLD - 3))
    pulses.append(Pulse(list(gates), first=True, window_start=60, window_width=20,
                        saturation=model.SATURATION_HOLD))

    # The last gate of the pulse is corrected and saturates, so its count is
    # still pending in the subtractor when record word 0 is formed
    for ready, saturation in ((READY_ALWAYS, 0), (READY_ALWAYS, 5), (READY_RANDOM, 0)):
        gates = noise(generator, 100, 100)
        gates[80] = complex_word(20000, 0)
        gates[99] = complex_word(32767, 32767)
        pulse = Pulse(gates, first=True, window_start=60, window_width=30, ready=ready,
                      saturation=saturation)
        if not last_gate_saturates(pulse, templates):
            raise RuntimeError("last gate of the pending-saturation pulse does not saturate")
        pulses.append(pulse)

    # Threshold boundaries: D x 2^15 equal to T x P(q) for every threshold
    gates = noise(generator, 100, 10)
    gates[40] = complex_word(128, 0)
    gates[41] = complex_word(256, 0)
    gates[42] = complex_word(128, 0)
    pulses.append(Pulse(gates, first=True, window_start=38, window_width=8,
                        thresholds=(0x0000, 0x0000, 0x0000)))
    gates = noise(generator, 100, 10)
    gates[40] = complex_word(0, 0)
    gates[41] = complex_word(256, 0)
    gates[42] = complex_word(128, 0)
    pulses.append(Pulse(gates, first=True, window_start=38, window_width=8,
                        thresholds=(0x1FFF, 0x2000, 0x2001)))
    gates = noise(generator, 100, 10)
    gates[40] = complex_word(128, 0)
    gates[41] = complex_word(256, 0)
    gates[42] = complex_word(0, 0)
    pulses.append(Pulse(gates, first=True, window_start=38, window_width=8,
                        thresholds=(0xDFFF, 0xE000, 0xE001)))
    gates = noise(generator, 100, 10)
    gates[40] = complex_word(-32768, -32768)
    gates[41] = complex_word(-32768, -32768)
    gates[42] = complex_word(0, 0)
    pulses.append(Pulse(gates, first=True, window_start=39, window_width=8,
                        thresholds=(0x8000, 0x7FFF, 0x0000)))

    # Rounding ties of the clutter product, with offset index 3
    gates = noise(generator, 200, 50)
    gates[100] = complex_word(16384, -16384)
    gates[99] = complex_word(9000, 0)
    gates[101] = complex_word(9000, 0)
    pulses.append(Pulse(gates, first=True, window_start=90, window_width=20,
                        thresholds=(0x8000, 0x8000, 0x8000)))

    # Subtraction off, overrun, clamped width and a single gate
    pulses.append(Pulse(surface(300, 120), first=True, window_start=100, window_width=64,
                        subtract=False))
    pulses.append(Pulse(surface(300, 120), first=True, window_start=100, window_width=255,
                        strobe_offset=1, ready=READY_RANDOM))
    pulses.append(Pulse(noise(generator, 1, 1000), first=True, window_start=0, window_width=64))

    # Compute reset in mid-pulse, then a pulse with tracking restarted
    pulses.append(Pulse(surface(300, 120), first=True, window_start=100, window_width=64,
                        reset_after=True))
    pulses.append(Pulse(surface(300, 125), window_offset=5, window_width=64))

    # Long pulse with output stalls that fill the gate buffer
    gates = surface(1024, 700, amplitude=20000, width=4, level=2000)
    pulses.append(Pulse(gates, first=True, window_start=640, window_width=128,
                        ready=READY_BURSTS, gaps=True, memory=True))
    return pulses


def random_pulses(generator, count):
    pulses = []
    for number in range(count):
        length = generator.choice([3, 40, 150, 400, 700])
        gates = noise(generator, length, generator.choice([50, 2000, 20000]))
        for _ in range(generator.randint(0, 3)):
            echo(gates, generator.randrange(length), generator.randint(1000, 30000),
                 generator.randint(0, 5), generator)
        thresholds = tuple(generator.randrange(0x10000) for _ in range(3))
        if generator.random() < 0.6:
            thresholds = tuple(sorted(thresholds, key=lambda t: model.to_signed16(t)))
        pulses.append(Pulse(gates,
                            first=generator.random() < 0.3 or number == 0,
                            subtract=generator.random() < 0.85,
                            window_start=generator.randrange(0, length + 40),
                            window_offset=generator.randrange(0, 80),
                            window_width=generator.choice([0, 2, 3, 5, 64, 128, 200,
                                                           generator.randrange(256)]),
                            thresholds=thresholds,
                            ready=generator.choice([READY_ALWAYS, READY_RANDOM, READY_BURSTS]),
                            gaps=generator.random() < 0.5,
                            memory=generator.random() < 0.5,
                            overflow=generator.random() < 0.1,
                            saturation=(generator.choice([1, 2, 100, model.SATURATION_HOLD,
                                                          generator.randrange(1, 2048)])
                                        if generator.random() < 0.1 else 0),
                            strobe_offset=1 if generator.random() < 0.1 else 0))
    return pulses


# ---------------------------------------------------------------------------
# Expected output
# ---------------------------------------------------------------------------

def expected_words(pulses, templates):
    """Header and gate words of the stimulus, and the expected output words."""
    stimulus = []
    expected = [(model.RECORD_RESET, 1, 1)]
    last_peak = None

    for number, pulse in enumerate(pulses, start=1):
        count = len(pulse.gates)
        if pulse.first:
            last_peak = None
        if last_peak is None:
            window_start = pulse.window_start
        else:
            window_start = max(0, last_peak - pulse.window_offset)

        flags = FLAG_FIRST if pulse.first else 0
        flags |= FLAG_SUBTRACT if pulse.subtract else 0
        flags |= FLAG_OVERFLOW if pulse.overflow else 0
        flags |= FLAG_SATURATION if pulse.saturation else 0
        flags |= pulse.ready
        flags |= FLAG_GAPS if pulse.gaps else 0
        flags |= FLAG_MEASURE if pulse.measure else 0
        flags |= FLAG_RESET if pulse.reset_after else 0
        flags |= FLAG_MEMORY if pulse.memory else 0

        if pulse.reset_after:
            # Only the first half of the pulse is sent before the reset
            sent = pulse.gates[:count // 2]
            stimulus += [len(sent), number, flags, pulse.window_start, pulse.window_offset,
                         pulse.window_width, *pulse.thresholds, number, NONE, NONE,
                         pulse.saturation]
            stimulus += sent
            expected.append((model.RECORD_RESET, 1, 1))
            last_peak = None
            continue

        surface = model.locate(pulse.gates, window_start, pulse.window_width,
                               pulse.thresholds)
        corrected = pulse.gates
        saturations = pulse.saturation
        last_peak = surface["peak"] if surface["found"] else None
        if surface["found"] and pulse.subtract:
            corrected, corrected_saturations = model.subtract_counted(
                pulse.gates, surface["peak"], surface["index"], templates)
            saturations += corrected_saturations

        strobe_count = (number + pulse.strobe_offset) & 0xFFFF
        flags_word = number & 0xFFFF
        if not surface["found"]:
            flags_word |= model.RECORD_NO_SURFACE
        if strobe_count != number:
            flags_word |= model.RECORD_OVERRUN
        if pulse.overflow:
            flags_word |= model.RECORD_INPUT_OVERFLOW
        if saturations:
            flags_word |= model.RECORD_SATURATION
        flags_word |= min(saturations, model.SATURATION_HOLD) << model.RECORD_COUNT_SHIFT
        record = [flags_word,
                  surface["peak"] | (surface["index"] << 16),
                  surface["peak_value"],
                  surface["peak_power"],
                  surface["window_start"] | (surface["window_length"] << 16)]

        last_window_gate = NONE
        first_corrected = NONE
        if surface["found"] and pulse.subtract:
            last_window_gate = surface["window_start"] + surface["window_length"] - 1
            first_corrected = max(0, surface["peak"] - model.CORRECTED_BEFORE)
        if not pulse.measure:
            last_window_gate = NONE

        stimulus += [count, number, flags, pulse.window_start, pulse.window_offset,
                     pulse.window_width, *pulse.thresholds, strobe_count,
                     last_window_gate, first_corrected, pulse.saturation]
        stimulus += pulse.gates
        expected += [(word, 0, 0) for word in corrected]
        expected += [(word, 1, 0) for word in record[:-1]]
        expected.append((record[-1], 1, 1))

    stimulus += [0] * HEADER_WORDS
    return stimulus, expected


def write_hex(path, words, digits=8):
    with open(path, "w") as handle:
        handle.write("// generated by surface_cases.py\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main(arguments):
    parser = argparse.ArgumentParser(prog="surface_cases.py")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40)
    options = parser.parse_args(arguments)

    generator = random.Random(options.seed)
    templates = make_templates(generator)
    pulses = directed_pulses(generator, templates) + random_pulses(generator, options.random)
    stimulus, expected = expected_words(pulses, templates)

    os.makedirs(options.output, exist_ok=True)
    write_hex(os.path.join(options.output, "template.hex"), templates)
    write_hex(os.path.join(options.output, "stimulus.hex"), stimulus)
    write_hex(os.path.join(options.output, "expected.hex"),
              [len(expected)] + [(last << 33) | (user << 32) | data
                                 for data, user, last in expected], digits=9)
    print(f"{len(pulses)} pulses, {len(stimulus)} stimulus words, "
          f"{len(expected)} expected words")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
