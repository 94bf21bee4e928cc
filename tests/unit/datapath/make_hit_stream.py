#!/usr/bin/env python3
# Hit map test stream from the model
import argparse
import os
import random
import sys

from safiro_model import frames
from safiro_model.bank import LAYERS, load
from safiro_model.finder import Finder
from safiro_model.frames import HALF_STRIPS, SLOTS

ORBIT = 240
TRAINING = 16
FAULT_RATE = 0.06


def random_table(rng, avoid=None):
    table = [[0] * HALF_STRIPS for _ in range(LAYERS)]
    for layer in range(LAYERS):
        for half_strip in range(HALF_STRIPS):
            while True:
                value = rng.randrange(256)
                if avoid is None or value != avoid[layer][half_strip]:
                    break
            table[layer][half_strip] = value
    return table


def random_layer(rng, hot):
    # mix hits, invalid codes and empties in any slot order
    slots = []
    for _ in range(SLOTS):
        draw = rng.random()
        if draw < 0.45:
            slots.append((255, 0))
        elif draw < 0.52:
            slots.append((rng.randrange(224, 255), rng.randrange(16)))
        elif draw < 0.56:
            slots.append((255, rng.randrange(16)))
        elif draw < 0.70 and hot:
            slots.append((rng.choice(hot), rng.randrange(16)))
        else:
            slots.append((rng.randrange(HALF_STRIPS), rng.randrange(16)))
    return slots


class Stream:
    def __init__(self, path, rng):
        self.out = open(path, "w")
        self.rng = rng
        bank = load(os.path.join(os.path.dirname(__file__), "../../../bank/patterns.bank"))
        self.finder = Finder(bank, orbit_length=ORBIT, training_length=TRAINING)
        self.tables = [[[0] * HALF_STRIPS for _ in range(LAYERS)] for _ in range(2)]
        self.copy = 0
        self.copy_orbit = 0
        self.select = 0
        self.crossing = 0
        self.orbit = 0
        self.bins = []
        self.was_training = True
        self.hot = []
        self.frames_written = 0

    def write(self, copy, layer, half_strip, data):
        refused = copy == self.copy or copy == self.select or layer > 5 or half_strip > 223
        self.out.write("W %d %d %d %02x %d\n" % (copy, layer, half_strip, data, refused))
        if not refused:
            self.tables[copy][layer][half_strip] = data

    def write_selecting(self, select, copy, layer, half_strip, data):
        # change the select in the clock that offers the write
        self.select = select
        refused = copy == self.copy or copy == self.select or layer > 5 or half_strip > 223
        self.out.write("V %d %d %d %d %02x %d\n" % (select, copy, layer, half_strip, data, refused))
        if not refused:
            self.tables[copy][layer][half_strip] = data

    def reset(self):
        # drop the frame in flight and clear the pipeline, keep the tables and the copy
        self.out.write("R\n")
        self.bins = []
        self.was_training = True
        self.finder.counters["invalid_hits"] = [0] * LAYERS

    def barrier(self):
        self.out.write("B\n")

    def frame(self, fault_left=None, fault_right=None, layers=None):
        rng = self.rng
        training = self.crossing >= ORBIT - TRAINING
        if fault_left is None:
            fault_left = rng.random() < FAULT_RATE
        if fault_right is None:
            fault_right = rng.random() < FAULT_RATE
        if layers is None:
            layers = [random_layer(rng, self.hot) for _ in range(LAYERS)]
        left = frames.pack_side(layers[:3], self.crossing)
        right = frames.pack_side(layers[3:], self.crossing)

        # switch the copy at the first crossing of the window
        if training and not self.was_training:
            if self.select != self.copy:
                self.copy_orbit = self.orbit
            self.copy = self.select
        self.was_training = training

        failed = fault_left or fault_right
        unpacked = frames.unpack_frame(left, right)
        current = self.finder._bin(self.crossing, unpacked, failed)
        self.bins = ([current] + self.bins)[:5]

        lookback = 0
        rematch = 0
        for age, entry in enumerate(self.bins):
            for layer in range(LAYERS):
                bits = 0
                for half_strip in range(HALF_STRIPS):
                    if entry.map[layer, half_strip]:
                        bits |= 1 << half_strip
                if age < 3:
                    lookback |= bits << (224 * layer)
                rematch |= bits << (224 * layer)

        hits = 0
        for layer in range(LAYERS):
            fields = [0x0FF000] * SLOTS
            for slot, half_strip, time in current.hits[layer]:
                value = self.tables[self.copy][layer][half_strip]
                fields[slot] = (1 << 20) | (half_strip << 12) | (time << 8) | ((value & 0xF) << 4) | (value >> 4)
            for slot in range(SLOTS):
                hits |= fields[slot] << (21 * (SLOTS * layer + slot))

        invalid = 0
        for layer in range(LAYERS):
            invalid |= min(self.finder.counters["invalid_hits"][layer], 0xFFFFFFFF) << (32 * layer)

        self.out.write("F %d %d %d %d %d %d %056x %056x\n" % (
            self.crossing, self.orbit, training, fault_left, fault_right, self.select, left, right))
        self.out.write("E %d %d %d %d %0336x %0336x %0189x %048x\n" % (
            self.crossing, failed, self.copy, self.copy_orbit, lookback, rematch, hits, invalid))
        self.frames_written += 1

        self.crossing += 1
        if self.crossing == ORBIT:
            self.crossing = 0
            self.orbit += 1

    def run_to(self, crossing, **options):
        while self.crossing != crossing:
            self.frame(**options)


def main():
    parser = argparse.ArgumentParser(description="write the hit map test stream")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    stream = Stream(arguments.output, rng)
    stream.out.write("# orbit_length %d\n# training_length %d\n" % (ORBIT, TRAINING))

    # run on the zero tables, with writes to the idle copy between frames
    stream.hot = [rng.randrange(HALF_STRIPS) for _ in range(8)]
    for number in range(40):
        if number % 4 == 0:
            stream.write(1, rng.randrange(LAYERS), rng.randrange(HALF_STRIPS), rng.randrange(256))
        stream.frame()
    stream.write(0, 2, 17, 0x5A)
    stream.write(1, 6, 10, 0x11)
    stream.write(1, 7, 10, 0x11)
    stream.write(1, 0, 224, 0x22)
    stream.write(1, 3, 255, 0x33)
    stream.barrier()

    # load copy 1 in full and swap to it at the window of orbit 1
    table_one = random_table(rng)
    for layer in range(LAYERS):
        for half_strip in range(HALF_STRIPS):
            stream.write(1, layer, half_strip, table_one[layer][half_strip])
    stream.barrier()
    stream.run_to(ORBIT - TRAINING + 4)
    stream.select = 1
    stream.run_to(100)
    stream.select = 0
    stream.run_to(150)
    stream.select = 1
    stream.run_to(ORBIT - TRAINING + 2)
    stream.barrier()

    # refuse a write to the copy in use and look at the entry afterwards
    stream.write(1, 4, 77, 0xC3)
    stream.write(0, 4, 77, 0x3C)
    stream.barrier()
    stream.hot = [77, 78, 79]
    stream.run_to(60)

    # load copy 0 different in every entry and swap back
    table_zero = random_table(rng, table_one)
    for layer in range(LAYERS):
        for half_strip in range(HALF_STRIPS):
            stream.write(0, layer, half_strip, table_zero[layer][half_strip])
    stream.barrier()
    stream.select = 0
    stream.hot = [rng.randrange(HALF_STRIPS) for _ in range(8)]
    stream.run_to(ORBIT - TRAINING - 3)
    stream.hot = list(range(0, 224, 7))
    stream.run_to(40)

    # reset in mid-traffic with a write waiting, which goes in the first cycle after
    stream.frame()
    stream.reset()
    stream.write(1, 5, 200, 0x7E)
    stream.run_to(50)

    # run a stretch of clean frames and one of every side failing
    stream.run_to(80, fault_left=False, fault_right=False)
    stream.run_to(90, fault_left=True, fault_right=False)
    stream.run_to(100, fault_left=False, fault_right=True)
    stream.run_to(140)

    # select copy 1 and write both copies up to the window, which must be refused
    stream.hot = [90, 91, 92]
    stream.select = 1
    stream.frame()
    stream.write(1, 2, 91, 0x96)
    stream.write(0, 2, 91, 0x69)
    stream.barrier()
    stream.run_to(ORBIT - TRAINING - 2)
    stream.write(1, 3, 90, 0xA5)
    stream.barrier()

    # once copy 1 is in use, only copy 0 takes writes
    stream.run_to(30)
    stream.write(1, 2, 92, 0x5A)
    stream.write(0, 2, 92, 0x3C)
    stream.barrier()
    stream.run_to(60)

    # select copy 0 in the clock of a write to it, which must be refused too
    stream.write_selecting(0, 0, 4, 120, 0x77)
    stream.write(1, 4, 120, 0x11)
    stream.barrier()
    stream.hot = [118, 119, 120, 121]
    stream.run_to(40)
    print("wrote %d frames to %s" % (stream.frames_written, arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
