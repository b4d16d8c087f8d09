# ---------------------------------------------------------------------------
# check_float.py   Fixed-point model against floating-point transforms
# ---------------------------------------------------------------------------
"""Compare the fixed-point model with float64 transforms and convolution.

    python3 model/check_float.py

Each case passes when its saturation flag is as expected and its error
against the float result, as a complex magnitude in LSB, meets two limits.

* The largest error is within the worst-case bound. A stage with error E
  and magnitude A at its inputs leaves at most g E + r on the sum and
  |W|max (g E + r) + g A e_w + 0.71 on the difference, with g = 1 and
  r = 0.71 where the stage halves, and g = 2 and r = 0 where it does not.
* The RMS error is within twice the noise estimate, which takes every
  rounding as independent noise (0.25 LSB^2 for a halving, 1/6 LSB^2 for a
  product) and each twiddle error as noise in proportion to the signal.

0.71 LSB is the largest rounding error of a complex word, and e_w is the
largest twiddle error relative to full scale. The twiddle limits come from
an independent quantization, not from the model's tables. The exit status
is non-zero when any case fails.
"""

import math
import sys

import numpy as np

import pcp_model as model


# ---------------------------------------------------------------------------
# Error bounds
# ---------------------------------------------------------------------------

ROUNDING      = 0.5 * math.sqrt(2.0)
HALVING_NOISE = 0.25
PRODUCT_NOISE = 1.0 / 6.0
NOISE_MARGIN  = 2.0
SCALE         = 32768.0


def exact_twiddle(k, inverse):
    sign = 1.0 if inverse else -1.0
    return complex(math.cos(2 * math.pi * k / model.POINTS),
                   sign * math.sin(2 * math.pi * k / model.POINTS))


def quantized_twiddle(k, inverse):
    exact = exact_twiddle(k, inverse)
    real = min(max(math.floor(SCALE * exact.real + 0.5), -32768), 32767)
    imaginary = min(max(math.floor(SCALE * exact.imag + 0.5), -32768), 32767)
    return complex(real, imaginary) / SCALE


TWIDDLE_ERRORS = np.array([abs(quantized_twiddle(k, False) - exact_twiddle(k, False))
                           for k in range(model.POINTS // 2)]
                          + [abs(quantized_twiddle(k, True) - exact_twiddle(k, True))
                             for k in range(model.POINTS // 2)])
TWIDDLE_MAGNITUDE = max(abs(quantized_twiddle(k, inverse))
                        for k in range(model.POINTS // 2) for inverse in (False, True))
TWIDDLE_ERROR     = float(np.max(TWIDDLE_ERRORS))


def stage_twiddle_noise(stage):
    """Mean squared twiddle error of a stage, whose indices are the multiples of 2^stage."""
    indices = np.arange(0, model.POINTS // 2, 1 << stage)
    errors = np.concatenate([TWIDDLE_ERRORS[indices], TWIDDLE_ERRORS[indices + model.POINTS // 2]])
    return float(np.mean(errors ** 2))


def chain_bound(error, amplitude, halving):
    """Worst-case error after stages that halve or not, from error and magnitude at the input."""
    for halve in halving:
        gain = 1.0 if halve else 2.0
        rounding = ROUNDING if halve else 0.0
        sum_error = gain * error + rounding
        difference_error = TWIDDLE_MAGNITUDE * sum_error + gain * amplitude * TWIDDLE_ERROR + ROUNDING
        error = max(sum_error, difference_error)
        amplitude = gain * amplitude * TWIDDLE_MAGNITUDE
    return error


def chain_noise(variance, signal_power, halving, stages):
    """Noise variance per word after stages, from noise and mean signal power at the input."""
    for halve, stage in zip(halving, stages):
        scale = 0.25 if halve else 1.0
        rounding = HALVING_NOISE if halve else 0.0
        signal_power = 2.0 * scale * signal_power
        variance = 2.0 * scale * variance + rounding
        variance += 0.5 * (signal_power * stage_twiddle_noise(stage) + PRODUCT_NOISE)
    return variance


def forward_limits(values):
    halving = [True] * model.STAGES
    bound = chain_bound(0.0, np.max(np.abs(values)), halving)
    noise = chain_noise(0.0, np.mean(np.abs(values) ** 2), halving, range(model.STAGES))
    return bound, noise


def inverse_limits(values, mask):
    halving = mask_halving(mask)
    bound = chain_bound(0.0, np.max(np.abs(values)), halving)
    noise = chain_noise(0.0, np.mean(np.abs(values) ** 2), halving, range(model.STAGES))
    return bound, noise


def mask_halving(mask):
    return [bool((mask >> stage) & 1) for stage in range(model.STAGES)]


# ---------------------------------------------------------------------------
# Conversions
# ---------------------------------------------------------------------------

BIT_REVERSED = np.array([int(f"{p:08b}"[::-1], 2) for p in range(256)])


def to_complex(words):
    i, q = model.unpack(words)
    return i.astype(float) + 1j * q.astype(float)


def to_words(values):
    values = np.asarray(values, dtype=complex)
    i = np.clip(np.rint(values.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.rint(values.imag), -32768, 32767).astype(np.int64)
    return model.word_list(i, q)


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        print(f"{'case':<40} {'max':>9} {'bound':>9} {'rms':>8} {'limit':>8} {'sat':>4}   result")

    def report(self, name, errors, bound, noise, saturated, expect_saturation=False):
        errors = np.abs(np.asarray(errors))
        largest = float(np.max(errors))
        rms = float(np.sqrt(np.mean(errors ** 2)))
        limit = NOISE_MARGIN * math.sqrt(noise)
        ok = largest <= bound and rms <= limit and saturated == expect_saturation
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{name:<40} {largest:9.3f} {bound:9.3f} {rms:8.3f} {limit:8.3f} "
              f"{int(saturated):>4}   {'pass' if ok else 'FAIL'}")

    def report_flag(self, name, saturated):
        self.report(name, [0.0], 0.0, 0.0, saturated, expect_saturation=True)


# ---------------------------------------------------------------------------
# Transform cases
# ---------------------------------------------------------------------------

def forward_cases(results, generator):
    n = np.arange(model.POINTS)
    impulse = np.zeros(model.POINTS, dtype=complex)
    impulse[0] = 32767
    shifted = np.zeros(model.POINTS, dtype=complex)
    shifted[77] = -32768j

    cases = [
        ("forward impulse at 0", impulse, False),
        ("forward impulse at 77", shifted, False),
        ("forward tone bin 5", 32000 * np.exp(2j * np.pi * 5 * n / 256), False),
        ("forward tone bin 200", 20000 * np.exp(2j * np.pi * 200 * n / 256), False),
        ("forward full-scale real tone", 32767 * np.cos(2 * np.pi * 9 * n / 256), False),
        ("forward full-scale constant", np.full(model.POINTS, 32767.0), False),
        ("forward random uniform", generator.integers(-23170, 23170, model.POINTS)
         + 1j * generator.integers(-23170, 23170, model.POINTS), False),
        ("forward random small", generator.integers(-64, 64, model.POINTS)
         + 1j * generator.integers(-64, 64, model.POINTS), False),
        ("forward full-scale tone, saturates", 32767 * np.exp(2j * np.pi * 5 * n / 256), True),
        ("forward full-scale real, saturates", np.where(n % 3 == 0, 32767.0, -32768.0), True),
    ]
    for name, values, expect_saturation in cases:
        words = to_words(values)
        exact = to_complex(words)
        spectrum, saturated = model.forward_transform(words)
        reference = np.fft.fft(exact)[BIT_REVERSED] / model.POINTS
        bound, noise = forward_limits(exact)
        results.report(name, to_complex(spectrum) - reference, bound, noise,
                       saturated, expect_saturation)

    # The halved difference of 32767 and -32768 rounds to 32768 and saturates
    alternating = np.where(n % 2 == 0, 32767.0, -32768.0)
    _, saturated = model.forward_transform(to_words(alternating))
    results.report_flag("forward alternating, saturates", saturated)


def inverse_cases(results, generator):
    for mask in (0x00, 0x01, 0x0F, 0xF0, 0xA5, 0xFF):
        halvings = bin(mask).count("1")
        deviation = 90.0 * 2 ** (halvings / 2.0)
        for trial in range(2):
            values = (generator.normal(0, deviation, model.POINTS)
                      + 1j * generator.normal(0, deviation, model.POINTS))
            words = to_words(values)
            exact = to_complex(words)
            result, saturated = model.inverse_transform(words, mask)
            reference = np.fft.ifft(exact[BIT_REVERSED]) * model.POINTS / 2 ** halvings
            bound, noise = inverse_limits(exact, mask)
            results.report(f"inverse random, mask 0x{mask:02x}, {trial}",
                           to_complex(result) - reference, bound, noise, saturated)

    # Single bin
    for bin_index in (0, 1, 37, 255):
        natural = np.zeros(model.POINTS, dtype=complex)
        natural[bin_index] = 100 + 50j
        words = to_words(natural[BIT_REVERSED])
        result, saturated = model.inverse_transform(words, 0x00)
        reference = np.fft.ifft(natural) * model.POINTS
        bound, noise = inverse_limits(to_complex(words), 0x00)
        results.report(f"inverse single bin {bin_index}, mask 0x00",
                       to_complex(result) - reference, bound, noise, saturated)


def product_cases(results, generator):
    def random_phasors(limit):
        magnitude = limit * np.sqrt(generator.uniform(0, 1, model.POINTS))
        return magnitude * np.exp(2j * np.pi * generator.uniform(0, 1, model.POINTS))

    words = to_words(random_phasors(32000))
    replica = to_words(random_phasors(32000))
    result, saturated = model.product_pass(words, replica)
    reference = to_complex(words) * to_complex(replica)[BIT_REVERSED] / SCALE
    results.report("product random", to_complex(result) - reference,
                   ROUNDING, PRODUCT_NOISE, saturated)

    corner = to_words(np.full(model.POINTS, -32768 - 32768j))
    _, saturated = model.product_pass(corner, corner)
    results.report_flag("product full-scale corner, saturates", saturated)


# ---------------------------------------------------------------------------
# Whole pulse path
# ---------------------------------------------------------------------------

TAPS = 65


def chirp_filter(gain):
    n = np.arange(TAPS)
    window = np.hanning(TAPS + 2)[1:-1]
    taps = window * np.exp(1j * np.pi * 0.4 * (n - 32) ** 2 / TAPS)
    return gain * taps / np.sum(np.abs(taps))


def block_limits(block, replica_exact, replica_quantized, mask):
    """Bound and noise of one block, with the effect of the quantized replica."""
    halvings = bin(mask).count("1")
    amplitude = np.max(np.abs(block))
    power = np.mean(np.abs(block) ** 2)
    replica_magnitude = np.max(np.abs(replica_quantized))
    replica_power = np.mean(np.abs(replica_quantized) ** 2)

    forward_bound = chain_bound(0.0, amplitude, [True] * model.STAGES)
    product_bound = forward_bound * replica_magnitude + ROUNDING
    bound = chain_bound(product_bound, amplitude * replica_magnitude, mask_halving(mask))

    forward_noise = chain_noise(0.0, power, [True] * model.STAGES, range(model.STAGES))
    product_noise = forward_noise * replica_power + PRODUCT_NOISE
    spectrum_power = power / model.POINTS * replica_power
    noise = chain_noise(product_noise, spectrum_power, mask_halving(mask), range(model.STAGES))

    # Replica quantization, exact for this block
    spectrum = np.fft.fft(block)
    replica_error = spectrum * (replica_quantized - replica_exact)
    bound += np.sum(np.abs(replica_error)) / (model.POINTS * 2 ** halvings)
    noise += np.sum(np.abs(replica_error) ** 2) / (model.POINTS ** 2 * 4 ** halvings)
    return bound, noise


def pulse_case(results, name, samples, taps, mask):
    pcp = model.HarlechPcp()
    replica_exact = np.fft.fft(taps, model.POINTS)
    replica_words = to_words(replica_exact * SCALE)
    replica_quantized = to_complex(replica_words) / SCALE
    for bin_index, word in enumerate(replica_words):
        pcp.write(model.REPLICA_BASE + 8 * bin_index, word)

    pcp.write(model.ADDRESS_CTRL, model.CTRL_ENABLE)
    pcp.write(model.ADDRESS_IFFT_MASK, mask)
    pcp.write(model.ADDRESS_COMMIT, 1)
    pcp.strobe()
    words = pcp.pulse(samples)
    gates = to_complex([data for data, tuser, _ in words if not tuser])
    saturated = bool(words[-5][0] & model.RECORD_SATURATION)

    count = len(samples)
    reference = np.convolve(to_complex(samples), taps)[:count] / 2 ** bin(mask).count("1")
    errors = gates - reference

    # The block with the smallest margin decides the case
    worst = None
    for block in range((count + model.BLOCK_NEW - 1) // model.BLOCK_NEW):
        first = model.BLOCK_NEW * block
        last = min(first + model.BLOCK_NEW, count)
        block_values = to_complex(model.block_samples(samples, block))
        bound, noise = block_limits(block_values, replica_exact, replica_quantized, mask)
        block_errors = np.abs(errors[first:last])
        margin = min(bound - np.max(block_errors),
                     NOISE_MARGIN * math.sqrt(noise) - math.sqrt(np.mean(block_errors ** 2)))
        if worst is None or margin < worst[0]:
            worst = (margin, block_errors, bound, noise)

    _, block_errors, bound, noise = worst
    results.report(name, block_errors, bound, noise, saturated)


def pulse_cases(results, generator):
    def random_samples(count, deviation):
        return to_words(generator.normal(0, deviation, count)
                        + 1j * generator.normal(0, deviation, count))

    taps = chirp_filter(0.9)
    for mask, deviation in ((0x00, 3000), (0x0F, 12000), (0xFF, 12000), (0xA5, 8000), (0x80, 6000)):
        pulse_case(results, f"pulse 1024 random, mask 0x{mask:02x}",
                   random_samples(1024, deviation), taps, mask)

    n = np.arange(700)
    echo = 20000 * np.exp(1j * np.pi * 0.4 * (n % TAPS - 32) ** 2 / TAPS)
    pulse_case(results, "pulse 700 chirp echo, mask 0x03", to_words(echo), np.conj(taps[::-1]), 0x03)

    pulse_case(results, "pulse 100 random, mask 0x00", random_samples(100, 3000), taps, 0x00)
    pulse_case(results, "pulse 1 sample, mask 0x00", to_words([20000 - 9000j]), taps, 0x00)

    impulses = np.zeros(400, dtype=complex)
    impulses[[0, 191, 192, 255, 256, 399]] = 30000
    pulse_case(results, "pulse 400 impulses at block edges", to_words(impulses), taps, 0x00)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    generator = np.random.default_rng(7)
    results = Results()

    forward_cases(results, generator)
    inverse_cases(results, generator)
    product_cases(results, generator)
    pulse_cases(results, generator)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
