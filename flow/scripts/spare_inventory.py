#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

# cluster contents: kind, master prefix and count
MIX = {
    "inv": ("INVx", 2),
    "nand2": ("NAND2x", 1),
    "nor2": ("NOR2x", 1),
    "nand3": ("NAND3x", 1),
    "nor3": ("NOR3x", 1),
    "ao21": ("AO21x", 1),
    "oa21": ("OA21x", 1),
    "buf": ("BUFx", 1),
    "dff": ("SDFHx", 2),
    "tielo": ("TIELOx", 2),
}
NAME = re.compile(r"spare_((?:r\d+c\d+)|(?:[a-z]+\d+))_([a-z0-9]+)_(\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

OUTPUTS = {"Y", "L", "QN"}


class Refused(Exception):
    pass


class Spare:
    def __init__(self, name, cluster, kind, index, master, x, y, orientation):
        self.name = name
        self.cluster = cluster
        self.kind = kind
        self.index = index
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation
        self.pins = {}
        self.use = ""


def entries(handle, path, section):
    """The '- ... ;' entries of a DEF section, each as its text and first line number."""
    text = []
    start = 0
    for number, line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text:
                raise Refused(f"{path}:{start}: entry not closed before END {section}")
            return
        if stripped.startswith("- "):
            if text:
                raise Refused(f"{path}:{start}: entry not closed before line {number}")
            start = number
        elif not text and stripped:
            raise Refused(f"{path}:{number}: cannot parse '{stripped[:40]}' in {section}")
        if stripped:
            text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text), start
            text = []
    raise Refused(f"{path}: ends inside {section}")


def parse_component(text, number, path):
    fields = text.rstrip(";").split()
    name, master = fields[1], fields[2]
    match = NAME.fullmatch(name)
    if not match or match.group(2) not in MIX:
        raise Refused(f"{path}:{number}: cannot parse the spare name {name} as spare_CLUSTER_KIND_INDEX")
    cluster, kind, index = match.group(1), match.group(2), int(match.group(3))
    if not master.startswith(MIX[kind][0]):
        raise Refused(f"{path}:{number}: {name} is a {master}, not a {kind}")
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b", text)
    if not place:
        raise Refused(f"{path}:{number}: {name} has no place")
    x, y, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
    return Spare(name, f"spare_{cluster}", kind, index, master, x, y, orientation)


def read_def(path):
    """Design name, DEF units and the spares of a DEF, with the net on each of their pins."""
    design = None
    unit = None
    spares = {}
    nets_seen = False
    try:
        with open(path) as raw:
            handle = enumerate(raw, 1)
            for number, line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    unit = int(words[3])
                elif words[0] == "COMPONENTS":
                    for text, start in entries(handle, path, "COMPONENTS"):
                        if text.split()[1].startswith("spare_"):
                            spare = parse_component(text, start, path)
                            spares[spare.name] = spare
                elif words[0] == "NETS":
                    nets_seen = True
                    for text, start in entries(handle, path, "NETS"):
                        if "spare_" not in text:
                            continue
                        net = text.split()[1]
                        head = text.split(" + ", 1)[0]
                        for instance, pin in CONNECTION.findall(head):
                            if instance in spares:
                                spares[instance].pins[pin] = net
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Refused(f"cannot read {path}: not a text file")
    missing = [label for label, value in (("DESIGN", design), ("UNITS DISTANCE MICRONS", unit),
                                          ("NETS", nets_seen)) if not value]
    if missing:
        raise Refused(f"cannot read {path} as a DEF: no {', '.join(missing)}")
    if not spares:
        raise Refused(f"{path} holds no spare cells")
    return {"path": path, "design": design, "unit": unit, "spares": spares}


def check_clusters(data):
    """Every cluster must hold the full mix, each kind numbered from 0."""
    clusters = {}
    for spare in data["spares"].values():
        clusters.setdefault(spare.cluster, {}).setdefault(spare.kind, []).append(spare.index)
    for cluster, kinds in sorted(clusters.items()):
        for kind, (_, count) in MIX.items():
            indices = sorted(kinds.get(kind, []))
            if not indices:
                raise Refused(f"{data['path']}: cluster {cluster} holds no {kind}, where the mix asks for {count}")
            if indices != list(range(count)):
                raise Refused(f"{data['path']}: cluster {cluster} holds {kind} {', '.join(map(str, indices))}, "
                              f"where the mix asks for {count} numbered from 0")
    data["clusters"] = sorted(clusters)


def mark_revision3(base, revision3):
    """A spare is used when a gate drives a net or an input of it has left its cluster's tie nets."""
    if revision3["design"] != base["design"]:
        raise Refused(f"{revision3['path']} is {revision3['design']}, not {base['design']}")
    missing = sorted(set(base["spares"]) - set(revision3["spares"]))
    extra = sorted(set(revision3["spares"]) - set(base["spares"]))
    if missing or extra:
        raise Refused(f"{revision3['path']}: {len(missing)} spares of the base missing {missing[:3]}, "
                      f"{len(extra)} not in the base {extra[:3]}")
    used = 0
    for name, spare in revision3["spares"].items():
        if spare.kind == "tielo":
            continue
        ties = re.compile(re.escape(spare.cluster) + r"_tie\d+")
        if spare.kind == "dff":
            data = spare.pins.get("D")
            if data and not ties.fullmatch(data):
                base["spares"][name].use = data
        else:
            inputs = {pin: net for pin, net in spare.pins.items() if pin not in OUTPUTS}
            output = spare.pins.get("Y")
            if output or any(not ties.fullmatch(net) for net in inputs.values()):
                base["spares"][name].use = output or "inputs only"
        used += bool(base["spares"][name].use)
    return used


def microns(value, unit):
    return f"{value / unit:.3f}"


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


def display_path(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def kind_order(spare):
    return list(MIX).index(spare.kind), spare.index


def cluster_order(name):
    numbers = [int(number) for number in re.findall(r"\d+", name)]
    return (0 if re.fullmatch(r"spare_r\d+c\d+", name) else 1, re.sub(r"\d+", "", name), numbers)


def count_section(partition, top, revision3_run):
    lines = heading("Counts", "-")
    lines += paragraph(f"The partition holds {len(partition['clusters'])} clusters and the top "
                       f"{len(top['clusters'])}. The chip holds eight copies of the partition, so its count "
                       "of each kind is eight times the partition's and the top's.")
    rows = []
    for kind in MIX:
        masters = sorted({spare.master for level in (partition, top) for spare in level["spares"].values()
                          if spare.kind == kind})
        here = sum(spare.kind == kind for spare in partition["spares"].values())
        there = sum(spare.kind == kind for spare in top["spares"].values())
        row = [kind, ", ".join(masters), here, there, 8 * here + there]
        if revision3_run:
            row.append(sum(spare.kind == kind and bool(spare.use) for spare in top["spares"].values()))
        rows.append(row)
    total = ["all", "", len(partition["spares"]), len(top["spares"]),
             8 * len(partition["spares"]) + len(top["spares"])]
    if revision3_run:
        total.append(sum(bool(spare.use) for spare in top["spares"].values()))
    rows.append(total)
    header = ["kind", "master", "partition", "top", "chip"]
    widths = [6, 22, 8, 8, 8]
    if revision3_run:
        header.append("used by revision 3")
        widths.append(10)
    return lines + table("Spare cells by level and kind", header, widths, rows)


def level_section(data, title, note, revision3_run):
    unit = data["unit"]
    lines = heading(f"{title} ``{data['design']}``", "-")
    lines += paragraph(note)
    rows = []
    for cluster in sorted(data["clusters"], key=cluster_order):
        members = sorted((spare for spare in data["spares"].values() if spare.cluster == cluster), key=kind_order)
        for spare in members:
            row = [f"``{spare.name}``", spare.kind, spare.master, microns(spare.x, unit), microns(spare.y, unit),
                   spare.orientation]
            if revision3_run:
                row.append(f"``{spare.use}``" if spare.use else "")
            rows.append(row)
    header = ["spare", "kind", "master", "x (um)", "y (um)", "orientation"]
    widths = [20, 6, 20, 8, 8, 6]
    if revision3_run:
        header.append("net in revision 3")
        widths.append(16)
    return lines + table(f"{data['design']} spare cells", header, widths, rows)


def write_page(path, run, layouts, partition, top, revision3, revision3_run, remake):
    lines = ["..", f"   Generated by flow/scripts/spare_inventory.py from the final DEFs of run {run},",
             f"   {display_path(partition['path'])} and", f"   {display_path(top['path'])}"]
    if revision3:
        lines[-1] += ","
        lines.append(f"   and revision 3's top of run {revision3_run}, {display_path(revision3['path'])}")
    lines[-1] += "."
    lines.append(f"   {remake + ' writes it again. ' if remake else ''}Do not edit.")
    lines.append("")
    lines += heading("Spare cells", "=")
    lines += paragraph(f"Every spare cell of {layouts} is listed below by level, with its "
                       "kind, master, place and orientation as the level's final DEF gives them. A place is "
                       "the lower-left corner of the placed cell, in um from the level's die origin. Each "
                       "cluster holds two inverters, one each of NAND2, NOR2, NAND3, NOR3, AO21, OA21 and BUF, "
                       "two scan flip-flops and two TIELO cells, on two rows. The clusters, the ties and the "
                       "flip-flops' clock and chains are described in :doc:`specification` (Spare cells).")
    if revision3:
        lines += paragraph("A spare that revision 3 uses is marked with the net that it drives there, or with "
                           "the net on its D pin for a flip-flop. Revision 3 changes the top alone.")
    lines += count_section(partition, top, revision3_run if revision3 else None)
    lines += level_section(partition, "Partition",
                           "Places are given in the partition's own orientation. The north row of partitions is "
                           "placed R0 in the top and the south row MX, so every spare below stands eight times "
                           "in the chip.", None)
    lines += level_section(top, "Top", "Places are given in the top's die.", revision3_run if revision3 else None)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run that made the base's layouts")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--revision3-def", help="revision 3's final top DEF, to mark the spares it uses")
    parser.add_argument("--revision3-run", help="run that made revision 3's top")
    parser.add_argument("--layouts", default="G11's base with spare cells", help="the layouts, as the page names them")
    parser.add_argument("--output", required=True)
    parser.add_argument("--remake", default="", help="the command that writes the page")
    arguments = parser.parse_args()
    if bool(arguments.revision3_def) != bool(arguments.revision3_run):
        parser.error("--revision3-def and --revision3-run go together")

    try:
        partition = read_def(arguments.partition_def)
        top = read_def(arguments.top_def)
        for data in (partition, top):
            check_clusters(data)
        revision3 = None
        used = 0
        if arguments.revision3_def:
            revision3 = read_def(arguments.revision3_def)
            check_clusters(revision3)
            used = mark_revision3(top, revision3)
        write_page(arguments.output, arguments.run, arguments.layouts, partition, top, revision3,
                   arguments.revision3_run, arguments.remake)
    except Refused as error:
        print(f"spare inventory: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"spare inventory: cannot write {arguments.output}: {error.strerror}", file=sys.stderr)
        return 1

    for data in (partition, top):
        print(f"spare inventory: {data['design']}: {len(data['clusters'])} clusters, {len(data['spares'])} cells")
    if revision3:
        print(f"spare inventory: revision 3 uses {used} spares of the top")
    print(f"spare inventory: written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
