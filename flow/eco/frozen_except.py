#!/usr/bin/env python3
"""Writes the except list of the [frozen] table in a sign-off configuration from the ECO's record of
the cells it added to the clock tree and removed (eco_changes.txt), between the two marker lines."""

import argparse
import re

BEGIN = "# except list written by flow/eco/frozen_except.py from the ECO's eco_changes.txt"
END = "# end of the written except list"


def quoted(names, indent="  ", width=110):
    lines = []
    line = indent
    for name in names:
        item = f'"{name}", '
        if len(line) + len(item) > width:
            lines.append(line.rstrip())
            line = indent
        line += item
    lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    added = []
    removed = []
    with open(arguments.changes) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or words[0] not in ("added", "removed"):
                raise SystemExit(f"frozen except: {arguments.changes}:{number}: cannot parse '{line.strip()}'")
            name = words[1].replace("\\", "")
            (added if words[0] == "added" else removed).append(name)
    if not added or not removed:
        raise SystemExit(f"frozen except: {arguments.changes} lists no added or no removed cell")

    block = [BEGIN, "except = [",
             "  # the new flip-flops and their leaf buffers, which join the clock tree (E1-1)"]
    block += quoted(added)
    block += ["  # the released gates of the changed registers' old input cones, left without a load"]
    block += quoted(removed)
    block[-1] = block[-1].rstrip(",")
    block += ["]", END]

    with open(arguments.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        raise SystemExit(f"frozen except: {arguments.config} holds no marker lines")
    text = pattern.sub(lambda match: "\n".join(block), text)
    with open(arguments.config, "w") as handle:
        handle.write(text)
    print(f"frozen except: {len(added)} added and {len(removed)} removed cells in {arguments.config}")


if __name__ == "__main__":
    main()
