#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_cases.py   Directed top-level scenes from the model
# ---------------------------------------------------------------------------
"""Writes the operations and the expected output of the directed top bench.

    python3 tests/unit/scenes/top_cases.py OUTPUT_DIR [--seed N]

For each scene, SCENE.ops holds one operation a line (operation, argument,
data and mask) and SCENE.expected one output word a line (flags, data and
mask), all as hex fields. The files are generated and are not
kept in the repository.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import pcp_model as model  # noqa: E402


# ---------------------------------------------------------------------------
# Operations
# ---------------------------------------------------------------------------

OP_WRITE  = 1
OP_READ   = 2
OP_STROBE = 3
OP_SAMPLE = 4
OP_WAIT   = 5
OP_FABRIC = 6
OP_DRAIN  = 7
OP_COVER  = 8

SAMPLE_USER   = 1 << 0
SAMPLE_LAST   = 1 << 1
SAMPLE_STROBE = 1 << 2

FABRIC_ASSERT  = 0
FABRIC_RELEASE = 1

EXPECT_USER = 1 << 0
EXPECT_LAST = 1 << 1

FULL_MASK = 0xFFFF_FFFF

# A commit takes effect for strobes 200 ns after it (28 clk cycles)
COMMIT_CYCLES = 30
# A first sample three cycles after a strobe takes that strobe's set
STROBE_CYCLES = 4


class Scene:
    def __init__(self, name):
        self.name = name
        self.model = model.HarlechPcp()
        self.ops = []
        self.expected = [(EXPECT_USER | EXPECT_LAST, self.model.compute_reset(), FULL_MASK)]

    def write(self, address, data):
        self.model.write(address, data)
        self.ops.append((OP_WRITE, address, data, FULL_MASK))

    def read(self, address, data, mask):
        self.ops.append((OP_READ, address, data, mask))

    def wait(self, cycles):
        self.ops.append((OP_WAIT, 0, cycles, 0))

    def commit(self):
        self.write(model.ADDRESS_COMMIT, 1)
        self.wait(COMMIT_CYCLES)

    def strobe(self):
        self.model.strobe()
        self.ops.append((OP_STROBE, 0, 0, 0))
        self.wait(STROBE_CYCLES)

    def pulse(self, samples, last=True, strobe_at=None, overrun=False):
        """Sends one pulse, with the next pulse's strobe beside sample strobe_at.

        The model does not track strobes in flight, so overrun sets the flag
        for a pulse that a later strobe meets.
        """
        for index, sample in enumerate(samples):
            flags = SAMPLE_USER if index == 0 else 0
            if last and index == len(samples) - 1:
                flags |= SAMPLE_LAST
            if index == strobe_at:
                flags |= SAMPLE_STROBE
            self.ops.append((OP_SAMPLE, flags, sample, 0))

        words = self.model.pulse(samples)
        if strobe_at is not None:
            self.model.strobe()
        for position, (data, user, last_word) in enumerate(words):
            if overrun and position == len(words) - 5:
                data |= model.RECORD_OVERRUN
            flags = (EXPECT_USER if user else 0) | (EXPECT_LAST if last_word else 0)
            self.expected.append((flags, data, FULL_MASK))

    def fabric_reset(self):
        self.model.fabric_reset()
        self.ops.append((OP_FABRIC, FABRIC_ASSERT, 0, 0))

    def fabric_release(self):
        self.ops.append((OP_FABRIC, FABRIC_RELEASE, 0, 0))

    def cover(self):
        """Checks that a pulse has been closed in the FIFO on every entry."""
        self.ops.append((OP_COVER, 0, 0, 0))

    def drain(self):
        """Waits until every output word expected so far has left."""
        self.ops.append((OP_DRAIN, 0, len(self.expected), 0))

    def save(self, directory):
        self.drain()
        with open(os.path.join(directory, f"{self.name}.ops"), "w") as handle:
            for op in self.ops:
                handle.write("%x %x %08x %08x\n" % op)
        with open(os.path.join(directory, f"{self.name}.expected"), "w") as handle:
            for word in self.expected:
                handle.write("%x %08x %08x\n" % word)


def noise(generator, count, level):
    return [model.pack(generator.randint(-level, level), generator.randint(-level, level))
            for _ in range(count)]


def unit_replica(scene):
    """Replica 0 of unit gain, so that each gate repeats its sample."""
    for bin_index in range(model.POINTS):
        scene.write(model.REPLICA_BASE + 8 * bin_index, model.pack(32767, 0))


# ---------------------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------------------

def close_sweep(generator):
    """Pulses cut by the next first sample while the FIFO is full.

    With HOLD_OFF set and samples offered in every cycle, the FIFO fills
    once the input buffer is full, so each first sample closes the open
    pulse on an entry still in the FIFO. Pulses of 225 samples (1 mod 32)
    move the closing entry by one each time, and 40 of them close a pulse
    on every entry at least once.
    """
    scene = Scene("close_sweep")
    unit_replica(scene)
    scene.write(model.ADDRESS_CTRL, model.CTRL_ENABLE | model.CTRL_HOLD_OFF)
    scene.write(model.ADDRESS_WIN_START, 40)
    scene.write(model.ADDRESS_WIN_WIDTH, 0)
    scene.commit()
    scene.strobe()

    pulses = 40
    for pulse in range(pulses):
        final = pulse == pulses - 1
        scene.pulse(noise(generator, 225, 2000), last=final,
                    strobe_at=None if final else 10, overrun=not final)
    scene.cover()
    return scene


def fabric_reset(generator):
    """A fabric reset while the compute domain runs clears ENABLE for strobes."""
    scene = Scene("fabric_reset")
    unit_replica(scene)
    scene.write(model.ADDRESS_CTRL, model.CTRL_ENABLE)
    scene.write(model.ADDRESS_WIN_START, 8)
    scene.write(model.ADDRESS_WIN_WIDTH, 16)
    scene.commit()
    scene.strobe()
    scene.pulse(noise(generator, 48, 2000))
    scene.drain()

    # Strobe 250 ns into a reset of 470 ns, then a pulse inside the reset
    scene.fabric_reset()
    scene.wait(34)
    scene.strobe()
    scene.pulse(noise(generator, 16, 2000))
    scene.wait(10)
    scene.fabric_release()

    # Strobe after the release, before software commits ENABLE again
    scene.wait(40)
    scene.strobe()
    scene.pulse(noise(generator, 16, 2000))
    scene.wait(60)
    scene.read(model.ADDRESS_STATUS, 0x4, 0x4)
    scene.read(model.ADDRESS_CTRL, 0x0, FULL_MASK)

    scene.write(model.ADDRESS_CTRL, model.CTRL_ENABLE)
    scene.write(model.ADDRESS_WIN_START, 8)
    scene.write(model.ADDRESS_WIN_WIDTH, 16)
    scene.commit()
    scene.strobe()
    scene.pulse(noise(generator, 48, 2000))
    return scene


def short_window(generator):
    """First pulses after power-up with windows of two gates and of one.

    Neither window finds a surface, so no peak search has run since the
    reset when the last window gate arrives.
    """
    scene = Scene("short_window")
    unit_replica(scene)
    scene.write(model.ADDRESS_CTRL, model.CTRL_ENABLE)
    scene.write(model.ADDRESS_WIN_START, 4)
    scene.write(model.ADDRESS_WIN_WIDTH, 2)
    scene.commit()
    scene.strobe()
    scene.pulse(noise(generator, 24, 2000))
    scene.drain()

    scene.write(model.ADDRESS_WIN_START, 23)
    scene.write(model.ADDRESS_WIN_WIDTH, 8)
    scene.commit()
    scene.strobe()
    scene.pulse(noise(generator, 24, 2000))
    return scene


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(prog="top_cases.py")
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(arguments)

    os.makedirs(options.directory, exist_ok=True)
    generator = random.Random(options.seed)
    for make in (close_sweep, fabric_reset, short_window):
        scene = make(generator)
        scene.save(options.directory)
        print(f"{scene.name}: {len(scene.ops)} operations, {len(scene.expected)} output words")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
