#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CORE_CLOCK = re.compile(r"^create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("LEVEL", "FILE"), required=True)
    parser.add_argument("--constraints", nargs=2, action="append", metavar=("LEVEL", "FILE"), required=True,
                        help="the constraints that the level's flow wrote with its final layout")
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's core clock period")
    arguments = parser.parse_args()

    # the share counts only on a layout repaired at the grade's period, which the Vt swaps follow
    periods = {}
    for level, path in arguments.constraints:
        try:
            with open(path) as handle:
                found = CORE_CLOCK.search(handle.read())
        except OSError as error:
            print(f"threshold mix: cannot run: cannot read {path}: {error.strerror}")
            return 1
        if not found:
            print(f"threshold mix: cannot run: {path} defines no clock clk")
            return 1
        periods[level] = float(found.group(1))
        if abs(periods[level] - arguments.period_ps) > 0.05:
            print(f"threshold mix: cannot run: the {level} layout was built with clk at {periods[level]:.1f} ps, "
                  f"the grade's period is {arguments.period_ps:.1f} ps")
            return 1

    problems = []
    for level, path in arguments.netlist:
        if level not in periods:
            print(f"threshold mix: cannot run: no constraints are given for the {level} layout")
            return 1
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            print(f"threshold mix: cannot run: cannot read {path}: {error.strerror}")
            return 1
        flavours = collections.Counter()
        for master, _ in INSTANCE.findall(text):
            found = CELL.search(master)
            if found and not PHYSICAL.match(master):
                flavours[found.group(1)] += 1
        total = sum(flavours.values())
        if not total:
            print(f"threshold mix: cannot run: {path} holds no standard cell")
            return 1
        share = 100.0 * flavours["SL"] / total
        print(f"{level}: {share:.1f}% SLVT of {total} cells (LVT {flavours['L']}, RVT {flavours['R']}, "
              f"SLVT {flavours['SL']}), at most {arguments.limit_pct:.0f}%, layout built with clk at "
              f"{periods[level]:.1f} ps")
        if share > arguments.limit_pct:
            problems.append(f"{level} has {share:.1f}% SLVT cells")

    for problem in problems:
        print(f"threshold mix: {problem}")
    print(f"threshold mix: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
