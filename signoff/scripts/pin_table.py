#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
from pin_order import EDGES, Refused, microns, read_level  # noqa: E402

# differences printed for each level, the rest only counted
SHOWN = 12


def place(row, unit):
    return (f"{row['layer']} at ({microns(row['x'], unit)}, {microns(row['y'], unit)}), "
            f"{microns(row['width'], unit)} by {microns(row['length'], unit)} um")


def compare(level, released, built):
    """Differences of a level's pin table from the released one, as lines of text."""
    differences = []
    if released["unit"] != built["unit"]:
        return [f"database unit {built['unit']}, released {released['unit']}"]
    unit = built["unit"]
    if released["die"] != built["die"]:
        differences.append(f"die {built['die']}, released {released['die']}")

    # signal pins by name: edge, direction and every shape
    def by_name(rows):
        pins = {}
        for row in rows:
            pins.setdefault(row["name"], []).append(row)
        return pins

    old, new = by_name(released["signals"]), by_name(built["signals"])
    for name in sorted(set(old) - set(new)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(new) - set(old)):
        differences.append(f"pin {name} is not in release 1.0")
    for name in sorted(set(old) & set(new)):
        before = [f"{row['edge']} edge, {row['direction']}, {place(row, unit)}" for row in old[name]]
        after = [f"{row['edge']} edge, {row['direction']}, {place(row, unit)}" for row in new[name]]
        if before != after:
            differences.append(f"pin {name}: {'; '.join(after)}; released {'; '.join(before)}")

    # order along each edge
    for edge in EDGES:
        before = [row["name"] for row in released["signals"] if row["edge"] == edge]
        after = [row["name"] for row in built["signals"] if row["edge"] == edge]
        if before != after:
            position = next((index for index, (a, b) in enumerate(zip(before, after)) if a != b),
                            min(len(before), len(after)))
            found = after[position] if position < len(after) else "the end"
            expected = before[position] if position < len(before) else "the end"
            differences.append(f"{edge} edge order differs at position {position + 1}: {found}, released {expected}")

    # supply straps
    def straps(data):
        return sorted((row["name"], row["runs"], place(row, unit)) for row in data["supplies"])

    old_straps, new_straps = straps(released), straps(built)
    if old_straps != new_straps:
        missing = sorted(set(old_straps) - set(new_straps))
        extra = sorted(set(new_straps) - set(old_straps))
        for name, runs, shown in missing[:SHOWN]:
            differences.append(f"supply strap {name} running {runs}, {shown}, is missing")
        for name, runs, shown in extra[:SHOWN]:
            differences.append(f"supply strap {name} running {runs}, {shown}, is not in release 1.0")
        if len(old_straps) != len(new_straps):
            differences.append(f"{len(new_straps)} supply straps, released {len(old_straps)}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "RELEASED", "BUILT"),
                        help="a level (partition or top), its released final DEF and the DEF to compare")
    parser.add_argument("--grade", required=True, help="name of the layouts compared, for the report")
    arguments = parser.parse_args()

    failed = 0
    for level, released_path, built_path in arguments.level:
        try:
            released = read_level(level, released_path)
            built = read_level(level, built_path)
        except Refused as error:
            print(f"pin table: cannot run: {error}")
            return 1
        design = built["design"]
        differences = compare(level, released, built)
        for line in differences[:SHOWN]:
            print(f"pin table: {design}: {line}")
        if len(differences) > SHOWN:
            print(f"pin table: {design}: {len(differences) - SHOWN} more differences")
        counts = ", ".join(f"{edge} {sum(1 for row in built['signals'] if row['edge'] == edge)}" for edge in EDGES)
        verdict = "equal release 1.0's" if not differences else \
            f"differ from release 1.0's in {len(differences)} place{'s' if len(differences) > 1 else ''}"
        print(f"pin table: {design}: {len(built['signals'])} signal pins ({counts}) and {len(built['supplies'])} "
              f"supply straps of {arguments.grade} {verdict}")
        failed += len(differences)

    print(f"pin table: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
