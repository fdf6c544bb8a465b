"""Gate-level values of a flat netlist under random register and port values, for finding released nets
by their function."""

import gzip
import random
import re


def read_functions(liberty_files):
    """Output pin functions of every combinational cell, and the names of sequential cells."""
    functions = {}
    sequential = set()
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b\s*[\(:]", body):
                sequential.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                found = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                if found and direction and direction.group(1) == "output":
                    pins[pin.group(1)] = found.group(1)
            if pins:
                functions[name] = pins
    return functions, sequential


def python_expression(function):
    """A liberty function as a Python expression over the names in a dict v, with MASK for negation."""
    if function.strip() in ("0", "1"):
        return "MASK" if function.strip() == "1" else "0"
    text = function.replace("*", "&").replace("+", "|")
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^()']", text)
    out = []
    closing = []
    negations = 0
    previous = None

    def operand_done():
        nonlocal negations
        out.append(")" * negations)
        negations = 0

    for token in tokens:
        is_name = re.match(r"[A-Za-z_]\w*$", token)
        if (is_name or token in "(!") and previous is not None and (re.match(r"[A-Za-z_]\w*$", previous) or previous == ")"):
            out.append("&")
        if token == "!":
            out.append("(MASK ^ ")
            negations += 1
        elif is_name:
            out.append(f"v['{token}']")
            operand_done()
        elif token == "(":
            closing.append(negations)
            negations = 0
            out.append("(")
        elif token == ")":
            out.append(")")
            negations = closing.pop()
            operand_done()
        else:
            out.append(token)
        previous = token
    if negations or closing:
        raise ValueError(f"cannot read the function '{function}'")
    return "".join(out)


def read_netlist(path):
    """Instances of the first module as (cell, name, {pin: [nets]})."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"netlist: cannot read the statement '{statement[:80]}'")
        cell, name, ports = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", ports, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [net.strip() for net in value[1:-1].split(",") if net.strip()]
            else:
                nets = [value] if value else []
            pins[pin.group(1)] = [net.replace("\\", "").strip() for net in nets]
        instances.append((cell, name.replace("\\", "").strip(), pins))
    return instances


class Values:
    """Values of every net for WIDTH random vectors: register outputs, macro outputs and ports are free."""

    def __init__(self, instances, functions, sequential, width=8192, seed=1):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.instances = {name: (cell, pins) for cell, name, pins in instances}
        self.driver = {}
        self.loads = {}
        self.value = {}
        gates = []
        for cell, name, pins in instances:
            if cell in functions:
                outputs = functions[cell]
                for pin, nets in pins.items():
                    for net in nets:
                        if pin in outputs:
                            self.driver[net] = (name, pin)
                        else:
                            self.loads.setdefault(net, []).append((name, pin))
                gates.append((name, cell, pins, outputs))
            else:
                for pin, nets in pins.items():
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin))
        self.gates = {name: (cell, pins, outputs) for name, cell, pins, outputs in gates}
        self.compiled = {}
        for cell, outputs in functions.items():
            self.compiled[cell] = {pin: compile(python_expression(function), cell, "eval")
                                   for pin, function in outputs.items()}
        self.sequential = sequential

    def free(self, net):
        if net not in self.value:
            self.value[net] = self.random.getrandbits(self.width)
        return self.value[net]

    def get(self, net):
        """Value of a net, computed from its driver's inputs; a net that no gate drives is free."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.free(current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins, outputs = self.gates[name]
            missing = [nets[0] for input_pin, nets in pins.items()
                       if input_pin not in outputs and nets and nets[0] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            v = {input_pin: self.value[nets[0]] for input_pin, nets in pins.items() if input_pin not in outputs and nets}
            v["MASK"] = self.mask
            result = eval(self.compiled[cell][pin], {"v": v, "MASK": self.mask}) & self.mask
            self.value[current] = result
            stack.pop()
        return self.value[net]

    def cone(self, net, limit=5000):
        """Nets in the combinational fan-in of a net, the net included."""
        found = []
        seen = set()
        stack = [net]
        while stack and len(found) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(current)
            if current in self.driver:
                name, pin = self.driver[current]
                cell, pins, outputs = self.gates[name]
                for input_pin, nets in pins.items():
                    if input_pin not in outputs and nets:
                        stack.append(nets[0])
        return found

    def leaves(self, net):
        """Registers' outputs, macros' outputs and ports that a net's value depends on."""
        if not hasattr(self, "_leaves"):
            self._leaves = {}
        if net not in self._leaves:
            self._leaves[net] = frozenset(found for found in self.cone(net, limit=10 ** 6) if found not in self.driver)
        return self._leaves[net]
