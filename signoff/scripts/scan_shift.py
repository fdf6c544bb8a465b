#!/usr/bin/env python3
import argparse
import re
import sys

# The least number of cycles that must come out after a chain's length, so that a match is not chance.
LEAST_MATCH = 64
INVERT = str.maketrans("01", "10")


def chain_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)", line)
            if found:
                lengths[int(found.group(1))] = int(found.group(3))
    if not lengths:
        raise OSError(f"{path} lists no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--cycles", action="store_true", help="print the shift cycles needed, and stop")
    arguments = parser.parse_args()

    try:
        top = chain_lengths(arguments.top_chains)
        partition = chain_lengths(arguments.partition_chains)
    except OSError as error:
        print(f"scan shift: cannot run: {error}")
        return 1

    # chains 4A to 4A + 3 run through partition A, the rest through the top alone
    expected = {}
    for copy in range(arguments.partitions):
        for chain, length in partition.items():
            expected[copy * len(partition) + chain] = length
    expected.update(top)
    if arguments.cycles:
        print(max(expected.values()) + 2 * LEAST_MATCH)
        return 0

    streams = {}
    try:
        with open(arguments.log) as handle:
            for line in handle:
                found = re.match(r"^SHIFT (\d+) (in|out) ([01xzXZ]+)\s*$", line)
                if found:
                    streams.setdefault(int(found.group(1)), {})[found.group(2)] = found.group(3).lower()
    except OSError as error:
        print(f"scan shift: cannot run: {error}")
        return 1
    if not streams:
        print(f"scan shift: cannot run: {arguments.log} holds no shift streams")
        return 1

    problems = []
    for chain in sorted(set(expected) | set(streams)):
        stream = streams.get(chain, {})
        if "in" not in stream or "out" not in stream:
            problems.append(f"chain {chain} was not shifted")
            continue
        driven = stream["in"]
        seen = stream["out"]
        found = None
        for length in range(1, len(driven) - LEAST_MATCH + 1):
            tail = seen[length:]
            if tail == driven[:len(tail)]:
                found = (length, False)
                break
            if tail == driven[:len(tail)].translate(INVERT):
                found = (length, True)
                break
        if chain not in expected:
            problems.append(f"chain {chain} is in no chain list")
            continue
        if found is None:
            problems.append(f"chain {chain}: the pattern never comes out whole (expected after {expected[chain]} cycles)")
            print(f"chain {chain:2d}: expected {expected[chain]}, no match")
            continue
        length, inverted = found
        print(f"chain {chain:2d}: {length} flip-flops, {'inverted' if inverted else 'not inverted'}; "
              f"expected {expected[chain]}")
        if length != expected[chain]:
            problems.append(f"chain {chain} is {length} long, {expected[chain]} expected")
        # every scan flip-flop passes its data on through QN alone
        if inverted != bool(length % 2):
            problems.append(f"chain {chain} of {length} flip-flops comes out {'inverted' if inverted else 'not inverted'}")

    for problem in problems:
        print(f"scan shift: {problem}")
    print(f"scan shift: {'FAIL' if problems else 'pass'}, {len(streams)} chains")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
