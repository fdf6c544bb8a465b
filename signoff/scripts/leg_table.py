#!/usr/bin/env python3
import argparse
import collections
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
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
                bus = re.match(r"^(.*)\[(\d+)\]$", pin)
                if bus:
                    directions[macro][bus.group(1)] = words[1].lower()
                    high, low = widths.get((macro, bus.group(1)), (0, 0))
                    widths[(macro, bus.group(1))] = (max(high, int(bus.group(2))), 0)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    for (macro, pin), width in widths.items():
        directions[macro].setdefault("widths", {})[pin] = width
    return directions, blocks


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

    def data_net(self, register):
        for pin, net in self.inputs.get(register, []):
            if pin == "D":
                return net
        return None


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


def def_layers(path):
    """Routing layers of every net in the NETS section of a DEF."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    layers = collections.defaultdict(set)
    inside = False
    net = None
    routed = 0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not inside:
            continue
        if words[0] == "-":
            net = plain(words[1])
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layers[net].add(words[index + 1])
                routed += 1
    if not inside:
        raise Unreadable(f"cannot read the nets of {path}")
    return layers, routed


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


def slack(registers, names, field):
    values = []
    for name in names:
        if name not in registers:
            raise Unreadable(f"the flat timing sessions have no register {name}")
        value = float(registers[name][field])
        if value < 1e20:
            values.append(value)
    return min(values) if values else None


def layer_list(layers):
    return ", ".join(sorted(layers, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))) or "none"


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
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        directions, blocks = lef_directions(arguments.lef)
        top_netlist = Netlist(arguments.top_netlist)
        partition_netlist = Netlist(arguments.partition_netlist)
        top_netlist.modules.setdefault(arguments.partition, partition_netlist.modules.get(arguments.partition))
        if top_netlist.modules[arguments.partition] is None:
            raise Unreadable(f"{arguments.partition_netlist} has no module {arguments.partition}")
        top = Graph(top_netlist, arguments.top, directions, blocks)
        partition = Graph(partition_netlist, arguments.partition, directions, blocks)
        top_layers, top_routed = def_layers(arguments.top_def)
        partition_layers, partition_routed = def_layers(arguments.partition_def)
        if not top_routed or not partition_routed:
            raise Unreadable("no routed wires in " + " and ".join(
                path for path, count in ((arguments.top_def, top_routed), (arguments.partition_def, partition_routed)) if not count))
        sources = [arguments.top_netlist, arguments.partition_netlist]
        setup = read_registers(arguments.setup, sources)
        holds = [read_registers(path, sources) for path in arguments.hold]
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
            nets_top = set()
            nets_inside = set()
            for bit in bits:
                net = top_net(bit)
                if net is None:
                    problems.append(f"{copy}.{bit} is not connected")
                    continue
                if bus == "spec":
                    inside, way_inside = partition.backward(bit)
                    reached, on_way, way = walk(top, net, top.forward, lambda name: name.startswith(COMBINER_PREFIX))
                    flops = {f"{copy}/{name}" for name in inside}
                else:
                    inside, way_inside = partition.forward(bit)
                    reached, on_way, way = walk(top, net, top.backward, lambda name: name.startswith(ERROR_ROOT_PREFIX))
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
                nets_top |= way
                nets_inside |= way_inside
            layers_top = set()
            for net in nets_top:
                layers_top |= top_layers.get(net, set())
            layers_inside = set()
            for net in nets_inside:
                layers_inside |= partition_layers.get(net, set())
            # every hop of the way ends at the data input of one of these registers
            setup_slack = slack(setup, timed, "in_setup_ps")
            hold_slack = min((value for value in (slack(hold, timed, "in_hold_ps") for hold in holds)
                              if value is not None), default=None)
            rows.append({"copy": copy, "bus": bus, "bits": len(bits), "latencies": latencies,
                         "registers": len(stations), "top_layers": layer_list(layers_top),
                         "partition_layers": layer_list(layers_inside),
                         "setup": setup_slack, "hold": hold_slack})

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

    lines = [
        "..",
        "   Generated by signoff/scripts/leg_table.py from the final netlists, the routed DEFs and",
        "   the flat timing sessions; make signoff-leg-table writes it again. Do not edit.",
        "",
        "Leg table",
        "=========",
        "",
        "Each spectrum leg (``spec_*``) is counted from the partition's output register to the",
        "register that drives the combiner's input, and each error broadcast (``err_*``) from the",
        "broadcast root to the partition's input register, both ends included. The layers are those of",
        "the routed wires at both levels along the way. The slack is the worst flat slack, with",
        "extracted parasitics, of the hops along the way, each of which ends at a register's data",
        "input: setup at the slow corner and hold at both corners, in mode ``func``. Times are in ps.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - bus",
        "     - partition",
        "     - bits",
        "     - stations",
        "     - registers",
        "     - layers in the top",
        "     - layers in the partition",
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
            f"     - {row['top_layers']}",
            f"     - {row['partition_layers']}",
            f"     - {figure(row['setup'])}",
            f"     - {figure(row['hold'])}",
        ]
    verdict = "pass" if not problems else "FAIL"
    lines += ["", f"Result: {verdict}." + ("" if not problems else " " + " ".join(problems[:8])), ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))

    for row in rows:
        print(f"{row['bus']:4} {row['copy']:6} stations {sorted(row['latencies'])} registers {row['registers']} "
              f"layers {row['top_layers']} / {row['partition_layers']} setup {figure(row['setup'])} hold {figure(row['hold'])}")
    for problem in problems:
        print(f"leg table: {problem}")
    print(f"leg table: {verdict}, written to {arguments.output}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
