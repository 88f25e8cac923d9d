#!/usr/bin/env python3
import collections
import sys

USAGE = "usage: scan_lengths.py LEVEL.tsv [PARTITION.tsv INSTANCES]"


def read_chains(path):
    positions = collections.defaultdict(list)
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            chain, position, _name = line.rstrip("\n").split("\t")
            positions[int(chain)].append(int(position))
    lengths = {}
    for chain, seen in positions.items():
        if sorted(seen) != list(range(len(seen))):
            sys.exit(f"{path}: chain {chain} has gaps or repeats in its positions")
        lengths[chain] = len(seen)
    return lengths


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit(USAGE)
    lengths = read_chains(sys.argv[1])

    # each chain of the top runs on through every instance of the partition
    if len(sys.argv) == 4:
        partition = read_chains(sys.argv[2])
        instances = int(sys.argv[3])
        if sorted(partition) != sorted(lengths):
            sys.exit("the level and the partition have different chains")
        lengths = {chain: lengths[chain] + instances * partition[chain] for chain in lengths}

    if sorted(lengths) != [0, 1, 2, 3]:
        sys.exit(f"{sys.argv[1]}: chains {sorted(lengths)}, expected 0 to 3")
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in sorted(lengths)))


if __name__ == "__main__":
    main()
