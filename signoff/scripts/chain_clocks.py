#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from leg_table import Graph, Netlist, Unreadable, lef_directions, plain

PARTITION_PATTERN = re.compile(r"^u_ap(\d+)$")
MOST_REPEATERS = 32
LONGEST_CHAIN = 20000


def chain_lists(path):
    chains = {}
    current = None
    try:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)", line)
                if found:
                    current = int(found.group(1))
                    chains[current] = {"clock": found.group(2), "length": int(found.group(3)), "flops": []}
                elif line.strip() and current is not None:
                    chains[current]["flops"].append(plain(line.strip()))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return chains


def port_bit(graph, net, direction):
    """Whether a net is a port of the module with the given direction."""
    name = re.sub(r"\[\d+\]$", "", net)
    return graph.module["ports"].get(name) == direction


class Design:
    def __init__(self, top, partition, top_graph, partition_graph):
        self.top = top
        self.partition = partition
        self.graphs = {"top": top_graph, "partition": partition_graph}
        self.copies = {name: master for name, master in top_graph.masters.items() if master == partition}
        self.roots = {}

    def clock_root(self, level, net):
        """The input port that a clock net comes from through buffers, inverters and clock gates, with the
        number of inversions on the way and the cells passed."""
        key = (level, net)
        if key in self.roots:
            return self.roots[key]
        graph = self.graphs[level]
        inversions = 0
        cells = []
        start = net
        for _ in range(MOST_REPEATERS):
            if port_bit(graph, net, "input"):
                self.roots[key] = (net, inversions, cells)
                return self.roots[key]
            drivers = graph.drivers.get(net, [])
            if len(drivers) != 1:
                raise Unreadable(f"clock net {net} of {level} has {len(drivers)} drivers, traced from {start}")
            instance, _ = drivers[0]
            master = graph.masters[instance]
            inputs = dict(graph.inputs.get(instance, []))
            if master.startswith("ICG"):
                following = inputs.get("CLK")
            elif graph.is_repeater(instance):
                following = next(iter(inputs.values()), None)
                inversions += master.startswith("INV")
            else:
                raise Unreadable(f"clock net {net} of {level} is driven by {master} {instance}, "
                                 f"which is no buffer, inverter or clock gate")
            if following is None:
                raise Unreadable(f"{master} {instance} of {level} has no clock input connected")
            cells.append(instance)
            net = following
        raise Unreadable(f"clock net {start} of {level} passes more than {MOST_REPEATERS} cells")

    def flop_clock(self, level, copy, flop):
        graph = self.graphs[level]
        inputs = dict(graph.inputs.get(flop, []))
        if "CLK" not in inputs:
            raise Unreadable(f"{flop} of {level} has no clock connected")
        port, inversions, _ = self.clock_root(level, inputs["CLK"])
        if level == "partition":
            _, pins = self.graphs["top"].module["instances"][copy]
            nets = pins.get(port)
            if not nets:
                raise Unreadable(f"{copy}.{port} is not connected")
            port, more, _ = self.clock_root("top", nets[0])
            inversions += more
        return port + (" inverted" if inversions % 2 else "")

    def terminals(self, level, net):
        """Scan inputs, partition scan inputs and scan output ports that a net reaches through buffers and
        inverters."""
        graph = self.graphs[level]
        found = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, depth = pending.pop()
            if current.startswith("scan_out[") and port_bit(graph, current, "output"):
                found.append(("out", current))
            for instance, pin in graph.loads.get(current, []):
                if graph.is_register(instance):
                    if pin == "SI":
                        found.append(("flop", instance))
                elif level == "top" and instance in self.copies:
                    if pin.startswith("scan_in["):
                        found.append(("enter", (instance, pin)))
                elif graph.is_repeater(instance) and depth < MOST_REPEATERS:
                    for following in graph.outputs.get(instance, []):
                        if following not in seen:
                            seen.add(following)
                            pending.append((following, depth + 1))
        return found

    def walk(self, chain):
        """Flip-flops of a top chain in shift order, as (level, copy, instance), from its scan input port to
        its scan output port."""
        top = self.graphs["top"]
        flops = []
        level, copy, net = "top", None, f"scan_in[{chain}]"
        if not port_bit(top, net, "input"):
            raise Unreadable(f"{self.top} has no input {net}")
        while len(flops) < LONGEST_CHAIN:
            found = self.terminals(level, net)
            if len(found) != 1:
                where = f"{copy}/{net}" if copy else net
                raise Unreadable(f"chain {chain}: net {where} leads to {len(found)} scan inputs or ports "
                                 f"{[name for _, name in found][:4]}")
            kind, name = found[0]
            if kind == "flop":
                flops.append((level, copy, name))
                outputs = self.graphs[level].outputs.get(name, [])
                if len(outputs) != 1:
                    raise Unreadable(f"chain {chain}: {name} has {len(outputs)} outputs connected")
                net = outputs[0]
            elif kind == "enter":
                copy, pin = name
                level, net = "partition", pin
            elif level == "partition":
                _, pins = top.module["instances"][copy]
                bit = re.match(r"^(\w+)\[(\d+)\]$", name)
                high, low = self.graphs["partition"].module["widths"].get(bit.group(1), (0, 0))
                offset = high - int(bit.group(2)) if high >= low else int(bit.group(2)) - high
                nets = pins.get(bit.group(1), [])
                if offset >= len(nets):
                    raise Unreadable(f"chain {chain}: {copy}.{name} is not connected")
                level, copy, net = "top", None, nets[offset]
            else:
                if name != f"scan_out[{chain}]":
                    raise Unreadable(f"chain {chain} leaves by {name}")
                return flops
        raise Unreadable(f"chain {chain} does not end within {LONGEST_CHAIN} flip-flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        directions, blocks, _ = lef_directions(arguments.lef)
        top_netlist = Netlist(arguments.top_netlist)
        partition_netlist = Netlist(arguments.partition_netlist)
        if arguments.partition not in partition_netlist.modules:
            raise Unreadable(f"{arguments.partition_netlist} has no module {arguments.partition}")
        top_netlist.modules.setdefault(arguments.partition, partition_netlist.modules[arguments.partition])
        design = Design(arguments.top, arguments.partition,
                        Graph(top_netlist, arguments.top, directions, blocks),
                        Graph(partition_netlist, arguments.partition, directions, blocks))
        top_lists = chain_lists(arguments.top_chains)
        partition_lists = chain_lists(arguments.partition_chains)
    except Unreadable as error:
        print(f"chain clocks: cannot run: {error}")
        return 1

    # chains 4A to 4A + 3 run through partition A, the rest through the top alone
    copies = sorted((int(PARTITION_PATTERN.match(name).group(1)), name) for name in design.copies
                    if PARTITION_PATTERN.match(name))
    if not copies:
        print(f"chain clocks: cannot run: no instance of {arguments.partition} in {arguments.top}")
        return 1
    expected = {}
    for index, copy in copies:
        for chain, entry in partition_lists.items():
            expected[index * len(partition_lists) + chain] = dict(
                entry, flops=[f"{copy}/{name}" for name in entry["flops"]])
    expected.update(top_lists)
    ports = design.graphs["top"].module["widths"].get("scan_in")
    chains = range(min(ports), max(ports) + 1) if ports else []

    problems = []
    listing = []
    on_chains = {"top": set(), "partition": set()}
    for chain in chains:
        try:
            flops = design.walk(chain)
            clocks = [design.flop_clock(level, copy, name) for level, copy, name in flops]
        except Unreadable as error:
            print(f"chain clocks: cannot run: {error}")
            return 1
        names = [f"{copy}/{name}" if copy else name for _, copy, name in flops]
        for level, copy, name in flops:
            on_chains[level].add(name)
        count = collections.Counter(clocks)
        summary = ", ".join(f"{clock} {number}" for clock, number in count.most_common())
        listed = expected.get(chain)
        print(f"chain {chain:2d}: {len(flops)} flip-flops, {summary or 'no clock'}"
              + (f"; listed on {listed['clock']} with {len(listed['flops'])}" if listed else "; not listed"))
        listing.append(f"chain {chain} {'+'.join(sorted(count)) or 'none'} {len(flops)}")
        listing += [f"  {name} {clock}" for name, clock in zip(names, clocks)]

        if not flops:
            problems.append(f"chain {chain} holds no flip-flop")
        if len(count) > 1:
            minority = [name for name, clock in zip(names, clocks) if clock != count.most_common(1)[0][0]]
            problems.append(f"chain {chain} mixes clocks ({summary}), first of the fewer: {minority[0]}")
        if listed is None:
            problems.append(f"chain {chain} is in no chain list")
            continue
        if len(listed["flops"]) != listed["length"]:
            problems.append(f"chain {chain} is listed as {listed['length']} long but names {len(listed['flops'])}")
        if len(count) == 1 and listed["clock"] not in count:
            problems.append(f"chain {chain} is listed on {listed['clock']} but clocked from {clocks[0]}")
        if names != listed["flops"]:
            extra = sorted(set(names) - set(listed["flops"]))
            missing = sorted(set(listed["flops"]) - set(names))
            if extra or missing:
                detail = (f"{len(extra)} not listed" + (f" ({extra[0]}, ...)" if extra else "")
                          + f", {len(missing)} listed but elsewhere" + (f" ({missing[0]}, ...)" if missing else ""))
            else:
                position = next(index for index, (one, other) in enumerate(zip(names, listed["flops"]))
                                if one != other)
                detail = f"same flip-flops in another order from position {position}"
            problems.append(f"chain {chain} in the netlist differs from its list: {detail}")
    for chain in sorted(set(expected) - set(chains)):
        problems.append(f"chain {chain} is listed but {arguments.top} has no scan_in[{chain}]")

    # scan flip-flops left off every chain are written down, not judged
    left = []
    for level in ("top", "partition"):
        graph = design.graphs[level]
        for instance, master in graph.masters.items():
            if "SI" in directions.get(master, {}) and instance not in on_chains[level]:
                left.append(instance if level == "top" else f"{arguments.partition}/{instance}")
    listing.append(f"off every chain {len(left)}")
    listing += [f"  {name}" for name in sorted(left)]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(listing) + "\n")
    if left:
        print(f"chain clocks: {len(left)} scan flip-flops on no chain, first {sorted(left)[0]}")

    for problem in problems:
        print(f"chain clocks: {problem}")
    print(f"chain clocks: {'FAIL' if problems else 'pass'}, {len(chains)} chains, listing in {arguments.output}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
