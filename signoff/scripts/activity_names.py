#!/usr/bin/env python3
import argparse
import re
import sys

# Synthesis keeps each register under its RTL name with a suffix ("name[3]$_DFF_P_"), while the nets
# between cells take new names. A VCD of the RTL therefore names no pin of the netlist but the ports.
# This step writes the RTL's register bits onto the register outputs (QN inverted), and copies the
# clock gates' and memories' outputs, so that the power analysis reads activity where the netlist has it.

REGISTER = re.compile(r"^(?P<base>.+?)\$_\w+_$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
COPIED = re.compile(r"^(ICG|fakeregfile)")
INVERTING = re.compile(r"QN$")


def instances(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise OSError(f"{path} has no module {module}")
    body = text[start.start():text.index("endmodule", start.start())]
    found = [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(body)]
    ports = [name.strip().lstrip("\\") for _, names in PORT.findall(body) for name in names.split(",")]
    return found, ports


def output_pins(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    outputs[macro] = set()
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def short_code(number):
    code = ""
    while True:
        code += chr(33 + number % 94)
        number //= 94
        if not number:
            return code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the design's scope in the VCD, as a/b/c")
    parser.add_argument("--begin-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock", help="a port of the design whose period in the window is reported")
    arguments = parser.parse_args()

    try:
        outputs = output_pins(arguments.lef)
        top_cells, top_ports = instances(arguments.top_netlist, arguments.top)
        partition_cells, partition_ports = instances(arguments.partition_netlist, arguments.partition)
        source = open(arguments.vcd)
    except OSError as error:
        print(f"activity names: cannot run: {error}")
        return 1

    # what the netlist asks for: (netlist scope, pin) from (RTL scope, RTL variable, bit or None, inverted)
    wanted = []
    copies = [name for master, name in top_cells if master == arguments.partition]
    levels = [((), top_cells, top_ports)] + [((copy,), partition_cells, partition_ports) for copy in copies]
    registers = 0
    for prefix, cells, ports in levels:
        for port in ports:
            wanted.append((prefix, None, prefix, port, "port", False))
        for master, name in cells:
            found = REGISTER.match(name)
            if found:
                registers += 1
                parts = found.group("base").split(".")
                variable = parts[-1]
                bits = re.match(r"^(.*?)((?:\[\d+\])*)$", variable)
                indices = re.findall(r"\[(\d+)\]", bits.group(2))
                if indices:
                    variable = bits.group(1) + "".join(f"[{index}]" for index in indices[:-1])
                    bit = int(indices[-1])
                else:
                    bit = None
                pin = "QN" if re.search(r"(HQN|SDFH|SDFL)", master) else "Q"
                wanted.append((prefix + tuple(parts[:-1]), variable, prefix + (name,), pin, bit, bool(INVERTING.search(pin))))
            elif COPIED.match(master):
                for pin in sorted(outputs.get(master, ())):
                    wanted.append((prefix + tuple(name.split(".")), pin, prefix + (name,), pin, "port", False))

    # header of the RTL dump
    scope = []
    variables = {}
    root = tuple(arguments.scope.split("/"))
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            if len(words) > 6 and words[5].startswith("["):
                msb, _, lsb = words[5][1:-1].partition(":")
                msb, lsb = int(msb), int(lsb or msb)
            else:
                msb, lsb = width - 1, 0
            path = tuple(scope)
            if path[:len(root)] == root:
                variables[(path[len(root):], name)] = (code, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            break
    if not variables:
        print(f"activity names: cannot run: {arguments.vcd} has nothing below {arguments.scope}")
        return 1

    clock_code = None
    if arguments.clock:
        if ((), arguments.clock) not in variables:
            print(f"activity names: cannot run: {arguments.vcd} has no {arguments.clock} below {arguments.scope}")
            return 1
        clock_code = variables[((), arguments.clock)][0]
    rises = []

    # netlist pins, each from one bit of an RTL variable or a whole variable
    targets = {}
    mapped_registers = 0
    for rtl_scope, variable, net_scope, pin, bit, inverted in wanted:
        name = pin if variable is None else variable
        entry = variables.get((rtl_scope, name))
        if entry is None:
            continue
        code, width, msb, lsb = entry
        if bit == "port":
            targets.setdefault(code, []).append((net_scope, pin, None, width, False, msb, lsb))
            continue
        if bit is None:
            position = 0
        else:
            position = (msb - bit) if msb >= lsb else (bit - msb)
            if not 0 <= position < width:
                continue
        targets.setdefault(code, []).append((net_scope, pin, position, width, inverted, 0, 0))
        mapped_registers += 1

    # new dump: scopes of the netlist, one identifier each pin
    identifiers = {}
    tree = {}
    for code, uses in targets.items():
        for use in uses:
            net_scope, pin, position, width, inverted, msb, lsb = use
            identifier = short_code(len(identifiers))
            identifiers[(code, net_scope, pin)] = identifier
            node = tree
            for part in net_scope:
                node = node.setdefault(part, {})
            node.setdefault("$vars", []).append((pin, identifier, 1 if position is not None else width, msb, lsb, position is None))
    output = open(arguments.output, "w")
    output.write("$timescale 1 ps $end\n")

    def write_scope(name, node):
        output.write(f"$scope module {name} $end\n")
        for pin, identifier, width, msb, lsb, whole in node.get("$vars", []):
            label = f"{pin} [{msb}:{lsb}]" if whole and width > 1 else pin
            output.write(f"$var wire {width} {identifier} {label} $end\n")
        for child, below in node.items():
            if child != "$vars":
                write_scope(child, below)
        output.write("$upscope $end\n")

    write_scope("dut", tree)
    output.write("$enddefinitions $end\n")

    def value_of(raw, width):
        if len(raw) < width:
            fill = raw[0] if raw[0] in "xz" else "0"
            raw = fill * (width - len(raw)) + raw
        return raw[-width:]

    # each variable's bits by position, so that a change writes only the bits that moved
    flip = {"0": "1", "1": "0"}
    layout = {}
    for code, uses in targets.items():
        bits = {}
        whole = []
        for net_scope, pin, position, width, inverted, msb, lsb in uses:
            identifier = identifiers[(code, net_scope, pin)]
            if position is None:
                whole.append(identifier)
            else:
                bits.setdefault(position, []).append((identifier, inverted))
        layout[code] = (uses[0][3], bits, whole)

    def emit(code, raw, before):
        width, bits, whole = layout[code]
        value = value_of(raw, width)
        if before is None:
            moved = bits.keys()
        else:
            previous = value_of(before, width)
            if previous == value:
                return
            moved = [position for position in bits if previous[position] != value[position]]
        for identifier in whole:
            output.write(f"b{value} {identifier}\n")
        for position in moved:
            bit = value[position]
            for identifier, inverted in bits[position]:
                output.write(f"{flip.get(bit, bit) if inverted else bit}{identifier}\n")

    begin = round(arguments.begin_ns * 1000)
    end = round(arguments.end_ns * 1000)
    current = {}
    started = False
    time = 0
    for line in source:
        if line[0] == "#":
            time = int(line[1:])
            if time > end:
                break
            if time >= begin:
                if not started:
                    output.write(f"#{begin}\n")
                    for code, raw in current.items():
                        emit(code, raw, None)
                    started = True
                output.write(line)
            continue
        if line[0] in "bB":
            raw, _, code = line[1:].strip().partition(" ")
        elif line[0] in "01xzXZ":
            raw, code = line[0].lower(), line[1:].strip()
        else:
            continue
        if code == clock_code and started and raw[-1] == "1":
            rises.append(time)
        if code not in targets:
            continue
        if started:
            emit(code, raw, current.get(code))
        current[code] = raw
    output.write(f"#{end}\n")
    output.close()
    if time < end:
        print(f"activity names: cannot run: {arguments.vcd} ends at {time / 1000:.1f} ns, before {arguments.end_ns} ns")
        return 1

    if clock_code is not None:
        if len(rises) < 2:
            print(f"activity names: cannot run: {arguments.clock} does not toggle in the window")
            return 1
        period = (rises[-1] - rises[0]) / (len(rises) - 1)
        print(f"activity names: {arguments.clock} period {period:.3f} ps over {len(rises) - 1} cycles")

    share = 100.0 * mapped_registers / registers if registers else 0.0
    print(f"activity names: {mapped_registers} of {registers} register bits ({share:.1f}%) and "
          f"{len(targets)} variables of the RTL dump mapped, {begin / 1000:.1f} to {end / 1000:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
