#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py   Testbench cases from the reference model
# ---------------------------------------------------------------------------
"""Write the testbench cases tests/cases/NAME.hex from the reference model.

    python3 model/gen_cases.py [--out tests/cases] [NAME ...]

Each case is read by the testbench with $readmemh into 64-bit words: bits
63:60 hold the operation, 59:32 its argument and 31:0 its data. The bench
runs the words in order. AHB accesses block the case until they end, while
samples, strobes and expected output words are queued and run beside it.

====  =======  =============================================================
Op    Name     Argument and data
====  =======  =============================================================
1     WRITE    11:0 address, 14:12 hsize, 17:16 response (0 OKAY, 1 ERROR,
               2 either), 18 next access follows in the next cycle, 21:20
               htrans (0 NONSEQ, 1 IDLE, 2 BUSY, 3 SEQ), 22 address phase
               to another slave that inserts data wait cycles, 25:24 wait
               limit (0 idle memory, 1 replica busy, 2 template busy);
               data is the write data
2     READ     as WRITE, with 23 data not compared; data is the expected
               read data under the MASK
3     STROBE   0 given during a compute reset and ignored, 1 no wait of
               200 ns after a configuration write or commit, 2 given at the
               fourth clk edge after rst_n rises and ignored
4     SAMPLE   0 tuser, 1 tlast, 2 the pulse starts no packet, 3 offered in
               the cycle after the sample before it, 4 the sample is
               offered 27:8 times, with tuser, no packet and bit 3 on the
               first and tlast on the last; data is the sample
5     EXPECT   0 tuser, 1 tlast, 2 a run of up to data gates of unknown
               length, 3 data not compared, 4 the run has exactly data
               gates, 5 every gate of the run is zero, 6 word of the first
               and 7 of the second of two packets, either of which may
               come; data is the m_axis word
6     MASK     data is the compare mask of the next READ or EXPECT
7     WAIT     0 counts hclk instead of clk cycles; data is the count
8     SYNC     0 all samples sent, 1 all output words seen, 2 at most data
               output words outstanding, 3 STATUS.COMPUTE_RESET reads 0
9     INPUT    1:0 selects: 0 data is the cycles between samples, 1 data
               is the cycles from a strobe to a first sample, 2 data bit 0
               drives random values on idle inputs and bit 1 holds each
               sample until s_axis_tready takes it
10    READY    1:0 m_axis_tready mode: 0 high, 1 random with data percent
               high, 2 low, 3 pauses of up to data 15:0 cycles about every
               data 31:16 cycles
11    RESET    0 rst_n, 1 hresetn, 2 random start, 3 assert only, 4 release
               only; data is the low time in ns (0 for the minimum, 160)
12    SCENE    7:0 scene, 8 flag, 27:16 count; data is the parameter
15    END      waits for the outstanding output, then passes or fails
====  =======  =============================================================

Scenes are done inside the bench: 1 reset in each cycle of memory-window
transfers, with count further writes cut by hresetn in finer steps, 2 reset
in each cycle of configuration copies (data selects the resets: 1 rst_n,
2 hresetn, 4 both), 4 access in the first cycle after hresetn rises (data is
a memory address it writes), 5 memory access in the first cycle after rst_n
rises (data is the address, count the repetitions), 6 random activity
before the first reset (data is the cycles), 7 the workload figures (flag
marks the start of the window), 8 rst_n asserted data - 8 cycles from the
transfer of the last output word expected, 9 hresetn asserted across the
transfer of a MISSED event to STATUS in data steps, each followed by a
MISSED event that must arrive. Scene 9 needs no pending set.

In the first record word of a pulse the bench sets the overrun and input
overflow bits itself from the strobes, samples and gates that it saw.
"""

import argparse
import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pcp_model as model  # noqa: E402


# ---------------------------------------------------------------------------
# Case format
# ---------------------------------------------------------------------------

OP_WRITE  = 1
OP_READ   = 2
OP_STROBE = 3
OP_SAMPLE = 4
OP_EXPECT = 5
OP_MASK   = 6
OP_WAIT   = 7
OP_SYNC   = 8
OP_INPUT  = 9
OP_READY  = 10
OP_RESET  = 11
OP_SCENE  = 12
OP_END    = 15

OKAY   = 0
ERROR  = 1

NONSEQ = 0
IDLE   = 1
BUSY   = 2
SEQ    = 3

WAIT_IDLE     = 0
WAIT_REPLICA  = 1
WAIT_TEMPLATE = 2

READY_HIGH   = 0
READY_RANDOM = 1
READY_LOW    = 2
READY_PAUSES = 3

SCENE_MEMORY_SWEEP  = 1
SCENE_CONFIG_SWEEP  = 2
SCENE_FABRIC_FIRST  = 4
SCENE_COMPUTE_FIRST = 5
SCENE_RANDOM_START  = 6
SCENE_FIGURES       = 7
SCENE_PACKET_END    = 8
SCENE_STATUS_CUT    = 9

RESET_BOTH_KINDS = 7

ADDRESS_ID         = model.ADDRESS_ID
ADDRESS_CTRL       = model.ADDRESS_CTRL
ADDRESS_IFFT_MASK  = model.ADDRESS_IFFT_MASK
ADDRESS_WIN_START  = model.ADDRESS_WIN_START
ADDRESS_WIN_OFFSET = model.ADDRESS_WIN_OFFSET
ADDRESS_WIN_WIDTH  = model.ADDRESS_WIN_WIDTH
ADDRESS_THRESHOLD  = [model.ADDRESS_THRESHOLD0, model.ADDRESS_THRESHOLD1, model.ADDRESS_THRESHOLD2]
ADDRESS_STATUS     = model.ADDRESS_STATUS
ADDRESS_COMMIT     = model.ADDRESS_COMMIT
CONFIG_ADDRESSES   = sorted(model.REGISTER_FIELDS)

ENABLE      = model.CTRL_ENABLE
SUBTRACT    = model.CTRL_SUBTRACT
REPLICA_SEL = model.CTRL_REPLICA_SEL
HOLD_OFF    = model.CTRL_HOLD_OFF

STATUS_OVERRUN       = 0x001
STATUS_OVERFLOW      = 0x002
STATUS_MISSED        = 0x004
STATUS_COMPUTE_RESET = 0x100
STATUS_ALL           = 0x107
STATUS_STICKY        = 0x007

# hclk cycles that cover the delivery of a sticky status flag
STATUS_WAIT = 60

PULSE_SAMPLE_LIMIT = model.PULSE_SAMPLE_LIMIT


def template_address(index):
    return model.TEMPLATE_BASE + 4 * index


def replica_address(bin_index, half):
    return model.REPLICA_BASE + 8 * bin_index + 4 * half


class Case:
    """One case file, built together with the model's expectations."""

    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.words = []
        self.model = model.HarlechPcp()
        self.rng = np.random.default_rng(seed)
        self.pulses = []
        self.junk_enable = True
        self.respect_ready = False
        self.written = set()

    def emit(self, op, argument=0, data=0):
        assert 0 <= argument < (1 << 28)
        self.words.append((op << 60) | (argument << 32) | (int(data) & 0xFFFF_FFFF))

    # AHB
    def access(self, op, address, data, response, size, posted, trans, foreign, wait, compare):
        argument = (address & 0xFFF) | (size << 12) | (response << 16) | (int(posted) << 18)
        argument |= (trans << 20) | (int(foreign) << 22) | (int(not compare) << 23) | (wait << 24)
        self.emit(op, argument, data)

    def write(self, address, data, response=OKAY, size=2, posted=False, trans=NONSEQ,
              wait=WAIT_IDLE):
        if response == OKAY and trans in (NONSEQ, SEQ):
            self.model.write(address, data)
            self.written.add(address)
        self.access(OP_WRITE, address, data, response, size, posted, trans, False, wait, False)

    def read(self, address, expected=None, mask=0xFFFF_FFFF, response=OKAY, size=2,
             posted=False, trans=NONSEQ, wait=WAIT_IDLE, compare=True):
        if expected is None:
            expected = self.model.read(address) if response == OKAY else 0
        if response == OKAY and compare and address >= model.TEMPLATE_BASE:
            assert address in self.written, f"read of unwritten memory word 0x{address:03x}"

        if mask != 0xFFFF_FFFF:
            self.emit(OP_MASK, 0, mask)
        self.access(OP_READ, address, expected, response, size, posted, trans, False, wait, compare)

    def foreign(self, waits):
        """An address phase to another slave, with the next access behind it."""
        self.access(OP_WRITE, 0x0, waits, OKAY, 2, True, NONSEQ, True, WAIT_IDLE, False)

    def status(self, expected, mask=STATUS_ALL):
        self.read(ADDRESS_STATUS, expected, mask)

    # Configuration
    def configure(self, ctrl, mask=0, window_start=0, window_offset=0, window_width=64,
                  thresholds=(0, 0, 0)):
        self.write(ADDRESS_IFFT_MASK, mask)
        self.write(ADDRESS_WIN_START, window_start)
        self.write(ADDRESS_WIN_OFFSET, window_offset)
        self.write(ADDRESS_WIN_WIDTH, window_width)
        for address, threshold in zip(ADDRESS_THRESHOLD, thresholds):
            self.write(address, threshold & 0xFFFF)
        self.write(ADDRESS_CTRL, ctrl)
        self.commit()

    def commit(self, value=1):
        self.write(ADDRESS_COMMIT, value)

    def first_set(self, ctrl):
        """A strobe with ENABLE clear, so that the next set is a first one."""
        self.write(ADDRESS_CTRL, ctrl & ~ENABLE)
        self.commit()
        self.strobe()
        self.write(ADDRESS_CTRL, ctrl)
        self.commit()

    def load_replica(self, half, words):
        for bin_index, word in enumerate(words):
            self.write(replica_address(bin_index, half), word)

    def load_templates(self, words):
        for index, word in enumerate(words):
            self.write(template_address(index), word)

    # Stream
    def strobe(self, ignored=False, no_wait=False, early=False):
        if not (ignored or early):
            self.model.strobe()
        self.emit(OP_STROBE, int(ignored) | (int(no_wait) << 1) | (int(early) << 2))

    def samples(self, samples, no_packet=False, closed=True):
        for index, sample in enumerate(samples):
            first = index == 0
            last = closed and index == len(samples) - 1
            argument = int(first) | (int(last) << 1) | (int(first and no_packet) << 2)
            self.emit(OP_SAMPLE, argument, sample)

    def closing_pair(self, first_samples, first_name, second_samples, second_name, behind):
        """A pulse without tlast and the pulse whose first sample ends it.

        The strobe for the second pulse comes before the first pulse's last
        behind samples, and those and the second pulse's first sample are
        offered in consecutive cycles.
        """
        first_samples = [int(s) & 0xFFFF_FFFF for s in first_samples]
        second_samples = [int(s) & 0xFFFF_FFFF for s in second_samples]
        head = len(first_samples) - behind
        for index, sample in enumerate(first_samples):
            if index == head:
                self.emit(OP_STROBE)
            self.emit(OP_SAMPLE, int(index == 0) | (int(index > head) << 3), sample)
        for index, sample in enumerate(second_samples):
            argument = int(index == 0) | (int(index == len(second_samples) - 1) << 1)
            self.emit(OP_SAMPLE, argument | (int(index == 0) << 3), sample)

        for samples, name in ((first_samples, first_name), (second_samples, second_name)):
            words = self.model.pulse(samples)
            assert words, f"{name}: no pending set"
            for data, tuser, tlast in words:
                self.expect(data, tuser, tlast)
            self.pulses.append((name, len(samples), "pulse of a closing pair"))
            if name == first_name:
                self.model.strobe()

    def expect(self, data, tuser, tlast, mask=0xFFFF_FFFF, choice=0):
        if mask != 0xFFFF_FFFF:
            self.emit(OP_MASK, 0, mask)
        argument = int(tuser) | (int(tlast) << 1) | ((1 << (5 + choice)) if choice else 0)
        self.emit(OP_EXPECT, argument, data)

    def pulse_either(self, samples, name, earlier):
        """A pulse that may take the set of the model earlier or of the case's model.

        Both expected packets are given, and the case's model goes on as if
        the pulse had taken its own set.
        """
        samples = [int(s) & 0xFFFF_FFFF for s in samples]
        self.samples(samples)
        earlier.strobe()
        packets = [earlier.pulse(samples), self.model.pulse(samples)]
        assert all(packets), f"{name}: no pending set"
        assert packets[0] != packets[1], f"{name}: the two sets give the same packet"
        for choice, words in enumerate(packets):
            for data, tuser, tlast in words:
                self.expect(data, tuser, tlast, choice=choice + 1)
        detail = self.model.last_detail
        self.pulses.append((name, len(samples), f"number {detail['config']['pulse_number']}, "
                            f"old or new committed set"))

    def pulse(self, samples, name, dropped=False, takes_set=False, loose=False, closed=True):
        """Samples of one pulse and the words that it must give.

        A pulse that is not closed has no tlast and ends at the next tuser.
        """
        samples = [int(s) & 0xFFFF_FFFF for s in samples]
        self.samples(samples, no_packet=dropped, closed=closed)
        if dropped:
            if takes_set:
                # Whether a dropped pulse uses up a first mark is left open,
                # so such a pulse never follows a first set
                assert self.model.pending is not None, f"{name}: no pending set to take"
                assert not self.model.first_due, f"{name}: would take a first set"
                self.model.pending = None
            else:
                assert self.model.pending is None, f"{name}: a pending set would start it"
            self.pulses.append((name, len(samples), "dropped"))
            return []

        words = self.model.pulse(samples)
        assert words, f"{name}: no pending set"
        detail = self.model.last_detail
        surface = detail["surface"]
        if loose:
            self.emit(OP_EXPECT, 1 << 2, len(samples))
            words = words[-5:]
        for data, tuser, tlast in words:
            self.expect(data, tuser, tlast)
        note = (f"number {detail['config']['pulse_number']}, replica {detail['config']['replica_select']}, "
                f"mask 0x{detail['config']['ifft_mask']:02x}, window {surface['window_start']}+"
                f"{surface['window_length']}, ")
        note += f"peak {surface['peak']} index {surface['index']}" if surface["found"] else "no surface"
        note += saturation_note(detail)
        self.pulses.append((name, len(samples), note))
        return words

    def repeated_pulse(self, sample, count, name):
        """One sample value offered count times as a pulse of zero gates.

        The gates are checked as one run of exact length, so that pulses
        beyond the case's word limit stay short in the case file.
        """
        sample = int(sample) & 0xFFFF_FFFF
        self.emit(OP_SAMPLE, 0x3 | (1 << 4) | (count << 8), sample)
        words = self.model.pulse([sample] * count)
        assert words, f"{name}: no pending set"
        gates = words[:-5]
        assert all(data == 0 for data, _, _ in gates), f"{name}: gates are not all zero"
        self.emit(OP_EXPECT, (1 << 2) | (1 << 4) | (1 << 5), len(gates))
        for data, tuser, tlast in words[-5:]:
            self.expect(data, tuser, tlast)
        detail = self.model.last_detail
        note = f"number {detail['config']['pulse_number']}, {len(gates)} gates of zero"
        note += ", input overflow" if words[-5][0] & model.RECORD_INPUT_OVERFLOW else ""
        self.pulses.append((name, count, note))
        return words

    # Timing and control
    def wait(self, cycles, hclk=False):
        self.emit(OP_WAIT, int(hclk), cycles)

    def sync(self, inputs=False, outputs=False, outstanding=None, settled=False):
        argument = int(inputs) | (int(outputs) << 1) | (int(outstanding is not None) << 2)
        argument |= int(settled) << 3
        self.emit(OP_SYNC, argument, outstanding or 0)

    def interval(self, cycles):
        self.emit(OP_INPUT, 0, cycles)

    def strobe_gap(self, cycles):
        self.emit(OP_INPUT, 1, cycles)

    def junk(self, enable):
        self.junk_enable = enable
        self.emit(OP_INPUT, 2, int(self.junk_enable) | (int(self.respect_ready) << 1))

    def full_rate(self):
        """Samples offered every cycle and held until taken, for HOLD_OFF."""
        self.respect(True)
        self.interval(1)

    def respect(self, enable):
        """The DDC holds each sample until s_axis_tready takes it."""
        self.respect_ready = enable
        self.emit(OP_INPUT, 2, int(self.junk_enable) | (int(self.respect_ready) << 1))

    def ready(self, mode, percent=100, longest=0, spacing=0):
        data = percent if mode == READY_RANDOM else (longest | (spacing << 16))
        self.emit(OP_READY, mode, data)

    def reset(self, compute=False, fabric=False, length_ns=0, random_phase=False,
              assert_only=False, release_only=False):
        argument = int(compute) | (int(fabric) << 1) | (int(random_phase) << 2)
        argument |= (int(assert_only) << 3) | (int(release_only) << 4)
        self.emit(OP_RESET, argument, length_ns)
        if release_only:
            return
        if fabric:
            self.model.fabric_reset()
        if compute:
            self.expect(self.model.compute_reset(), 1, 1)

    def scene(self, number, data=0, flag=False, count=0):
        self.emit(OP_SCENE, number | (int(flag) << 8) | (count << 16), data)

    def end(self):
        self.emit(OP_END)

    def power_up(self, random_start=0):
        if random_start:
            self.scene(SCENE_RANDOM_START, random_start)
            self.reset(compute=True, fabric=True)
        else:
            self.reset(compute=True, fabric=True, length_ns=200)
        self.sync(outputs=True, settled=True)

    def text(self):
        lines = ["// Generated by model/gen_cases.py from the reference model; do not edit.",
                 f"// Case {self.name}: {self.title}"]
        for name, count, note in self.pulses:
            lines.append(f"// pulse {name}: {count} samples, {note}")
        lines += [f"{word:016x}" for word in self.words]
        return "\n".join(lines) + "\n"


def saturation_note(detail):
    count = detail["saturations"]
    if count == 0:
        return ""
    if count > model.SATURATION_HOLD:
        return f", saturation count {model.SATURATION_HOLD} held from {count}"
    return f", saturation count {count}"


# ---------------------------------------------------------------------------
# Signals
# ---------------------------------------------------------------------------

CHIRP_LENGTH = 64


def quantize(values):
    values = np.asarray(values, dtype=complex)
    i = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return [int(w) for w in model.pack(i, q)]


def chirp(times, sweep):
    """Hann-windowed linear chirp of 64 samples, zero outside, at any times."""
    t = np.asarray(times, dtype=float)
    inside = (t >= 0) & (t <= CHIRP_LENGTH - 1)
    window = np.sin(np.pi * (t + 1) / (CHIRP_LENGTH + 1)) ** 2
    centre = t - (CHIRP_LENGTH - 1) / 2
    return np.where(inside, window * np.exp(1j * np.pi * sweep * centre ** 2 / CHIRP_LENGTH), 0)


class Filter:
    """A replica spectrum in Q1.15 and the filter that it stands for."""

    def __init__(self, taps):
        spectrum = np.fft.fft(np.asarray(taps, dtype=complex), model.POINTS)
        largest = max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
        self.words = quantize(spectrum * (0.9 * 32768 / largest))
        i, q = model.unpack(self.words)
        self.taps = np.fft.ifft((i + 1j * q) / 32768.0)

    def response(self, signal):
        """Float gates of a pulse, ignoring rounding and block edges."""
        return np.convolve(np.asarray(signal, dtype=complex), self.taps)[:len(signal)]


class Radar:
    """Chirp replica, matched filter, templates and thresholds."""

    def __init__(self, sweep):
        self.sweep = sweep
        self.filter = Filter(np.conj(chirp(CHIRP_LENGTH - 1 - np.arange(CHIRP_LENGTH), sweep)))
        self.delay = CHIRP_LENGTH - 1
        self.gain = np.abs(self.filter.response(chirp(np.arange(2 * CHIRP_LENGTH), sweep))).max()

        # One template and one neighbour ratio for each fractional offset
        ratios = []
        self.templates = []
        for fraction in (-0.25, 0.0, 0.25, 0.5):
            times = np.arange(400) - 150 - fraction
            response = self.filter.response(chirp(times, sweep))
            peak = 150 + self.delay
            powers = np.abs(response[peak - 1:peak + 2]) ** 2
            ratios.append((powers[2] - powers[0]) / powers[1])
            shape = response[peak - 32:peak + 32] / response[peak]
            self.templates += quantize(shape * 32767)
        self.thresholds = [int(round(32768 * (ratios[k] + ratios[k + 1]) / 2)) for k in range(3)]

    def echo(self, rng, count, surface, amplitude, fraction=0.0, clouds=6, noise=20.0):
        """Samples of one pulse: a surface echo, weaker cloud echoes and noise."""
        n = np.arange(count)
        signal = amplitude * chirp(n - surface + fraction, self.sweep)
        for _ in range(clouds):
            delay = rng.uniform(-CHIRP_LENGTH, count)
            signal = signal + rng.uniform(0.02, 0.08) * amplitude * np.exp(2j * np.pi * rng.random()) \
                * chirp(n - delay, self.sweep)
        signal = signal + noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        return quantize(signal)

    def amplitude(self, peak, mask):
        """Echo amplitude for a compressed surface peak of about peak LSB."""
        return peak * (1 << bin(mask).count("1")) / self.gain


def short_filter():
    return Filter([0.2 + 0.05j, 0.85, 0.3 - 0.1j])


def spike_templates():
    """Templates for the three-tap filter, with a large negative word at +8."""
    words = []
    for index in range(4):
        shape = np.zeros(64, dtype=complex)
        shape[31] = (0.2 + 0.05j) / 0.85 * (1 + 0.1 * index)
        shape[32] = 1.0 - 0.05 * index
        shape[33] = (0.3 - 0.1j) / 0.85 * (1 - 0.1 * index)
        shape[40] = -1.0
        words += quantize(shape * 32767)
    return words


def spikes(rng, count, positions, noise=30.0):
    """Samples with isolated complex spikes at given positions."""
    signal = noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    for position, value in positions:
        signal[position] = value
    return quantize(signal)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

BLOCK_GATES  = 192
WINDOW_REACH = 126


def moved_surface(radar, rng, old_peak, new_peak, amplitude, count=1024, noise=20.0):
    """Samples whose peak moves from old_peak to new_peak.

    The old echo stays at 0.9 of the new one's amplitude, so it holds the
    running peak until the new echo's main lobe.
    """
    n = np.arange(count)
    signal = amplitude * chirp(n - (new_peak - radar.delay), radar.sweep)
    signal = signal + 0.9 * amplitude * chirp(n - (old_peak - radar.delay), radar.sweep)
    signal = signal + noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return quantize(signal)


def case_workload():
    case = Case("workload", "1,024-gate pulses at full input rate, fixed and moving surface", 101)
    radar = Radar(0.8)
    case.junk(False)
    case.power_up()
    case.load_replica(0, radar.filter.words)
    case.load_templates(radar.templates)
    case.configure(ENABLE | SUBTRACT | HOLD_OFF, mask=0x03, window_start=250, window_offset=24,
                   window_width=64, thresholds=radar.thresholds)
    case.write(model.ADDRESS_COMMIT, 1)
    case.full_rate()
    case.ready(READY_HIGH)
    case.scene(SCENE_FIGURES, flag=True)

    # Fixed surface
    amplitude = radar.amplitude(12000, 0x03)
    for index, surface in enumerate((220, 223, 221)):
        if index:
            case.sync(outputs=True)
        case.strobe()
        samples = radar.echo(case.rng, 1024, surface, amplitude, fraction=0.3 * index, clouds=12)
        case.pulse(samples, f"W{index + 1}")

    # Moving surface. Each window starts one gate before the previous peak,
    # where a weaker echo holds the running peak, and the new peak is the
    # window's second-last gate, so the locator releases about 125 held
    # gates before it takes the last window gate. That gate comes early in
    # the read-out of blocks 2 to 5; between them a pulse moves the peak by
    # 67 gates to place the next window.
    case.sync(outputs=True)
    case.write(ADDRESS_WIN_WIDTH, 128)
    case.write(ADDRESS_WIN_OFFSET, 1)
    case.write(model.ADDRESS_COMMIT, 1)

    old_peak = case.model.last_peak
    lag = old_peak + WINDOW_REACH - 2 * BLOCK_GATES
    assert 0 < lag < 32, f"last window gate {lag} gates into block 2"
    peaks = []
    for block in (2, 3, 4, 5):
        window_end = block * BLOCK_GATES + lag
        if peaks:
            peaks.append(window_end - WINDOW_REACH)
        peaks.append(window_end - 1)

    for index, new_peak in enumerate(peaks):
        if index:
            case.sync(outputs=True)
        case.strobe()
        samples = moved_surface(radar, case.rng, old_peak, new_peak, amplitude)
        case.pulse(samples, f"M{index + 1}")
        detail = case.model.last_detail
        surface = detail["surface"]
        powers = [model.power(word) for word in detail["uncorrected"][old_peak:new_peak]]
        assert surface["window_start"] == old_peak - 1 and surface["peak"] == new_peak, surface
        assert int(np.argmax(powers)) == 0, f"M{index + 1}: running peak leaves gate {old_peak}"
        old_peak = new_peak

    case.sync(outputs=True)
    case.scene(SCENE_FIGURES)
    case.end()
    return case


def case_ddc():
    case = Case("ddc", "DDC at one sample in 13 cycles, output pauses and overflow", 102)
    radar = Radar(0.8)
    case.power_up()
    case.load_replica(0, radar.filter.words)
    case.load_templates(radar.templates)
    case.configure(ENABLE | SUBTRACT, mask=0x03, window_start=300, window_offset=20,
                   window_width=64, thresholds=radar.thresholds)
    case.interval(13)

    # No loss with pauses of up to 200 cycles
    case.ready(READY_PAUSES, longest=200, spacing=2300)
    case.strobe()
    case.pulse(radar.echo(case.rng, 1024, 270, radar.amplitude(10000, 0x03), clouds=10), "D1")
    case.sync(outputs=True)
    case.ready(READY_HIGH)
    case.wait(STATUS_WAIT, hclk=True)
    case.status(0, STATUS_STICKY)

    # A long pause fills the FIFO: the pulse loses samples and its tlast,
    # and the next pulse loses its first sample and is dropped whole
    case.first_set(ENABLE | SUBTRACT)
    case.write(ADDRESS_WIN_START, 1000)
    case.commit()
    case.ready(READY_LOW)
    case.strobe()
    case.pulse(radar.echo(case.rng, 640, 100, 500.0, clouds=3), "D2", loose=True)
    case.sync(inputs=True)
    case.strobe()
    case.pulse(radar.echo(case.rng, 12, 0, 500.0, clouds=0), "D3", dropped=True, takes_set=True)
    case.sync(inputs=True)
    case.wait(200)
    case.ready(READY_HIGH)
    case.sync(outputs=True)
    case.wait(STATUS_WAIT, hclk=True)
    case.status(STATUS_OVERRUN | STATUS_OVERFLOW)
    case.write(ADDRESS_STATUS, STATUS_STICKY)
    case.status(0)

    # The next pulse skips the number of the dropped one
    case.write(ADDRESS_WIN_START, 40)
    case.commit()
    case.strobe()
    case.pulse(radar.echo(case.rng, 150, 10, radar.amplitude(8000, 0x03), clouds=2), "D4")
    case.strobe()
    case.pulse(radar.echo(case.rng, 100, 10, radar.amplitude(8000, 0x03), clouds=2), "D5",
               closed=False)
    case.strobe()
    case.pulse(radar.echo(case.rng, 80, 10, radar.amplitude(8000, 0x03), clouds=2), "D6")

    # Pulses ended by a first sample in the cycle after their last samples.
    # Each pair waits for the earlier output, because short pulses offered
    # faster than the engine's block rate fill the four-pulse table, and with
    # HOLD_OFF clear a first sample that finds it full drops its pulse.
    for index, behind in enumerate((1, 2, 3)):
        case.sync(outputs=True)
        case.strobe()
        case.closing_pair(radar.echo(case.rng, 60, 5, radar.amplitude(8000, 0x03), clouds=1),
                          f"D{7 + 2 * index}",
                          radar.echo(case.rng, 40, 5, radar.amplitude(8000, 0x03), clouds=1),
                          f"D{8 + 2 * index}", behind)
    case.sync(outputs=True)
    case.wait(STATUS_WAIT, hclk=True)
    case.write(ADDRESS_STATUS, STATUS_STICKY)
    case.status(0)

    # Four short pulses fill the pulse table before the engine ends the
    # first, so the fifth is dropped whole and its number is skipped. The
    # first set keeps the windows at WIN_START.
    case.first_set(ENABLE | SUBTRACT)
    for index in range(4):
        case.strobe()
        case.pulse(radar.echo(case.rng, 6, 0, 2000.0, clouds=0), f"D{13 + index}")
    case.strobe()
    case.pulse(radar.echo(case.rng, 6, 0, 2000.0, clouds=0), "D17", dropped=True, takes_set=True)
    case.sync(inputs=True)
    case.sync(outputs=True)
    case.wait(STATUS_WAIT, hclk=True)
    case.status(STATUS_OVERRUN | STATUS_OVERFLOW)
    case.write(ADDRESS_STATUS, STATUS_STICKY)
    case.strobe()
    case.pulse(radar.echo(case.rng, 150, 10, radar.amplitude(8000, 0x03), clouds=2), "D18")
    case.sync(outputs=True)
    case.end()
    return case


def case_stream():
    case = Case("stream", "pulse lengths, replicas, masks and saturation with back-pressure", 103)
    radar_a = Radar(0.8)
    radar_b = Radar(0.5)
    case.power_up()
    case.load_replica(0, radar_a.filter.words)
    case.load_replica(1, radar_b.filter.words)
    case.load_templates(radar_a.templates)
    case.full_rate()
    case.ready(READY_RANDOM, percent=60)

    # Short pulse, then a strobe while it is in flight
    case.configure(ENABLE | SUBTRACT | HOLD_OFF, mask=0x00, window_start=50, window_offset=20,
                   window_width=48, thresholds=radar_a.thresholds)
    case.strobe()
    case.pulse(radar_a.echo(case.rng, 100, 10, radar_a.amplitude(9000, 0x00), clouds=1), "S1")

    case.configure(ENABLE | REPLICA_SEL | HOLD_OFF, mask=0xFF, window_offset=20, window_width=64,
                   thresholds=radar_a.thresholds)
    case.strobe()
    case.pulse(radar_b.echo(case.rng, 385, 12, radar_b.amplitude(60, 0xFF), clouds=8), "S2")

    # One sample
    case.configure(ENABLE | SUBTRACT | HOLD_OFF, mask=0x0F, window_offset=20, window_width=64,
                   thresholds=radar_a.thresholds)
    case.strobe()
    case.pulse([model.pack(12345, -23456)], "S3")

    # Window across a block boundary
    case.first_set(ENABLE | SUBTRACT | HOLD_OFF)
    case.configure(ENABLE | SUBTRACT | HOLD_OFF, mask=0xA5, window_start=170, window_offset=30,
                   window_width=64, thresholds=radar_a.thresholds)
    case.strobe()
    case.pulse(radar_a.echo(case.rng, 577, 140, radar_a.amplitude(5000, 0xA5), fraction=0.25,
                            clouds=8), "S4")

    # Full-scale noise saturates the inverse transform
    case.configure(ENABLE | SUBTRACT | HOLD_OFF, mask=0x00, window_offset=30, window_width=64,
                   thresholds=radar_a.thresholds)
    case.strobe()
    noise = case.rng.uniform(-32768, 32767, 192) + 1j * case.rng.uniform(-32768, 32767, 192)
    words = case.pulse(quantize(noise), "S5")
    assert words[-5][0] & model.RECORD_SATURATION, "S5 does not saturate"

    case.configure(ENABLE | REPLICA_SEL | HOLD_OFF, mask=0x81, window_offset=30, window_width=64,
                   thresholds=radar_a.thresholds)
    case.strobe()
    case.pulse(radar_b.echo(case.rng, 193, 100, radar_b.amplitude(8000, 0x81), clouds=2), "S6")

    # Short pulses back to back fill the pulse table, which holds the input off
    case.first_set(ENABLE | SUBTRACT | HOLD_OFF)
    case.configure(ENABLE | SUBTRACT | HOLD_OFF, mask=0x0F, window_start=0, window_offset=2,
                   window_width=8, thresholds=radar_a.thresholds)
    for index, count in enumerate((3, 1, 5, 2, 4, 6)):
        case.strobe()
        case.pulse(radar_a.echo(case.rng, count, 0, 3000.0, clouds=0, noise=800.0), f"S{7 + index}")

    # A pulse without tlast ends at the next first sample, with samples
    # still waiting in the FIFO
    case.configure(ENABLE | SUBTRACT | HOLD_OFF, mask=0x03, window_offset=2, window_width=64,
                   thresholds=radar_a.thresholds)
    case.strobe()
    case.pulse(radar_a.echo(case.rng, 300, 40, radar_a.amplitude(9000, 0x03), clouds=3), "S13",
               closed=False)
    case.strobe()
    case.pulse(radar_a.echo(case.rng, 50, 5, radar_a.amplitude(9000, 0x03), clouds=1), "S14")

    # A pulse of 65,536 samples ends at its 65,535th, and its last sample,
    # which carries tlast, is dropped
    case.configure(ENABLE | HOLD_OFF, mask=0x00, window_offset=20, window_width=0,
                   thresholds=radar_a.thresholds)
    case.strobe()
    words = case.repeated_pulse(0, PULSE_SAMPLE_LIMIT + 1, "S15")
    assert words[-5][0] & model.RECORD_INPUT_OVERFLOW, "S15 is not cut"

    case.sync(outputs=True)
    case.end()
    return case


def case_surface():
    case = Case("surface", "window placement, peak search, offsets and subtraction", 104)
    replica = short_filter()
    case.power_up()
    case.load_replica(0, replica.words)
    case.load_templates(spike_templates())
    case.full_rate()
    case.ready(READY_RANDOM, percent=80)
    thresholds = (-6000, 0, 6000)
    ctrl = ENABLE | SUBTRACT | HOLD_OFF
    rng = case.rng

    def peak(gate, value=20000 + 9000j):
        return (gate - 1, value)

    def located(expected):
        surface = case.model.last_detail["surface"]
        found = surface["peak"] if surface["found"] else None
        assert found == expected, f"peak {found}, intended {expected}"

    def first(window_start, window_width, window_offset=0, limits=thresholds):
        case.first_set(ctrl)
        case.configure(ctrl, mask=0x00, window_start=window_start, window_offset=window_offset,
                       window_width=window_width, thresholds=limits)
        case.strobe()

    # Window at the pulse start: corrected range cut at gate 0
    first(0, 40)
    case.pulse(spikes(rng, 160, [peak(9)]), "F1")
    located(9)

    # Placed from the last peak: peak at the second window gate
    case.configure(ctrl, mask=0x00, window_offset=5, window_width=64, thresholds=thresholds)
    case.strobe()
    case.pulse(spikes(rng, 192, [peak(5), peak(30, 9000)]), "F2")
    located(5)

    # Zero samples give equal powers over the window: the earliest wins
    first(60, 64)
    case.pulse([0] * 192, "F3")
    located(61)

    # Peak at the second-last gate
    first(60, 64)
    case.pulse(spikes(rng, 192, [peak(122)]), "F4")
    located(122)

    # Running peak moves at the second-last gate; larger gates on the
    # window's own first and last gates and outside it are not candidates
    first(60, 64)
    case.pulse(spikes(rng, 192, [peak(60, 20000), peak(66, 9000), peak(122, 15000 - 8000j),
                                 peak(123, 20000), peak(150, 30000)]), "F5")
    located(122)

    # Placed from the last peak and clamped at 0, width above 128
    case.configure(ctrl, mask=0x00, window_offset=300, window_width=255, thresholds=thresholds)
    case.strobe()
    case.pulse(spikes(rng, 192, [peak(126, 16000 + 16000j), peak(140, 30000)]), "F6")
    located(126)

    # Window cut by the pulse end; corrected range cut at the last gate
    first(50, 64)
    case.pulse(spikes(rng, 100, [peak(98, -14000 + 3000j)]), "F7")
    located(98)

    # Windows under three gates: two, none (start past the end), width 0
    first(98, 64)
    case.pulse(spikes(rng, 100, [peak(99)]), "F8")
    located(None)
    case.configure(ctrl, mask=0x00, window_start=150, window_offset=10, window_width=64,
                   thresholds=thresholds)
    case.strobe()
    case.pulse(spikes(rng, 100, [peak(50)]), "F9")
    located(None)
    first(10, 0)
    case.pulse(spikes(rng, 50, [peak(20)]), "F10")
    located(None)

    # Peak in the middle; subtraction alone saturates where the template's
    # -1 at +8 meets a large gate
    first(60, 64)
    words = case.pulse(spikes(rng, 192, [peak(90, 32000 + 0j), peak(98, 30000 + 0j)], noise=0.0), "F11")
    located(90)
    assert words[-5][0] & model.RECORD_SATURATION, "F11 does not saturate"

    # Thresholds on the comparison boundary: each is T or T + 1 where
    # D x 2^15 >= T x P(q) only just holds, chosen so that every threshold
    # bit is flipped, in the direction that changes the index, in at least
    # three pulses
    needed = [[3] * 16 for _ in range(3)]
    number = 0
    while any(any(row) for row in needed):
        assert number < 16, f"threshold bits still needed: {needed}"
        gate = int(rng.integers(70, 110))
        positions = [peak(gate, complex(*rng.uniform(12000, 25000, 2) * rng.choice([-1, 1], 2))),
                     peak(gate + int(rng.choice([-1, 1])), complex(*rng.uniform(-11000, 11000, 2)))]
        samples = spikes(rng, 150, positions)
        gates = model.process_block(model.block_samples(samples, 0), replica.words, 0)[0][64:214]
        found = model.locate(gates, 60, 64, (0, 0, 0))
        powers = [model.power(gates[found["peak"] + k]) for k in (-1, 0, 1)]
        scaled = (powers[2] - powers[0]) * 32768
        exact = scaled // powers[1]
        if not -32768 <= exact < 32767:
            continue

        def caught(value):
            holds = scaled >= value * powers[1]
            bits = set()
            for bit in range(16):
                flipped = model.to_signed16((value & 0xFFFF) ^ (1 << bit))
                if (scaled >= flipped * powers[1]) != holds:
                    bits.add(bit)
            return bits

        limits = []
        for k in range(3):
            value = max((exact, exact + 1), key=lambda v: sum(needed[k][bit] for bit in caught(v)))
            for bit in caught(value):
                needed[k][bit] = max(0, needed[k][bit] - 1)
            limits.append(value)
        first(60, 64, limits=limits)
        case.pulse(samples, f"F{12 + number}")
        number += 1

    # All three thresholds on the boundary: the largest value that holds
    # (index 3) or the smallest that fails (index 0), so that an error of
    # 64 LSB toward the boundary in any one of them moves the index. Bit 6
    # is clear in the first kind and set in the second, so an inverted bit 6
    # is such an error. The peaks fall on even and odd gates in the first
    # two blocks, since an error can depend on the cycle of the decision.
    layouts = [(150, 60), (320, 220)]
    sides = [(0, 0, 3), (1, 1, 0)]
    for count, window_start in layouts:
        for offset, bit, index in sides:
            for parity in (0, 1):
                while True:
                    gate = int(rng.integers(window_start + 10, window_start + 50))
                    positions = [peak(gate, complex(*rng.uniform(12000, 25000, 2) * rng.choice([-1, 1], 2))),
                                 peak(gate + int(rng.choice([-1, 1])),
                                      complex(*rng.uniform(-11000, 11000, 2)))]
                    samples = spikes(rng, count, positions)
                    gates = []
                    for block in range((count + 191) // 192):
                        gates += model.process_block(model.block_samples(samples, block),
                                                     replica.words, 0)[0][64:]
                    found = model.locate(gates[:count], window_start, 64, (0, 0, 0))
                    powers = [model.power(gates[found["peak"] + k]) for k in (-1, 0, 1)]
                    value = (powers[2] - powers[0]) * 32768 // powers[1] + offset
                    if found["peak"] % 2 == parity and (value >> 6) & 1 == bit \
                            and -32768 + 64 <= value <= 32767 - 64:
                        break

                first(window_start, 64, limits=(value, value, value))
                case.pulse(samples, f"F{12 + number}")
                located(found["peak"])
                assert case.model.last_detail["surface"]["index"] == index
                number += 1

    case.sync(outputs=True)
    case.end()
    return case


def case_overrun():
    case = Case("overrun", "strobes and configuration changes during a long pulse", 105)
    radar_a = Radar(0.8)
    radar_b = Radar(0.5)
    case.power_up()
    case.load_replica(0, radar_a.filter.words)
    case.load_replica(1, radar_b.filter.words)
    case.load_templates(radar_a.templates)
    case.full_rate()
    case.ready(READY_RANDOM, percent=90)

    case.configure(ENABLE | SUBTRACT | HOLD_OFF, mask=0x03, window_start=1900, window_offset=40,
                   window_width=100, thresholds=radar_a.thresholds)
    case.strobe()
    case.pulse(radar_a.echo(case.rng, 2700, 1850, radar_a.amplitude(12000, 0x03), clouds=30), "O1")
    case.sync(inputs=True)

    # Two strobes while it is processed; the second set replaces the first
    case.configure(ENABLE | REPLICA_SEL | HOLD_OFF, mask=0x30, window_offset=10, window_width=32,
                   thresholds=(0, 0, 0))
    case.strobe()
    case.configure(ENABLE | SUBTRACT | REPLICA_SEL | HOLD_OFF, mask=0x0C, window_offset=1860,
                   window_width=80, thresholds=radar_a.thresholds)
    case.strobe()
    case.wait(STATUS_WAIT, hclk=True)
    case.status(STATUS_OVERRUN, STATUS_STICKY)

    case.pulse(radar_b.echo(case.rng, 150, 20, radar_b.amplitude(8000, 0x0C), clouds=2), "O2")
    case.sync(outputs=True)
    case.write(ADDRESS_STATUS, STATUS_OVERRUN)
    case.status(0)
    case.end()
    return case


def case_ahb():
    case = Case("ahb", "registers, responses, memory windows and requests that meet", 106)
    radar_a = Radar(0.8)
    radar_b = Radar(0.5)
    rng = case.rng
    case.power_up()

    # Reset values
    for address in [ADDRESS_ID] + CONFIG_ADDRESSES:
        case.read(address)
    case.status(0)
    for address in (0x028, 0x02C, 0x100, 0x3FC):
        case.read(address, 0)

    # Each register written and read back in the next cycle
    for address in CONFIG_ADDRESSES:
        for value in (0xFFFF_FFFF, int(rng.integers(0, 1 << 32)), 0, int(rng.integers(0, 1 << 32))):
            case.write(address, value, posted=True)
            case.read(address)

    # COMMIT answers OKAY without wait, reads 0 and leaves the registers as written
    for value in (0xFFFF_FFFF, 0, int(rng.integers(0, 1 << 32))):
        case.write(ADDRESS_COMMIT, value, posted=True)
        case.read(ADDRESS_COMMIT, 0)
    for address in CONFIG_ADDRESSES:
        case.read(address)
    case.write(ADDRESS_COMMIT, 0, response=ERROR, size=1)
    case.read(ADDRESS_COMMIT + 2, response=ERROR)

    # Read-only and unused addresses
    case.write(ADDRESS_ID, 0xFFFF_FFFF)
    case.read(ADDRESS_ID)
    for address in (0x02C, 0x200, 0x3FC):
        case.write(address, 0xFFFF_FFFF)
        case.read(address, 0)

    # IDLE and BUSY with hsel high do nothing, SEQ is a transfer
    case.write(ADDRESS_WIN_START, 0x0000_1111)
    case.write(ADDRESS_WIN_START, 0x0000_2222, trans=IDLE)
    case.write(ADDRESS_WIN_START, 0x0000_3333, trans=BUSY)
    case.read(ADDRESS_WIN_START)
    case.write(ADDRESS_WIN_START, 0x0000_4444, trans=SEQ, posted=True)
    case.read(ADDRESS_WIN_START, trans=SEQ)

    # Address phases held behind another slave's wait cycles
    for waits in (0, 1, 3):
        case.foreign(waits)
        case.write(ADDRESS_WIN_OFFSET, 0x100 + waits, posted=True)
        case.foreign(waits)
        case.read(ADDRESS_WIN_OFFSET)

    # ERROR responses have no effect
    for size in (0, 1, 3, 4, 7):
        case.write(ADDRESS_WIN_START, 0x0000_5555, response=ERROR, size=size)
        case.read(ADDRESS_WIN_START, response=ERROR, size=size)
    for offset in (1, 2, 3):
        case.write(ADDRESS_WIN_START + offset, 0x0000_6666, response=ERROR)
        case.read(ADDRESS_WIN_START + offset, response=ERROR)
    case.write(ADDRESS_WIN_START + 1, 0x0000_7777, response=ERROR, posted=True)
    case.read(ADDRESS_WIN_START)
    case.write(template_address(5), 0x1234_5678)
    case.write(template_address(5), 0x0BAD_0BAD, response=ERROR, size=1)
    case.write(template_address(5) + 2, 0x0BAD_0BAD, response=ERROR)
    case.read(template_address(5) + 1, response=ERROR)
    case.write(replica_address(9, 1), 0x0BAD_0BAD, response=ERROR, size=0)
    case.read(replica_address(9, 0) + 3, response=ERROR)
    case.read(template_address(5))

    # Memory loading and read-back, each half of a replica bin alone
    case.load_replica(0, radar_a.filter.words)
    case.load_replica(1, radar_b.filter.words)
    case.load_templates(radar_a.templates)
    for bin_index in range(model.POINTS):
        case.read(replica_address(bin_index, 0), posted=True)
        case.read(replica_address(bin_index, 1))
    for index in range(model.POINTS):
        case.read(template_address(index))
    case.write(replica_address(200, 1), 0xCAFE_0001, posted=True)
    case.read(replica_address(200, 0), posted=True)
    case.read(replica_address(200, 1))
    case.write(replica_address(200, 1), radar_b.filter.words[200])

    # STATUS: MISSED, then write-one-to-clear bit by bit
    case.write(ADDRESS_CTRL, 0)
    case.commit()
    case.strobe()
    case.full_rate()
    case.pulse([0x0001_0001] * 5, "A1", dropped=True)
    case.sync(inputs=True)
    case.wait(STATUS_WAIT, hclk=True)
    case.status(STATUS_MISSED)
    case.write(ADDRESS_STATUS, 0)
    case.status(STATUS_MISSED)
    case.write(ADDRESS_STATUS, STATUS_OVERRUN | STATUS_OVERFLOW)
    case.status(STATUS_MISSED)
    case.write(ADDRESS_STATUS, STATUS_MISSED | STATUS_COMPUTE_RESET)
    case.status(0)

    # A pulse with memory traffic beside it, then a strobe in flight
    case.configure(ENABLE | SUBTRACT | HOLD_OFF, mask=0x03, window_start=120, window_offset=20,
                   window_width=64, thresholds=radar_a.thresholds)

    # A second COMMIT while the first copy is in flight owes one more copy.
    # The write behind it lands before that copy starts and must stay out of
    # it, because the copy takes the committed set and not the registers.
    case.write(ADDRESS_COMMIT, 1, posted=True)
    case.write(ADDRESS_WIN_START, 40)
    case.ready(READY_RANDOM, percent=85)
    case.strobe()
    words = case.pulse(radar_a.echo(rng, 500, 80, radar_a.amplitude(10000, 0x03), clouds=5), "A2")
    case.strobe()
    index_used = (words[-4][0] >> 16) & 0x3
    spare = [t for t in range(4) if t != index_used]
    for access in range(400):
        kind = access % 6
        if kind == 0:
            case.read(replica_address(int(rng.integers(0, 256)), 0), wait=WAIT_REPLICA)
        elif kind == 1:
            bin_index = int(rng.integers(0, 256))
            case.write(replica_address(bin_index, 1), int(rng.integers(0, 1 << 32)), wait=WAIT_REPLICA,
                       posted=True)
            case.read(replica_address(bin_index, 1), wait=WAIT_REPLICA)
        elif kind == 2:
            case.read(template_address(int(rng.integers(0, 256))), wait=WAIT_TEMPLATE)
        elif kind == 3:
            entry = 64 * spare[access % 3] + int(rng.integers(0, 64))
            case.write(template_address(entry), int(rng.integers(0, 1 << 32)), wait=WAIT_TEMPLATE)
            case.read(template_address(entry), wait=WAIT_TEMPLATE)
        elif kind == 4:
            case.read(template_address(64 * int(rng.integers(0, 4)) + 32 + access % 8), wait=WAIT_TEMPLATE)
        else:
            case.read(ADDRESS_WIN_START)
    case.pulse(radar_a.echo(rng, 120, 20, radar_a.amplitude(8000, 0x03), clouds=1), "A3")
    case.sync(outputs=True)
    case.wait(STATUS_WAIT, hclk=True)
    case.status(STATUS_OVERRUN)
    case.write(ADDRESS_STATUS, STATUS_OVERRUN)
    case.status(0)

    # First cycle after hresetn
    address = replica_address(255, 1)
    case.scene(SCENE_FABRIC_FIRST, address)
    case.model.fabric_reset()
    case.model.write(address, 0x5A00_0000 | address)
    for register in CONFIG_ADDRESSES:
        case.read(register)
    case.read(address)
    case.end()
    return case


def case_reset_compute():
    case = Case("reset_compute", "compute reset alone in mid-traffic and its windows", 107)
    radar = Radar(0.8)
    case.power_up()
    case.load_replica(0, radar.filter.words)
    case.load_templates(radar.templates)
    case.configure(ENABLE | SUBTRACT, mask=0x03, window_start=60, window_offset=20,
                   window_width=48, thresholds=radar.thresholds)
    amplitude = radar.amplitude(9000, 0x03)
    case.interval(13)
    case.ready(READY_RANDOM, percent=80)
    case.strobe()
    case.pulse(radar.echo(case.rng, 150, 20, amplitude, clouds=2), "C1")
    case.sync(outputs=True)

    # rst_n while a pulse streams in and its first gates wait on m_axis. The
    # long pause may fill the FIFO, so OVERFLOW is not judged after it.
    case.ready(READY_LOW)
    case.interval(13)
    case.strobe()
    case.samples(radar.echo(case.rng, 600, 300, amplitude, clouds=4))
    case.wait(6500)
    case.reset(compute=True, length_ns=300)
    case.ready(READY_RANDOM, percent=70)
    case.sync(inputs=True)
    case.sync(outputs=True)

    # Without a strobe the next pulse is dropped whole
    case.interval(13)
    case.pulse(radar.echo(case.rng, 50, 0, amplitude, clouds=0), "C2", dropped=True)
    case.sync(inputs=True)
    case.wait(STATUS_WAIT, hclk=True)
    case.status(STATUS_MISSED, STATUS_MISSED | STATUS_OVERRUN)
    case.write(ADDRESS_STATUS, STATUS_STICKY)
    case.status(0)

    case.strobe()
    case.pulse(radar.echo(case.rng, 150, 22, amplitude, clouds=2), "C3")
    case.sync(outputs=True)

    # Memory windows answer ERROR while the compute domain is in reset
    case.write(replica_address(3, 1), 0x1357_9BDF)
    case.reset(compute=True, assert_only=True)
    case.wait(30, hclk=True)
    case.status(STATUS_COMPUTE_RESET, STATUS_COMPUTE_RESET)
    case.write(template_address(7), 0x0BAD_0BAD, response=ERROR)
    case.read(template_address(7), response=ERROR)
    case.write(replica_address(3, 1), 0x0BAD_0BAD, response=ERROR)
    case.read(replica_address(3, 0), response=ERROR)
    case.write(ADDRESS_WIN_START, 61)
    case.commit()
    case.read(ADDRESS_WIN_START)
    case.read(ADDRESS_ID)
    case.wait(100)
    case.reset(compute=True, release_only=True)
    case.sync(outputs=True, settled=True)
    case.status(0, STATUS_COMPUTE_RESET)
    case.read(template_address(7))
    case.read(replica_address(3, 1))

    # rst_n around the transfer of a packet's last word; a later strobe with
    # no pulse in flight must not set OVERRUN
    for index, offset in enumerate((-3, -2, -1, 0, 1, 2)):
        case.write(ADDRESS_STATUS, STATUS_STICKY)
        case.strobe()
        case.sync(inputs=True)
        case.wait(STATUS_WAIT, hclk=True)
        case.status(0, STATUS_OVERRUN)
        case.pulse(radar.echo(case.rng, 20, 0, amplitude, clouds=1), f"E{index + 1}")
        case.scene(SCENE_PACKET_END, offset + 8)
        case.model.compute_reset()
        case.sync(settled=True)
    case.write(ADDRESS_STATUS, STATUS_STICKY)
    case.strobe()
    case.sync(inputs=True)
    case.wait(STATUS_WAIT, hclk=True)
    case.status(0, STATUS_OVERRUN)

    # Memory access in the first cycle after rst_n rises
    case.scene(SCENE_COMPUTE_FIRST, replica_address(250, 1), count=8)
    for _ in range(8):
        case.model.compute_reset()

    case.strobe()
    case.pulse(radar.echo(case.rng, 120, 12, amplitude, clouds=2), "C4")
    case.sync(outputs=True)
    case.end()
    return case


def case_reset_fabric():
    case = Case("reset_fabric", "fabric reset alone in mid-traffic", 108)
    radar_a = Radar(0.8)
    radar_b = Radar(0.5)
    case.power_up()
    case.load_replica(0, radar_a.filter.words)
    case.load_replica(1, radar_b.filter.words)
    case.load_templates(radar_a.templates)
    case.interval(13)
    case.ready(READY_RANDOM, percent=75)

    case.configure(ENABLE | SUBTRACT, mask=0x05, window_start=200, window_offset=20,
                   window_width=64, thresholds=radar_a.thresholds)
    case.strobe()
    case.pulse(radar_a.echo(case.rng, 500, 170, radar_a.amplitude(9000, 0x05), clouds=6), "B1")

    # The pending set made before hresetn is kept
    case.configure(ENABLE | REPLICA_SEL, mask=0x50, window_start=10, window_offset=15,
                   window_width=40, thresholds=(-1000, 2000, 9000))
    case.strobe()
    case.pulse(radar_b.echo(case.rng, 260, 180, radar_b.amplitude(9000, 0x50), clouds=2), "B2")
    case.sync(outputs=True, outstanding=390)
    case.reset(fabric=True, length_ns=300)
    for register in CONFIG_ADDRESSES:
        case.read(register)
    case.status(0)
    case.sync(outputs=True)

    # ENABLE is clear after the reset
    case.strobe()
    case.pulse(radar_a.echo(case.rng, 20, 0, 1000.0, clouds=0), "B3", dropped=True)
    case.sync(inputs=True)
    case.wait(STATUS_WAIT, hclk=True)
    case.status(STATUS_MISSED)
    case.write(ADDRESS_STATUS, STATUS_MISSED)

    # Access in the first cycle after hresetn rises
    address = template_address(255)
    case.scene(SCENE_FABRIC_FIRST, address)
    case.model.fabric_reset()
    case.model.write(address, 0x5A00_0000 | address)
    case.read(address)

    case.configure(ENABLE | SUBTRACT, mask=0x03, window_start=40, window_offset=20,
                   window_width=64, thresholds=radar_a.thresholds)
    case.strobe()
    case.pulse(radar_a.echo(case.rng, 150, 15, radar_a.amplitude(9000, 0x03), clouds=2), "B4")
    case.sync(outputs=True)

    # hresetn across the transfer of a status event, with no pending set
    assert case.model.pending is None, "a pending set would start the scene's pulses"
    case.scene(SCENE_STATUS_CUT, 20)
    case.model.fabric_reset()
    for register in CONFIG_ADDRESSES:
        case.read(register)
    case.end()
    return case


def case_reset_sweep():
    case = Case("reset_sweep", "minimum-length resets and resets across the crossings", 109)
    radar = Radar(0.8)
    case.power_up(random_start=300)
    for address in [ADDRESS_ID] + CONFIG_ADDRESSES:
        case.read(address)
    case.load_replica(0, radar.filter.words)
    amplitude = radar.amplitude(9000, 0x03)
    setting = dict(mask=0x03, window_start=40, window_offset=20, window_width=64,
                   thresholds=radar.thresholds)
    case.configure(ENABLE | HOLD_OFF, **setting)
    case.full_rate()
    case.ready(READY_RANDOM, percent=90)

    # rst_n alone at its minimum, with a pulse in flight
    case.strobe()
    case.samples(radar.echo(case.rng, 150, 10, amplitude, clouds=2))
    case.sync(inputs=True)
    case.wait(500)
    case.reset(compute=True, random_phase=True)
    case.sync(outputs=True, settled=True)
    case.read(ADDRESS_WIN_START)
    case.strobe()
    case.pulse(radar.echo(case.rng, 100, 12, amplitude, clouds=2), "R1")

    # hresetn alone at its minimum: the pulse in flight finishes
    case.sync(inputs=True)
    case.wait(300)
    case.reset(fabric=True, random_phase=True)
    case.sync(outputs=True)
    for address in CONFIG_ADDRESSES:
        case.read(address)

    # Both together at their minimum, with a pulse in flight
    case.configure(ENABLE | HOLD_OFF, **setting)
    case.strobe()
    case.samples(radar.echo(case.rng, 100, 12, amplitude, clouds=2))
    case.sync(inputs=True)
    case.wait(300)
    case.reset(compute=True, fabric=True, random_phase=True)
    case.sync(outputs=True, settled=True)

    # Resets across memory-window transfers and configuration copies
    case.scene(SCENE_MEMORY_SWEEP, RESET_BOTH_KINDS, count=40)
    case.scene(SCENE_CONFIG_SWEEP, RESET_BOTH_KINDS)
    case.reset(compute=True, fabric=True)
    case.sync(outputs=True, settled=True)

    case.configure(ENABLE | HOLD_OFF, **setting)
    case.strobe()
    case.pulse(radar.echo(case.rng, 200, 30, amplitude, clouds=3), "R2")
    case.sync(outputs=True)
    case.end()
    return case


def case_review():
    case = Case("review", "strobe in a compute reset, strobe timing against commits, window recovery", 110)
    radar_a = Radar(0.8)
    radar_b = Radar(0.5)
    case.power_up()
    case.load_replica(0, radar_a.filter.words)
    case.load_replica(1, radar_b.filter.words)
    case.load_templates(radar_a.templates)
    case.configure(ENABLE | SUBTRACT, mask=0x0F, window_start=30, window_offset=20,
                   window_width=64, thresholds=radar_a.thresholds)
    case.interval(13)
    case.ready(READY_RANDOM, percent=90)

    # A strobe during a compute reset is ignored, so the pulse after it is
    # dropped until a first sample that follows an accepted strobe
    case.reset(compute=True, assert_only=True)
    case.wait(20)
    case.strobe(ignored=True)
    case.strobe(early=True)
    case.wait(20)
    case.reset(compute=True, release_only=True)
    case.sync(inputs=True)
    case.sync(outputs=True, settled=True)
    case.pulse(radar_a.echo(case.rng, 60, 0, 2000.0, clouds=0), "V1", dropped=True)
    case.sync(inputs=True)
    case.wait(STATUS_WAIT, hclk=True)
    case.status(STATUS_MISSED)
    case.write(ADDRESS_STATUS, STATUS_MISSED)
    case.strobe()
    case.pulse(radar_a.echo(case.rng, 150, 12, radar_a.amplitude(9000, 0x0F), clouds=2), "V2")
    case.sync(outputs=True)

    # Strobe 200 ns after a configuration write, first sample three cycles later
    case.strobe_gap(3)
    case.configure(ENABLE | SUBTRACT | REPLICA_SEL, mask=0xF0, window_start=25, window_offset=10,
                   window_width=32, thresholds=radar_a.thresholds)
    case.strobe()
    case.pulse(radar_b.echo(case.rng, 150, 14, radar_b.amplitude(9000, 0xF0), clouds=2), "V3")
    case.sync(outputs=True)
    case.write(ADDRESS_IFFT_MASK, 0x01)
    case.commit()
    case.strobe()
    case.pulse(radar_b.echo(case.rng, 100, 14, radar_b.amplitude(9000, 0x01), clouds=2), "V4")
    case.sync(outputs=True)

    # A strobe between two writes that belong together takes the committed
    # set, which holds neither write; the strobe after the commit takes both.
    # The strobe comes 400 ns after the first write, so a design that copies
    # each write gives the pulse a mixed set.
    case.strobe_gap(8)
    case.first_set(ENABLE | SUBTRACT)
    case.configure(ENABLE | SUBTRACT, mask=0x03, window_start=50, window_offset=20,
                   window_width=64, thresholds=radar_a.thresholds)
    sets = {0: (radar_a, 0x03), 1: (radar_b, 0x3F)}
    for number, (first, second) in enumerate(((ADDRESS_CTRL, ADDRESS_IFFT_MASK),
                                              (ADDRESS_IFFT_MASK, ADDRESS_CTRL))):
        old, new = number, 1 - number
        values = {ADDRESS_CTRL: ENABLE | SUBTRACT | (REPLICA_SEL if new else 0),
                  ADDRESS_IFFT_MASK: sets[new][1]}
        case.write(first, values[first])
        case.wait(40, hclk=True)
        case.strobe()
        radar, mask = sets[old]
        case.pulse(radar.echo(case.rng, 150, 14, radar.amplitude(9000, mask), clouds=2),
                   f"V{5 + 2 * number}")
        case.write(second, values[second])
        case.commit()
        case.sync(outputs=True)
        case.strobe()
        radar, mask = sets[new]
        case.pulse(radar.echo(case.rng, 150, 14, radar.amplitude(9000, mask), clouds=2),
                   f"V{6 + 2 * number}")
        case.sync(outputs=True)

    # Window recovery: pulses of 1,024 gates track a surface near gate 1,000,
    # and the shorter pulses after them end before the tracked window. The
    # first of them finds no surface, and the next one searches from the
    # committed WIN_START without a first set.
    case.first_set(ENABLE | SUBTRACT)
    case.configure(ENABLE | SUBTRACT, mask=0x03, window_start=960, window_offset=64,
                   window_width=96, thresholds=radar_a.thresholds)
    amplitude = radar_a.amplitude(10000, 0x03)
    for index, (count, surface) in enumerate(((1024, 937), (1024, 938), (900, 697), (900, 698),
                                              (900, 696))):
        if count == 900 and index == 2:
            case.write(ADDRESS_WIN_START, 700)
            case.commit()
        case.strobe()
        case.pulse(radar_a.echo(case.rng, count, surface, amplitude, clouds=4), f"V{9 + index}")
        case.sync(outputs=True)
        found = case.model.last_detail["surface"]
        assert found["found"] == (index != 2), f"V{9 + index}: surface {found}"

    # A commit less than 200 ns before a strobe gives the pulse the whole old
    # set or the whole new one. The new set is written 400 ns before its
    # commit, so a design that copies each write has taken all of it.
    sets = [dict(ctrl=ENABLE | SUBTRACT, mask=0x03, window_start=50),
            dict(ctrl=ENABLE | SUBTRACT | REPLICA_SEL, mask=0x3F, window_start=56)]
    for step, delay in enumerate((0, 5, 10, 15, 20, 25)):
        old, new = sets[step % 2], sets[1 - step % 2]
        case.first_set(old["ctrl"])
        case.configure(old["ctrl"], mask=old["mask"], window_start=old["window_start"],
                       window_offset=20, window_width=64, thresholds=radar_a.thresholds)
        case.write(ADDRESS_CTRL, new["ctrl"])
        case.write(ADDRESS_IFFT_MASK, new["mask"])
        case.write(ADDRESS_WIN_START, new["window_start"])
        case.wait(40, hclk=True)
        earlier = copy.deepcopy(case.model)
        case.commit()
        case.wait(delay)
        case.strobe(no_wait=True)
        case.pulse_either(radar_a.echo(case.rng, 100, 14, radar_a.amplitude(9000, 0x03), clouds=2),
                          f"V{14 + step}", earlier)
        case.sync(outputs=True)
    case.end()
    return case


# ---------------------------------------------------------------------------
# Saturation count
# ---------------------------------------------------------------------------

# Every bin of the rotation replica is 1 + j, so each gate is (1 + j) times
# its sample (halved by the mask). Every template word is -(1 + j), so a
# corrected gate g becomes g + (1 + j) v, with v the peak value.
ROTATION_REPLICA  = [model.pack(32767, 32767)] * model.POINTS
NEGATION_TEMPLATE = [model.pack(-32768, -32768)] * model.POINTS

# Samples for each kind of corrected gate with a peak value of 20000 and
# mask 0x01: no saturation, I alone, Q alone, both
CORRECTION_KINDS = (4000 + 0j, 16000 - 16000j, 16000 + 16000j, 30000 + 0j)
PEAK_SAMPLE      = 20000 - 20000j

# A run of samples that gives gates of 20000 + j0 at mask 0x00, so every
# corrected gate over it saturates in I
RUN_SAMPLE = 10000 - 10000j

# Samples for each kind of corrected gate with a peak value of -20000 and
# mask 0x00, below -32768: none, I alone, Q alone, both
NEGATIVE_KINDS = (0j, -RUN_SAMPLE, -10000 - 10000j, -20000 + 0j)

# Forward stage 0 of the block after the window's block saturates in
# butterflies 64 to 127, which issue during the last third of the window
# block's read-out. The peak sits at this gate of the window block, so the
# 64 corrections fall in the same cycles. Both values were set from the
# cycles that scripts/check_saturation.sh counts on the RTL: with 1,983
# saturations before the window block's read-out, the count passes 2,046
# in the middle of those cycles and steps from 2,046 to 2,048.
COINCIDENCE_OFFSET = 120
HOLD_BEFORE_WINDOW = 1983


def full_scale(rng, count):
    """Full-scale samples of random sign in I and Q."""
    return rng.choice([32767.0, -32768.0], count) + 1j * rng.choice([32767.0, -32768.0], count)


def saturate_stage0(signal, block, butterflies):
    """Samples that saturate the given forward stage 0 butterflies of a block.

    Butterfly n takes positions n and n + 128, and 32767 less -32768
    halves to 32768.
    """
    first = model.BLOCK_NEW * block - model.BLOCK_OVERLAP
    for n in butterflies:
        signal[first + n] = 32767
        signal[first + n + 128] = -32768


def counted_pulse(target, candidates, blocks):
    """The first candidate whose first blocks saturate exactly target times.

    The blocks run through the rotation replica with mask 0x00.
    """
    known = {}
    for samples in candidates:
        words = quantize(samples)
        count = 0
        for block in range(blocks):
            block_words = tuple(model.block_samples(words, block))
            if block_words not in known:
                known[block_words] = model.process_block_counted(list(block_words), ROTATION_REPLICA, 0)[1]
            count += known[block_words]
        if count == target:
            return samples
    raise AssertionError(f"no candidate saturates {target} times in {blocks} blocks")


def saturation_places(samples, replica, mask):
    """Saturated butterflies and product bins over the blocks of a pulse."""
    butterflies = 0
    bins = 0
    for block in range((len(samples) + model.BLOCK_NEW - 1) // model.BLOCK_NEW):
        passes = []
        model.process_block_counted(model.block_samples(samples, block), replica, mask, passes=passes)
        butterflies += sum(passes[:8]) + sum(passes[9:])
        bins += passes[8]
    return butterflies, bins


def coincidence_pulse(rng, block, head):
    """Samples whose window block is followed by a block that saturates in stage 0.

    The window is [q - 1, q + 1] and every gate from q - 32 to q + 31 is
    corrected with saturation. head holds samples placed before the window
    block.
    """
    count = model.BLOCK_NEW * (block + 2)
    signal = 20.0 * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    signal[:len(head)] = head
    peak = model.BLOCK_NEW * block + COINCIDENCE_OFFSET
    signal[peak - 40:peak + 40] = RUN_SAMPLE
    saturate_stage0(signal, block + 1, range(64, 128))
    return signal, peak


def case_saturation():
    case = Case("saturation", "saturation count in the three places, at the hold, across pulses and a reset", 111)
    rng = case.rng
    replica = short_filter()
    case.power_up()
    case.load_replica(0, replica.words)
    case.load_replica(1, ROTATION_REPLICA)
    case.load_templates(NEGATION_TEMPLATE)
    case.full_rate()
    case.ready(READY_HIGH)
    ctrl = ENABLE | SUBTRACT | HOLD_OFF
    rotation = ctrl | REPLICA_SEL
    limits = (0x7FFF, 0x7FFF, 0x7FFF)

    def first(ctrl_value, mask, peak):
        case.first_set(ctrl_value)
        case.configure(ctrl_value, mask=mask, window_start=peak - 1, window_offset=0, window_width=3,
                       thresholds=limits)
        case.strobe()

    def mark(text):
        name, count, note = case.pulses[-1]
        case.pulses[-1] = (name, count, f"{note}, {text}")

    def counted(name, expected=None):
        detail = case.model.last_detail
        count = detail["saturations"]
        if expected is not None:
            assert count == expected, f"{name}: saturation count {count}, intended {expected}"
        return detail

    # No saturation
    first(ctrl, 0x03, 60)
    case.pulse(spikes(rng, 150, [(60, 6000 + 2000j), (61, 9000 - 3000j)]), "N1")
    counted("N1", 0)

    # One butterfly, one product bin and corrected gates of every kind
    samples = np.full(384, 26000 - 26000j)
    samples[:68] = 50.0
    saturate_stage0(samples, 0, [69])
    kinds = rng.integers(0, 4, 64)
    samples[68:132] = [CORRECTION_KINDS[k] for k in kinds]
    samples[100] = PEAK_SAMPLE
    first(rotation, 0x01, 100)
    samples = quantize(samples)
    case.pulse(samples, "P1")
    detail = counted("P1")
    butterflies, bins = saturation_places(samples, ROTATION_REPLICA, 0x01)
    assert butterflies > 0 and bins > 0 and detail["subtractor_count"] > 0, "P1 misses a place"
    assert butterflies + bins + detail["subtractor_count"] == detail["saturations"]
    mark(f"butterflies {butterflies}, product bins {bins}, corrected gates {detail['subtractor_count']}")

    # Engine and subtractor in the same cycles
    samples, peak = coincidence_pulse(rng, 1, [])
    first(rotation, 0x00, peak)
    case.pulse(quantize(samples), "C1")
    detail = counted("C1")
    assert detail["subtractor_count"] == 64 and detail["block_counts"][1] == 0
    mark("engine and subtractor count in one cycle")

    # Held at 2,047, then a pulse without saturation straight after it,
    # whose window is placed past its end
    samples = full_scale(rng, 1344)
    first(rotation, 0x00, 1300)
    case.pulse(quantize(samples), "H1")
    detail = counted("H1")
    assert detail["saturations"] > model.SATURATION_HOLD + 200, "H1 is not held"
    case.strobe()
    case.pulse(spikes(rng, 120, [(50, 3000 + 1000j)]), "N2")
    counted("N2", 0)

    # Exactly 2,047, with no correction. The count grows by about two for
    # each full-scale sample, and the extra saturated butterflies of
    # stage 0 fill the steps.
    run = full_scale(rng, 1344)
    quiet = 20.0 * (rng.standard_normal(1344) + 1j * rng.standard_normal(1344))

    def heads(lengths, pulse):
        for length in lengths:
            for extra in range(4):
                samples = pulse(run[:length])
                saturate_stage0(samples, 6, range(extra))
                yield samples

    def quiet_tail(head):
        samples = quiet.copy()
        samples[:len(head)] = head
        return samples

    samples = counted_pulse(model.SATURATION_HOLD, heads(range(1000, 1024), quiet_tail), 7)
    first(rotation, 0x00, 1300)
    case.pulse(quantize(samples), "X1")
    counted("X1", model.SATURATION_HOLD)

    # The same cycles as C1, with the count reaching 2,047 inside them
    def coincident(head):
        return coincidence_pulse(np.random.default_rng(1112), 6, head)[0]

    samples = counted_pulse(HOLD_BEFORE_WINDOW, heads(range(900, 1024), coincident), 7)
    peak = model.BLOCK_NEW * 6 + COINCIDENCE_OFFSET
    first(rotation, 0x00, peak)
    case.pulse(quantize(samples), "C2")
    detail = counted("C2")
    assert detail["subtractor_count"] == 64 and detail["saturations"] > model.SATURATION_HOLD
    mark("engine and subtractor count in one cycle at the hold")

    # Back to back: the last corrected gate saturates just before the record,
    # while the next pulse saturates in its first forward stage. The next
    # pulse's window lies past its end, so it has no correction.
    count = 2 * model.BLOCK_NEW
    samples = 20.0 * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    peak = count - 32
    samples[peak - 40:] = RUN_SAMPLE
    first(rotation, 0x00, peak)
    case.pulse(quantize(samples), "A1")
    detail = counted("A1")
    assert detail["subtractor_count"] == 64
    mark("subtractor counts in the cycles of the next pulse's engine")
    samples = 20.0 * (rng.standard_normal(model.BLOCK_NEW) + 1j * rng.standard_normal(model.BLOCK_NEW))
    saturate_stage0(samples, 0, range(64, 128))
    case.strobe()
    case.pulse(quantize(samples), "A2")
    detail = counted("A2")
    assert not detail["surface"]["found"]

    # Output held low across two pulses: the second one's engine saturates
    # while the first one's gates wait in the gate buffer, and the first
    # one's corrections saturate below -32768 when the output runs again.
    # The first window lies within 32 gates of the pulse start, so its
    # decision needs no gate released to the output.
    case.sync(outputs=True)
    case.ready(READY_LOW)
    count = 100
    samples = 20.0 * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    kinds = rng.permutation(np.arange(43) % 4)
    kinds[11] = 1
    samples[:43] = [NEGATIVE_KINDS[k] for k in kinds]
    first(rotation, 0x00, 11)
    case.pulse(quantize(samples), "B1")
    detail = counted("B1")
    assert detail["subtractor_count"] == np.count_nonzero(kinds != 0)
    mark("the next pulse's engine counts before its last correction")
    samples = 20.0 * (rng.standard_normal(model.BLOCK_NEW) + 1j * rng.standard_normal(model.BLOCK_NEW))
    saturate_stage0(samples, 0, range(100, 128))
    case.strobe()
    case.pulse(quantize(samples), "B2")
    counted("B2")
    case.wait(8000)
    case.ready(READY_HIGH)

    # Compute reset in a pulse whose engine and subtractor have counted. Its
    # first blocks leave before the reset as a run of gates.
    case.sync(outputs=True)
    samples = full_scale(rng, 960)
    samples[:150] = 20.0
    samples[60:140] = RUN_SAMPLE
    first(rotation, 0x00, 100)
    case.samples(quantize(samples))
    case.emit(OP_EXPECT, 1 << 2, len(samples))
    case.wait(6000)
    case.reset(compute=True, length_ns=300)
    case.sync(inputs=True)
    case.sync(outputs=True, settled=True)
    samples = 20.0 * (rng.standard_normal(384) + 1j * rng.standard_normal(384))
    samples[60:140] = RUN_SAMPLE
    saturate_stage0(samples, 1, range(70, 79))
    case.strobe()
    case.pulse(quantize(samples), "R1")
    detail = counted("R1")
    assert detail["config"]["first"] and detail["subtractor_count"] == 64

    case.sync(outputs=True)
    case.end()
    return case


CASES = {
    "workload":      case_workload,
    "ddc":           case_ddc,
    "stream":        case_stream,
    "surface":       case_surface,
    "overrun":       case_overrun,
    "ahb":           case_ahb,
    "reset_compute": case_reset_compute,
    "reset_fabric":  case_reset_fabric,
    "reset_sweep":   case_reset_sweep,
    "review":        case_review,
    "saturation":    case_saturation,
}


def main(arguments):
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare the cases with the committed files and write nothing")
    parser.add_argument("names", nargs="*", help=f"cases to write, default all: {' '.join(CASES)}")
    options = parser.parse_args(arguments)
    for name in options.names:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    if options.check:
        stale = []
        for name in options.names or CASES:
            path = os.path.join(options.out, f"{name}.hex")
            committed = open(path).read() if os.path.exists(path) else None
            if committed != CASES[name]().text():
                stale.append(path)
        for path in stale:
            print(f"{path}: differs from the model's case")
        print(f"cases: {len(options.names or CASES) - len(stale)} current, {len(stale)} stale")
        return 1 if stale else 0

    os.makedirs(options.out, exist_ok=True)
    for name in options.names or CASES:
        case = CASES[name]()
        path = os.path.join(options.out, f"{name}.hex")
        with open(path, "w") as handle:
            handle.write(case.text())
        print(f"{path}: {len(case.words)} words, {len(case.pulses)} pulses")
        for pulse_name, count, note in case.pulses:
            print(f"  {pulse_name:4s} {count:5d} samples  {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
