#!/usr/bin/env python3
# ===========================================================================
# derandomizer_loss.py : trigger loss against derandomizer depth
# ===========================================================================
"""Queue simulation behind the derandomizer depth table of the specification
(section 9.2): random triggers at least two crossings apart, fixed frame
length, a trigger dropped when the derandomizer is full."""

import argparse
import collections
import random


def dropped_share(depth, rate, frame, crossings, seed):
    generator = random.Random(seed)
    # gaps of 2 + geometric, so that the mean gap is 1 / rate
    success = 1.0 / (1.0 / rate - 1.0)
    last_crossings = collections.deque()
    crossing = 0
    offered = 0
    dropped = 0
    while crossing < crossings:
        gap = 2
        while generator.random() > success:
            gap += 1
        crossing += gap
        offered += 1
        while last_crossings and last_crossings[0] <= crossing:
            last_crossings.popleft()
        if len(last_crossings) >= depth:
            dropped += 1
            continue
        start = max(crossing, last_crossings[-1]) if last_crossings else crossing
        last_crossings.append(start + frame)
    return dropped / offered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rate", type=float, default=0.01875)
    parser.add_argument("--frame", type=int, default=30)
    parser.add_argument("--crossings", type=int, default=4_000_000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    print("frames  dropped")
    for depth in range(4, 8):
        share = dropped_share(depth, arguments.rate, arguments.frame,
                              arguments.crossings, arguments.seed)
        print(f"{depth:6d}  {100 * share:.2f}%")


if __name__ == "__main__":
    main()
