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
OP_READY  = 9
OP_OUTPUT = 10
OP_STATES = 11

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
# s_axis_tready follows a committed HOLD_OFF 200 ns after the commit's data
# phase, plus three clk cycles allowed for the ready register. The wait
# starts up to 10 ns before that phase ends, and a clk cycle is 7.3 ns.
READY_CYCLES = 33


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

    def pulse(self, samples, last=True, strobe_at=None, overrun=False, gap=0):
        """Sends one pulse, with the next pulse's strobe beside sample strobe_at.

        A gap holds s_axis_tvalid low for that many cycles after each sample.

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
            if gap and index < len(samples) - 1:
                self.ops.append((OP_WAIT, 0, gap, 0))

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

    def input_ready(self, value, cycles):
        """Checks s_axis_tready at each of the next cycles."""
        self.ops.append((OP_READY, value, cycles, 0))

    def output_ready(self, value):
        self.ops.append((OP_OUTPUT, value, 0, 0))

    def cover(self):
        """Checks that a pulse has been closed in the FIFO on every entry."""
        self.ops.append((OP_COVER, 0, 0, 0))

    def cover_states(self):
        """Checks that pulses have been closed with the FIFO in each of its four states."""
        self.ops.append((OP_STATES, 0, 0, 0))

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


def one_sample_close(generator):
    """A pulse of one sample ended by the next first sample while the engine is busy.

    Pulse B is a single beat with tuser and no tlast, taken while the
    engine still works on the two blocks of pulse A, and the first sample
    of pulse C ends it. B comes once A's samples have left the FIFO, so
    that its sample is the only entry there while the input buffer is
    full. Each strobe comes while the pulse before is in flight, so A, B
    and C carry the overrun flag.
    """
    scene = Scene("one_sample_close")
    unit_replica(scene)
    scene.write(model.ADDRESS_CTRL, model.CTRL_ENABLE | model.CTRL_HOLD_OFF)
    scene.write(model.ADDRESS_WIN_START, 40)
    scene.write(model.ADDRESS_WIN_OFFSET, 16)
    scene.write(model.ADDRESS_WIN_WIDTH, 64)
    scene.commit()

    scene.strobe()
    scene.pulse(noise(generator, 384, 2000), overrun=True)
    scene.wait(60)
    scene.strobe()
    scene.pulse(noise(generator, 1, 2000), last=False, overrun=True)
    scene.wait(16)
    scene.strobe()
    scene.pulse(noise(generator, 700, 2000), overrun=True)
    scene.strobe()
    scene.pulse(noise(generator, 250, 2000))
    scene.drain()
    scene.read(model.ADDRESS_STATUS, 0x1, 0x7)
    return scene


def one_sample_missed(generator):
    """A pulse of one sample ended by a first sample that finds no pending set.

    The timing of A and B is that of one_sample_close. The third pulse has
    no strobe, so it is dropped whole and sets MISSED. A pulse of 300
    samples follows it at once.
    """
    scene = Scene("one_sample_missed")
    unit_replica(scene)
    scene.write(model.ADDRESS_CTRL, model.CTRL_ENABLE | model.CTRL_HOLD_OFF)
    scene.write(model.ADDRESS_WIN_START, 40)
    scene.write(model.ADDRESS_WIN_OFFSET, 16)
    scene.write(model.ADDRESS_WIN_WIDTH, 64)
    scene.commit()

    scene.strobe()
    scene.pulse(noise(generator, 384, 2000), overrun=True)
    scene.wait(60)
    scene.strobe()
    scene.pulse(noise(generator, 1, 2000), last=False, overrun=True)
    scene.wait(20)
    scene.pulse(noise(generator, 200, 2000))
    scene.strobe()
    scene.pulse(noise(generator, 300, 2000))
    scene.drain()
    scene.read(model.ADDRESS_STATUS, 0x5, 0x7)
    return scene


def hold_off_full(generator):
    """HOLD_OFF committed while every pulse table entry is in use.

    With m_axis_tready low, the first pulse holds its entry until its gates
    can leave, and the next three take the other entries. Once HOLD_OFF
    has reached the compute domain, s_axis_tready must stay low, and the
    fifth pulse waits until an entry frees instead of being dropped.
    """
    scene = Scene("hold_off_full")
    unit_replica(scene)
    scene.write(model.ADDRESS_CTRL, model.CTRL_ENABLE)
    scene.write(model.ADDRESS_WIN_START, 1)
    scene.write(model.ADDRESS_WIN_OFFSET, 1)
    scene.write(model.ADDRESS_WIN_WIDTH, 128)
    scene.commit()
    scene.drain()
    scene.output_ready(0)

    # Four pulses, all in flight. The first comes at one sample in 13
    # cycles, which the engine keeps up with, so that none is dropped.
    for length, gap in ((400, 11), (4, 0), (4, 0), (4, 0)):
        scene.strobe()
        scene.pulse(noise(generator, length, 2000), overrun=True, gap=gap)
    scene.wait(100)
    scene.input_ready(1, 1)

    # Hold-off with a full table
    scene.write(model.ADDRESS_CTRL, model.CTRL_ENABLE | model.CTRL_HOLD_OFF)
    scene.write(model.ADDRESS_COMMIT, 1)
    scene.wait(READY_CYCLES)
    scene.input_ready(0, 200)
    scene.strobe()
    scene.input_ready(0, 1)

    # The fifth pulse is offered while held off
    scene.output_ready(1)
    scene.pulse(noise(generator, 4, 2000))
    scene.wait(80)
    scene.read(model.ADDRESS_STATUS, 0x1, 0x7)
    scene.drain()
    return scene


def one_sample_round(scene, generator, a_wait, b_wait):
    scene.strobe()
    scene.pulse(noise(generator, 384, 2000), overrun=True)
    scene.wait(a_wait)
    scene.strobe()
    scene.pulse(noise(generator, 1, 2000), last=False, overrun=True)
    scene.wait(b_wait)
    scene.strobe()
    scene.pulse(noise(generator, 64, 2000))
    scene.drain()


# The first sample of C comes a_wait + b_wait + 14 clk cycles after the last
# sample of A. The FIFO holds samples of A up to cycle 30, and B's sample
# stays alone there until forward stage 0 frees the input buffer, when it
# leaves in cycle 2158 with one butterfly and in cycle 1198 with two.
def one_sample_positions():
    positions = [(a_wait, b_wait) for a_wait in (0, 8, 16, 24) for b_wait in (0, 8, 16)]
    positions.append((60, 16))
    for total in (2144, 1184):
        positions += [(0, total + step) for step in range(-2, 3)]
        positions.append((60, total - 60))
    positions += [(0, 1600), (0, 2600)]
    return positions


def one_sample_sweep(generator):
    """One-sample pulses ended by the next first sample at every FIFO state.

    Each round sends pulse A of 384 samples, pulse B of one beat with tuser
    and no tlast, and pulse C of 64 samples, which ends B, with HOLD_OFF
    set. The waits before the strobes of B and C move the first sample of
    C so that B's sample is still behind samples of A, alone in the FIFO
    while the input buffer is full, leaving the FIFO in that cycle, or
    already written. A and B carry the overrun flag, and each round drains
    before the next.
    """
    scene = Scene("one_sample_sweep")
    unit_replica(scene)
    scene.write(model.ADDRESS_CTRL, model.CTRL_ENABLE | model.CTRL_HOLD_OFF)
    scene.write(model.ADDRESS_WIN_START, 40)
    scene.write(model.ADDRESS_WIN_OFFSET, 16)
    scene.write(model.ADDRESS_WIN_WIDTH, 64)
    scene.commit()

    for a_wait, b_wait in one_sample_positions():
        one_sample_round(scene, generator, a_wait, b_wait)
    scene.cover_states()
    scene.read(model.ADDRESS_STATUS, 0x1, 0x7)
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
    for make in (close_sweep, fabric_reset, short_window, one_sample_close, one_sample_missed,
                 hold_off_full, one_sample_sweep):
        scene = make(generator)
        scene.save(options.directory)
        print(f"{scene.name}: {len(scene.ops)} operations, {len(scene.expected)} output words")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
