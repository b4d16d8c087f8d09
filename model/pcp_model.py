# ---------------------------------------------------------------------------
# pcp_model.py   Bit-exact reference model of Harlech-PCP
# ---------------------------------------------------------------------------
"""Bit-exact reference model of Harlech-PCP.

Words are 32-bit unsigned integers with I in bits 15:0 and Q in bits 31:16.
Every arithmetic function returns its result and a flag that is True when
any sat16 saturated. The functions ending in _counted return instead the
number of butterflies, product bins or corrected gates in which any sat16
saturated, which the record's saturation count adds up.

    from pcp_model import forward_transform, product_pass, inverse_transform
    trace = []
    spectrum, saturated = forward_transform(block, trace)
    product, saturated = product_pass(spectrum, replica_words)
    gates, saturated = inverse_transform(product, mask=0x0F)

    model = HarlechPcp()
    model.write(0x004, 0x3)
    model.strobe()
    words = model.pulse(samples)       # [(data, tuser, tlast), ...]

From the shell, the words of one block after every stage and pass:

    python3 model/pcp_model.py trace BLOCK_HEX [--replica HEX] [--mask M]
"""

import argparse
import math
import sys

import numpy as np


# ---------------------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------------------

POINTS = 256
STAGES = 8

WORD_MASK = 0xFFFF_FFFF
SAT_MIN   = -32768
SAT_MAX   = 32767


def rne(value, shift):
    """Divide by 2**shift and round to nearest, ties to even."""
    if shift == 0:
        return value
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64)
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    if isinstance(value, np.ndarray):
        return quotient + round_up.astype(np.int64)
    return quotient + int(round_up)


def sat16(value):
    """Limit to 16 bits; returns (value, saturated)."""
    if isinstance(value, np.ndarray):
        limited = np.clip(value, SAT_MIN, SAT_MAX).astype(np.int64)
        return limited, bool(np.any(limited != value))
    limited = min(max(int(value), SAT_MIN), SAT_MAX)
    return limited, limited != value


def sat16_each(value):
    """Limit to 16 bits; returns (value, saturated) with a flag for each element."""
    limited = np.clip(value, SAT_MIN, SAT_MAX).astype(np.int64)
    return limited, limited != value


def to_signed16(value):
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64) & 0xFFFF
        return value - ((value & 0x8000) << 1)
    value = int(value) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(i, q):
    """Pack I and Q (scalars or arrays) into 32-bit words."""
    if isinstance(i, np.ndarray) or isinstance(q, np.ndarray):
        i = np.asarray(i, dtype=np.int64)
        q = np.asarray(q, dtype=np.int64)
        return ((q & 0xFFFF) << 16) | (i & 0xFFFF)
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def unpack(word):
    """Split words (scalar or sequence) into signed I and Q."""
    if np.isscalar(word):
        word = int(word)
        return to_signed16(word), to_signed16(word >> 16)
    words = np.asarray(word, dtype=np.int64) & WORD_MASK
    return to_signed16(words), to_signed16(words >> 16)


def word_list(i, q):
    return [int(w) for w in pack(i, q)]


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV8 = np.array([bitrev(p, 8) for p in range(POINTS)], dtype=np.int64)


# ---------------------------------------------------------------------------
# Twiddle table
# ---------------------------------------------------------------------------

def _quantize(value):
    # No part lies exactly halfway between integers, so the tie rule of
    # ordinary rounding never matters here.
    return sat16(math.floor(32768.0 * value + 0.5))[0]


def twiddle_table(inverse=False):
    """Twiddle parts (I, Q) for k = 0 to 127 as int64 arrays.

    The inverse table quantizes the conjugate itself, so W(64) has
    Q = -32768 forward and +32767 inverse, not a negated forward entry.
    """
    sign = 1.0 if inverse else -1.0
    real = [_quantize(math.cos(2.0 * math.pi * k / POINTS)) for k in range(POINTS // 2)]
    imaginary = [_quantize(sign * math.sin(2.0 * math.pi * k / POINTS)) for k in range(POINTS // 2)]
    return np.array(real, dtype=np.int64), np.array(imaginary, dtype=np.int64)


FORWARD_TWIDDLES = twiddle_table(inverse=False)
INVERSE_TWIDDLES = twiddle_table(inverse=True)


# ---------------------------------------------------------------------------
# Butterfly
# ---------------------------------------------------------------------------

def complex_round_each(a_i, a_q, b_i, b_q):
    """sat16(rne(a x b, 15)) for each part; returns (i, q, saturated) with a flag for each element."""
    product_i = a_i * b_i - a_q * b_q
    product_q = a_i * b_q + a_q * b_i
    out_i, sat_i = sat16_each(rne(product_i, 15))
    out_q, sat_q = sat16_each(rne(product_q, 15))
    return out_i, out_q, sat_i | sat_q


def complex_round(a_i, a_q, b_i, b_q):
    """sat16(rne(a x b, 15)) for each part; returns (i, q, saturated)."""
    out_i, out_q, saturated = complex_round_each(a_i, a_q, b_i, b_q)
    return out_i, out_q, bool(np.any(saturated))


def butterfly(a_i, a_q, b_i, b_q, w_i, w_q, halve):
    """One butterfly on (a, b) with twiddle W; returns (s_i, s_q, d_i, d_q, saturated)."""
    s_i, s_q, d_i, d_q, saturated = butterfly_each(a_i, a_q, b_i, b_q, w_i, w_q, halve)
    return s_i, s_q, d_i, d_q, bool(np.any(saturated))


def butterfly_each(a_i, a_q, b_i, b_q, w_i, w_q, halve):
    """Butterflies on (a, b) with twiddles W; returns (s_i, s_q, d_i, d_q, saturated).

    The flag is given for each butterfly, and a butterfly is flagged once
    however many of its sat16 steps saturate. The halved difference of 32767
    and -32768 rounds to +32768, so halving is followed by sat16 as well and
    can saturate.
    """
    sum_i = a_i + b_i
    sum_q = a_q + b_q
    difference_i = a_i - b_i
    difference_q = a_q - b_q

    if halve:
        sum_i = rne(sum_i, 1)
        sum_q = rne(sum_q, 1)
        difference_i = rne(difference_i, 1)
        difference_q = rne(difference_q, 1)

    sum_i, flag_0 = sat16_each(sum_i)
    sum_q, flag_1 = sat16_each(sum_q)
    difference_i, flag_2 = sat16_each(difference_i)
    difference_q, flag_3 = sat16_each(difference_q)

    out_i, out_q, flag_4 = complex_round_each(difference_i, difference_q, w_i, w_q)
    saturated = flag_0 | flag_1 | flag_2 | flag_3 | flag_4
    return sum_i, sum_q, out_i, out_q, saturated


def _stage(data_i, data_q, span, twiddle_index, twiddles, halve):
    """One stage; returns (i, q, saturated butterflies)."""
    n = np.arange(POINTS // 2)
    top = (n // span) * 2 * span + (n % span)
    bottom = top + span
    w_i = twiddles[0][twiddle_index]
    w_q = twiddles[1][twiddle_index]

    s_i, s_q, d_i, d_q, saturated = butterfly_each(
        data_i[top], data_q[top], data_i[bottom], data_q[bottom], w_i, w_q, halve)

    out_i = data_i.copy()
    out_q = data_q.copy()
    out_i[top] = s_i
    out_q[top] = s_q
    out_i[bottom] = d_i
    out_q[bottom] = d_q
    return out_i, out_q, int(np.count_nonzero(saturated))


def _forward_schedule():
    n = np.arange(POINTS // 2)
    schedule = []
    for stage in range(STAGES):
        span = (POINTS // 2) >> stage
        schedule.append((span, (n % span) << stage))
    return schedule


def _inverse_schedule():
    n = np.arange(POINTS // 2)
    schedule = []
    for stage in range(STAGES):
        span = 1 << stage
        reversed_group = np.array([bitrev(int(g), 7 - stage) for g in n // span], dtype=np.int64)
        schedule.append((span, span * reversed_group))
    return schedule


FORWARD_SCHEDULE = _forward_schedule()
INVERSE_SCHEDULE = _inverse_schedule()


def _check_block(words):
    if len(words) != POINTS:
        raise ValueError(f"a block has {POINTS} words, got {len(words)}")
    return unpack(list(words))


# ---------------------------------------------------------------------------
# Transforms and product
# ---------------------------------------------------------------------------

def forward_transform_counted(words, trace=None, stages=None):
    """Forward transform of 256 words; returns (bit-reversed spectrum, saturated butterflies).

    When trace is a list, the words after each of the eight stages are
    appended to it, and when stages is a list, the count of each stage.
    """
    data_i, data_q = _check_block(words)
    count = 0

    for span, twiddle_index in FORWARD_SCHEDULE:
        data_i, data_q, stage_count = _stage(data_i, data_q, span, twiddle_index,
                                             FORWARD_TWIDDLES, True)
        count += stage_count
        if trace is not None:
            trace.append(word_list(data_i, data_q))
        if stages is not None:
            stages.append(stage_count)

    return word_list(data_i, data_q), count


def product_pass_counted(words, replica, trace=None):
    """Product of a bit-reversed spectrum with a replica; returns (words, saturated bins)."""
    data_i, data_q = _check_block(words)
    replica_i, replica_q = _check_block(replica)
    out_i, out_q, saturated = complex_round_each(
        data_i, data_q, replica_i[BITREV8], replica_q[BITREV8])
    result = word_list(out_i, out_q)
    if trace is not None:
        trace.append(result)
    return result, int(np.count_nonzero(saturated))


def inverse_transform_counted(words, mask, trace=None, stages=None):
    """Inverse transform of a bit-reversed spectrum; returns (natural-order words, saturated butterflies).

    Stage s halves when bit s of mask is 1.
    """
    data_i, data_q = _check_block(words)
    count = 0

    for stage, (span, twiddle_index) in enumerate(INVERSE_SCHEDULE):
        halve = bool((mask >> stage) & 1)
        data_i, data_q, stage_count = _stage(data_i, data_q, span, twiddle_index,
                                             INVERSE_TWIDDLES, halve)
        count += stage_count
        if trace is not None:
            trace.append(word_list(data_i, data_q))
        if stages is not None:
            stages.append(stage_count)

    return word_list(data_i, data_q), count


def process_block_counted(words, replica, mask, trace=None, passes=None):
    """Forward transform, product and inverse of one block; returns (words, saturation count).

    The trace receives 17 entries: eight forward stages, the product pass and
    eight inverse stages. When passes is a list, it receives the count of
    each of the 17 passes in the same order.
    """
    spectrum, count_forward = forward_transform_counted(words, trace, passes)
    product, count_product = product_pass_counted(spectrum, replica, trace)
    if passes is not None:
        passes.append(count_product)
    result, count_inverse = inverse_transform_counted(product, mask, trace, passes)
    return result, count_forward + count_product + count_inverse


def forward_transform(words, trace=None):
    """Forward transform of 256 words; returns (bit-reversed spectrum, saturated)."""
    result, count = forward_transform_counted(words, trace)
    return result, count > 0


def product_pass(words, replica, trace=None):
    """Product of a bit-reversed spectrum with a replica in natural bin order."""
    result, count = product_pass_counted(words, replica, trace)
    return result, count > 0


def inverse_transform(words, mask, trace=None):
    """Inverse transform of a bit-reversed spectrum; returns (natural-order words, saturated)."""
    result, count = inverse_transform_counted(words, mask, trace)
    return result, count > 0


def process_block(words, replica, mask, trace=None):
    """Forward transform, product and inverse of one block; returns (words, saturated)."""
    result, count = process_block_counted(words, replica, mask, trace)
    return result, count > 0


# ---------------------------------------------------------------------------
# Surface locator and subtractor
# ---------------------------------------------------------------------------

WINDOW_LIMIT     = 128
CORRECTED_BEFORE = 32
CORRECTED_AFTER  = 31
TEMPLATE_LENGTH  = 64


def power(word):
    i, q = unpack(word)
    return i * i + q * q


def locate(gates, window_start, window_width, thresholds):
    """Window and peak search over the uncorrected gates of one pulse.

    Returns a dict with window_start, window_length, found, peak, index,
    peak_value and peak_power.
    """
    count = len(gates)
    width = min(window_width, WINDOW_LIMIT)
    if width == 0 or window_start >= count:
        length = 0
    else:
        window_end = min(window_start + width - 1, count - 1)
        length = window_end - window_start + 1

    result = {"window_start": window_start, "window_length": length,
              "found": False, "peak": 0, "index": 0,
              "peak_value": 0, "peak_power": 0}
    if length < 3:
        return result

    peak = window_start + 1
    peak_power = power(gates[peak])
    for gate in range(window_start + 2, window_start + length - 1):
        gate_power = power(gates[gate])
        if gate_power > peak_power:
            peak = gate
            peak_power = gate_power

    difference = power(gates[peak + 1]) - power(gates[peak - 1])
    index = 0
    for threshold in thresholds:
        if difference * (1 << 15) >= to_signed16(threshold) * peak_power:
            index += 1

    result.update(found=True, peak=peak, index=index,
                  peak_value=gates[peak], peak_power=peak_power)
    return result


def subtract_counted(gates, peak, index, templates):
    """Corrected copy of the gates around the peak; returns (gates, saturated gates).

    A gate counts once when either of I and Q saturates.
    """
    corrected = list(gates)
    value_i, value_q = unpack(gates[peak])
    count = 0

    first = max(0, peak - CORRECTED_BEFORE)
    last = min(len(gates) - 1, peak + CORRECTED_AFTER)
    for gate in range(first, last + 1):
        template_i, template_q = unpack(templates[TEMPLATE_LENGTH * index + gate - peak + CORRECTED_BEFORE])
        clutter_i = rne(value_i * template_i - value_q * template_q, 15)
        clutter_q = rne(value_i * template_q + value_q * template_i, 15)
        gate_i, gate_q = unpack(gates[gate])
        out_i, flag_i = sat16(gate_i - clutter_i)
        out_q, flag_q = sat16(gate_q - clutter_q)
        count += int(flag_i or flag_q)
        corrected[gate] = pack(out_i, out_q)

    return corrected, count


def subtract(gates, peak, index, templates):
    """Corrected copy of the gates around the peak; returns (gates, saturated)."""
    corrected, count = subtract_counted(gates, peak, index, templates)
    return corrected, count > 0


# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ID_VALUE = 0x5043_5002

ADDRESS_ID         = 0x000
ADDRESS_CTRL       = 0x004
ADDRESS_IFFT_MASK  = 0x008
ADDRESS_WIN_START  = 0x00C
ADDRESS_WIN_OFFSET = 0x010
ADDRESS_WIN_WIDTH  = 0x014
ADDRESS_THRESHOLD0 = 0x018
ADDRESS_THRESHOLD1 = 0x01C
ADDRESS_THRESHOLD2 = 0x020
ADDRESS_STATUS     = 0x024
ADDRESS_COMMIT     = 0x028
TEMPLATE_BASE      = 0x400
REPLICA_BASE       = 0x800
ADDRESS_LIMIT      = 0x1000

REGISTER_FIELDS = {
    ADDRESS_CTRL:       ("ctrl",          0x0000_000F),
    ADDRESS_IFFT_MASK:  ("ifft_mask",     0x0000_00FF),
    ADDRESS_WIN_START:  ("window_start",  0x0000_FFFF),
    ADDRESS_WIN_OFFSET: ("window_offset", 0x0000_FFFF),
    ADDRESS_WIN_WIDTH:  ("window_width",  0x0000_00FF),
    ADDRESS_THRESHOLD0: ("threshold0",    0x0000_FFFF),
    ADDRESS_THRESHOLD1: ("threshold1",    0x0000_FFFF),
    ADDRESS_THRESHOLD2: ("threshold2",    0x0000_FFFF),
}

CTRL_ENABLE      = 0x1
CTRL_SUBTRACT    = 0x2
CTRL_REPLICA_SEL = 0x4
CTRL_HOLD_OFF    = 0x8

PULSE_SAMPLE_LIMIT = 65535
BLOCK_NEW          = 192
BLOCK_OVERLAP      = 64

RECORD_NO_SURFACE     = 1 << 16
RECORD_OVERRUN        = 1 << 17
RECORD_INPUT_OVERFLOW = 1 << 18
RECORD_SATURATION     = 1 << 19
RECORD_RESET          = 1 << 20
RECORD_COUNT_SHIFT    = 21
SATURATION_HOLD       = 2047


def block_samples(samples, block):
    """The 256 words of overlap-save block b, zero outside the pulse."""
    first = BLOCK_NEW * block - BLOCK_OVERLAP
    words = []
    for position in range(POINTS):
        index = first + position
        words.append(samples[index] if 0 <= index < len(samples) else 0)
    return words


# ---------------------------------------------------------------------------
# Whole block, register level
# ---------------------------------------------------------------------------

class HarlechPcp:
    """Register-level model of one harlech_pcp instance.

    Memory contents start at zero, although the macros have no reset value.
    """

    def __init__(self):
        self.template = [0] * POINTS
        self.replica = [[0] * POINTS, [0] * POINTS]
        self.fabric_reset()
        self.compute_reset()
        self.last_detail = None

    # Resets
    def fabric_reset(self):
        self.registers = {name: 0 for name, _ in REGISTER_FIELDS.values()}
        self.committed = dict(self.registers)

    def compute_reset(self):
        """Clear the compute state; returns the reset record word."""
        self.strobe_count = 0
        self.pending = None
        self.first_due = True
        self.last_peak = None
        return RECORD_RESET

    # AHB access
    def response(self, address):
        """AHB response, "OKAY" or "ERROR", of a word access at address."""
        if not 0 <= address < ADDRESS_LIMIT:
            raise ValueError(f"haddr has 12 bits, got 0x{address:x}")
        return "ERROR" if address & 0x3 else "OKAY"

    def write(self, address, data):
        result = self.response(address)
        if result == "ERROR":
            return result
        data &= WORD_MASK

        if address >= REPLICA_BASE:
            bin_index = (address >> 3) & 0xFF
            half = (address >> 2) & 0x1
            self.replica[half][bin_index] = data
        elif address >= TEMPLATE_BASE:
            self.template[(address >> 2) & 0xFF] = data
        elif address in REGISTER_FIELDS:
            name, mask = REGISTER_FIELDS[address]
            self.registers[name] = data & mask
        elif address == ADDRESS_COMMIT:
            self.committed = dict(self.registers)
        return result

    def read(self, address):
        if self.response(address) == "ERROR":
            return 0

        if address >= REPLICA_BASE:
            bin_index = (address >> 3) & 0xFF
            half = (address >> 2) & 0x1
            return self.replica[half][bin_index]
        if address >= TEMPLATE_BASE:
            return self.template[(address >> 2) & 0xFF]
        if address == ADDRESS_ID:
            return ID_VALUE
        if address in REGISTER_FIELDS:
            return self.registers[REGISTER_FIELDS[address][0]]
        return 0

    # Pulse configuration
    def strobe(self):
        """An accepted pulse_strobe, with the committed set already copied."""
        self.strobe_count = (self.strobe_count + 1) & 0xFFFF
        committed = self.committed
        ctrl = committed["ctrl"]

        if not ctrl & CTRL_ENABLE:
            self.pending = None
            self.first_due = True
            return

        self.pending = {
            "pulse_number":   self.strobe_count,
            "replica_select": 1 if ctrl & CTRL_REPLICA_SEL else 0,
            "subtract":       bool(ctrl & CTRL_SUBTRACT),
            "ifft_mask":      committed["ifft_mask"],
            "window_start":   committed["window_start"],
            "window_offset":  committed["window_offset"],
            "window_width":   committed["window_width"],
            "thresholds":     (committed["threshold0"],
                               committed["threshold1"],
                               committed["threshold2"]),
        }

    # Pulse processing
    def pulse(self, samples, trace=None):
        """Output words [(data, tuser, tlast), ...] of one pulse of accepted samples.

        When trace is a list, one entry is appended for each block: its 256
        input words followed by the 17 pass results of process_block.
        """
        if len(samples) == 0:
            raise ValueError("a pulse has at least one sample")
        if self.pending is None:
            self.last_detail = None
            return []

        # The first mark stays due until a pulse takes a set
        config = dict(self.pending, first=self.first_due)
        self.pending = None
        self.first_due = False
        if config["first"]:
            self.last_peak = None

        input_overflow = len(samples) > PULSE_SAMPLE_LIMIT
        samples = [int(s) & WORD_MASK for s in samples[:PULSE_SAMPLE_LIMIT]]
        count = len(samples)

        # Transforms
        replica = self.replica[config["replica_select"]]
        gates = []
        block_counts = []
        for block in range((count + BLOCK_NEW - 1) // BLOCK_NEW):
            block_words = block_samples(samples, block)
            passes = [] if trace is not None else None
            result, block_count = process_block_counted(block_words, replica, config["ifft_mask"],
                                                        passes)
            if trace is not None:
                trace.append([block_words] + passes)
            block_counts.append(block_count)
            gates.extend(result[BLOCK_OVERLAP:])
        gates = gates[:count]

        # Window and peak
        if config["first"] or self.last_peak is None:
            window_start = config["window_start"]
        else:
            window_start = max(0, self.last_peak - config["window_offset"])
        surface = locate(gates, window_start, config["window_width"], config["thresholds"])
        self.last_peak = surface["peak"] if surface["found"] else None

        # Subtraction
        corrected = gates
        subtractor_count = 0
        if surface["found"] and config["subtract"]:
            corrected, subtractor_count = subtract_counted(gates, surface["peak"], surface["index"],
                                                           self.template)
        saturations = sum(block_counts) + subtractor_count
        saturated = saturations > 0

        # Record
        flags = 0
        if not surface["found"]:
            flags |= RECORD_NO_SURFACE
        if input_overflow:
            flags |= RECORD_INPUT_OVERFLOW
        if saturated:
            flags |= RECORD_SATURATION
        flags |= min(saturations, SATURATION_HOLD) << RECORD_COUNT_SHIFT
        record = [
            config["pulse_number"] | flags,
            surface["peak"] | (surface["index"] << 16),
            surface["peak_value"],
            surface["peak_power"],
            surface["window_start"] | (surface["window_length"] << 16),
        ]

        self.last_detail = {"config": config, "uncorrected": gates, "surface": surface,
                            "saturated": saturated, "saturations": saturations,
                            "block_counts": block_counts, "subtractor_count": subtractor_count}

        words = [(gate, 0, 0) for gate in corrected]
        words += [(word, 1, 0) for word in record[:-1]]
        words.append((record[-1], 1, 1))
        return words


# ---------------------------------------------------------------------------
# Stage trace from the shell
# ---------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        words = [int(line.split("//")[0], 16) for line in handle
                 if line.split("//")[0].strip()]
    return words


def main(arguments):
    parser = argparse.ArgumentParser(prog="pcp_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace", help="words of one block after every pass")
    trace_command.add_argument("block", help="256 hex words, one a line")
    trace_command.add_argument("--replica", help="256 hex words in natural bin order (default 0x00007fff)")
    trace_command.add_argument("--mask", type=lambda text: int(text, 0), default=0,
                               help="IFFT_MASK (default 0)")
    options = parser.parse_args(arguments)

    block = read_hex(options.block)
    replica = read_hex(options.replica) if options.replica else [0x0000_7FFF] * POINTS
    trace = []
    passes = []
    _, saturations = process_block_counted(block, replica, options.mask, trace, passes)

    names = [f"forward{s}" for s in range(STAGES)] + ["product"]
    names += [f"inverse{s}" for s in range(STAGES)]
    for name, words in zip(names, trace):
        for position, word in enumerate(words):
            print(f"{name:<9} {position:3d} {word:08x}")
    for name, pass_count in zip(names, passes):
        print(f"saturations {name:<9} {pass_count}")
    print(f"saturated {int(saturations > 0)}")
    print(f"saturations {saturations}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
