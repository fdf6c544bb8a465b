"""The wiring of the patch's nets, routed in the scratch session, put in place of theirs in the patched DEF."""

import argparse
import re
import sys


def net_entries(path):
    """NETS entries by name, each as its lines, and the file's lines with the entries' spans."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    spans = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            start = index
        if name is not None and stripped.endswith(";"):
            entries[name] = lines[start:index + 1]
            spans[name] = (start, index + 1)
            name = None
    if not inside:
        raise ValueError(f"{path} has no NETS section")
    return lines, entries, spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="patched DEF, the released wiring of every other net")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="the patch's nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    with open(arguments.nets) as handle:
        patched = [line.strip() for line in handle if line.strip()]
    try:
        lines, base, spans = net_entries(arguments.base)
        _, routed, _ = net_entries(arguments.routed)
    except (OSError, ValueError) as error:
        print(f"splice: cannot run: {error}")
        sys.exit(1)
    missing = [name for name in patched if name not in base or name not in routed]
    # a net left with one pin, such as a tie cell whose every load the patch took, needs no wiring
    unrouted = [name for name in patched if name in routed and not any("ROUTED" in line for line in routed[name])
                and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", "".join(routed[name]).split("+")[0])) > 1]
    if missing or unrouted:
        print(f"splice: cannot run: {len(missing)} patch nets missing {missing[:4]}, {len(unrouted)} unrouted "
              f"{unrouted[:4]}")
        sys.exit(1)
    for name in sorted(patched, key=lambda name: spans[name][0], reverse=True):
        start, end = spans[name]
        lines[start:end] = routed[name]
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"splice: wiring of {len(patched)} patch nets taken from {arguments.routed}")


if __name__ == "__main__":
    main()
