#!/usr/bin/env python3
"""Group states of the gather scheduler reached over every reMask and section length.

    python3 scripts/gather_group_states.py [--position P] [--residue R] [--words N]

Replays the group rule of the specification's "Throughput and latency" section
from each section start and counts the sections in which a group of N words
from word position P with R REs held would fit. Exits 1 when any does, so a
fit-table entry that never decides a group shows as 0 sections.
"""

import argparse
import itertools
import sys

NUM_PRB = 273
WINDOW = 7


def word_counts(mask):
    return [sum((mask >> (11 - 4 * k - i)) & 1 for i in range(4)) for k in range(3)]


def walk(used, position):
    """Positions and word offsets of the next five selected words."""
    positions = [position]
    offsets = [0]
    offset = 0
    for _ in range(4):
        for step in (1, 2, 3):
            following = (position + step) % 3
            if used[following]:
                position = following
                offset += step
                break
        positions.append(position)
        offsets.append(offset)
    return positions, offsets


def fits(residue, cumulative, offsets, size):
    banks = {offset % 4 for offset in offsets[:size]}
    return residue + cumulative[size - 1] <= WINDOW and len(banks) == size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--position", type=int, default=0)
    parser.add_argument("--residue", type=int, default=2)
    parser.add_argument("--words", type=int, default=4)
    args = parser.parse_args()

    states = set()
    steps = {}
    sections = 0
    examples = []
    for mask in range(1, 0x1000):
        counts = word_counts(mask)
        used = [count > 0 for count in counts]
        per_prb = sum(used)
        for length in range(1, NUM_PRB + 1):
            words_left = per_prb * length
            position = used.index(True)
            residue = 0
            hit = False
            while words_left > 0:
                key = (position, residue, min(words_left, 4))
                if key in steps:
                    size, total, following, fit = steps[key]
                else:
                    positions, offsets = walk(used, position)
                    cumulative = list(itertools.accumulate(counts[p] for p in positions[:4]))
                    size = 1
                    while size < 4 and size < words_left and fits(residue, cumulative, offsets, size + 1):
                        size += 1
                    total = residue + cumulative[size - 1]
                    following = positions[size]
                    fit = words_left >= args.words and fits(residue, cumulative, offsets, args.words)
                    steps[key] = (size, total, following, fit)
                states.add((position, residue, size))
                if position == args.position and residue == args.residue and fit:
                    hit = True
                residue = total - 4 if total >= 4 else total
                position = following
                words_left -= size
            if hit:
                sections += 1
                if len(examples) < 5:
                    examples.append((mask, length))
        steps.clear()

    print(f"states reached (position, residue, words): {len(states)}")
    sizes = sorted(size for position, residue, size in states
                   if position == args.position and residue == args.residue)
    print(f"groups from position {args.position} with {args.residue} held: {sizes or 'none'}")
    print(f"sections in which {args.words} words fit there: {sections}")
    for mask, length in examples:
        print(f"  reMask 0x{mask:03x}, {length} PRBs")
    return 1 if sections else 0


if __name__ == "__main__":
    sys.exit(main())
