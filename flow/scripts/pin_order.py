#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import textwrap
import tomllib

EDGES = ("north", "east", "south", "west")
SIDES = {"north": "west to east", "south": "west to east", "east": "south to north", "west": "south to north"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}

# DEF orientations as maps of a shape's offset from the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Refused(Exception):
    pass


def integer(token, path, number):
    if not re.fullmatch(r"-?\d+", token):
        raise Refused(f"{path}:{number}: cannot parse '{token}' as a coordinate")
    return int(token)


def point(tokens, position, path):
    """A '( x y )' group at tokens[position], as (x, y) and the position after it."""
    words = [word for word, _ in tokens[position:position + 4]]
    number = tokens[min(position, len(tokens) - 1)][1]
    if len(words) < 4 or words[0] != "(" or words[3] != ")":
        raise Refused(f"{path}:{number}: expected '( x y )' at '{' '.join(words)}'")
    return (integer(words[1], path, number), integer(words[2], path, number)), position + 4


class Pin:
    def __init__(self, name, number):
        self.name = name
        self.number = number
        self.net = None
        self.special = False
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def port(self):
        if not self.ports:
            self.ports.append({"shapes": [], "location": None})
        return self.ports[-1]


def parse_pin(tokens, path):
    if tokens[0][0] != "-" or len(tokens) < 2:
        raise Refused(f"{path}:{tokens[0][1]}: cannot parse '{tokens[0][0]}', a pin begins with '- name'")
    pin = Pin(tokens[1][0], tokens[1][1])

    def word(position):
        if position >= len(tokens):
            raise Refused(f"{path}:{tokens[-1][1]}: pin {pin.name} ends early after '{tokens[-1][0]}'")
        return tokens[position][0]

    position = 2
    while position < len(tokens):
        marker, number = tokens[position]
        keyword = tokens[position + 1][0] if position + 1 < len(tokens) else ""
        if marker != "+":
            raise Refused(f"{path}:{number}: cannot parse '{marker}' in pin {pin.name}")
        position += 2
        if keyword == "NET":
            pin.net = word(position)
            position += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = word(position)
            position += 1
        elif keyword == "USE":
            pin.use = word(position)
            position += 1
        elif keyword == "PORT":
            pin.ports.append({"shapes": [], "location": None})
        elif keyword == "LAYER":
            layer = word(position)
            position += 1
            while word(position) in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            low, position = point(tokens, position, path)
            high, position = point(tokens, position, path)
            pin.port()["shapes"].append((layer, low, high))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            location, position = point(tokens, position, path)
            orientation = word(position)
            if orientation not in ORIENTATIONS:
                raise Refused(f"{path}:{number}: pin {pin.name} has no orientation that DEF knows ('{orientation}')")
            position += 1
            pin.port()["location"] = (location, orientation)
        else:
            raise Refused(f"{path}:{number}: cannot parse '+ {keyword}' in pin {pin.name}")
    if pin.direction is not None and pin.direction not in DIRECTIONS:
        raise Refused(f"{path}:{pin.number}: pin {pin.name} has direction '{pin.direction}'")
    return pin


def read_def(path):
    try:
        with open(path) as handle:
            return parse_def(handle, path)
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")


def parse_def(lines, path):
    design = None
    unit = None
    die = None
    declared = None
    pins = []
    statement = []
    section_end = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if declared is None:
            if words[:1] == ["DESIGN"] and len(words) > 1:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                unit = integer(words[3], path, number)
            elif words[:1] == ["DIEAREA"]:
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(corners) < 2:
                    raise Refused(f"{path}:{number}: cannot parse the die area")
                xs = [int(x) for x, _ in corners]
                ys = [int(y) for _, y in corners]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["PINS"]:
                if len(words) != 3 or words[2] != ";":
                    raise Refused(f"{path}:{number}: cannot parse '{line.strip()}'")
                declared = integer(words[1], path, number)
            continue
        if words == ["END", "PINS"]:
            section_end = number
            break
        for word in words:
            if word == ";":
                if statement:
                    pins.append(parse_pin(statement, path))
                statement = []
            elif word.endswith(";"):
                statement.append((word[:-1], number))
                pins.append(parse_pin(statement, path))
                statement = []
            else:
                statement.append((word, number))

    if die is None:
        raise Refused(f"{path} has no DIEAREA")
    if declared is None:
        raise Refused(f"{path} has no PINS section")
    if section_end is None:
        raise Refused(f"{path}: the PINS section has no END PINS")
    if statement:
        raise Refused(f"{path}:{statement[0][1]}: pin statement without ';' before END PINS")
    if len(pins) != declared:
        raise Refused(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    if unit is None:
        raise Refused(f"{path} has no UNITS DISTANCE MICRONS")
    return design or os.path.basename(path), unit, die, pins


def shapes(pin, path):
    """Every shape of a pin in the level's coordinates, as (layer, x0, y0, x1, y1)."""
    placed = []
    for port in pin.ports:
        if port["location"] is None:
            raise Refused(f"{path}:{pin.number}: pin {pin.name} has no placement")
        if not port["shapes"]:
            raise Refused(f"{path}:{pin.number}: pin {pin.name} has no shape")
        (x, y), orientation = port["location"]
        for layer, low, high in port["shapes"]:
            corners = [ORIENTATIONS[orientation](*corner) for corner in (low, high)]
            placed.append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                           x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    if not placed:
        raise Refused(f"{path}:{pin.number}: pin {pin.name} has no placement")
    return placed


def edge_of(box, die, name, path):
    _, x0, y0, x1, y1 = box
    distances = {"north": die[3] - y1, "south": y0 - die[1], "east": die[2] - x1, "west": x0 - die[0]}
    nearest = min(distances.values())
    edges = [edge for edge in EDGES if distances[edge] == nearest]
    if len(edges) > 1:
        raise Refused(f"{path}: pin {name} is as near the {' and the '.join(edges)} edges")
    return edges[0]


def microns(value, unit):
    """A length in um from twice its database units, to as many places as it needs."""
    text = f"{value / (2 * unit):.4f}".rstrip("0")
    whole, _, places = text.partition(".")
    return f"{whole}.{places.ljust(3, '0')}"


# budgets

def bus_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def selects(pattern, name):
    base, bit = bus_name(name)
    match = re.fullmatch(r"(.*?)\[(\d+)(?::(\d+))?\]", pattern)
    if not match:
        return fnmatch.fnmatchcase(base, pattern)
    low = int(match.group(2))
    high = int(match.group(3)) if match.group(3) else low
    return bit is not None and fnmatch.fnmatchcase(base, match.group(1)) and low <= bit <= high


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Refused(f"cannot parse {path}: {error}")


def assign_budgets(level, rows, budgets, path):
    entries = [entry for entry in budgets if entry.get("level") == level]
    used = set()
    for row in rows:
        matches = [index for index, entry in enumerate(entries)
                   if any(selects(pattern, row["name"]) for pattern in entry["ports"])]
        if len(matches) != 1:
            what = "no entry" if not matches else f"{len(matches)} entries"
            raise Refused(f"{path}: {level} pin {row['name']} falls under {what}")
        row["budget"] = entries[matches[0]]
        used.add(matches[0])
    for index, entry in enumerate(entries):
        if index not in used:
            raise Refused(f"{path}: {level} entry {', '.join(entry['ports'])} matches no pin of the layout")
        if entry.get("kind", "port") not in ("port", "clock", "reset"):
            raise Refused(f"{path}: {level} entry {', '.join(entry['ports'])} has kind '{entry['kind']}'")
        if entry.get("kind", "port") != "clock" and not isinstance(entry.get("max_ps"), int):
            raise Refused(f"{path}: {level} entry {', '.join(entry['ports'])} has no max_ps")
    return entries


def compare_configuration(level, rows, path):
    """Hold the budgets to the [[timing.port]] figures of the level's sign-off configuration."""
    for entry in read_toml(path).get("timing", {}).get("port", []):
        for key, direction in (("input_ns", "in"), ("output_ns", "out")):
            if key not in entry:
                continue
            figure = round(entry[key][1] * 1000)
            matched = [row for row in rows if any(fnmatch.fnmatchcase(row["name"], name)
                                                  or fnmatch.fnmatchcase(bus_name(row["name"])[0], name)
                                                  for name in entry["name"])]
            if not matched:
                raise Refused(f"{path}: port budget {entry['name']} matches no {level} pin")
            for row in matched:
                if row["direction"] != direction or row["budget"].get("max_ps") != figure:
                    raise Refused(f"{path} gives {level} pin {row['name']} {figure} ps {direction}, the budgets "
                                  f"{row['budget'].get('max_ps')} ps {row['direction']}")


def budget_text(entry):
    kind = entry.get("kind", "port")
    if kind == "clock":
        return "clock"
    if kind == "reset":
        return f"{entry['max_ps']:,} max"
    return f"{entry['max_ps']:,}"


# level

def read_level(level, path):
    design, unit, die, pins = read_def(path)
    signals = []
    supplies = []
    for pin in pins:
        if pin.direction is None:
            raise Refused(f"{path}:{pin.number}: pin {pin.name} has no direction")
        for box in shapes(pin, path):
            layer, x0, y0, x1, y1 = box
            row = {"name": pin.name, "direction": DIRECTIONS[pin.direction], "layer": layer,
                   "x": x0 + x1, "y": y0 + y1, "box": box}
            if pin.special or pin.use in ("POWER", "GROUND"):
                horizontal = x1 - x0 >= y1 - y0
                row.update(runs="west to east" if horizontal else "south to north",
                           width=(y1 - y0 if horizontal else x1 - x0) * 2,
                           length=(x1 - x0 if horizontal else y1 - y0) * 2)
                supplies.append(row)
            else:
                edge = edge_of(box, die, pin.name, path)
                across = x1 - x0 if edge in ("north", "south") else y1 - y0
                depth = y1 - y0 if edge in ("north", "south") else x1 - x0
                row.update(edge=edge, width=across * 2, length=depth * 2)
                signals.append(row)
    if not signals:
        raise Refused(f"{path} has no signal pins")
    signals.sort(key=lambda row: (EDGES.index(row["edge"]),
                                  (row["x"], row["y"]) if row["edge"] in ("north", "south") else (row["y"], row["x"])))
    supplies.sort(key=lambda row: (row["runs"], row["y"] if row["runs"] == "west to east" else row["x"], row["name"]))
    return {"level": level, "design": design, "path": path, "unit": unit, "die": die,
            "signals": signals, "supplies": supplies}


# page

def csv_cell(text):
    return '"' + str(text).replace('"', '""') + '"'


def table(title, header, widths, rows):
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(csv_cell(cell) for cell in header),
             "   :widths: " + ", ".join(str(width) for width in widths), ""]
    lines += ["   " + ", ".join(csv_cell(cell) for cell in row) for row in rows]
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def level_section(data):
    unit = data["unit"]
    die = data["die"]
    design = data["design"]
    lines = heading(f"{'Partition' if data['level'] == 'partition' else 'Top'} ``{design}``", "-")
    counts = {edge: sum(1 for row in data["signals"] if row["edge"] == edge) for edge in EDGES}
    nets = sorted({row["name"] for row in data["supplies"]})
    layers = sorted({row["layer"] for row in data["supplies"]})
    lines += paragraph(f"The die is {microns(2 * (die[2] - die[0]), unit)} um wide and "
                       f"{microns(2 * (die[3] - die[1]), unit)} um high, from ({microns(2 * die[0], unit)}, "
                       f"{microns(2 * die[1], unit)}). It has {len(data['signals'])} signal pins and {len(nets)} "
                       f"supply pins ({', '.join(f'``{net}``' for net in nets)}), whose {len(data['supplies'])} "
                       f"straps are on {' and '.join(layers)}.")
    lines += table(f"{design} signal pins by edge", ["edge", "order", "pins"], [10, 20, 10],
                   [[edge, SIDES[edge], counts[edge]] for edge in EDGES])

    rows = []
    for edge in EDGES:
        position = 0
        for row in data["signals"]:
            if row["edge"] != edge:
                continue
            position += 1
            rows.append([edge, position, f"``{row['name']}``", row["direction"], row["layer"], microns(row["x"], unit),
                         microns(row["y"], unit), microns(row["width"], unit), microns(row["length"], unit),
                         budget_text(row["budget"])])
    lines += table(f"{design} signal pins", ["edge", "#", "pin", "dir", "layer", "x (um)", "y (um)", "width (um)",
                                             "length (um)", "budget (ps)"],
                   [6, 4, 16, 4, 5, 8, 8, 6, 6, 8], rows)

    rows = [[f"``{row['name']}``", row["direction"], row["layer"], row["runs"], microns(row["x"], unit),
             microns(row["y"], unit), microns(row["width"], unit), microns(row["length"], unit)]
            for row in data["supplies"]]
    lines += table(f"{design} supply straps", ["pin", "dir", "layer", "runs", "x (um)", "y (um)", "width (um)",
                                               "length (um)"], [8, 5, 5, 10, 8, 8, 6, 8], rows)
    return lines


def budget_section(levels, entries):
    lines = heading("Port budgets", "-")
    lines += paragraph("Every budget is the external delay at the pin, counted from the mean clock arrival at "
                       "the level's registers, so that the insertion delay is charged to neither side. The "
                       "minimum external delay is 0 wherever hold is checked. The budgets of the top's "
                       "samples, soft symbols and register port are the specification's, as :doc:`interface` "
                       "lists them. Those of its scan and test ports and resets are set in the top's "
                       "constraints.")
    lines += paragraph("A partition's budget is what the top spends before or after the partition's pin, "
                       "between the pin and the top's station next to it. The partition's inputs are driven "
                       "by a BUFx4 and its outputs carry 4 fF.")
    rows = []
    for data in levels:
        for entry in entries[data["level"]]:
            matched = [row for row in data["signals"] if row["budget"] is entry]
            directions = sorted({row["direction"] for row in matched})
            rows.append([f"``{data['design']}``", ", ".join(f"``{port}``" for port in entry["ports"]),
                         len(matched), ", ".join(directions), entry.get("clock", ""), budget_text(entry),
                         entry["derivation"]])
    lines += table("Port budgets", ["level", "ports", "pins", "dir", "clock", "budget (ps)", "derivation"],
                   [8, 14, 4, 4, 5, 6, 40], rows)
    return lines


def display_path(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def write_page(path, run, levels, entries, budgets_path, title, remake):
    partition_path, top_path = (display_path(data["path"]) for data in levels)
    lines = ["..", f"   Generated by flow/scripts/pin_order.py from the final DEFs of run {run},",
             f"   {partition_path} and", f"   {top_path},",
             f"   with the budgets of {budgets_path}. {remake} writes it again. Do not edit.", ""]
    lines += heading(title, "=")
    partition, top = levels
    lines += paragraph(f"The top ``{top['design']}`` holds eight copies of the partition ``{partition['design']}``. "
                       "Each level's pins are listed below as its own final DEF places them, with the partition "
                       "in its native orientation. The south row of partitions is placed MX in the top, so "
                       "their north pins face the die's south edge and keep their x positions.")
    lines += paragraph("A pin's edge is the die edge nearest its shape. Pins are listed from west to east along "
                       "the north and south edges and from south to north along the east and west edges. The "
                       "centre is given in um from the die's origin. The width is the pin's extent along its "
                       "edge and the length its depth into the die. Supply pins are straps across the core and "
                       "have no edge. They are listed one strap a row, those that run west to east from south "
                       "to north and the others from west to east, with the width across the strap.")
    lines += paragraph(f"The whole page is generated. The pins come from the DEFs named at its head, and the "
                       f"budgets from ``{budgets_path}``, which is kept by hand. Every signal pin must fall "
                       "under exactly one budget entry, and the budgets must agree with the port budgets in "
                       "both levels' sign-off configurations, or the page is not written.")
    lines += budget_section(levels, entries)
    for data in (partition, top):
        lines += level_section(data)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run whose layouts are read")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--partition-config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="Pin order and port budgets")
    parser.add_argument("--remake", default="make pin-order", help="the command that writes the page")
    arguments = parser.parse_args()

    try:
        budgets = read_toml(arguments.budgets).get("budget", [])
        levels = [read_level("partition", arguments.partition_def), read_level("top", arguments.top_def)]
        entries = {}
        for data, config in zip(levels, (arguments.partition_config, arguments.top_config)):
            entries[data["level"]] = assign_budgets(data["level"], data["signals"], budgets, arguments.budgets)
            compare_configuration(data["level"], data["signals"], config)
        write_page(arguments.output, arguments.run, levels, entries, arguments.budgets, arguments.title,
                   arguments.remake)
    except Refused as error:
        print(f"pin order: {error}", file=sys.stderr)
        return 1

    for data in levels:
        counts = ", ".join(f"{edge} {sum(1 for row in data['signals'] if row['edge'] == edge)}" for edge in EDGES)
        print(f"pin order: {data['design']}: {len(data['signals'])} signal pins ({counts}), "
              f"{len(data['supplies'])} supply straps")
    print(f"pin order: written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
