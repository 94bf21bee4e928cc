#!/usr/bin/env python3
# Output frame test vectors from the model
import argparse
import random
import sys

from safiro_model import segment

TRAINING_PATTERN = 0x3AA4
TRAINING_MARKER = 0x3E18
ORBIT = 120
TRAINING = 8
ORBITS = 11


def random_segment(rng):
    draw = rng.random()
    if draw < 0.15:
        return segment.NO_SEGMENT
    if draw < 0.20:
        # words that are not segments still travel as sent
        return rng.randrange(1 << 28)
    return segment.encode(rng.randrange(224), rng.randrange(64), rng.randrange(-32, 32), rng.choice((4, 5, 6)),
                          rng.randrange(16), rng.randrange(4))


def main():
    parser = argparse.ArgumentParser(description="write output frame vectors")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    count = 0
    with open(arguments.output, "w") as out:
        out.write("# orbit_length %d\n# training_length %d\n" % (ORBIT, TRAINING))
        for orbit in range(ORBITS):
            for crossing in range(ORBIT):
                seg0 = random_segment(rng)
                seg1 = random_segment(rng)
                flagged = rng.random() < 0.05
                if crossing >= ORBIT - TRAINING:
                    code = TRAINING_MARKER if crossing == ORBIT - 1 else TRAINING_PATTERN
                    words = [(code >> 7, code & 0x7F)] * 4
                elif flagged:
                    words = segment.output_frame(segment.FLAGGED, segment.FLAGGED)
                else:
                    words = segment.output_frame(seg0, seg1)
                fields = " ".join("%02x %02x" % pair for pair in words)
                out.write("%d %d %07x %07x %d %s\n" % (orbit, crossing, seg0, seg1, flagged, fields))
                count += 1
    print("wrote %d frames to %s" % (count, arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
