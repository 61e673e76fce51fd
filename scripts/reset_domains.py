#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# CELL CLASSES
GATES = {
    "$_BUF_": ("A",),
    "$_NOT_": ("A",),
    "$_AND_": ("A", "B"),
    "$_NAND_": ("A", "B"),
    "$_OR_": ("A", "B"),
    "$_NOR_": ("A", "B"),
    "$_XOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
}
FLOP = re.compile(r"^\$_(DFF|DFFE|ALDFF|ALDFFE|DFFSR|DFFSRE|SDFF|SDFFE|SDFFCE|DLATCH|DLATCHSR)_[PN01]+_$")
ASYNC_PINS = {"R", "S", "L", "AD"}
PAD_IN = re.compile(r"^sg13g2_IOPadIn$")
PAD_OUT = re.compile(r"^sg13g2_IOPadOut\w+$")
PAD_SUPPLY = re.compile(r"^sg13g2_IOPad(IO)?V(dd|ss)$")
KIT_MUX = re.compile(r"^sg13g2_mux2_\d+$")
KIT_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_\w+$")


class CheckError(Exception):
    pass


def async_pins(kind):
    # The R pin of a synchronous-reset flop is sampled by its clock.
    return set() if kind.startswith("$_SDFF") else ASYNC_PINS


def evaluate(kind, values):
    a = values.get("A")
    b = values.get("B")
    if kind == "$_BUF_":
        return a
    if kind == "$_NOT_":
        return None if a is None else 1 - a
    if kind == "$_MUX_":
        s = values["S"]
        if s is not None:
            return b if s else a
        return a if a == b else None
    if kind in ("$_ANDNOT_", "$_ORNOT_"):
        b = None if b is None else 1 - b
        kind = "$_AND_" if kind == "$_ANDNOT_" else "$_OR_"
    if kind in ("$_AND_", "$_NAND_"):
        out = 0 if 0 in (a, b) else (1 if a == 1 and b == 1 else None)
    elif kind in ("$_OR_", "$_NOR_"):
        out = 1 if 1 in (a, b) else (0 if a == 0 and b == 0 else None)
    else:
        out = None if None in (a, b) else a ^ b
    if out is not None and kind in ("$_NAND_", "$_NOR_", "$_XNOR_"):
        out = 1 - out
    return out


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as file:
                modules = json.load(file)["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        if top not in modules:
            raise CheckError(f"no module {top} in {path}")
        module = modules[top]
        others = [name for name, body in modules.items()
                  if name != top and not body.get("attributes", {}).get("blackbox")]
        if others:
            raise CheckError(f"the netlist is not flat, modules {', '.join(sorted(others)[:5])} remain")

        self.ports = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[bit] = (label, port["direction"])
                self.port_bits.setdefault(name, []).append(bit)

        # Public names first, then the shortest, for each bit.
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"

        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        unknown = collections.Counter()
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in GATES or kind == "$_MUX_":
                role = "gate"
            elif FLOP.match(kind):
                role = "flop"
            elif PAD_IN.match(kind):
                role = "pad_in"
            elif PAD_OUT.match(kind):
                role = "pad_out"
            elif PAD_SUPPLY.match(kind):
                role = "supply"
            elif KIT_MUX.match(kind):
                role = "kit_mux"
            elif KIT_GATE.match(kind):
                role = "clock_gate"
            elif MACRO.match(kind):
                role = "macro"
            else:
                unknown[kind] += 1
                continue
            directions = cell.get("port_directions")
            if directions is None and cell["connections"]:
                raise CheckError(f"cell {name} of {kind} has no port directions")
            pins = {}
            for pin, bits in cell["connections"].items():
                if len(bits) != 1 and role != "macro":
                    raise CheckError(f"cell {name} of {kind} has {len(bits)} bits on {pin}")
                pins[pin] = bits
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        if bit in self.driver:
                            raise CheckError(f"net {self.name(bit)} has two drivers")
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
            source = cell.get("attributes", {}).get("src", "")
            self.cells[name] = {"type": kind, "role": role, "pins": pins, "directions": directions,
                                "file": source.split("|")[0].rsplit(":", 1)[0].rsplit("/", 1)[-1]}
        if unknown:
            listed = ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items()))
            raise CheckError(f"cells of unknown function: {listed}")

    def name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    def pin(self, cell, pin):
        return self.cells[cell]["pins"][pin][0]

    def flop_label(self, cell):
        match = re.match(r"^([^$].*)\$_[A-Z]+_[PN01]+_$", cell)
        return match.group(1) if match else self.name(self.pin(cell, "Q"))

    def port(self, name):
        if name not in self.port_bits:
            raise CheckError(f"no port {name} on the top module")
        return self.port_bits[name]


class Mode:
    """Constant values and the walks of one mode, with the given input ports held."""

    def __init__(self, netlist, held):
        self.netlist = netlist
        self.value = {}
        for bit, level in held.items():
            self.value[bit] = level
        self.propagate()
        self.async_origins = {}

    def level(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        return self.value.get(bit)

    def propagate(self):
        netlist = self.netlist
        order = collections.deque()
        waiting = {}
        for name, cell in netlist.cells.items():
            if cell["role"] in ("gate", "pad_in", "kit_mux"):
                inputs = [bits[0] for pin, bits in cell["pins"].items()
                          if cell["directions"][pin] == "input" and isinstance(bits[0], int)]
                count = sum(1 for bit in inputs if bit in netlist.driver
                            and netlist.cells[netlist.driver[bit][0]]["role"] in ("gate", "pad_in", "kit_mux"))
                waiting[name] = count
                if count == 0:
                    order.append(name)
        done = 0
        while order:
            name = order.popleft()
            done += 1
            cell = netlist.cells[name]
            pins = {pin: self.level(bits[0]) for pin, bits in cell["pins"].items()}
            if cell["role"] == "gate":
                output = "Y"
                result = evaluate(cell["type"], pins)
            elif cell["role"] == "pad_in":
                output = "p2c"
                result = pins.get("pad")
            else:
                output = "X"
                result = evaluate("$_MUX_", {"A": pins["A0"], "B": pins["A1"], "S": pins["S"]})
            bit = cell["pins"][output][0]
            if bit in self.value and self.value[bit] != result:
                raise CheckError(f"held input {netlist.name(bit)} is driven inside the design")
            if result is not None and bit not in self.value:
                self.value[bit] = result
            for load, _ in netlist.loads.get(bit, []):
                if load in waiting:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        order.append(load)
        if done != len(waiting):
            stuck = [name for name, count in waiting.items() if count > 0][:5]
            raise CheckError(f"combinational loop through {', '.join(stuck)}")

    def live_inputs(self, cell_name):
        """Input pins of a combinational cell that can change its output in this mode."""
        cell = self.netlist.cells[cell_name]
        if cell["role"] == "pad_in":
            return ["pad"]
        output = "Y" if cell["role"] == "gate" else "X"
        if self.level(cell["pins"][output][0]) is not None:
            return []
        if cell["role"] == "kit_mux" or cell["type"] == "$_MUX_":
            select_pin, low, high = ("S", "A0", "A1") if cell["role"] == "kit_mux" else ("S", "A", "B")
            select = self.level(cell["pins"][select_pin][0])
            if select is not None:
                return [high if select else low]
            return [select_pin, low, high]
        return [pin for pin in GATES[cell["type"]] if self.level(cell["pins"][pin][0]) is None]

    def asynchronous(self, cell_name):
        """Pins by which a flop's output changes without its clock in this mode."""
        cell = self.netlist.cells[cell_name]
        return [pin for pin in cell["pins"] if pin in async_pins(cell["type"]) and self.level(cell["pins"][pin][0]) is None
                or (cell["type"].startswith("$_DLATCH") and pin in ("E", "D"))]

    def origins(self, bit, through_data):
        """Input ports and flops that can move this net. Without through_data only the
        asynchronous pins of flops are followed, which is the path of a reset assertion."""
        netlist = self.netlist
        ports = set()
        flops = set()
        seen = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen or self.level(bit) is not None:
                continue
            seen.add(bit)
            if bit in netlist.ports and netlist.ports[bit][1] == "input":
                ports.add(netlist.ports[bit][0])
                continue
            if bit not in netlist.driver:
                ports.add(f"undriven {netlist.name(bit)}")
                continue
            cell_name, pin = netlist.driver[bit]
            cell = netlist.cells[cell_name]
            role = cell["role"]
            if role in ("gate", "pad_in", "kit_mux"):
                stack.extend(cell["pins"][p][0] for p in self.live_inputs(cell_name))
            elif role == "flop":
                flops.add(cell_name)
                pins = self.asynchronous(cell_name)
                if through_data:
                    pins = [p for p in cell["pins"] if p not in ("C", "Q")]
                stack.extend(cell["pins"][p][0] for p in pins)
            elif role == "clock_gate":
                stack.append(cell["pins"]["CLK"][0])
            elif role == "macro":
                flops.add(cell_name)
            else:
                ports.add(f"{role} {cell_name}")
        return ports, flops

    def reset_origins(self, cell_name):
        if cell_name not in self.async_origins:
            cell = self.netlist.cells[cell_name]
            ports = set()
            for pin in self.asynchronous(cell_name):
                found, _ = self.origins(cell["pins"][pin][0], through_data=False)
                ports |= found
            self.async_origins[cell_name] = ports
        return self.async_origins[cell_name]

    def clock_root(self, bit):
        """The port or register that a clock net is derived from, through buffers, inverters,
        selected muxes and clock gates."""
        netlist = self.netlist
        for _ in range(10000):
            if not isinstance(bit, int):
                return f"constant {bit}"
            if bit in netlist.ports:
                return netlist.ports[bit][0]
            if bit not in netlist.driver:
                return f"undriven {netlist.name(bit)}"
            cell_name, _ = netlist.driver[bit]
            cell = netlist.cells[cell_name]
            role = cell["role"]
            if role == "pad_in":
                bit = cell["pins"]["pad"][0]
            elif role == "clock_gate":
                bit = cell["pins"]["CLK"][0]
            elif role in ("gate", "kit_mux") and cell["type"] in ("$_BUF_", "$_NOT_"):
                bit = cell["pins"]["A"][0]
            elif role in ("gate", "kit_mux") and len(self.live_inputs(cell_name)) == 1:
                bit = cell["pins"][self.live_inputs(cell_name)[0]][0]
            else:
                return netlist.name(bit)
        raise CheckError(f"clock net {netlist.name(bit)} loops")

    def fanout_targets(self, bit):
        """Registers whose next state a net reaches through combinational logic in this mode:
        (cell, pin) pairs of flop data pins, clock-gate enables and macro inputs."""
        netlist = self.netlist
        targets = set()
        seen = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell_name, pin in netlist.loads.get(bit, []):
                cell = netlist.cells[cell_name]
                role = cell["role"]
                if role in ("gate", "pad_in", "kit_mux"):
                    if pin in self.live_inputs(cell_name):
                        output = {"gate": "Y", "pad_in": "p2c", "kit_mux": "X"}[role]
                        stack.append(cell["pins"][output][0])
                elif role == "flop":
                    if pin not in async_pins(cell["type"]) and pin != "C":
                        targets.add((cell_name, pin))
                elif role == "clock_gate":
                    if pin in ("GATE", "SCE"):
                        targets.add((cell_name, pin))
                elif role == "macro":
                    if not pin.endswith("CLK"):
                        targets.add((cell_name, pin))
        return targets

    def target_clocks(self, cell_name):
        cell = self.netlist.cells[cell_name]
        if cell["role"] == "flop":
            pins = ["C"] if "C" in cell["pins"] else ["E"]
        elif cell["role"] == "clock_gate":
            pins = ["CLK"]
        else:
            pins = [pin for pin in cell["pins"] if pin.endswith("CLK")]
        return {self.clock_root(cell["pins"][pin][0]) for pin in pins}


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def register_name(label):
    return re.sub(r"\[\d+\]$", "", label)


def ranges(indices):
    indices = sorted(indices)
    if not indices:
        return ""
    return f"[{indices[0]}]" if len(indices) == 1 else f"[{indices[0]}..{indices[-1]}]"


def split_label(label):
    match = re.match(r"^(.*)\[(\d+)\]$", label)
    return (match.group(1), int(match.group(2))) if match else (label, None)


def function_mode(netlist, host_reset, test_mode, synchronizer):
    """Every register cleared asynchronously by the host reset pad must feed, on its own clock,
    only registers that the same pad clears, the stages of a synchronizer, or one flop bit."""
    held = {bit: 0 for bit in netlist.port(test_mode)}
    mode = Mode(netlist, held)
    flops = [name for name, cell in netlist.cells.items() if cell["role"] == "flop"]
    sources = [name for name in flops if host_reset in mode.reset_origins(name)]
    print(f"function mode: {len(flops)} flops, {len(sources)} cleared asynchronously from {host_reset}")

    crossings = []
    accepted = []
    for source in sorted(sources):
        source_clock = mode.clock_root(netlist.pin(source, "C"))
        source_label = netlist.flop_label(source)
        for target, pin in mode.fanout_targets(netlist.pin(source, "Q")):
            cell = netlist.cells[target]
            if source_clock not in mode.target_clocks(target):
                continue
            if cell["role"] == "flop":
                target_origins = mode.reset_origins(target)
                if host_reset in target_origins:
                    continue
                label = netlist.flop_label(target)
                if cell["file"] == f"{synchronizer}.sv":
                    accepted.append(f"{source_label} -> {label} is a {synchronizer} stage")
                    continue
                reason = "reset from " + (", ".join(sorted(target_origins)) or "nothing")
            elif cell["role"] == "clock_gate":
                label = f"{target}.{pin}"
                reason = "clock gate latch, no reset"
            else:
                label = f"{target}.{pin}"
                reason = "macro input, no reset"
            crossings.append((source_clock, source_label, target, label, cell["role"], reason))

    # A single flop bit that takes the clear resolves to the value of a slightly earlier or later
    # reset, which a zero-delay simulation also reaches. Two or more can disagree.
    receivers = collections.defaultdict(set)
    for clock, _, target, _, role, _ in crossings:
        receivers[clock].add((target, role))
    violations = collections.defaultdict(lambda: collections.defaultdict(set))
    details = {}
    for clock, source_label, target, label, role, reason in crossings:
        if len(receivers[clock]) == 1 and role == "flop":
            accepted.append(f"{source_label} -> {label} is the one register on {clock} that takes the clear")
            continue
        source_name, source_index = split_label(source_label)
        target_name, target_index = split_label(label)
        entry = violations[source_name][target_name]
        entry.add(("source", source_index))
        entry.add(("target", target_index))
        details[(source_name, target_name)] = (clock, reason, len(receivers[clock]))

    for source_name in sorted(violations, key=natural):
        for target_name in sorted(violations[source_name], key=natural):
            entry = violations[source_name][target_name]
            source_bits = ranges(index for side, index in entry if side == "source" and index is not None)
            target_bits = ranges(index for side, index in entry if side == "target" and index is not None)
            clock, reason, count = details[(source_name, target_name)]
            print(f"RESET FAIL function: {source_name}{source_bits} -> {target_name}{target_bits} "
                  f"on {clock}, {reason}")
    for line in sorted(set(accepted), key=natural):
        print(f"function: {line}, accepted")
    for clock in sorted(receivers):
        print(f"function: {len(receivers[clock])} register bits or clock gates on {clock} take a clear "
              f"from {host_reset} without being cleared by it")
    count = sum(len(targets) for targets in violations.values())
    return count, len(sources)


def test_mode_check(netlist, host_reset, chip_reset, test_mode):
    """In test mode every asynchronous reset or set must come from the chip reset pad alone."""
    held = {bit: 1 for bit in netlist.port(test_mode)}
    mode = Mode(netlist, held)
    flops = [name for name, cell in netlist.cells.items() if cell["role"] == "flop"]
    grouped = collections.defaultdict(set)
    reset_flops = 0
    checked = {}
    for name in flops:
        cell = netlist.cells[name]
        pins = [pin for pin in cell["pins"] if pin in async_pins(cell["type"])]
        ports = set()
        drivers = set()
        for pin in pins:
            bit = cell["pins"][pin][0]
            if bit not in checked:
                checked[bit] = mode.origins(bit, through_data=True)
            found, registers = checked[bit]
            ports |= found
            drivers |= registers
        if not ports and not drivers:
            continue
        reset_flops += 1
        wrong = sorted(port for port in ports if port != chip_reset)
        if registers_in := sorted(netlist.flop_label(r) if netlist.cells[r]["role"] == "flop" else r
                                  for r in drivers):
            wrong.append("registers " + ", ".join(sorted({register_name(r) for r in registers_in})[:4]))
        if wrong:
            label = netlist.flop_label(name)
            base, index = split_label(label)
            grouped[(base, "; ".join(wrong))].add(index)
    print(f"test mode: {len(flops)} flops, {reset_flops} with an asynchronous reset or set")
    for (base, wrong) in sorted(grouped, key=lambda key: natural(" ".join(key))):
        indices = [index for index in grouped[(base, wrong)] if index is not None]
        print(f"RESET FAIL test mode: {base}{ranges(indices)} reset depends on {wrong}")
    return len(grouped), reset_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lydney_mc")
    parser.add_argument("--host-reset", default="host_rst_n")
    parser.add_argument("--chip-reset", default="rst_n")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--synchronizer", default="lmc_sync")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        for port in (args.host_reset, args.chip_reset, args.test_mode):
            netlist.port(port)
        function_failures, sources = function_mode(netlist, args.host_reset, args.test_mode,
                                                    args.synchronizer)
        test_failures, reset_flops = test_mode_check(netlist, args.host_reset, args.chip_reset, args.test_mode)
    except CheckError as error:
        print(f"RESET FAIL cannot check: {error}")
        return 1

    if reset_flops == 0:
        print("RESET FAIL no flop has an asynchronous reset in test mode")
        return 1
    failures = function_failures + test_failures
    if failures:
        print(f"RESET FAIL {function_failures} function mode and {test_failures} test mode violations")
        return 1
    print(f"RESET PASS {sources} registers behind {args.host_reset}, {reset_flops} test mode resets from {args.chip_reset}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
