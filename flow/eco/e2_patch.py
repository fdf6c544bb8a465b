"""Change E2's patch on the routed base: the released signals that the hand-written gate list names are found
in the final netlist by their function, the gate list is checked against the next states of revision 3, and
the patch is written with net names for the ECO stage."""

import argparse
import re
import sys

from netlist_values import Values, read_functions, read_netlist


class PatchError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the base's top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="hand-written gate list in the spares' kinds")
    parser.add_argument("--output", required=True, help="gate list with the base's net names")
    parser.add_argument("--width", type=int, default=8192, help="random vectors")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except (PatchError, ValueError, OSError) as error:
        print(f"e2 patch: cannot run: {error}")
        sys.exit(1)


def run(arguments):
    functions, sequential = read_functions(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    by_name = {name: (cell, pins) for cell, name, pins in instances}
    if "u_core_reset.u_bypass" not in by_name:
        raise PatchError("no u_core_reset.u_bypass")

    def flop(register):
        """The scan flip-flop that holds an RTL register bit; its QN carries the bit inverted."""
        found = [name for name in by_name if name.startswith(register + "$") and by_name[name][0].startswith("SDFH")]
        if len(found) != 1:
            raise PatchError(f"{len(found)} flip-flops hold {register}")
        return found[0]

    def pin_net(instance, pin):
        nets = by_name[instance][1].get(pin, [])
        if len(nets) != 1:
            raise PatchError(f"{instance}/{pin} is not connected")
        return nets[0]

    # Two draws of random values, each with the released signals in RTL terms. A net counts as a signal only
    # if it equals it, or its complement, on every vector of both draws, and reads no register or port
    # beyond those that the signal reads: a net that differs only on a rare term would pass random values.
    draws = [reference_signals(Values(instances, functions, sequential, width=arguments.width, seed=seed),
                               flop, pin_net) for seed in (1, 2)]
    values, mask, signals, support, extra = draws[0]
    for other in draws[1:]:
        if not other[2]["exit_now"] or other[2]["exit_now"] == other[1]:
            raise PatchError("the vectors never or always meet the comparison; give more")

    # Synthesis may use don't-cares of revision 2's logic: the vectors on which the released CTRL.TRAIN
    # next state differs from revision 2's RTL are left out of every comparison, and counted.
    cares = []
    for draw_values, draw_mask, draw_signals, _, draw_extra in draws:
        d = draw_signals
        train_next = (d["running"] ^ draw_mask) | (d["running"] & ((d["ctrl_write"] & d["wdata1"]) |
                     ((d["ctrl_write"] ^ draw_mask) & d["train"] & (d["exit_now"] ^ draw_mask))))
        care = (draw_values.get(pin_net(flop("u_regs.ctrl_train"), "D")) ^ train_next) ^ draw_mask
        cares.append(care)
        print(f"e2 patch: {draw_values.width - bin(care).count('1')} of {draw_values.width} vectors left out, where "
              f"the released CTRL.TRAIN next state differs from revision 2's RTL")

    # candidates: the fan-in of every register of the register bank and its port, where copies of a signal
    # that the repairs buffered are found too
    roots = [name for name, (cell, pins) in by_name.items()
             if name.startswith(("u_regs.", "u_reg_port.")) and cell.startswith("SDFH")]
    candidates = {}
    for root in roots:
        for net in values.cone(pin_net(root, "D")):
            candidates.setdefault(net, None)
    found = {}
    rejected = {}
    for signal in signals:
        if signal == "exit_now":
            continue
        for net in candidates:
            polarity = None
            for (draw_values, draw_mask, draw_signals, _, _), care in zip(draws, cares):
                value = draw_values.get(net) & care
                reference = draw_signals[signal] & care
                match = "" if value == reference else "_n" if value == (reference ^ draw_mask) & care else None
                if match is None or (polarity is not None and match != polarity):
                    polarity = None
                    break
                polarity = match
            if polarity is None:
                continue
            if not values.leaves(net) <= support[signal]:
                rejected.setdefault(signal + polarity, []).append(net)
                continue
            found.setdefault(signal + polarity, []).append(net)
    found.setdefault("train_n", []).insert(0, pin_net(flop("u_regs.ctrl_train"), "QN"))
    for name in sorted(found):
        nets = list(dict.fromkeys(found[name]))
        print(f"e2 patch: {name:16s} {len(nets)} nets: {' '.join(nets[:6])}")
    for name in sorted(rejected):
        print(f"e2 patch: {name:16s} equal on the vectors but reading other registers, refused: "
              f"{' '.join(rejected[name][:4])}")
    for signal in signals:
        if signal != "exit_now" and signal not in found and signal + "_n" not in found:
            print(f"e2 patch: {signal:16s} no net")

    # the gate list
    gates = read_patch(arguments.patch)
    named = {}
    for signal, nets in found.items():
        named[signal] = nets[0]
    for gate in gates:
        for pin, source in gate["inputs"].items():
            if source.startswith("d:"):
                named[source] = pin_net(flop(source[2:]), "D")
    for gate in gates:
        for pin, source in list(gate["inputs"].items()):
            if source in named:
                continue
            if not any(other["output"] == source for other in gates):
                raise PatchError(f"{gate['output']}: input {source} is neither a released signal nor a patch net")

    # the gate list's next states against revision 3's, on both draws, each spare flip-flop free
    results = {}
    for (draw_values, draw_mask, d, _, _), care in zip(draws, cares):
        for name, same in check_gates(gates, named, draw_values, draw_mask, d, care, flop, pin_net):
            results[name] = results.get(name, True) and same
    for name, same in results.items():
        print(f"e2 patch: next state of {name}: {'as revision 3' if same else 'DIFFERS from revision 3'}")
    if not all(results.values()):
        print("e2 patch: FAIL")
        sys.exit(1)

    # every released net of a signal's function, of which the ECO takes the one driven nearest its spare
    alternatives = {source: "|".join(dict.fromkeys(found[source])) for source in found}
    alternatives.update({source: net for source, net in named.items() if source.startswith("d:")})
    with open(arguments.output, "w") as handle:
        for gate in gates:
            pins = " ".join(f"{pin}={alternatives.get(source, 'new:' + source)}"
                            for pin, source in gate["inputs"].items())
            target = f" drives={flop(gate['drives'])}/D" if gate.get("drives") else ""
            if gate["kind"] == "dff":
                target = f" register={gate['register']}"
            print(f"{gate['kind']} {gate['output']} {pins}{target}", file=handle)
    print(f"e2 patch: {len(gates)} gates written to {arguments.output}")


def check_gates(gates, named, values, mask, d, care, flop, pin_net):
    """Each changed register's next state from the gate list, against revision 3's."""
    flag = values.random.getrandbits(values.width)
    passed = values.random.getrandbits(values.width)
    local = {}

    def value_of(source):
        if source in local:
            return local[source]
        if source in named:
            return values.get(named[source])
        raise PatchError(f"no value for {source}")

    flop_state = {"train_passed": passed, "train_ended": flag}
    for gate in gates:
        if gate["kind"] == "dff":
            local[gate["output"]] = flop_state[gate["register"]] ^ mask
    pending = [gate for gate in gates if gate["kind"] != "dff"]
    while pending:
        progress = False
        for gate in list(pending):
            if all(source in local or source in named for source in gate["inputs"].values()):
                inputs = {pin: value_of(source) for pin, source in gate["inputs"].items()}
                local[gate["output"]] = evaluate(gate["kind"], inputs, mask)
                pending.remove(gate)
                progress = True
        if not progress:
            raise PatchError("the gate list has a loop or an unknown net: " + ", ".join(g["output"] for g in pending))

    ctrl_clear = d["ctrl_write"] & d["wdata1"]
    checks = []
    for gate in gates:
        if gate["kind"] != "dff":
            continue
        got = value_of(gate["inputs"]["D"])
        if gate["register"] == "train_passed":
            want = d["running"] & d["exit_now"]
        else:
            want = d["running"] & (ctrl_clear ^ mask) & (flag | (passed & (d["train"] ^ mask)))
        checks.append((gate["register"], got & care == want & care))
    for target, extra in (("u_reg_port.read_data[9]", d["access"] & d["status_address"] & flag),
                          ("u_reg_port.read_data[0]", d["access"] & d["id_address"])):
        driver = [gate for gate in gates if gate.get("drives") == target]
        if len(driver) != 1:
            raise PatchError(f"the gate list gives {target} {len(driver)} new drivers")
        old = values.get(pin_net(flop(target), "D"))
        checks.append((target, local[driver[0]["output"]] & care == (old | extra) & care))
    return checks


def reference_signals(values, flop, pin_net):
    """Revision 2's registers, the reset and the signals the gate list reads, in RTL terms, with the
    registers and ports that each signal reads."""
    mask = values.mask

    def register(name):
        return values.get(pin_net(flop(name), "QN")) ^ mask

    def word(name, bits):
        return [register(f"{name}[{bit}]") for bit in range(bits)]

    def leaves(*names):
        return {pin_net(flop(name), "QN") for name in names}

    def equal_constant(bits, constant):
        result = mask
        for index, bit in enumerate(bits):
            result &= bit if (constant >> index) & 1 else bit ^ mask
        return result

    def below(left, right):
        """left < right, unsigned, bitwise over the vectors"""
        less = 0
        equal = mask
        for index in reversed(range(len(left))):
            less |= equal & (left[index] ^ mask) & right[index]
            equal &= (left[index] ^ right[index]) ^ mask
        return less

    reset_net = pin_net("u_core_reset.u_bypass", "Y")
    running = values.get(reset_net)
    exit_wait = word("u_regs.exit_wait", 3)
    train_exit = word("u_regs.train_exit", 32)
    error_power = word("u_slicer.error_power", 32)
    ctrl_train = register("u_regs.ctrl_train")
    nonzero = 0
    for bit in train_exit:
        nonzero |= bit
    exit_gate = equal_constant(exit_wait, 1) & ctrl_train & nonzero
    power_below = below(error_power, train_exit)
    access = register("u_reg_port.u_request_sync.q") & (register("u_reg_port.done") ^ mask)
    write = access & register("u_reg_port.access_write")
    address = word("u_reg_port.access_addr", 8)
    wdata = word("u_reg_port.access_wdata", 2)
    signals = {
        "running": running,
        "train": ctrl_train,
        "exit_gate": exit_gate,
        "power_below": power_below,
        "exit_now": exit_gate & power_below,
        "access": access,
        "ctrl_write": write & equal_constant(address, 0x00),
        "wdata1": wdata[1],
        "status_address": equal_constant(address, 0x06),
        "id_address": equal_constant(address, 0x0C),
    }
    addresses = leaves(*[f"u_reg_port.access_addr[{bit}]" for bit in range(8)])
    access_leaves = leaves("u_reg_port.u_request_sync.q", "u_reg_port.done")
    train_exit_leaves = leaves(*[f"u_regs.train_exit[{bit}]" for bit in range(32)])
    support = {
        "running": values.leaves(reset_net),
        "train": leaves("u_regs.ctrl_train"),
        "exit_gate": leaves(*[f"u_regs.exit_wait[{bit}]" for bit in range(3)], "u_regs.ctrl_train") | train_exit_leaves,
        "power_below": leaves(*[f"u_slicer.error_power[{bit}]" for bit in range(32)]) | train_exit_leaves,
        "access": access_leaves,
        "ctrl_write": access_leaves | addresses | leaves("u_reg_port.access_write"),
        "wdata1": leaves("u_reg_port.access_wdata[1]"),
        "status_address": addresses,
        "id_address": addresses,
    }
    return values, mask, signals, support, {"wdata": wdata}


KINDS = {
    "inv": lambda v, m: v["A"] ^ m,
    "buf": lambda v, m: v["A"],
    "nand2": lambda v, m: (v["A"] & v["B"]) ^ m,
    "nor2": lambda v, m: (v["A"] | v["B"]) ^ m,
    "nand3": lambda v, m: (v["A"] & v["B"] & v["C"]) ^ m,
    "nor3": lambda v, m: (v["A"] | v["B"] | v["C"]) ^ m,
    "ao21": lambda v, m: (v["A1"] & v["A2"]) | v["B"],
    "oa21": lambda v, m: (v["A1"] | v["A2"]) & v["B"],
}


def evaluate(kind, inputs, mask):
    if kind not in KINDS:
        raise PatchError(f"{kind} is not a kind that a cluster holds")
    return KINDS[kind](inputs, mask) & mask


def read_patch(path):
    """Lines of 'KIND OUTPUT PIN=SOURCE ... [drives=REGISTER] [register=NAME]'."""
    gates = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            gate = {"kind": fields[0], "output": fields[1], "inputs": {}}
            for field in fields[2:]:
                key, _, value = field.partition("=")
                if key in ("drives", "register"):
                    gate[key] = value
                elif value:
                    gate["inputs"][key] = value
                else:
                    raise PatchError(f"{path}:{number}: cannot read '{field}'")
            if gate["kind"] == "dff" and ("register" not in gate or "D" not in gate["inputs"]):
                raise PatchError(f"{path}:{number}: a flip-flop needs D= and register=")
            gates.append(gate)
    return gates


if __name__ == "__main__":
    main()
