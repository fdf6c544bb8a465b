#!/usr/bin/env python3
import argparse
import collections
import heapq
import os
import re
import sys

PARTITION_PATTERN = re.compile(r"^u_ap(\d+)$")
COMBINER_PREFIX = "u_combiner."
ERROR_ROOT_PREFIX = "u_broadcast.root_err_"
MOST_STATIONS = 3
SEARCH_DEPTH = 8


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def plain(name):
    """One spelling for Verilog and DEF names: no escapes, bit selects as written."""
    return name.replace("\\", "").strip()


def lef_directions(paths):
    directions = {}
    widths = {}
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)
            elif words[0] == "SIZE" and macro and not pin and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
                bus = re.match(r"^(.*)\[(\d+)\]$", pin)
                if bus:
                    directions[macro][bus.group(1)] = words[1].lower()
                    high, low = widths.get((macro, bus.group(1)), (0, 0))
                    widths[(macro, bus.group(1))] = (max(high, int(bus.group(2))), 0)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    for (macro, pin), width in widths.items():
        directions[macro].setdefault("widths", {})[pin] = width
    return directions, blocks, sizes


# gate-level netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.modules = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                position = self.read_module(tokens, position + 1)
            else:
                position += 1
        if not self.modules:
            raise Unreadable(f"{path} holds no module")

    def read_module(self, tokens, position):
        name = plain(tokens[position])
        module = {"ports": {}, "widths": {}, "instances": {}, "assigns": []}
        self.modules[name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                width = None
                rest = statement[1:]
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for word in rest:
                    if word != ",":
                        signal = plain(word)
                        if head != "wire":
                            module["ports"][signal] = head
                        if width:
                            module["widths"][signal] = width
            elif head == "assign":
                split = statement.index("=")
                module["assigns"].append((self.bits(module, statement[1:split]),
                                          self.bits(module, statement[split + 1:])))
            else:
                instance = plain(statement[1])
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        end = index + 2
                        while True:
                            if statement[end] == "(":
                                depth += 1
                            elif statement[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        pins[pin] = self.bits(module, statement[index + 3:end])
                        index = end + 1
                    else:
                        index += 1
                module["instances"][instance] = (head, pins)
        return position + 1

    def bits(self, module, words):
        """Net names of an expression, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            found = []
            group = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    found += self.bits(module, group)
                    group = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                group.append(word)
            return found + self.bits(module, group)
        if "'" in words[0]:
            return ["constant"] * int(words[0].split("'")[0])
        name = plain(words[0])
        if len(words) >= 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if name in module["widths"]:
            high, low = module["widths"][name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


class Graph:
    """Drivers and loads of every net of one module, with the direction of each pin."""

    def __init__(self, netlist, top, directions, blocks):
        self.blocks = blocks | set(netlist.modules)
        self.repeaters = {"assign"}
        for master, pins in directions.items():
            kinds = collections.Counter(kind for pin, kind in pins.items() if pin != "widths")
            if kinds["input"] == 1 and kinds["output"] == 1 and master not in blocks:
                self.repeaters.add(master)
        self.module = netlist.modules.get(top)
        if self.module is None:
            raise Unreadable(f"{netlist.path} has no module {top}")
        self.masters = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for instance, (master, pins) in self.module["instances"].items():
            self.masters[instance] = master
            if master in netlist.modules:
                sub = netlist.modules[master]
                pin_directions = sub["ports"]
                widths = sub["widths"]
            elif master in directions:
                pin_directions = directions[master]
                widths = directions[master].get("widths", {})
            else:
                raise Unreadable(f"{netlist.path}: no LEF or module gives the pins of {master} ({instance})")
            for pin, nets in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise Unreadable(f"{netlist.path}: {master} has no pin {pin}")
                if pin in widths:
                    high, low = widths[pin]
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    names = [pin]
                for name, net in zip(names, nets):
                    if net == "constant":
                        continue
                    if direction == "output":
                        self.drivers[net].append((instance, name))
                        self.outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, name))
                        self.inputs[instance].append((name, net))
        for targets, sources in self.module["assigns"]:
            for target, source in zip(targets, sources):
                buffer = f"assign {target}"
                self.masters[buffer] = "assign"
                self.loads[source].append((buffer, "A"))
                self.inputs[buffer].append(("A", source))
                self.drivers[target].append((buffer, "Y"))
                self.outputs[buffer].append(target)

    def is_register(self, instance):
        return re.match(r"^(S?DFF|SDF|DHL|DLL|ASYNC)", self.masters.get(instance, "")) is not None

    def is_block(self, instance):
        return self.masters.get(instance) in self.blocks

    def forward(self, net):
        """Registers whose D input the combinational cone of a net reaches, and the nets on the way."""
        registers = set()
        nets = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.loads.get(current, []):
                if self.is_register(instance):
                    if pin == "D":
                        registers.add(instance)
                elif not self.is_block(instance):
                    for following in self.outputs.get(instance, []):
                        if following not in nets:
                            nets.add(following)
                            pending.append(following)
        return registers, nets

    def backward(self, net):
        """Registers that drive the combinational cone of a net, and the nets on the way."""
        registers = set()
        nets = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.drivers.get(current, []):
                if self.is_register(instance):
                    registers.add(instance)
                elif not self.is_block(instance):
                    for _, earlier in self.inputs.get(instance, []):
                        if earlier not in nets:
                            nets.add(earlier)
                            pending.append(earlier)
        return registers, nets

    def is_repeater(self, instance):
        return self.masters.get(instance) in self.repeaters and not self.is_register(instance)

    def driver_pin(self, net, instance):
        return next(driver for driver in self.drivers[net] if driver[0] == instance)

    def data_net(self, register):
        for pin, net in self.inputs.get(register, []):
            if pin == "D":
                return net
        return None


def wire_forward(graph, net, source):
    """The wire from a driver through buffers and inverters to the data inputs of the next registers or
    to the first logic gate. Returns each end with its pieces, a piece being a net with the pins that
    the wire enters and leaves it by."""
    ends = []
    pending = [(net, source, [])]
    while pending:
        current, driver, pieces = pending.pop()
        for instance, pin in graph.loads.get(current, []):
            way = pieces + [(current, driver, (instance, pin))]
            if graph.is_register(instance):
                if pin == "D":
                    ends.append((instance, way))
            elif graph.is_repeater(instance):
                for following in graph.outputs.get(instance, []):
                    if len(way) < 4 * SEARCH_DEPTH:
                        pending.append((following, graph.driver_pin(following, instance), way))
            else:
                ends.append((instance, way))
    return ends


def wire_backward(graph, net, sink):
    """The wire into a load, back through buffers and inverters to the register or gate that drives it."""
    pieces = []
    while True:
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            raise Unreadable(f"net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        pieces.insert(0, (net, (instance, pin), sink))
        if not graph.is_repeater(instance) or len(pieces) > 4 * SEARCH_DEPTH:
            return instance, pieces
        pin, net = graph.inputs[instance][0]
        sink = (instance, pin)


def hops_forward(graph, net, source, landed, depth=1):
    """Hops of a leg from a net to the landing registers, numbered from the first."""
    hops = []
    for end, pieces in wire_forward(graph, net, source):
        hops.append((depth, pieces))
        if graph.is_register(end) and not landed(end) and depth < SEARCH_DEPTH:
            for output in graph.outputs.get(end, []):
                hops += hops_forward(graph, output, graph.driver_pin(output, end), landed, depth + 1)
    return hops


def hops_backward(graph, net, sink, landed, depth=1):
    """Hops of a path from a net back to the launching register, numbered from the last."""
    start, pieces = wire_backward(graph, net, sink)
    hops = [(depth, pieces)]
    if graph.is_register(start) and not landed(start) and depth < SEARCH_DEPTH:
        hops += hops_backward(graph, graph.data_net(start), (start, "D"), landed, depth + 1)
    return hops


def walk(graph, start, step, arrived):
    """Register stages from a net until a register for which arrived() holds. Returns the number of
    stages at which each such register is reached, with the registers and nets of the way."""
    layer = {None: start}
    parents = {}
    path_nets = {}
    reached = collections.defaultdict(set)
    frontier = {None}
    seen = set()
    for depth in range(1, SEARCH_DEPTH + 1):
        following = set()
        for register in frontier:
            net = layer[register]
            if net is None:
                continue
            found, nets = step(net)
            for other in found:
                parents.setdefault(other, set()).add(register)
                path_nets.setdefault(other, set()).update(nets)
                if arrived(other):
                    reached[depth].add(other)
                elif other not in seen:
                    seen.add(other)
                    following.add(other)
        for register in following:
            layer[register] = graph.data_net(register) if step == graph.backward else next(iter(graph.outputs.get(register, [])), None)
        frontier = following
        if not frontier:
            break
    # registers and nets on the ways to the landing registers
    on_way = set()
    nets = set()
    pending = [register for registers in reached.values() for register in registers]
    while pending:
        register = pending.pop()
        if register in on_way:
            continue
        on_way.add(register)
        nets |= path_nets.get(register, set())
        pending += [parent for parent in parents.get(register, ()) if parent is not None]
    return dict(reached), on_way, nets


DEF_TOKEN = re.compile(r"[()]|[^\s()]+")
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


class Layout:
    """Placement and routed wires of one level from its DEF, keeping the routing of the given nets."""

    def __init__(self, path, wanted):
        if not os.path.exists(path):
            raise Unreadable(f"{path} is missing")
        self.path = path
        self.scale = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        section = None
        sections = set()
        statement = []
        for line in open(path):
            words = DEF_TOKEN.findall(line)
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    sections.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                self.read_component(statement)
            elif section == "PINS":
                self.read_pin(statement)
            elif plain(statement[1]) in wanted:
                self.read_net(statement)
            statement = []
        if self.scale is None:
            raise Unreadable(f"{path} gives no units")
        if "NETS" not in sections:
            raise Unreadable(f"{path} has no nets")

    def read_component(self, words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                self.components[plain(words[1])] = (words[2], int(words[index + 2]), int(words[index + 3]),
                                                    words[index + 5])
                return

    def read_pin(self, words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                self.pins[plain(words[1])] = (int(words[index + 2]), int(words[index + 3]))
                return

    def read_net(self, words):
        connections = []
        wires = []
        vias = []
        points = set()
        routed = False
        index = 2
        while words[index] == "(":
            connections.append((plain(words[index + 1]), plain(words[index + 2])))
            index += 4
        layer = None
        last = None
        while index < len(words):
            word = words[index]
            if word in ROUTE_STARTS and index + 1 < len(words) and words[index + 1] not in ("+", ";"):
                routed = True
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word in ("+", ";"):
                layer = None
            elif layer and word == "(":
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                if last is not None:
                    wires.append((layer, last, (x, y)))
                last = (x, y)
                points.add((layer, x, y))
                index = words.index(")", index) + 1
                continue
            elif layer and word in ("RECT", "VIRTUAL"):
                # patches carry no length, and a virtual point ends the wire
                last = None
                index = words.index(")", index + 2) + 1
                continue
            elif layer and word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            elif layer and last is not None and word != "TAPER":
                cut = re.match(r"^VIA(\d)(\d)", word, re.I)
                if cut:
                    bottom, top = (re.sub(r"\d+", cut.group(number), layer) for number in (1, 2))
                else:
                    bottom, top = layer, re.sub(r"\d+", str(layer_number(layer) + 1), layer)
                vias.append((bottom, top, last))
            index += 1
        self.nets[plain(words[1])] = {"connections": connections, "wires": wires, "vias": vias,
                                      "points": points, "routed": routed}

    def layers(self, name):
        """Wire length on each layer of a whole net, in um."""
        lengths = collections.Counter()
        for layer, start, end in self.nets[name]["wires"]:
            lengths[layer] += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / self.scale
        return lengths

    def terminal(self, name, instance, sizes, nodes):
        """Routing points at one pin of a net: the lowest ones inside the cell, or the nearest to an IO pin."""
        if instance == "PIN":
            x, y = self.pins[name]
            distance = {node: abs(node[1] - x) + abs(node[2] - y) for node in nodes}
            nearest = min(distance.values())
            return {node for node, value in distance.items() if value == nearest}
        master, x, y, orientation = self.components[instance]
        if master not in sizes:
            raise Unreadable(f"no LEF gives the size of {master} ({instance})")
        width, height = (round(value * self.scale) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        inside = [node for node in nodes if x <= node[1] <= x + width and y <= node[2] <= y + height]
        if not inside:
            return set()
        lowest = min(layer_number(node[0]) for node in inside)
        return {node for node in inside if layer_number(node[0]) == lowest}

    def branch(self, name, source, sinks, sizes):
        """Wire length on each layer from the driver of a net to some of its loads, in um. A net with one
        load is taken whole. Otherwise the routing is followed as a graph from the driver's pin to each
        load's pin, and the union of those paths is counted, so that a scan branch or another partition's
        branch of a broadcast is left out. Returns the lengths and the length of the path to each load."""
        net = self.nets[name]
        if len(net["connections"]) <= 2:
            lengths = self.layers(name)
            return lengths, {sink: sum(lengths.values()) for sink in sinks}
        edges = collections.defaultdict(list)
        by_layer = collections.defaultdict(set)
        for layer, x, y in net["points"]:
            by_layer[layer].add((x, y))
        for bottom, top, (x, y) in net["vias"]:
            by_layer[bottom].add((x, y))
            by_layer[top].add((x, y))
            edges[(bottom, x, y)].append(((top, x, y), 0, bottom))
            edges[(top, x, y)].append(((bottom, x, y), 0, bottom))
        for layer, start, end in net["wires"]:
            low = (min(start[0], end[0]), min(start[1], end[1]))
            high = (max(start[0], end[0]), max(start[1], end[1]))
            on_wire = sorted(point for point in by_layer[layer]
                             if low[0] <= point[0] <= high[0] and low[1] <= point[1] <= high[1])
            for first, second in zip(on_wire, on_wire[1:]):
                length = abs(second[0] - first[0]) + abs(second[1] - first[1])
                edges[(layer,) + first].append(((layer,) + second, length, layer))
                edges[(layer,) + second].append(((layer,) + first, length, layer))
        nodes = set(edges) | {(layer,) + point for layer, points in by_layer.items() for point in points}

        def pin_nodes(terminal):
            found = self.terminal(terminal[1], terminal[0], sizes, nodes)
            if not found:
                raise Unreadable(f"{self.path}: the routing of {name} does not reach {terminal[0]} {terminal[1]}")
            return found

        start = pin_nodes(source)
        distance = {node: 0 for node in start}
        parent = {}
        pending = [(0, node) for node in start]
        heapq.heapify(pending)
        while pending:
            length, node = heapq.heappop(pending)
            if length > distance[node]:
                continue
            for other, step, layer in edges[node]:
                if length + step < distance.get(other, float("inf")):
                    distance[other] = length + step
                    parent[other] = (node, step, layer)
                    heapq.heappush(pending, (length + step, other))
        used = {}
        reach = {}
        for sink in sinks:
            ends = [node for node in pin_nodes(sink) if node in distance]
            if not ends:
                raise Unreadable(f"{self.path}: the routing of {name} is open between {source[0]} and {sink[0]}")
            node = min(ends, key=distance.get)
            reach[sink] = distance[node] / self.scale
            while node in parent:
                earlier, step, layer = parent[node]
                used[(earlier, node)] = (step, layer)
                node = earlier
        lengths = collections.Counter()
        for step, layer in used.values():
            lengths[layer] += step / self.scale
        return lengths, reach


def layer_number(layer):
    digits = re.sub(r"\D", "", layer)
    return int(digits) if digits else 0


def read_registers(path, newer_than):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing: the flat timing sessions must run first")
    for source in newer_than:
        if os.path.getmtime(path) < os.path.getmtime(source):
            raise Unreadable(f"{path} is older than {source}: the flat timing sessions must run again")
    registers = {}
    lines = read_text(path).splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        registers[fields["register"]] = fields
    return registers


def session_period(path, period):
    """The core clock period of the flat timing session that wrote registers file path, held to the grade's."""
    clocks = os.path.join(os.path.dirname(path), "clocks.tsv")
    if not os.path.exists(clocks):
        raise Unreadable(f"{clocks} is missing: the flat timing sessions must run again")
    for line in read_text(clocks).splitlines()[1:]:
        clock, _, value = line.partition("\t")
        if clock == "clk":
            if abs(float(value) - period) > 0.05:
                raise Unreadable(f"{clocks} gives clk {float(value):.1f} ps, the grade's period is {period:.1f} ps")
            return
    raise Unreadable(f"{clocks} has no clock clk")


def slack(registers, names, field):
    values = []
    for name in names:
        if name not in registers:
            raise Unreadable(f"the flat timing sessions have no register {name}")
        value = float(registers[name][field])
        if value < 1e20:
            values.append(value)
    return min(values) if values else None


def layer_cell(lengths):
    shown = sorted((layer for layer, value in lengths.items() if round(value) > 0), key=layer_number, reverse=True)
    return ", ".join(f"{layer} {lengths[layer]:.0f}" for layer in shown) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", required=True, help="registers.tsv of the slow corner")
    parser.add_argument("--hold", nargs="+", required=True, help="registers.tsv of each corner")
    parser.add_argument("--run", required=True, help="run that made the layouts, named in the table")
    parser.add_argument("--output", required=True)
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's core clock period")
    parser.add_argument("--remake", default="make signoff-leg-table", help="the command that writes the table")
    arguments = parser.parse_args()

    try:
        for path in (arguments.top_def, arguments.partition_def):
            if not os.path.exists(path):
                raise Unreadable(f"{path} is missing")
        directions, blocks, sizes = lef_directions(arguments.lef)
        top_netlist = Netlist(arguments.top_netlist)
        partition_netlist = Netlist(arguments.partition_netlist)
        top_netlist.modules.setdefault(arguments.partition, partition_netlist.modules.get(arguments.partition))
        if top_netlist.modules[arguments.partition] is None:
            raise Unreadable(f"{arguments.partition_netlist} has no module {arguments.partition}")
        top = Graph(top_netlist, arguments.top, directions, blocks)
        partition = Graph(partition_netlist, arguments.partition, directions, blocks)
        sources = [arguments.top_netlist, arguments.partition_netlist]
        setup = read_registers(arguments.setup, sources)
        holds = [read_registers(path, sources) for path in arguments.hold]
        for path in [arguments.setup] + arguments.hold:
            session_period(path, arguments.period_ps)
    except Unreadable as error:
        print(f"leg table: cannot run: {error}")
        return 1

    copies = sorted((int(PARTITION_PATTERN.match(name).group(1)), name)
                    for name, master in top.masters.items()
                    if master == arguments.partition and PARTITION_PATTERN.match(name))
    ports = top_netlist.modules[arguments.partition]["ports"]
    widths = top_netlist.modules[arguments.partition]["widths"]

    def port_bits(prefix, direction):
        bits = []
        for port, kind in sorted(ports.items()):
            if port.startswith(prefix) and kind == direction:
                if port in widths:
                    high, low = widths[port]
                    bits += [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits.append(port)
        return bits

    leg_bits = port_bits("spec_", "output")
    error_bits = port_bits("err_", "input")
    problems = []
    rows = []
    inside_wires = {}

    for index, copy in copies:
        _, pins = top.module["instances"][copy]

        def top_net(bit):
            name, _, number = bit.partition("[")
            nets = pins.get(name, [])
            if number:
                high, low = widths[name]
                offset = (high - int(number[:-1])) if high >= low else (int(number[:-1]) - high)
                return nets[offset] if offset < len(nets) else None
            return nets[0] if nets else None

        for bus, bits in (("spec", leg_bits), ("err", error_bits)):
            latencies = collections.Counter()
            stations = set()
            timed = set()
            wires = []
            for bit in bits:
                net = top_net(bit)
                if net is None:
                    problems.append(f"{copy}.{bit} is not connected")
                    continue
                if bus == "spec":
                    inside, _ = partition.backward(bit)
                    reached, on_way, _ = walk(top, net, top.forward, lambda name: name.startswith(COMBINER_PREFIX))
                    flops = {f"{copy}/{name}" for name in inside}
                else:
                    inside, _ = partition.forward(bit)
                    reached, on_way, _ = walk(top, net, top.backward, lambda name: name.startswith(ERROR_ROOT_PREFIX))
                    flops = {f"{copy}/{name}" for name in inside}
                if not inside:
                    problems.append(f"{copy}.{bit} meets no register inside the partition")
                if not reached:
                    problems.append(f"{copy}.{bit} reaches no {'combiner' if bus == 'spec' else 'error root'} register")
                    continue
                # A leg lands at the combiner's register, which is not a station of the leg. The error
                # broadcast starts at the root, which is.
                for depth in reached:
                    top_stations = depth - 1 if bus == "spec" else depth
                    latencies[top_stations + (1 if inside else 0)] += 1
                if bus == "spec":
                    stations |= flops | {name for name in on_way if not name.startswith(COMBINER_PREFIX)}
                    timed |= {name for name in on_way if not name.startswith(COMBINER_PREFIX)}
                else:
                    stations |= flops | on_way
                    timed |= flops | {name for name in on_way if not name.startswith(ERROR_ROOT_PREFIX)}

                # wires of the hops, numbered from the launching register
                try:
                    if bus == "spec":
                        if bit not in inside_wires:
                            inside_wires[bit] = [wire_backward(partition, bit, ("PIN", bit))[1]]
                        hops = [(number, [("top", piece) for piece in pieces])
                                for number, pieces in hops_forward(top, net, (copy, bit),
                                                                   lambda name: name.startswith(COMBINER_PREFIX))]
                    else:
                        if bit not in inside_wires:
                            inside_wires[bit] = [pieces for _, pieces in wire_forward(partition, bit, ("PIN", bit))]
                        backward = hops_backward(top, net, (copy, bit), lambda name: name.startswith(ERROR_ROOT_PREFIX))
                        last = max(depth for depth, _ in backward)
                        hops = [(last + 1 - depth, [("top", piece) for piece in pieces]) for depth, pieces in backward]
                except Unreadable as error:
                    print(f"leg table: cannot run: {copy}.{bit}: {error}")
                    return 1
                boundary = 1 if bus == "spec" else max(number for number, _ in hops)
                joined = []
                for number, pieces in hops:
                    if number == boundary:
                        joined += [(number, pieces + [("partition", piece) for piece in inside])
                                   for inside in inside_wires[bit]]
                    else:
                        joined.append((number, pieces))
                wires.append((bit, joined))
            # every hop of the way ends at the data input of one of these registers
            setup_slack = slack(setup, timed, "in_setup_ps")
            hold_slack = min((value for value in (slack(hold, timed, "in_hold_ps") for hold in holds)
                              if value is not None), default=None)
            rows.append({"copy": copy, "bus": bus, "bits": len(bits), "latencies": latencies,
                         "registers": len(stations), "wires": wires,
                         "setup": setup_slack, "hold": hold_slack})

    # routed length of the hops
    wanted = {"top": set(), "partition": set()}
    for row in rows:
        for bit, hops in row["wires"]:
            for _, pieces in hops:
                for level, (net, _, _) in pieces:
                    wanted[level].add(net)
    try:
        layouts = {"partition": Layout(arguments.partition_def, wanted["partition"])}
        scale = layouts["partition"].scale
        sizes[arguments.partition] = tuple(value / scale for value in layouts["partition"].die)
        layouts["top"] = Layout(arguments.top_def, wanted["top"])
        for level, layout in layouts.items():
            unrouted = []
            for row in rows:
                for bit, hops in row["wires"]:
                    for _, pieces in hops:
                        for piece_level, (net, _, _) in pieces:
                            if piece_level == level and not (net in layout.nets and layout.nets[net]["routed"]):
                                owner = row["copy"] if level == "top" else arguments.partition
                                unrouted.append(f"{net} ({owner}.{bit})")
            if unrouted:
                unrouted = sorted(set(unrouted))
                raise Unreadable(f"{layout.path} holds no routing for {len(unrouted)} of the legs' nets: "
                                 + ", ".join(unrouted[:6]) + (", ..." if len(unrouted) > 6 else ""))

        measured = {}
        for row in rows:
            loads = collections.defaultdict(set)
            for bit, hops in row["wires"]:
                for _, pieces in hops:
                    for level, (net, source, sink) in pieces:
                        loads[(level, net, source)].add(sink)
            lengths = {"top": collections.Counter(), "partition": collections.Counter()}
            for (level, net, source), sinks in loads.items():
                key = (level, net, source, frozenset(sinks))
                if key not in measured:
                    measured[key] = layouts[level].branch(net, source, sinks, sizes)
                lengths[level].update(measured[key][0])
            longest = (0.0, 0)
            for bit, hops in row["wires"]:
                for number, pieces in hops:
                    length = sum(measured[(level, net, source, frozenset(loads[(level, net, source)]))][1][sink]
                                 for level, (net, source, sink) in pieces)
                    longest = max(longest, (length, number))
            row["top_lengths"] = lengths["top"]
            row["partition_lengths"] = lengths["partition"]
            row["main_layer"] = max(lengths["top"] + lengths["partition"],
                                    key=lambda layer: (lengths["top"] + lengths["partition"])[layer], default="none")
            row["longest_hop"] = longest
    except Unreadable as error:
        print(f"leg table: cannot run: {error}")
        return 1

    # judgement
    for bus in ("spec", "err"):
        seen = set()
        for row in rows:
            if row["bus"] != bus:
                continue
            if len(row["latencies"]) != 1:
                problems.append(f"{bus} of {row['copy']} lands after {sorted(row['latencies'])} stations on different bits")
            seen |= set(row["latencies"])
            if any(latency > MOST_STATIONS for latency in row["latencies"]):
                problems.append(f"{bus} of {row['copy']} takes {max(row['latencies'])} stations, more than {MOST_STATIONS}")
        if len(seen) > 1:
            problems.append(f"{bus} latencies differ between partitions: {sorted(seen)}")
    if len(copies) == 0:
        problems.append(f"no instance of {arguments.partition} in {arguments.top}")

    def figure(value):
        return "none" if value is None else f"{value:.1f}"

    def hop(row):
        length, number = row["longest_hop"]
        return f"{length:.1f} (hop {number})" if number else "none"

    lines = [
        "..",
        "   Generated by signoff/scripts/leg_table.py from the final netlists, the routed DEFs and",
        f"   the flat timing sessions of run {arguments.run}; {arguments.remake} writes it again.",
        "   Do not edit.",
        "",
        "Leg table",
        "=========",
        "",
        "Each spectrum leg (``spec_*``) is counted from the partition's output register to the",
        "register that drives the combiner's input, and each error broadcast (``err_*``) from the",
        "broadcast root to the partition's input register, both ends included. The slack is the worst",
        "flat slack, with extracted parasitics, of the hops along the way, each of which ends at a",
        "register's data input: setup at the slow corner and hold at both corners, in mode ``func``",
        f"with the core clock at {arguments.period_ps:g} ps. Times are in ps.",
        "",
        "A hop is the wire from one station's output through buffers and inverters to the next",
        "station's data input. The hops of a leg are numbered from the partition's output register, so",
        "hop 3 ends at the first gate of the combiner, and those of an error path from the broadcast root,",
        "so hop 2 ends at the partition's input register. Lengths are routed lengths in um, read from",
        "the routed DEFs of both levels. Vias add no length. Where a net has more than one load, only",
        "the routing from its driver's pin to the load on the way is counted, so scan connections and",
        "the other partitions' branches of the broadcast are left out. The trunk of the broadcast that",
        "several partitions share is counted in each of their rows.",
        "",
        "The wire on each layer is summed over the bus's bits, for the hops of the whole way, in the top",
        "and in the partition apart. The partition's share is the same in every row, because one",
        "partition design is placed eight times. The main layer carries the longest part of the",
        "wire at both levels together. The longest hop is that of the longest bit, top and partition",
        "together.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - bus",
        "     - partition",
        "     - bits",
        "     - stations",
        "     - registers",
        "     - wire in the top (um)",
        "     - wire in the partition (um)",
        "     - main layer",
        "     - longest hop (um)",
        "     - setup slack",
        "     - hold slack",
    ]
    for row in sorted(rows, key=lambda row: (row["bus"] != "spec", row["copy"])):
        lines += [
            f"   * - ``{row['bus']}_*``",
            f"     - ``{row['copy']}``",
            f"     - {row['bits']}",
            f"     - {', '.join(str(latency) for latency in sorted(row['latencies'])) or 'none'}",
            f"     - {row['registers']}",
            f"     - {layer_cell(row['top_lengths'])}",
            f"     - {layer_cell(row['partition_lengths'])}",
            f"     - {row['main_layer']}",
            f"     - {hop(row)}",
            f"     - {figure(row['setup'])}",
            f"     - {figure(row['hold'])}",
        ]
    verdict = "pass" if not problems else "FAIL"
    lines += ["", f"Result: {verdict}." + ("" if not problems else " " + " ".join(problems[:8])), ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))

    for row in rows:
        print(f"{row['bus']:4} {row['copy']:6} stations {sorted(row['latencies'])} registers {row['registers']} "
              f"top {layer_cell(row['top_lengths'])} / partition {layer_cell(row['partition_lengths'])} "
              f"main {row['main_layer']} hop {hop(row)} setup {figure(row['setup'])} hold {figure(row['hold'])}")
    for problem in problems:
        print(f"leg table: {problem}")
    print(f"leg table: {verdict} with clk at {arguments.period_ps:.1f} ps, written to {arguments.output}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
