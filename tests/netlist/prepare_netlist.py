#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8

PHYSICAL = re.compile(r"(sg13g2_(fill_\d+|decap_\d+|antennanp|Filler\d+|Corner|IOPad(Vdd|Vss|IOVdd|IOVss))|bondpad_\w+)$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq_\d+$")
LINK_BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c"}

INSTANCE = re.compile(r"^[ \t]*(?!(?:wire|input|output|inout|assign|module|endmodule)\b)([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|\S+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]+)?\s*\)", re.S)


def plain(net):
    return net.strip().lstrip("\\")


def canonical(net):
    # An escaped name keeps its backslash and one closing space, so it is written back unchanged.
    net = net.strip()
    return net + " " if net.startswith("\\") else net


class Instance:
    def __init__(self, match):
        self.cell = match.group(1)
        self.written_name = canonical(match.group(2))
        self.name = plain(self.written_name)
        self.text = match.group(0)
        self.pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                self.pins[pin] = [canonical(bit) for bit in net[1:-1].split(",")]
            else:
                self.pins[pin] = canonical(net) if net else None
        self.edited = False

    def render(self):
        if not self.edited:
            return self.text
        connections = []
        for pin, net in self.pins.items():
            if isinstance(net, list):
                connections.append(".%s({%s})" % (pin, ",\n    ".join(net)))
            else:
                connections.append(".%s(%s)" % (pin, net or ""))
        return " %s %s (%s);\n" % (self.cell, self.written_name, ",\n    ".join(connections))


def fail(message):
    print("NETLIST FAIL " + message)
    sys.exit(1)


def apply_edits(path, instances):
    # Each line reads INSTANCE PIN NET. PIN may index a bus pin, with bit 0 listed last. NET is a
    # net name, 1'b0, 1'b1, or @INSTANCE.PIN for the net on another pin before any edit, so that
    # two pins can swap nets.
    by_name = {instance.name: instance for instance in instances}
    nets = {"1'b0": "1'b0", "1'b1": "1'b1"}
    for instance in instances:
        for net in instance.pins.values():
            for bit in net if isinstance(net, list) else [net]:
                if bit:
                    nets[plain(bit)] = bit

    def locate(name, pin, line):
        if name not in by_name:
            fail("edit names no instance %s: %s" % (name, line))
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        connection = by_name[name].pins.get(bit.group(1) if bit else pin)
        if bit and isinstance(connection, list) and int(bit.group(2)) < len(connection):
            return bit.group(1), len(connection) - 1 - int(bit.group(2))
        if not bit and isinstance(connection, str):
            return pin, None
        fail("edit names no pin %s of %s: %s" % (pin, name, line))

    def net_at(name, pin, line):
        pin, index = locate(name, pin, line)
        connection = by_name[name].pins[pin]
        return connection if index is None else connection[index]

    with open(path) as file:
        lines = [line.split("#")[0].strip() for line in file]
    changes = []
    for line in [line for line in lines if line]:
        fields = line.split()
        if len(fields) != 3:
            fail("edit line not understood: " + line)
        name, pin, net = fields
        if net.startswith("@"):
            net = net_at(*net[1:].rsplit(".", 1), line)
        elif net in nets:
            net = nets[net]
        else:
            fail("edit names no net %s: %s" % (net, line))
        changes.append((name, pin, net, line))

    for name, pin, net, line in changes:
        bus, index = locate(name, pin, line)
        if index is None:
            by_name[name].pins[bus] = net
        else:
            by_name[name].pins[bus][index] = net
        by_name[name].edited = True
        print("edit: %s %s now on %s" % (name, pin, plain(net)))


def trace_chains(instances):
    driver = {}
    for instance in instances:
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS and isinstance(net, str):
                driver[net] = instance
    pads = {instance.name: instance for instance in instances if instance.cell.startswith("sg13g2_IOPad")}

    def source(net):
        # Hold and repair buffers are looked through, and anything else ends the search.
        seen = 0
        while net in driver and LINK_BUFFER.match(driver[net].cell) and seen < 64:
            net = driver[net].pins["A"]
            seen += 1
        return net, driver.get(net)

    chains = []
    for chain in range(CHAINS):
        head = pads.get("pad_host_data_%d" % chain)
        tail = pads.get("pad_pwm_%d" % chain)
        if head is None or tail is None:
            fail("chain %d has no scan pads" % chain)
        scan_in = head.pins["p2c"]
        _, flop = source(tail.pins["c2p"])
        if flop is None or not SCAN_FLOP.match(flop.cell):
            fail("pwm[%d] is not driven by a scan flop" % chain)
        members = []
        while True:
            members.append(flop)
            if len(members) > len(instances):
                fail("chain %d runs in a loop" % chain)
            net, flop = source(flop.pins["SCD"])
            if net == scan_in:
                break
            if flop is None or not SCAN_FLOP.match(flop.cell):
                fail("chain %d breaks after %s (scan data from %s)" % (chain, members[-1].name,
                                                                      flop.cell if flop else "no driver"))
        members.reverse()
        chains.append(members)
    return chains


def write_scan_enables(path, chains):
    # One probe per scan flop on its own CLK and SCE pins, in chain order, for the scan bench. Each
    # probe counts the rising edges of CLK during shift and reports any SCE value other than 1.
    flops = [(chain, flop.name) for chain, members in enumerate(chains) for flop in members]
    with open(path, "w") as file:
        file.write("localparam int SCAN_FLOPS = %d;\n" % len(flops))
        file.write("localparam int SCAN_FLOP_SLOTS = %d;\n\n" % max(len(flops), 1))
        file.write("string scan_flop_name [SCAN_FLOP_SLOTS];\n")
        file.write("int scan_flop_group [SCAN_FLOP_SLOTS];\n")
        file.write("int enable_samples [SCAN_FLOP_SLOTS];\n\n")
        file.write("initial begin\n")
        for index, (chain, name) in enumerate(flops):
            quoted = name.replace("\\", "\\\\").replace('"', '\\"')
            file.write('  scan_flop_name[%d] = "%s";\n' % (index, quoted))
            file.write("  scan_flop_group[%d] = %d;\n" % (index, chain // 2))
            file.write("  enable_samples[%d] = 0;\n" % index)
        file.write("end\n\n")
        for index, (chain, name) in enumerate(flops):
            pin = "dut.\\%s ." % name
            file.write("always @(posedge %sCLK) if (sampling) begin enable_samples[%d]++; sampled_edge = 1'b1; "
                       "if (%sSCE !== 1'b1) scan_enable_low(%d, %sSCE); end\n" % (pin, index, pin, index, pin))
    print("scan enables: %d SCE pins probed" % len(flops))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--edit")
    parser.add_argument("--chains")
    parser.add_argument("--scan-enables")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    matches = list(INSTANCE.finditer(text))
    if not matches or not text.lstrip().startswith("module lydney_mc"):
        fail("no lydney_mc module with instances in " + arguments.netlist)
    instances = [Instance(match) for match in matches]

    # Every statement between the first and the last instance must be an instance.
    covered = sum(len(match.group(0)) for match in matches)
    if covered != matches[-1].end() - matches[0].start():
        fail("statements other than cell instances found in the cell section")

    kept = [instance for instance in instances if not PHYSICAL.match(instance.cell)]

    # Chains are traced before any edit, so that a bad case is judged by simulation alone.
    if arguments.chains:
        chains = trace_chains(kept)
        scan_flops = {instance.name for instance in kept if SCAN_FLOP.match(instance.cell)}
        in_chains = [flop.name for members in chains for flop in members]
        if len(in_chains) != len(set(in_chains)):
            fail("a flop sits in two chains")
        outside = sorted(scan_flops - set(in_chains))
        if outside:
            fail("%d scan flops are in no chain, the first %s" % (len(outside), outside[0]))
        plain_flops = [instance for instance in kept if PLAIN_FLOP.match(instance.cell)]
        with open(arguments.chains, "w") as file:
            for chain, members in enumerate(chains):
                for position, flop in enumerate(members):
                    file.write("%d %d %s\n" % (chain, position + 1, flop.name))
                    if ".u_clock_reset." in flop.name:
                        print("chains: chain %d position %d holds %s" % (chain, position + 1, flop.name))
        lengths = [len(members) for members in chains]
        print("chains: lengths " + " ".join(str(length) for length in lengths))
        print("chains: %d scan flops, all in chains, %d flops outside" % (len(scan_flops), len(plain_flops)))
        print("lengths: " + " ".join("+length%d=%d" % (chain, length) for chain, length in enumerate(lengths)))
        if arguments.scan_enables:
            write_scan_enables(arguments.scan_enables, chains)
    elif arguments.scan_enables:
        fail("the scan enable probes need --chains")

    if arguments.edit:
        apply_edits(arguments.edit, kept)

    with open(arguments.output, "w") as file:
        file.write(text[:matches[0].start()])
        for instance in kept:
            file.write(instance.render())
        file.write(text[matches[-1].end():])
    print("netlist: %d instances, %d kept for simulation" % (len(instances), len(kept)))


if __name__ == "__main__":
    main()
