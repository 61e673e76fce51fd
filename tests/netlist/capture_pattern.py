#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

CHAINS = 8
MAX_BITS = 8192                                 # chain stride in the load file, as in the benches
UNMAPPED_LIMIT = 0.01                           # share of scan flops that may lack an RTL register
REPORT_LIMIT = 20

FLOP_NAME = re.compile(r"(.*?)(?:\[(\d+)\])?\$_DFFE?_[NP][NP]([01])[NP]?_")
PLAIN_FLOP = re.compile(r"^[ \t]*sg13g2_dfrbpq_\d+[ \t]+(\\\S+|\S+)[ \t]*\(", re.M)

# Read data registers of the kit's behavioural SRAM models, by macro and width.
MACRO_OUTPUTS = {
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": ("i_SRAM_1P_behavioral_bm_bist", [("dr_r", 64)]),
    "RM_IHPSG13_2P_1024x32_c2_bm_bist": ("i_SRAM_2P_behavioral_bm_bist", [("dr_a_r", 32), ("dr_b_r", 32)]),
}

# Chip inputs held at the capture edge, with their widths.
CAPTURE_INPUTS = [("host_data", 8), ("host_valid", 1), ("adc_sdo", 6), ("enc_sdo", 6), ("bist_en", 1)]


def fail(message):
    print("NETSIM FAIL capture: " + message)
    sys.exit(1)


def split_flop(name):
    # A flop carries its register name, the bit in brackets, then the generic cell type. The kit
    # flop resets to 0 only, so synthesis builds a register bit that resets to 1 from it with an
    # inverter on each side, and that flop holds the complement.
    match = FLOP_NAME.fullmatch(name)
    if not match:
        return None, None, 0
    index = None if match.group(2) is None else int(match.group(2))
    return match.group(1), index, int(match.group(3))


def netlist_path(name):
    return "dut.\\%s " % name


def rtl_path(hdlname):
    # The RTL bench instantiates the core alone, under its name in the chip.
    path = ".".join(hdlname.split())
    if not path.startswith("u_core."):
        fail("%s lies outside the core" % path)
    return path


def code_bit(code, index):
    return 1 if code[len(code) - 1 - index] == "1" else 0


def read_module(path):
    try:
        with open(path) as file:
            module = json.load(file)["modules"].get("lydney_mc")
    except (OSError, ValueError) as error:
        fail("%s cannot be read: %s" % (path, error))
    if module is None:
        fail("no lydney_mc module in " + path)
    return module


def named_bits(module):
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for index, bit in enumerate(net["bits"]):
                names.setdefault(bit, []).append((name, index))
    return names


# RTL REGISTERS
def read_registers(path):
    module = read_module(path)
    names = named_bits(module)
    registers = {}                              # name -> (width, SV path, register bits)
    macros = []
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] in MACRO_OUTPUTS:
            macros.append((cell_name, cell["type"]))
        if "dlatch" in cell["type"]:
            fail("latch %s in the RTL, which this check does not handle" % cell_name)
        if "dff" not in cell["type"]:
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                fail("a register bit of %s has no name in the RTL" % cell_name)
            for name, index in names[bit]:
                net = module["netnames"][name]
                hdlname = net.get("attributes", {}).get("hdlname", name)
                registers.setdefault(name, (len(net["bits"]), rtl_path(hdlname), set()))[2].add(index)
    if not registers:
        fail("no registers in " + path)
    return registers, macros


# WHAT SYNTHESIS DOES WITH A REGISTER BIT
# In a generic synthesis of the RTL a register bit is a constant, shares its flop with other
# register bits, has its own flop, or is gone because nothing reads it.
def read_synthesized(path):
    module = read_module(path)
    drivers = {}
    for cell in module["cells"].values():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell["type"]
    names = named_bits(module)

    def standing(name, index):
        net = module["netnames"].get(name)
        if net is None:
            return ("unread",)
        bit = net["bits"][index]
        if bit in ("0", "1"):
            return ("constant", int(bit))
        if bit not in drivers:
            return ("unread",)
        if "DFF" not in drivers[bit].upper():
            return ("logic",)
        return ("flop", [other for other in names[bit] if other != (name, index)])
    return standing


# STATE ENCODINGS
# Synthesis may recode a state register, so its netlist bits follow the new code. The codes are
# taken from the synthesis log, old value first, both written most significant bit first.
def read_encodings(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError:
        fail("the synthesis log %s cannot be read, so recoded state registers cannot be mapped" % path)

    tables = {}
    for match in re.finditer(r"Information on FSM \S+ \(\\(\S+)\):(.*?)Transition Table", text, re.S):
        table = match.group(2).split("State encoding:")[-1]
        tables[match.group(1)] = re.findall(r"^\s+\d+:\s+\d+'([01-]+)", table, re.M)

    encodings = {}
    for match in re.finditer(r"Recoding FSM `\$fsm\$\\(\S+)\$\d+' from module .*?\n((?:  .*\n)*)", text):
        name, section = match.group(1), match.group(2)
        pairs = re.findall(r"^\s+([01]+) -> ([01-]+)$", section, re.M)
        if not pairs and "existing encoding is already" in section:
            pairs = [(code, code) for code in tables.get(name, [])]
        if not pairs or name not in tables:
            fail("the synthesis log gives no state codes for %s" % name)
        if sorted(new for _, new in pairs) != sorted(tables[name]):
            fail("the state codes of %s in the synthesis log disagree" % name)
        encodings[name] = pairs
    return encodings


def prepare(arguments):
    registers, macros = read_registers(arguments.registers)
    standing = read_synthesized(arguments.synthesized)
    encodings = read_encodings(arguments.synth_log)
    rng = random.Random(arguments.seed)

    chains = []
    with open(arguments.chains) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 3:
                fail("chain line not understood: " + line.strip())
            chains.append((int(fields[0]), int(fields[1]), fields[2]))
    lengths = [sum(1 for chain, _, _ in chains if chain == index) for index in range(CHAINS)]
    if min(lengths) < 2 or max(lengths) > MAX_BITS:
        fail("chain lengths out of range: %s" % lengths)
    scan_flops = [name for _, _, name in chains]

    with open(arguments.netlist) as file:
        unscanned = [name.lstrip("\\") for name in PLAIN_FLOP.findall(file.read())]

    # MAPPING
    # Every flop is mapped by name, or through the state code if its register was recoded.
    mapping = {}
    for name in scan_flops + unscanned:
        base, index, inverted = split_flop(name)
        register = registers.get(base)
        bit = 0 if index is None else index
        if base in encodings:
            width = len(encodings[base][0][1])
            mapping[name] = ("state", base, index, inverted) if index is not None and index < width else ("none",)
        elif register and bit in register[2] and (index is not None or register[0] == 1):
            mapping[name] = ("name", base, bit, inverted)
        else:
            mapping[name] = ("none",)

    # PATTERN
    # A recoded register is loaded with a valid state whose code bits all exist in the netlist,
    # because synthesis makes no promise for other codes. Every other flop takes a random bit.
    present = {}
    for name in scan_flops:
        if mapping[name][0] == "state":
            present.setdefault(mapping[name][1], set()).add(mapping[name][2])
    states = {}
    for base, bits in sorted(present.items()):
        usable = [(old, new) for old, new in encodings[base]
                  if all(position in bits for position in range(len(new)) if code_bit(new, position))]
        if not usable:
            fail("no state of %s can be loaded into the netlist" % base)
        states[base] = rng.choice(usable)

    load = {}
    deposit = {}                                # RTL register -> {bit: value}
    for chain, position, name in chains:
        kind = mapping[name]
        if kind[0] == "state":
            value = code_bit(states[kind[1]][1], kind[2]) ^ kind[3]
        else:
            value = rng.randint(0, 1)
        load[(chain, position)] = value
        if kind[0] == "name":
            deposit.setdefault(kind[1], {})[kind[2]] = value ^ kind[3]
    for base, (old, _) in states.items():
        deposit[base] = {index: code_bit(old, index) for index in range(len(old))}

    # RTL BITS WITHOUT A FLOP
    # A constant takes its value and a bit that shares its flop takes the scanned bit's value, so the
    # RTL stands in the state that the netlist holds.
    flopped = {(kind[1], kind[2]) for kind in mapping.values() if kind[0] == "name"}
    scanned = {(mapping[name][1], mapping[name][2]) for name in scan_flops if mapping[name][0] == "name"}
    others = {"constant": [], "merged": [], "unread": [], "unexplained": []}
    for base, (_, _, bits) in sorted(registers.items()):
        if base in encodings:
            continue
        for bit in sorted(bits):
            if (base, bit) in flopped:
                continue
            found = standing(base, bit)
            if found[0] == "constant":
                deposit.setdefault(base, {})[bit] = found[1]
                others["constant"].append((base, bit, str(found[1])))
            elif found[0] == "unread":
                others["unread"].append((base, bit, ""))
            else:
                twins = [twin for twin in found[1] if twin in scanned] if found[0] == "flop" else []
                if twins:
                    deposit.setdefault(base, {})[bit] = deposit[twins[0][0]][twins[0][1]]
                    others["merged"].append((base, bit, "%s[%d]" % twins[0]))
                else:
                    reason = "its own flop" if found[0] == "flop" else "driven by logic"
                    others["unexplained"].append((base, bit, reason + " in a generic synthesis"))

    # CAPTURE INPUTS AND MACRO READ DATA
    # The macros are never read after reset, so their read data is unknown. Both benches load the
    # same random word into the read registers of the models, so the registers behind DOUT compare.
    inputs = [(port, width, rng.getrandbits(width)) for port, width in CAPTURE_INPUTS]
    macro_data = []
    for cell_name, cell_type in macros:
        model, outputs = MACRO_OUTPUTS[cell_type]
        for register, width in outputs:
            macro_data.append((cell_name, model, register, width, rng.getrandbits(width)))

    # LOAD FILE
    with open(arguments.output + "/load.mem", "w") as file:
        for chain in range(CHAINS):
            file.write("@%x\n" % (chain * MAX_BITS))
            file.write("0\n")
            for position in range(1, lengths[chain] + 1):
                file.write("%d\n" % load[(chain, position)])

    # BENCH INCLUDES
    def input_task():
        lines = ["  task automatic apply_capture_inputs();"]
        lines += ["    %s = %d'h%x;" % (port, width, value) for port, width, value in inputs]
        return lines + ["  endtask", ""]

    def macro_task(path):
        lines = ["  task automatic load_macro_outputs();"]
        for cell_name, model, register, width, value in macro_data:
            lines.append("    %s.%s.%s = %d'h%x;" % (path(cell_name), model, register, width, value))
        return lines + ["  endtask", ""]

    with open(arguments.output + "/netlist_capture.svh", "w") as file:
        lines = input_task() + macro_task(netlist_path)
        lines.append("  task automatic write_unscanned(input int file);")
        for name in unscanned:
            lines.append('    $fdisplay(file, "unscanned %%s %%b", "%s", %s.Q);' % (name, netlist_path(name)))
        lines += ["  endtask", ""]
        file.write("\n".join(lines))

    read_back = sorted({kind[1] for kind in mapping.values() if kind[0] != "none"})
    with open(arguments.output + "/rtl_capture.svh", "w") as file:
        lines = input_task() + macro_task(lambda cell: rtl_path(cell.replace(".", " ")))
        # A bit left out of the deposit keeps its RTL value, so such a register is read first.
        lines.append("  task automatic deposit_registers();")
        for base in sorted(deposit):
            width, path, _ = registers[base]
            mask = sum(1 << bit for bit in deposit[base])
            value = sum(bit_value << bit for bit, bit_value in deposit[base].items())
            lines.append("    begin")
            lines.append("      logic [%d:0] value;" % (width - 1))
            if mask != (1 << width) - 1:
                lines.append("      value = {>>{%s}};" % path)
                lines.append("      value = (value & ~%d'h%x) | %d'h%x;" % (width, mask, width, value))
            else:
                lines.append("      value = %d'h%x;" % (width, value))
            lines.append("      {>>{%s}} = value;" % path)
            lines.append("    end")
        lines += ["  endtask", ""]
        lines.append("  task automatic write_registers(input int file);")
        for base in read_back:
            width, path, _ = registers[base]
            lines.append("    begin")
            lines.append("      logic [%d:0] value;" % (width - 1))
            lines.append("      value = {>>{%s}};" % path)
            lines.append('      $fdisplay(file, "register %%s %%b", "%s", value);' % base)
            lines.append("    end")
        lines += ["  endtask", ""]
        file.write("\n".join(lines))

    # MAP
    with open(arguments.output + "/map.txt", "w") as file:
        for base, pairs in sorted(encodings.items()):
            for old, new in pairs:
                file.write("code %s %s %s\n" % (base, old, new))
        for chain, position, name in chains:
            file.write("scan %d %d %s %s\n" % (chain, position, name, " ".join(str(field) for field in mapping[name])))
        for name in unscanned:
            file.write("unscanned - - %s %s\n" % (name, " ".join(str(field) for field in mapping[name])))
    with open(arguments.output + "/rtl_only.txt", "w") as file:
        for kind, bits in others.items():
            for base, bit, detail in bits:
                file.write("%s %s[%d] %s\n" % (kind, base, bit, detail))

    # REPORT
    count = {kind: sum(1 for name in scan_flops if mapping[name][0] == kind) for kind in ("name", "state", "none")}
    inverted = sum(1 for name in scan_flops if mapping[name][0] != "none" and mapping[name][3])
    print("capture: seed %d, %d scan flops, %d mapped by name, %d through the state codes of %d registers"
          % (arguments.seed, len(scan_flops), count["name"], count["state"], len(states)))
    print("capture: %d mapped flops hold their register bit inverted (reset value 1)" % inverted)
    for base, (old, new) in sorted(states.items()):
        print("capture: %s loaded with state %s (netlist code %s)" % (base, old, new))
    print("capture: %d scan flops with no RTL register, limit %d (%.0f%%)"
          % (count["none"], int(UNMAPPED_LIMIT * len(scan_flops)), 100 * UNMAPPED_LIMIT))
    for name in scan_flops:
        if mapping[name][0] == "none":
            print("capture: no RTL register for %s" % name)
    unscanned_unmapped = [name for name in unscanned if mapping[name][0] == "none"]
    for name in unscanned_unmapped:
        print("capture: no RTL register for the unscanned flop %s" % name)
    print("capture: %d RTL register bits have no netlist flop: %d constant, %d sharing a scanned flop, %d unread, %d unexplained"
          % (sum(len(bits) for bits in others.values()), len(others["constant"]), len(others["merged"]),
             len(others["unread"]), len(others["unexplained"])))
    for base, bit, detail in others["unexplained"]:
        print("capture: RTL register bit %s[%d] has no netlist flop and keeps its RTL value (%s)" % (base, bit, detail))

    if count["none"] > UNMAPPED_LIMIT * len(scan_flops) or unscanned_unmapped:
        fail("%d scan flops and %d unscanned flops have no RTL register" % (count["none"], len(unscanned_unmapped)))


# COMPARISON
def compare(arguments):
    codes = {}
    flops = []
    with open(arguments.map) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "code":
                codes.setdefault(fields[1], {})[fields[2]] = fields[3]
            else:
                flops.append(fields)

    netlist = {}
    with open(arguments.netlist_result) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "unscanned":
                netlist[fields[1]] = fields[2]
            elif len(fields) == 3:
                netlist[(int(fields[0]), int(fields[1]))] = fields[2]
            else:
                fail("netlist result line not understood: " + line.strip())

    loaded = {}
    with open(arguments.load) as file:
        for line in file:
            if line.startswith("@"):
                chain, position = int(line[1:], 16) // MAX_BITS, 0
            else:
                loaded[(chain, position)] = line.strip()
                position += 1

    rtl = {}
    with open(arguments.rtl_result) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 3 or fields[0] != "register":
                fail("RTL result line not understood: " + line.strip())
            rtl[fields[1]] = fields[2]

    compared = {"scan": 0, "unscanned": 0}
    differing = {"scan": 0, "unscanned": 0}
    mismatches = []
    unmapped = 0
    changed = 0
    for fields in flops:
        place, chain, position, name, kind = fields[:5]
        key = name if place == "unscanned" else (int(chain), int(position))
        where = "unscanned flop" if place == "unscanned" else "chain %s position %s" % (chain, position)
        if key not in netlist:
            fail("the netlist gave no value for %s %s" % (where, name))
        if kind == "none":
            unmapped += 1
            continue
        register, index, inverted = fields[5], int(fields[6]), int(fields[7])
        if register not in rtl:
            fail("the RTL gave no value for " + register)
        value = rtl[register]
        if kind == "name":
            expected = str(int(value[len(value) - 1 - index]) ^ inverted)
            note = " (inverted)" if inverted else ""
        else:
            new = codes[register].get(value)
            expected = "none" if new is None else str(code_bit(new, index) ^ inverted)
            note = " (RTL state %s%s)" % (value, ", inverted" if inverted else "")
        compared[place] += 1
        changed += place == "scan" and loaded.get(key) != expected
        if netlist[key] != expected:
            differing[place] += 1
            mismatches.append("CAPTURE FAIL %s %s: netlist %s, RTL %s%s" % (where, name, netlist[key], expected, note))

    for message in mismatches[:REPORT_LIMIT]:
        print(message)
    if len(mismatches) > REPORT_LIMIT:
        print("capture: %d more mismatches not listed" % (len(mismatches) - REPORT_LIMIT))
    print("capture: %d scan bits compared, %d mismatches, %d unmapped" % (compared["scan"], differing["scan"], unmapped))
    print("capture: %d of the compared scan bits take a new value at the capture edge" % changed)
    print("capture: %d unscanned phase controller bits compared by probe, %d mismatches"
          % (compared["unscanned"], differing["unscanned"]))
    if mismatches:
        fail("%d captured bits differ from the RTL" % len(mismatches))
    if changed == 0:
        fail("the capture edge changed no bit")
    print("NETSIM PASS capture")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("prepare")
    making.add_argument("--chains", required=True)
    making.add_argument("--netlist", required=True)
    making.add_argument("--registers", required=True)
    making.add_argument("--synthesized", required=True)
    making.add_argument("--synth-log", required=True)
    making.add_argument("--seed", type=int, default=1)
    making.add_argument("--output", required=True)
    checking = commands.add_parser("compare")
    checking.add_argument("--map", required=True)
    checking.add_argument("--load", required=True)
    checking.add_argument("--netlist-result", required=True)
    checking.add_argument("--rtl-result", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
