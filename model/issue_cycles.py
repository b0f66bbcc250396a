"""Counts the access sets of a quad that the lane stage's issue rule takes more than ceil(n / LANES) cycles for."""
from collections import Counter
from math import ceil

LANES = 6


def select(pending, pair_swap):
    taken = 0
    chosen = 0
    for k in range(8):
        if pending >> k & 1 and taken < LANES:
            chosen |= 1 << k
            taken += 1
    for k in range(8):
        partner = k ^ 1 if pair_swap else k ^ 4
        if pending >> (8 + k) & 1 and not chosen >> partner & 1 and taken < LANES:
            chosen |= 1 << (8 + k)
            taken += 1
    return chosen


def cycles(pending, pair_swap):
    count = 0
    while pending:
        pending &= ~select(pending, pair_swap)
        count += 1
    return count


def main():
    # the rule reads only swizzle bit 0, so each value stands for 32 of the 64 positions and swizzles
    sets = Counter()
    over = Counter()
    for pair_swap in (0, 1):
        for pending in range(1 << 16):
            accesses = bin(pending).count("1")
            sets[accesses] += 32
            if cycles(pending, pair_swap) > max(1, ceil(accesses / LANES)) and accesses > LANES:
                over[accesses] += 32
    print("accesses  sets  over ceil(n/%d)" % LANES)
    for accesses in sorted(sets):
        print("%8d  %7d  %6d" % (accesses, sets[accesses], over[accesses]))
    print("total over: %d" % sum(over.values()))


if __name__ == "__main__":
    main()
