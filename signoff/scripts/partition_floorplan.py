#!/usr/bin/env python3
import argparse
import re
import sys

FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")


class Unreadable(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in lines_of(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    inside = False
    for line in lines_of(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            die = numbers
        elif words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            components.append({
                "name": words[1].replace("\\", ""),
                "master": words[2],
                "at": (float(placed.group(2)), float(placed.group(3))) if placed else None,
                "orient": placed.group(4) if placed else None,
            })
    if units is None or die is None or not components:
        raise Unreadable(f"{path} has no units, die area or components")
    return units, die, components


def config_value(path, name):
    for line in lines_of(path):
        found = re.match(rf"^\s*(?:override\s+)?export\s+{name}\s*=\s*(.*)$", line)
        if found:
            return found.group(1).strip()
    raise Unreadable(f"{path} does not set {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization-pct", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--channel-um", type=float, required=True)
    arguments = parser.parse_args()

    try:
        sizes = lef_sizes(arguments.lef)
        units, die, cells = read_def(arguments.partition_def)
        core = [float(value) for value in config_value(arguments.partition_config, "CORE_AREA").split()]
        top_units, _, top_components = read_def(arguments.top_def)
        missing = sorted({cell["master"] for cell in cells if cell["master"] not in sizes})
        if missing:
            raise Unreadable(f"no LEF gives the size of {', '.join(missing[:5])}")
    except Unreadable as error:
        print(f"partition floorplan: cannot run: {error}")
        return 1
    problems = []

    # utilization: cells, taps and macros over the core, fill left out
    area = 0.0
    counted = 0
    for cell in cells:
        if FILL_MASTERS.match(cell["master"]):
            continue
        if cell["at"] is None:
            problems.append(f"{cell['name']} is not placed")
        width, height = sizes[cell["master"]]
        area += width * height
        counted += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    print(f"utilization {utilization:.1f}% ({counted} cells and macros, {area:.0f} of {core_area:.0f} um2), "
          f"target {arguments.utilization_pct:.0f}% within {arguments.tolerance_pct:.0f}")
    if abs(utilization - arguments.utilization_pct) > arguments.tolerance_pct:
        problems.append(f"utilization {utilization:.1f}% is not within {arguments.tolerance_pct:.0f} points of "
                        f"{arguments.utilization_pct:.0f}%")

    # channels: the gap between neighbouring partitions of each row in the top
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    boxes = []
    for component in top_components:
        if component["master"] != arguments.partition:
            continue
        if component["at"] is None:
            problems.append(f"{component['name']} is not placed")
            continue
        x, y = (value / top_units for value in component["at"])
        turned = component["orient"] in ("E", "W", "FE", "FW")
        dx, dy = (height, width) if turned else (width, height)
        boxes.append((component["name"], x, y, x + dx, y + dy))
    if not boxes:
        print(f"partition floorplan: cannot run: no placed {arguments.partition} in {arguments.top_def}")
        return 1
    rows = {}
    for box in boxes:
        rows.setdefault(round(box[2], 3), []).append(box)
    for bottom, row in sorted(rows.items(), reverse=True):
        row.sort(key=lambda box: box[1])
        for left, right in zip(row, row[1:]):
            gap = right[1] - left[3]
            print(f"channel {left[0]} to {right[0]}: {gap:.3f} um")
            if gap > arguments.channel_um or gap < 0:
                problems.append(f"channel {left[0]} to {right[0]} is {gap:.3f} um, not within 0 to {arguments.channel_um:.0f} um")
    print(f"{len(boxes)} partitions of {width:.3f} um by {height:.3f} um in {len(rows)} rows")

    for problem in problems:
        print(f"partition floorplan: {problem}")
    print(f"partition floorplan: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
