# ---------------------------------------------------------------------------
# make_checks.py   Stimulus and expected words of the check benches
# ---------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import pcp_model as model  # noqa: E402

# Operations of pcp_check_tb
OP_WRITE   = 0x1
OP_READ    = 0x2
OP_STROBE  = 0x3
OP_SAMPLE  = 0x4
OP_EXPECT  = 0x5
OP_WAIT    = 0x6
OP_TRAFFIC = 0x7
OP_DRAIN   = 0x8
OP_RESET   = 0x9
OP_PACE    = 0xA
OP_PAUSE   = 0xB
OP_END     = 0xF

CTRL_RUN       = model.CTRL_ENABLE | model.CTRL_SUBTRACT | model.CTRL_HOLD_OFF
CONFIG_WAIT    = 60
STROBE_WAIT    = 4
DRAIN_CYCLES   = 200_000
RESET_CYCLES   = 16
CHIRP_LENGTH   = 64


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

class Stimulus:

    def __init__(self):
        self.lines = []
        self.model = model.HarlechPcp()

    def emit(self, op, a=0, b=0, c=0):
        self.lines.append(f"{op:x} {a & 0xFFFF_FFFF:x} {b & 0xFFFF_FFFF:x} {c & 0xFFFF_FFFF:x}")

    def write(self, address, data):
        self.model.write(address, data)
        self.emit(OP_WRITE, address, data)

    def read(self, address, mask=0xFFFF_FFFF):
        self.emit(OP_READ, address, self.model.read(address), mask)

    def configure(self, ctrl, mask, window_start, window_offset, window_width, thresholds):
        self.write(model.ADDRESS_CTRL, ctrl)
        self.write(model.ADDRESS_IFFT_MASK, mask)
        self.write(model.ADDRESS_WIN_START, window_start)
        self.write(model.ADDRESS_WIN_OFFSET, window_offset)
        self.write(model.ADDRESS_WIN_WIDTH, window_width)
        for index, threshold in enumerate(thresholds):
            self.write(model.ADDRESS_THRESHOLD0 + 4 * index, threshold)
        self.write(model.ADDRESS_COMMIT, 1)

    def load_replica(self, half, words):
        for bin_index, word in enumerate(words):
            self.write(model.REPLICA_BASE + 8 * bin_index + 4 * half, word)

    def load_templates(self, words):
        for index, word in enumerate(words):
            self.write(model.TEMPLATE_BASE + 4 * index, word)

    def reset(self, compute, fabric, cycles=RESET_CYCLES):
        if compute:
            self.model.compute_reset()
            self.emit(OP_EXPECT, model.RECORD_RESET, 0x3)
        self.emit(OP_RESET, int(compute) | (int(fabric) << 1), cycles)
        if fabric:
            self.model.fabric_reset()

    def strobe_only(self):
        self.emit(OP_WAIT, CONFIG_WAIT)
        self.model.strobe()
        self.emit(OP_STROBE)
        self.emit(OP_WAIT, STROBE_WAIT)

    def samples(self, samples):
        for position, sample in enumerate(samples):
            flags = int(position == 0) | (int(position == len(samples) - 1) << 1)
            self.emit(OP_SAMPLE, sample, flags)

    def pulse(self, samples, traffic_gate=None, traffic_count=0):
        """Strobe and one pulse; the expected words come first."""
        self.emit(OP_WAIT, CONFIG_WAIT)
        self.model.strobe()
        words = self.model.pulse(samples)
        for data, tuser, tlast in words:
            self.emit(OP_EXPECT, data, tuser | (tlast << 1))
        if traffic_gate is not None:
            self.emit(OP_TRAFFIC, traffic_gate, traffic_count)
        self.emit(OP_STROBE)
        self.emit(OP_WAIT, STROBE_WAIT)
        self.samples(samples)
        self.emit(OP_DRAIN, DRAIN_CYCLES)
        return self.model.last_detail

    def save(self, path):
        self.emit(OP_END)
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


# ---------------------------------------------------------------------------
# Signals
# ---------------------------------------------------------------------------

def quantize(values):
    values = np.asarray(values, dtype=complex)
    i = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return [int(w) for w in model.pack(i, q)]


def spectrum_words(taps):
    spectrum = np.fft.fft(np.asarray(taps, dtype=complex), model.POINTS)
    largest = max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    return quantize(spectrum * (0.9 * 32768 / largest))


def chirp(times):
    t = np.asarray(times, dtype=float)
    inside = (t >= 0) & (t <= CHIRP_LENGTH - 1)
    window = np.sin(np.pi * (t + 1) / (CHIRP_LENGTH + 1)) ** 2
    centre = t - (CHIRP_LENGTH - 1) / 2
    return np.where(inside, window * np.exp(1j * np.pi * 0.8 * centre ** 2 / CHIRP_LENGTH), 0)


def noise(rng, count, sigma):
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


# ---------------------------------------------------------------------------
# Butterfly latency: one chirp pulse through every pass
# ---------------------------------------------------------------------------

def make_butterfly(path):
    rng = np.random.default_rng(11)
    stimulus = Stimulus()

    matched = np.conj(chirp(CHIRP_LENGTH - 1 - np.arange(CHIRP_LENGTH)))
    stimulus.load_replica(1, spectrum_words(matched))
    stimulus.load_templates(quantize(noise(rng, 256, 3000)))
    stimulus.configure(CTRL_RUN | model.CTRL_REPLICA_SEL, 0x0F, 300, 40, 96, (0xF000, 0x0000, 0x1000))
    stimulus.read(model.ADDRESS_CTRL)

    count = 700
    n = np.arange(count)
    echo = 6000 * chirp(n - 310) + 1500 * np.exp(0.7j) * chirp(n - 120) + noise(rng, count, 40)
    detail = stimulus.pulse(quantize(echo))
    stimulus.save(path)
    print(f"butterfly: 1 pulse of {count} samples, peak {detail['surface']['peak']}")


# ---------------------------------------------------------------------------
# Surface loop: peaks placed in the window
# ---------------------------------------------------------------------------

SURFACE_LENGTH = 520
SPIKE_TAPS     = [0.9, 0.25 - 0.1j, 0.1]


def window_start_due(stimulus, window_start, window_offset):
    state = stimulus.model
    if state.first_due or state.last_peak is None:
        return window_start
    return max(0, state.last_peak - window_offset)


def make_surface(path, table):
    rng = np.random.default_rng(12)
    stimulus = Stimulus()

    stimulus.load_replica(0, spectrum_words(SPIKE_TAPS))
    stimulus.load_templates(quantize(noise(rng, 256, 2500)))

    window_start = 200
    thresholds   = (0xF000, 0x0000, 0x1000)

    # Name, width, offset, peak place and the gate before the window end at
    # which template traffic starts. The last window of 128 gates ends in
    # the middle of a block, so the traffic runs through its decision.
    cases = [
        ("second",      64,  40, "second", None),
        ("middle",      64,  40, "middle", None),
        ("second-last", 64,  40, "last",   None),
        ("moved",       128, 40, "moved",  None),
        ("ahb",         128, 97, "middle", 16),
    ]

    rows = []
    for name, width, window_offset, place, traffic_before in cases:
        stimulus.configure(CTRL_RUN, 0, window_start, window_offset, width, thresholds)
        start = window_start_due(stimulus, window_start, window_offset)
        end = min(start + width - 1, SURFACE_LENGTH - 1)

        signal = noise(rng, SURFACE_LENGTH, 30)
        if place == "second":
            peak = start + 1
        elif place == "middle":
            peak = (start + end) // 2
        else:
            peak = end - 1
        if place == "moved":
            signal[start + 1] = 6000 * np.exp(0.3j)
        signal[peak] = 14000 * np.exp(1.1j)

        traffic_gate = None if traffic_before is None else end - traffic_before
        detail = stimulus.pulse(quantize(signal), traffic_gate, 24)
        surface = detail["surface"]
        if not surface["found"] or surface["peak"] != peak or surface["window_start"] != start:
            raise SystemExit(f"surface case {name}: model peak {surface['peak']} at window "
                             f"{surface['window_start']}, intended {peak} at {start}")
        rows.append(f"{detail['config']['pulse_number']} {name} {start} {surface['window_length']} {peak}")

    stimulus.save(path)
    with open(table, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"surface: {len(rows)} pulses of {SURFACE_LENGTH} samples")


# ---------------------------------------------------------------------------
# FIFO fill: one sample in 13 cycles without hold-off, output pauses
# ---------------------------------------------------------------------------

PAUSE_TAKE   = 0
PAUSE_GATE   = 1
PAUSE_LENGTH = 200
RELEASE_PAUSE_LENGTH = 200
BLOCK_GATES  = 192
MOVED_END    = 3 * BLOCK_GATES + 8


def gate_trigger(pulse, gate):
    return (pulse << 16) | gate


def long_pauses():
    """Trigger, index, delay and name of each pause in the long pulse.

    Read-out and stage 0 pauses come every other block. The sweep then
    pauses once a block, 100 cycles later in each block than in the one
    before, so its pauses stay about a block apart and cover a whole block
    interval.
    """
    pauses = []
    for block, gate in zip(range(2, 12, 2), (0, 16, 64, 128, 180)):
        pauses.append((PAUSE_GATE, gate_trigger(1, block * BLOCK_GATES + gate), 0, f"read-out gate {gate}"))
    for block, delay in zip(range(13, 19, 2), (0, 40, 100)):
        pauses.append((PAUSE_TAKE, block, delay, f"stage 0 cycle {delay}"))
    for step in range(25):
        pauses.append((PAUSE_TAKE, 20 + step, 100 * step, f"sweep {100 * step}"))
    return pauses


def make_fifo(path, table, interval, pause=PAUSE_LENGTH, release_pause=RELEASE_PAUSE_LENGTH):
    rng = np.random.default_rng(14)
    stimulus = Stimulus()
    names = []

    matched = np.conj(chirp(CHIRP_LENGTH - 1 - np.arange(CHIRP_LENGTH)))
    stimulus.load_replica(0, spectrum_words(matched))
    stimulus.load_templates(quantize(noise(rng, 256, 3000)))
    ctrl = model.CTRL_ENABLE | model.CTRL_SUBTRACT
    stimulus.configure(ctrl, 0x03, 4000, 20, 128, (0xF000, 0x0000, 0x1000))
    stimulus.write(model.ADDRESS_COMMIT, 1)
    stimulus.emit(OP_PACE, interval)

    # Long pulse
    pauses = long_pauses()
    count = (pauses[-1][1] + 3) * BLOCK_GATES
    for trigger, index, delay, name in pauses:
        stimulus.emit(OP_PAUSE, trigger, index, (delay << 16) | pause)
        names.append(name)
    n = np.arange(count)
    echo = 5000 * chirp(n - 4040) + 1200 * np.exp(0.4j) * chirp(n - 900) + noise(rng, count, 40)
    stimulus.pulse(quantize(echo))

    # Moved peaks. The running peak stays on the window's second gate until
    # the new peak at its second-last gate, so the locator holds the last
    # window gate, early in the read-out of block 3, until 125 held gates
    # have left. A pause around that time stops the releases and with them
    # the read-out, which the next block's stage 0 waits for.
    window_start = MOVED_END - 127
    old_peak = window_start + 1
    new_peak = MOVED_END - 1
    moments = [(new_peak - 96, 0), (new_peak - 48, 0), (new_peak, 0), (new_peak, 40), (new_peak, 80),
               (new_peak, 120)]
    for pulse, (gate, delay) in enumerate(moments, start=2):
        stimulus.write(model.ADDRESS_WIN_OFFSET, stimulus.model.last_peak - window_start)
        stimulus.write(model.ADDRESS_COMMIT, 1)
        stimulus.emit(OP_PAUSE, PAUSE_GATE, gate_trigger(pulse, gate), (delay << 16) | release_pause)
        names.append(f"moved peak gate {gate - new_peak} cycle {delay}")
        n = np.arange(1024)
        echo = 9000 * chirp(n - (new_peak - CHIRP_LENGTH + 1)) \
            + 8100 * np.exp(0.9j) * chirp(n - (old_peak - CHIRP_LENGTH + 1)) + noise(rng, 1024, 40)
        detail = stimulus.pulse(quantize(echo))
        surface = detail["surface"]
        if surface["window_start"] != window_start or surface["peak"] != new_peak:
            raise SystemExit(f"FIFO pulse {pulse}: window {surface['window_start']} peak {surface['peak']}, "
                             f"intended {window_start} and {new_peak}")
        powers = [model.power(word) for word in detail["uncorrected"][old_peak:new_peak]]
        if int(np.argmax(powers)) != 0:
            raise SystemExit(f"FIFO pulse {pulse}: the running peak leaves gate {old_peak}")

    stimulus.save(path)
    with open(table, "w") as handle:
        handle.write("".join(f"{name}\n" for name in names))
    print(f"fifo: 1 pulse of {count} samples and {len(moments)} of 1024, one in {interval} cycles, "
          f"{len(names)} pauses of {pause} cycles, {release_pause} at a surface release")


# ---------------------------------------------------------------------------
# Reset: both resets at the minimum length, then traffic
# ---------------------------------------------------------------------------

def make_reset(path):
    rng = np.random.default_rng(13)
    stimulus = Stimulus()

    stimulus.read(model.ADDRESS_ID)
    stimulus.configure(CTRL_RUN, 0x03, 10, 8, 16, (0xF000, 0x0000, 0x1000))
    stimulus.read(model.ADDRESS_WIN_WIDTH)
    stimulus.load_replica(0, spectrum_words(SPIKE_TAPS))
    stimulus.load_templates(quantize(noise(rng, 256, 2500)))
    stimulus.read(model.TEMPLATE_BASE + 4)
    stimulus.read(model.REPLICA_BASE + 8)
    stimulus.pulse(quantize(noise(rng, 40, 3000)))

    # A pulse cut by a compute reset, with the fabric running
    stimulus.strobe_only()
    stimulus.samples(quantize(noise(rng, 100, 3000)))
    stimulus.emit(OP_WAIT, 100)
    stimulus.reset(True, False)

    # Fabric reset alone, then a whole pulse
    stimulus.reset(False, True)
    stimulus.read(model.ADDRESS_CTRL)
    stimulus.write(model.ADDRESS_CTRL, CTRL_RUN)
    stimulus.write(model.ADDRESS_COMMIT, 1)
    stimulus.read(model.TEMPLATE_BASE + 4)
    stimulus.pulse(quantize(noise(rng, 20, 3000)))

    # Both resets while a pulse is in flight
    stimulus.strobe_only()
    stimulus.samples(quantize(noise(rng, 30, 3000)))
    stimulus.emit(OP_WAIT, 300)
    stimulus.reset(True, True)
    stimulus.read(model.ADDRESS_CTRL)
    stimulus.emit(OP_WAIT, 200)
    stimulus.save(path)
    print("reset: both resets, compute alone, fabric alone, with traffic")


def main(arguments):
    parser = argparse.ArgumentParser(prog="make_checks.py")
    parser.add_argument("check", choices=["butterfly", "surface", "fifo", "reset"])
    parser.add_argument("output", help="stimulus file")
    parser.add_argument("--table", help="case table of the surface check, pause table of the FIFO check")
    parser.add_argument("--interval", type=int, default=13, help="cycles between samples of the FIFO check")
    parser.add_argument("--pause", type=int, default=PAUSE_LENGTH, help="m_axis_tready pause of the FIFO check")
    parser.add_argument("--release-pause", type=int, default=RELEASE_PAUSE_LENGTH,
                        help="m_axis_tready pause of the FIFO check around a surface release")
    options = parser.parse_args(arguments)

    if options.check == "butterfly":
        make_butterfly(options.output)
    elif options.check == "surface":
        if not options.table:
            parser.error("the surface check needs --table")
        make_surface(options.output, options.table)
    elif options.check == "fifo":
        if not options.table:
            parser.error("the FIFO check needs --table")
        make_fifo(options.output, options.table, options.interval, options.pause, options.release_pause)
    else:
        make_reset(options.output)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
