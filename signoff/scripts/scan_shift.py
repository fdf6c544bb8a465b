#!/usr/bin/env python3
import argparse
import re
import sys

# The least number of cycles that must come out after a chain's length, so that a match is not chance.
LEAST_MATCH = 64
INVERT = str.maketrans("01", "10")


def chain_lengths(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)", line)
            if found:
                chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
    if not chains:
        raise OSError(f"{path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--clock", help="judge only the chains listed on this clock, the one pulsed in the run")
    parser.add_argument("--clocks", action="store_true", help="print the clocks of the chains, and stop")
    parser.add_argument("--cycles", action="store_true", help="print the shift cycles needed, and stop")
    arguments = parser.parse_args()

    try:
        top = chain_lengths(arguments.top_chains)
        partition = chain_lengths(arguments.partition_chains)
    except OSError as error:
        print(f"scan shift: cannot run: {error}")
        return 1

    # chains 4A to 4A + 3 run through partition A, the rest through the top alone
    listed = {}
    for copy in range(arguments.partitions):
        for chain, entry in partition.items():
            listed[copy * len(partition) + chain] = entry
    listed.update(top)
    if arguments.clocks:
        print(" ".join(sorted({clock for clock, _ in listed.values()})))
        return 0
    expected = {chain: length for chain, (clock, length) in listed.items()
                if arguments.clock is None or clock == arguments.clock}
    if not expected:
        print(f"scan shift: cannot run: no chain is listed on {arguments.clock}")
        return 1
    if arguments.cycles:
        print(max(expected.values()) + 2 * LEAST_MATCH)
        return 0

    streams = {}
    pulsed = None
    try:
        with open(arguments.log) as handle:
            for line in handle:
                found = re.match(r"^SHIFT (\d+) (in|out) ([01xzXZ]+)\s*$", line)
                if found:
                    streams.setdefault(int(found.group(1)), {})[found.group(2)] = found.group(3).lower()
                found = re.match(r"^SHIFT CLOCK (\S+)\s*$", line)
                if found:
                    pulsed = found.group(1)
    except OSError as error:
        print(f"scan shift: cannot run: {error}")
        return 1
    if not streams:
        print(f"scan shift: cannot run: {arguments.log} holds no shift streams")
        return 1
    if arguments.clock is not None and pulsed != arguments.clock:
        print(f"scan shift: cannot run: {arguments.log} is a run on {pulsed or 'no named clock'}, not {arguments.clock}")
        return 1

    # a chain of another clock is judged in that clock's own run
    problems = []
    for chain in sorted(set(expected) | (set(streams) - set(listed))):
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
    judged = f"{len(expected)} chain{'s' if len(expected) != 1 else ''}"
    if arguments.clock:
        judged += f" on {arguments.clock}"
    print(f"scan shift: {'FAIL' if problems else 'pass'}, {judged}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
