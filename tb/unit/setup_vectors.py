#!/usr/bin/env python3
"""Random emissions and expected plane sets for the plane-setup unit testbench.

Writes NAME.stim (one 512-bit word per emission) and NAME.expect (one 400-bit
word per emission), both hex with a comment line first.

stim: [383:0] WVS words of v0, v1, v2; [388:384] slot0; [396:392] slot1;
[404:400] slot2; [409:408] quad; [413:412] cull; [431:416] tag; [436:432] tid;
[440] last; [455:448] idle cycles before the emission is presented;
[456] reservation may be refused while it waits.
expect: [383:0] plane set; [391:384] counter index of the outcome.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from tsu_model import plane_setup  # noqa: E402

BURST = 200


def random_float(rng):
    pick = rng.random()
    sign = rng.getrandbits(1) << 31
    if pick < 0.70:
        exponent = rng.randint(100, 150)
    elif pick < 0.80:
        exponent = rng.choice((rng.randint(1, 30), rng.randint(225, 254)))
    elif pick < 0.88:
        return sign
    elif pick < 0.92:
        return sign | rng.getrandbits(23)
    elif pick < 0.96:
        return sign | 0x7F800000 | (rng.getrandbits(23) if rng.random() < 0.5 else 0)
    else:
        exponent = rng.randint(120, 135)
        return sign | (exponent << 23)
    fraction = rng.getrandbits(23) & ~((1 << rng.randint(0, 23)) - 1)
    return sign | (exponent << 23) | fraction


def random_coordinate(rng, span):
    return rng.randint(-span, span - 1)


def clamp(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def make_positions(rng):
    kind = rng.random()
    span = rng.choice((1 << 8, 1 << 12, 1 << 16, 1 << 20, 1 << 23))
    base = (random_coordinate(rng, 1 << 23), random_coordinate(rng, 1 << 23))
    if kind < 0.3:
        base = (random_coordinate(rng, 1 << 23), random_coordinate(rng, 1 << 23))
        points = [(random_coordinate(rng, 1 << 23), random_coordinate(rng, 1 << 23)) for _ in range(3)]
    else:
        points = [(clamp(base[0] + random_coordinate(rng, span)), clamp(base[1] + random_coordinate(rng, span)))
                  for _ in range(3)]
    if rng.random() < 0.06:
        # collinear, exact zero area with distinct vertices
        step = rng.randint(-3, 3)
        dx = points[1][0] - points[0][0]
        dy = points[1][1] - points[0][1]
        points[2] = (clamp(points[0][0] + step * dx), clamp(points[0][1] + step * dy))
    return points


def make_word(rng, position, flags):
    sx, sy = position
    zw = random_float(rng)
    iw = random_float(rng)
    word = sx & 0xFFFFFF
    word |= (sy & 0xFFFFFF) << 24
    word |= zw << 48
    word |= iw << 80
    word |= flags << 112
    return word


def make_flags(rng):
    if rng.random() < 0.9:
        return 0
    return rng.randint(1, 7)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one bit of the expected plane set of the first written emission from this one on")
    parser.add_argument("--out", required=True, help="output path without suffix")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    recent = []
    stim_lines = []
    expect_lines = []
    outcomes = {}
    tid = 0

    for index in range(args.count):
        quad = rng.randrange(4)
        blocked = set().union(*recent)
        while True:
            if rng.random() < 0.05:
                first, second = rng.sample(range(32), 2)
                slots = rng.choice(([first, first, second], [first, second, first],
                                    [first, second, second], [first, first, first]))
            else:
                slots = rng.sample(range(32), 3)
            addresses = {slot * 4 + quad for slot in slots}
            if not addresses & blocked:
                break
        recent = (recent + [addresses])[-2:]

        positions = make_positions(rng)
        words = {}
        for vertex, slot in enumerate(slots):
            if slot not in words:
                words[slot] = make_word(rng, positions[vertex], make_flags(rng))
        vertex_words = [words[slot] for slot in slots]

        cull = rng.randrange(4)
        tag = rng.getrandbits(16)
        last = rng.random() < 0.6
        if index < BURST:
            gap = 0
            refuse = 0
        else:
            pick = rng.random()
            gap = 0 if pick < 0.6 else rng.randint(1, 4) if pick < 0.9 else rng.randint(5, 20)
            refuse = int(rng.random() < 0.3)

        outcome, plane_set = plane_setup(vertex_words, cull, tag, quad)
        outcomes[outcome] = outcomes.get(outcome, 0) + 1
        if plane_set is None:
            plane_set = 0
        if index >= args.corrupt >= 0 and outcome == 1:
            plane_set ^= 1 << rng.randrange(355)
            args.corrupt = -1

        stim = vertex_words[0] | (vertex_words[1] << 128) | (vertex_words[2] << 256)
        stim |= slots[0] << 384
        stim |= slots[1] << 392
        stim |= slots[2] << 400
        stim |= quad << 408
        stim |= cull << 412
        stim |= tag << 416
        stim |= tid << 432
        stim |= int(last) << 440
        stim |= gap << 448
        stim |= refuse << 456
        stim_lines.append(f"{stim:0128x}")
        expect_lines.append(f"{(outcome << 384) | plane_set:0100x}")
        if last:
            tid = (tid + 1) % 32

    with open(args.out + ".stim", "w") as handle:
        handle.write(f"// {args.count} emissions, seed {args.seed}\n")
        handle.write("\n".join(stim_lines) + "\n")
    with open(args.out + ".expect", "w") as handle:
        handle.write(f"// {args.count} emissions, seed {args.seed}\n")
        handle.write("\n".join(expect_lines) + "\n")
    names = {1: "emit", 2: "zero_area", 3: "backface", 5: "wneg", 6: "nonfinite", 7: "range"}
    summary = ", ".join(f"{names[key]} {outcomes[key]}" for key in sorted(outcomes))
    print(f"{args.count} emissions: {summary}")


if __name__ == "__main__":
    main()
