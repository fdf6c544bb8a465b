#!/usr/bin/env python3
"""Functional patch for an ECO, from the released and the new synthesized netlists.

Synthesis sizes, buffers and restructures unchanged logic differently from run to run, so cones are
compared by function. Every register output, port and macro pin where a cone starts gets the same
random words in both netlists, and every register D pin, macro input and output port is evaluated
from them with the cells' Liberty functions. A register whose input differs, or that is new, is
changed, as is one whose cone reaches a new register, and the gates of its cone in the new netlist
form the patch, written as lines for the
layout script. A function taken as unchanged here rests on the random words alone; the equivalence
check of the patched layout against the new netlist proves the whole. Any other endpoint that
differs is an error, since the patch only replaces register inputs.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")


WORD_BITS = 16384
ALL = (1 << WORD_BITS) - 1


def liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions over the input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = cell.group(1)
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin.end():pin.end() + 4000]
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", following.split("\n    pin")[0])
                if found:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin.group(1)] = expression
            if pins:
                functions[name] = pins
    return functions


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, directions, functions):
        self.functions = functions
        self.path = path
        self.ports = {}
        self.cells = {}
        self.driver = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    self.ports[name] = kind
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        self.ports[f"{name}[{bit}]"] = kind
        cell = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
        for match in cell.finditer(body):
            master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
            if master in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            if master not in directions:
                raise SystemExit(f"cones: {path}: cell {name} has master {master}, which no LEF holds")
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                if value == "":
                    continue
                if "'" in value:
                    raise SystemExit(f"cones: {path}: cell {name} pin {pin} holds a constant, which is not handled")
                if value.startswith("{"):
                    bits = [item for item in value[1:-1].split(",")]
                    for index, item in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net_name(item)
                else:
                    connections[pin] = net_name(value)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"cones: {path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.digests = {}
        self.reused = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master not in self.directions or not master.endswith(("_R", "_L", "_SL")):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        return "gate"

    def leaf(self, net):
        """The start of a cone on this net, or None where a gate drives it."""
        if self.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"cones: {self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "gate":
            return None
        if kind == "tie":
            return ("tie", TIE.match(self.cells[name][0]).group(1))
        return (kind, name, pin)

    def start_value(self, start):
        if start[0] == "tie":
            return ALL if start[1] == "HI" else 0
        seed = hashlib.sha256(repr(start).encode()).digest()
        return random.Random(seed).getrandbits(WORD_BITS)

    def digest(self, net):
        """The net's value over the random words."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.digests:
                stack.pop()
                continue
            start = self.leaf(current)
            if start is not None:
                self.digests[current] = self.start_value(start)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.cells[name]
            inputs = [n for p, n in connections.items() if self.directions[master][p] == "input"]
            waiting = [n for n in inputs if n not in self.digests]
            if waiting:
                stack.extend(waiting)
                continue
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f"cones: no Liberty function for {master} pin {pin}")
            values = {p: self.digests[n] for p, n in connections.items() if self.directions[master][p] == "input"}
            self.digests[current] = eval(expression, {"__builtins__": {}}, values) & ALL
            stack.pop()
        return self.digests[net]

    def endpoints(self):
        """Register inputs, macro inputs and output ports, each with the net it reads."""
        points = {}
        for name, (master, connections) in self.cells.items():
            kind = self.kind(name)
            if kind not in ("register", "macro"):
                continue
            for pin, net in connections.items():
                if self.directions[master][pin] == "input":
                    points[(kind, name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port, "")] = port
        return points

    def inputs(self, gates, net):
        """The nets where a cone, given as its gates and output net, starts."""
        starts = {net} if self.leaf(net) is not None else set()
        for name in gates:
            master, connections = self.cells[name]
            for pin, other in connections.items():
                if self.directions[master][pin] == "input" and self.leaf(other) is not None:
                    starts.add(other)
        return starts

    def patch_start(self, net):
        """Where a copied cone starts: a register, port, macro pin or tie, or a released net that
        carries the same function and stands in the layout."""
        return self.leaf(net) or self.reused.get(net)

    def cone(self, net, gates):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.patch_start(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in gates:
                continue
            gates.add(name)
            master, connections = self.cells[name]
            for pin, other in connections.items():
                if self.directions[master][pin] == "input":
                    stack.append(other)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lef)
    functions = liberty_functions(arguments.liberty)
    released = Netlist(arguments.released, directions, functions)
    changed = Netlist(arguments.changed, directions, functions)

    old_points = released.endpoints()
    new_points = changed.endpoints()
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        for point in removed:
            print(f"cones: endpoint {point} is gone from the new netlist")
        raise SystemExit(1)

    # registers of the new netlist alone; a cone that reaches one changes whatever the random words say
    new_starts = {name for name in changed.cells if changed.kind(name) == "register" and name not in released.cells}
    differing = []
    for point, net in sorted(new_points.items()):
        if point in old_points and released.digest(old_points[point]) == changed.digest(net):
            gates = set()
            changed.cone(net, gates)
            if not any(changed.leaf(other)[1] in new_starts for other in changed.inputs(gates, net)):
                continue
        differing.append(point)
    unhandled = [point for point in differing if point[0] != "register" or point[2] not in ("D", "CLK")]
    if unhandled:
        for point in unhandled:
            print(f"cones: the cone of {point} changed, and only register inputs can be patched")
        raise SystemExit(1)
    clocks = [point for point in differing if point[2] == "CLK" and point[:2] + ("D",) in old_points]
    if clocks:
        for point in clocks:
            print(f"cones: the clock of the released register {point[1]} changed")
        raise SystemExit(1)

    registers = sorted({point[1] for point in differing if point[2] == "D"})
    new_registers = [name for name in registers if ("register", name, "D") not in old_points]

    # Released nets of the layout, by their function there, since the layout's repairs may rebuild logic
    # under a net's old name. A copied cone stops at such a net and joins it, so that shared logic (the
    # reset, decoders, comparisons) is not built twice.
    layout = Netlist(arguments.layout, directions, functions)
    by_value = {}
    for net, (name, _) in sorted(layout.driver.items()):
        if layout.kind(name) != "gate" or net not in released.driver:
            continue
        value = layout.digest(net)
        if value not in (0, ALL) and released.digest(net) == value:
            by_value.setdefault(value, net)
    for name in registers:
        stack = [changed.cells[name][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or changed.leaf(net) is not None:
                continue
            seen.add(net)
            match = by_value.get(changed.digest(net))
            if match is not None:
                changed.reused[net] = ("net", match)
                continue
            master, connections = changed.cells[changed.driver[net][0]]
            stack.extend(other for pin, other in connections.items() if directions[master][pin] == "input")

    gates = set()
    for name in registers:
        changed.cone(changed.cells[name][1]["D"], gates)

    # clock siblings: released registers with the same clock cone, whose clock net a new register joins
    by_clock = {}
    for (kind, name, pin), net in new_points.items():
        if pin == "CLK" and (kind, name, pin) in old_points and changed.kind(name) == "register":
            by_clock.setdefault(changed.digest(net), []).append(name)

    nets = {}

    def local(net):
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
        return nets[net]

    lines = []
    leaves = {}
    for name in sorted(gates):
        master, connections = changed.cells[name]
        for pin, net in connections.items():
            if directions[master][pin] == "input" and changed.patch_start(net) is not None:
                leaves[net] = changed.patch_start(net)
    for name in registers:
        net = changed.cells[name][1]["D"]
        if changed.patch_start(net) is not None:
            leaves[net] = changed.patch_start(net)

    for name in new_registers:
        master, connections = changed.cells[name]
        siblings = by_clock.get(changed.digest(connections["CLK"]), [])
        if not siblings:
            raise SystemExit(f"cones: no released register shares the clock of {name}")
        lines.append(f"register {{{name}}} {master} {local(connections['D'])} {local(connections['QN'])}")
        lines.append(f"clock {{{name}}} " + " ".join(f"{{{sibling}}}" for sibling in sorted(siblings)))
    for name in registers:
        if name not in new_registers:
            lines.append(f"input {{{name}}} {local(changed.cells[name][1]['D'])}")
    for index, name in enumerate(sorted(gates)):
        master, connections = changed.cells[name]
        pins = " ".join(f"{pin} {local(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"gate eco_gate_{index} {master} {pins}")
    for net, start in sorted(leaves.items()):
        if start[0] == "register" and start[1] in new_registers:
            continue
        lines.append(f"leaf {local(net)} " + " ".join(f"{{{part}}}" for part in start))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cones: {len(differing)} endpoints differ; {len(registers)} registers changed, "
          f"{len(new_registers)} of them new; {len(gates)} gates and {len(leaves)} starting nets in the patch, "
          f"{len(set(changed.reused.values()))} of them released nets")
    for name in registers:
        print(f"cones: {'new' if name in new_registers else 'changed'} {name}")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
