#!/usr/bin/env python3
import argparse
import re
import sys

# The kit ships simulation models of its RVT cells alone, and repeats its primitives in every file.
# The low and super-low threshold cells behave alike, so each module is written once for every
# threshold, and each primitive once.

ITEM = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--suffix", default="_ASAP7_75t_R")
    parser.add_argument("--thresholds", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    primitives = {}
    modules = {}
    for path in arguments.models:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            print(f"cell models: cannot read {path}: {error.strerror}")
            return 1
        for found in ITEM.finditer(text):
            kind, name = found.group(1), found.group(2)
            if kind == "primitive":
                primitives.setdefault(name, found.group(0))
            elif name.endswith(arguments.suffix):
                modules.setdefault(name, found.group(0))
    if not modules:
        print("cell models: no cell model found")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n")
        for name, text in modules.items():
            stem = name[:-len(arguments.suffix)]
            for threshold in arguments.thresholds:
                renamed = f"{stem}{arguments.suffix[:-1]}{threshold}"
                handle.write(re.sub(rf"^module\s+{re.escape(name)}\b", f"module {renamed}", text, count=1) + "\n")
    print(f"cell models: {len(modules)} cells in {len(arguments.thresholds)} thresholds, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
