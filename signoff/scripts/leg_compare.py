#!/usr/bin/env python3
import argparse
import os
import re
import sys

FIELDS = ["bus", "partition", "bits", "stations", "registers", "wire in the top", "wire in the partition",
          "main layer", "longest hop", "setup slack", "hold slack"]
EXACT = ["bits", "stations", "registers", "wire in the top", "wire in the partition", "main layer", "longest hop"]
SLACKS = ["setup slack", "hold slack"]


class Unreadable(Exception):
    pass


def read_table(path):
    """Rows of a leg table page by bus and partition, and its result line."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    rows = []
    result = None
    for line in lines:
        start = re.match(r"^   \* - (.*)$", line)
        more = re.match(r"^     - (.*)$", line)
        if start:
            rows.append([start.group(1).strip()])
        elif more and rows:
            rows[-1].append(more.group(1).strip())
        elif line.startswith("Result: "):
            result = line
    if not rows or [re.sub(r" \(um\)$", "", name) for name in rows[0]] != FIELDS:
        raise Unreadable(f"{path} holds no leg table with the columns {', '.join(FIELDS)}")
    table = {}
    for row in rows[1:]:
        if len(row) != len(FIELDS):
            raise Unreadable(f"{path}: a row has {len(row)} fields, not {len(FIELDS)}: {row[:2]}")
        entry = dict(zip(FIELDS, (value.strip("`") for value in row)))
        table[(entry["bus"], entry["partition"])] = entry
    if not table:
        raise Unreadable(f"{path} has no legs")
    if result is None:
        raise Unreadable(f"{path} has no result line")
    return table, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="leg table of the released layout")
    parser.add_argument("--table", required=True, help="leg table of the changed layout")
    parser.add_argument("--slack-tolerance-ps", type=float, required=True)
    parser.add_argument("--sources", nargs="*", default=[], help="files the table must be newer than")
    arguments = parser.parse_args()

    try:
        if not os.path.exists(arguments.table):
            raise Unreadable(f"{arguments.table} is missing: the leg table must be written first")
        for source in arguments.sources:
            if not os.path.exists(source):
                raise Unreadable(f"{source} is missing")
            if os.path.getmtime(arguments.table) < os.path.getmtime(source):
                raise Unreadable(f"{arguments.table} is older than {source}: the leg table must be written again")
        reference, _ = read_table(arguments.reference)
        table, result = read_table(arguments.table)
    except Unreadable as error:
        print(f"leg changes: cannot run: {error}")
        return 1

    problems = []
    if not result.startswith("Result: pass"):
        problems.append(f"the table itself fails: {result}")
    for key in sorted(set(reference) | set(table), key=lambda key: (key[0] != "spec_*", key)):
        name = " ".join(key)
        if key not in table:
            problems.append(f"{name} is missing")
            continue
        if key not in reference:
            problems.append(f"{name} is not in the released table")
            continue
        was, now = reference[key], table[key]
        changes = []
        for field in EXACT:
            if now[field] != was[field]:
                changes.append(f"{field} {now[field]}, released {was[field]}")
        for field in SLACKS:
            if "none" in (now[field], was[field]):
                if now[field] != was[field]:
                    changes.append(f"{field} {now[field]}, released {was[field]}")
                continue
            shift = float(now[field]) - float(was[field])
            if abs(shift) > arguments.slack_tolerance_ps:
                changes.append(f"{field} {now[field]} ps, released {was[field]} ps ({shift:+.1f}, "
                               f"tolerance {arguments.slack_tolerance_ps:.1f})")
        print(f"{name:18} " + ("; ".join(changes) if changes else
                               f"as released, setup {now['setup slack']}, hold {now['hold slack']}"))
        problems += [f"{name}: {change}" for change in changes]

    for problem in problems:
        print(f"leg changes: {problem}")
    print(f"leg changes: {'FAIL' if problems else 'pass'}, {len(table)} legs against {arguments.reference}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
