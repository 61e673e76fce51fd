#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "lydney_mc"
WRAPPER = "bank_loads_top"
DUT_SCOPE = f"{WRAPPER}.bench.dut"
PLUSARGS = ["+test=workload", "+seed=1", "+period_ns=10"]
CORE_CLOCK = "clk"
CORE_PERIOD_NS = 10.0
MARGIN_NS = 20.0
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe"}
OTHER_STATE_TYPES = {"$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce", "$dlatch",
                     "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memwr", "$memwr_v2"}

UNITS = {
    "u_core.u_clock_reset": "clock and reset",
    "u_core.u_host_link": "host link",
    "u_core.u_packet_decoder": "packet decoder",
    "u_core.u_config": "configuration",
    "u_core.u_point_buffer": "point buffer",
    "u_core.u_mbist": "BIST",
    "u_core.u_planner": "planner",
    "u_core.u_interpolator": "interpolator",
    "u_core.g_lane[*].u_lane": "servo lane",
    "u_core.u_capture": "capture",
    "u_core.u_pwm": "PWM",
}

# Each listed bank is named by one of its registers, below the chip top.
LISTED_BANKS = [
    ("interpolator control point copy", "u_core.u_interpolator.coordinate"),
    ("interpolator pipeline registers", "u_core.u_interpolator.weighted_basis"),
    ("servo lane loop state", "u_core.g_lane[*].u_lane.integral_q"),
    ("servo lane operand registers", "u_core.g_lane[*].u_lane.operand_a"),
    ("planner registers", "u_core.u_planner.state"),
    ("capture shift registers", "u_core.u_capture.adc_shift"),
    ("PWM compare registers", "u_core.u_pwm.shadow"),
    ("point buffer ring pointers", "u_core.u_point_buffer.ring_wr_ptr"),
    ("packet decoder body", "u_core.u_packet_decoder.body"),
    ("host link FIFO entries", "u_core.u_host_link.g_entry[*].entry"),
    ("configuration registers", "u_core.u_config.cfg_feed"),
    ("BIST registers", "u_core.u_mbist.bist_addr"),
]


def fail(message):
    print(f"BANK LOADS FAIL {message}", flush=True)
    sys.exit(1)


def note(message):
    print(message, flush=True)


def run(command, log, timeout=1200):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"time-out after {timeout} s"
        except FileNotFoundError as error:
            return str(error)


def collapse(path):
    return re.sub(r"\b(g_\w+)\[\d+\]", r"\1[*]", path)


def base_name(register):
    return re.sub(r"(\[\d+\])+$", "", collapse(register))


# KIT FILES
def kit_files():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    kit = os.path.join(kit, "ihp-sg13g2", "libs.ref")
    libraries = [
        f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        f"{kit}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib",
    ]
    srams = f"{kit}/sg13g2_sram/verilog"
    models = [
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{srams}/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
        f"{srams}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{srams}/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
        f"{srams}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for path in libraries + models:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    return libraries, models


# ELABORATION
# The RTL is read as synthesis reads it and flattened, and opt_dff turns every hold multiplexer into
# a flop enable. Synchronous resets stay in front of D, so the enable is the whole load condition.
# The wide multiplexers are lowered afterwards, because the Verilog writer has no form for them.
def elaborate(build, rtl, libraries):
    script = os.path.join(build, "elaborate.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"read_slang --top {TOP} --ignore-assertions {' '.join(rtl)}\n")
        handle.write(f"hierarchy -check -top {TOP}\nproc\nflatten\n")
        handle.write(f"write_json {build}/rtl.json\n")
        handle.write("opt_expr\nopt_clean\nopt_dff -nosdff\nopt_clean\nbmuxmap\ndemuxmap\nbwmuxmap\n")
        handle.write(f"write_json {build}/model.json\nwrite_rtlil {build}/model.il\n")
    status = run(["yosys", "-q", "-l", f"{build}/elaborate.log", "-s", script], f"{build}/elaborate.out")
    if status != 0:
        fail(f"Yosys could not elaborate the RTL ({status}, see {build}/elaborate.log)")


def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    if TOP not in design["modules"]:
        fail(f"{path} has no module {TOP}")
    module = design["modules"][TOP]
    public = collections.defaultdict(list)
    private = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                (private if net["hide_name"] else public)[bit].append((name, index, offset + index))
    return module, public, private


def width(cell):
    value = cell["parameters"]["WIDTH"]
    return int(value, 2) if isinstance(value, str) else value


def flag(cell, name, default=1):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if isinstance(value, str) else value


# read_slang gives every register with an asynchronous reset as an $aldff, which opt_dff then
# turns into an $adff, so only the elaborated RTL may hold them.
def state_cells(module, types=FLOP_TYPES):
    cells = {}
    for name, cell in module["cells"].items():
        if cell["type"] in OTHER_STATE_TYPES - types:
            fail(f"state element {name} of type {cell['type']} is not counted by this script")
        if cell["type"] in types:
            cells[name] = cell
    return cells


# Register, scope and bank of a flop, from the read_slang driver names before optimization.
def register_scope(register, module):
    wire = None
    for name in module["netnames"]:
        if (register == name or register.startswith((name + ".", name + "["))) and (wire is None or len(name) > len(wire)):
            wire = name
    if wire is None:
        fail(f"register {register} has no wire")
    levels = module["netnames"][wire].get("attributes", {}).get("hdlname", wire).split(" ")
    scope = ".".join(levels[:-1])
    return wire, scope


def bank_key(cell, scope):
    source = cell["attributes"].get("src", "").split("|")[0]
    match = re.match(r"(?:.*/)?([\w.]+):(\d+)", source)
    if not match:
        fail(f"flop with no source line in scope {scope}")
    return (f"{match.group(1)}:{match.group(2)}", collapse(scope))


def registers(build):
    rtl_module, rtl_public, _ = read_netlist(f"{build}/rtl.json")
    aliases = {}
    rtl_bits = collections.Counter()
    bit_names = {}
    scopes = {}
    for name, cell in state_cells(rtl_module, FLOP_TYPES | {"$aldff", "$aldffe"}).items():
        if not name.startswith("$driver$"):
            fail(f"flop {name} is not named after its register")
        register = name[len("$driver$"):]
        if register not in scopes:
            scopes[register] = register_scope(register, rtl_module)
        bank = bank_key(cell, scopes[register][1])
        rtl_bits[bank] += width(cell)
        for position, bit in enumerate(cell["connections"]["Q"]):
            for wire, index, declared in rtl_public.get(bit, []):
                aliases[(wire, index)] = (register, position)
                bit_names[f"{wire}[{declared}]"] = bank
                bit_names.setdefault(wire, bank)
    model, public, private = read_netlist(f"{build}/model.json")
    flops = []
    for name, cell in sorted(state_cells(model).items()):
        clock = cell["connections"]["CLK"][0]
        enable = cell["connections"].get("EN", [None])[0]
        for position, bit in enumerate(cell["connections"]["Q"]):
            found = [aliases[(wire, index)] for wire, index, _ in public.get(bit, []) if (wire, index) in aliases]
            if not found:
                fail(f"flop {name} bit {position} has no RTL register")
            register = found[0][0]
            wire, scope = scopes[register]
            names = [(w, i) for w, i, _ in public.get(bit, []) if w == wire]
            if not names:
                fail(f"flop bit of {register} is not on the wire {wire}")
            flops.append({
                "register": register,
                "bank": bank_key(cell, scope),
                "q": names[0],
                "clock": clock,
                "clock_polarity": flag(cell, "CLK_POLARITY"),
                "enable": enable,
                "enable_polarity": flag(cell, "EN_POLARITY"),
            })
    return flops, rtl_bits, bit_names, model, public, private


# SIMULATION MODEL
# Only the flop outputs, their clocks and their enables keep public names, so that the trace holds
# little else. A private net that carries an enable or a clock gets a public name of its own.
def model_verilog(build, flops, model, public, private):
    kept = set(model["ports"])
    renames = {}
    signals = {}

    def signal_of(bit, label):
        if not isinstance(bit, int):
            return None
        if bit in signals:
            return signals[bit]
        if public.get(bit):
            wire, index, _ = min(public[bit], key=lambda entry: (len(entry[0]), entry[0]))
        elif private.get(bit):
            old, index, _ = private[bit][0]
            wire = renames.setdefault(old, f"activity_{label}_{len(renames)}")
        else:
            fail(f"{label} bit {bit} has no net")
        kept.add(wire)
        signals[bit] = (wire, index)
        return signals[bit]

    for flop in flops:
        kept.add(flop["q"][0])
        flop["clock_signal"] = signal_of(flop["clock"], "clock")
        flop["enable_signal"] = None
        if flop["enable"] is not None:
            if isinstance(flop["enable"], str):
                if flop["enable"] != str(flop["enable_polarity"]):
                    fail(f"flop of {flop['register']} has an enable tied off")
            else:
                flop["enable_signal"] = signal_of(flop["enable"], "enable")
        if flop["clock_signal"] is None:
            fail(f"flop of {flop['register']} has a constant clock")

    script = os.path.join(build, "model.ys")
    hidden = 0
    with open(script, "w") as handle:
        handle.write(f"read_rtlil {build}/model.il\ncd {TOP}\n")
        for old, new in sorted(renames.items()):
            handle.write(f"rename {old} {new}\n")
        for name, net in sorted(model["netnames"].items()):
            if not net["hide_name"] and name not in kept:
                handle.write(f"rename {name} $activity$hidden${hidden}\n")
                hidden += 1
        handle.write(f"cd ..\nwrite_verilog -noattr {build}/model.v\n")
    status = run(["yosys", "-q", "-l", f"{build}/model.log", "-s", script], f"{build}/model.out")
    if status != 0:
        fail(f"Yosys could not write the simulation model ({status}, see {build}/model.log)")
    signals = {flop["q"][0] for flop in flops} | {flop["clock_signal"][0] for flop in flops}
    signals |= {flop["enable_signal"][0] for flop in flops if flop["enable_signal"]}
    note(f"model: {len(flops)} flop bits, {len(signals)} traced wires, {len(renames)} nets named, {hidden} names hidden")


# BENCHES
PADS = """module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd; endmodule
module sg13g2_IOPadVss; endmodule
module sg13g2_IOPadIOVdd; endmodule
module sg13g2_IOPadIOVss; endmodule
"""

WRAPPER_TEXT = """`timescale 1ns/1ps
module bank_loads_top;
  lydney_mc_tb bench ();
  real   dump_from_ns;
  real   dump_to_ns;
  string dump_file;
  initial begin
    if ($value$plusargs("dump_from_ns=%f", dump_from_ns) && $value$plusargs("dump_to_ns=%f", dump_to_ns)
        && $value$plusargs("dump_file=%s", dump_file)) begin
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars;
      #(dump_to_ns - dump_from_ns);
      $display("DUMP END %0.0f", $realtime);
      $finish;
    end
  end
endmodule
"""


def verilator(build, folder, top, files, trace=False):
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "--top-module", top, "-Mdir", f"{build}/{folder}"]
    if trace:
        command += ["--trace", f"{build}/trace.vlt"]
    status = run(command + files, f"{build}/{folder}.build.log")
    executable = f"{build}/{folder}/V{top}"
    if status != 0 or not os.path.isfile(executable):
        fail(f"Verilator could not build {folder} ({status}, see {build}/{folder}.build.log)")
    return executable


def bench_run(executable, log, extra=()):
    status = run([executable] + PLUSARGS + list(extra), log)
    if status != 0:
        fail(f"{os.path.basename(log)}: the bench ended with status {status}")


def window_figures(log):
    if not os.path.isfile(log):
        fail(f"{log} is missing")
    text = open(log).read()
    figures = {}
    for key in ("workload_from_ns", "workload_to_ns"):
        match = re.search(rf"^FIGURE {key} (\d+(?:\.\d+)?)\s*$", text, re.M)
        if not match:
            fail(f"{log} has no FIGURE {key}")
        figures[key] = float(match.group(1))
    # Verilator adds its own summary lines, which begin with a dash, after the bench's last line.
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if re.search(r"^BENCH FAIL", text, re.M) or not lines or lines[-1] != "BENCH PASS":
        fail(f"{log} does not end in BENCH PASS")
    if figures["workload_to_ns"] <= figures["workload_from_ns"]:
        fail(f"{log}: the window {figures['workload_from_ns']} to {figures['workload_to_ns']} ns is empty")
    return figures["workload_from_ns"], figures["workload_to_ns"]


def simulate(build, rtl, models):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]["files"]
    bench_top = design["bench"]["top"]
    packages = [file for file in rtl if file.endswith("_pkg.sv")]
    pads = os.path.join(build, "pads.v")
    wrapper = os.path.join(build, "bank_loads_top.sv")
    open(pads, "w").write(PADS)
    open(wrapper, "w").write(WRAPPER_TEXT)
    # The trace holds the model alone. A file that instantiates the model can only be left out by scope,
    # because Verilator drops every instance below a file that has tracing off.
    leaves = [os.path.join(ROOT, file) for file in bench
              if not re.search(rf"^\s*module\s+{bench_top}\b", open(os.path.join(ROOT, file)).read(), re.M)]
    with open(os.path.join(build, "trace.vlt"), "w") as handle:
        handle.write("`verilator_config\n")
        for scope in (WRAPPER, f"{WRAPPER}.bench"):
            handle.write(f'tracing_off -scope "{scope}" -levels 1\n')
        for package in packages:
            handle.write(f'tracing_off -scope "{os.path.basename(package)[:-3]}"\n')
        for path in leaves + models + [pads]:
            handle.write(f'tracing_off -file "{path}"\n')
    bench = [os.path.join(ROOT, file) for file in bench]

    start = time.time()
    executable = verilator(build, "rtl_bench", bench_top, rtl + bench + models + [pads])
    bench_run(executable, f"{build}/rtl_bench.log")
    window = window_figures(f"{build}/rtl_bench.log")
    note(f"RTL bench: window {window[0]:.0f} to {window[1]:.0f} ns ({time.time() - start:.0f} s)")

    start = time.time()
    executable = verilator(build, "model_bench", WRAPPER, packages + [f"{build}/model.v", wrapper] + bench + models + [pads],
                           trace=True)
    bench_run(executable, f"{build}/model_bench.log")
    window_figures(f"{build}/model_bench.log")
    figures = [re.findall(r"^FIGURE .*$", open(f"{build}/{name}.log").read(), re.M) for name in ("rtl_bench", "model_bench")]
    if figures[0] != figures[1]:
        fail(f"the elaborated model prints other figures than the RTL: {' '.join(set(figures[1]) - set(figures[0]))}")
    vcd = f"{build}/window.vcd"
    bench_run(executable, f"{build}/model_dump.log", [f"+dump_from_ns={window[0] - MARGIN_NS:.0f}",
              f"+dump_to_ns={window[1] + MARGIN_NS:.0f}", f"+dump_file={vcd}"])
    note(f"model bench: BENCH PASS, the RTL's {len(figures[0])} figures, {os.path.getsize(vcd) / 1e6:.0f} MB trace "
         f"({time.time() - start:.0f} s)")
    return window, vcd


# COUNTING
def read_header(handle):
    scopes = []
    variables = {}
    timescale = None
    for line in handle:
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope":
            scopes.append(tokens[2])
        elif tokens[0] == "$upscope":
            scopes.pop()
        elif tokens[0] == "$var":
            size, code, name = int(tokens[2]), tokens[3], tokens[4]
            variables[".".join(scopes + [name])] = (code, size)
        elif tokens[0] == "$timescale":
            text = " ".join(tokens[1:]) if len(tokens) > 1 and tokens[1] != "$end" else next(handle).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                fail(f"unread timescale '{text}'")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            timescale = int(match.group(1)) * scale
        elif tokens[0] == "$enddefinitions":
            break
    else:
        fail("the trace ends in its header")
    if timescale is None:
        fail("the trace has no timescale")
    return variables, timescale


def count(vcd, window, flops, rtl_bits):
    banks = sorted({flop["bank"] for flop in flops} | set(rtl_bits))
    number = {bank: index for index, bank in enumerate(banks)}
    handle = open(vcd)
    variables, timescale = read_header(handle)

    def code_of(signal):
        name = f"{DUT_SCOPE}.{signal[0]}"
        if name not in variables:
            fail(f"the trace has no signal {signal[0]}")
        return variables[name]

    # Loads are grouped by clock bit and enable bit, changes by traced register wire.
    sizes = {}
    units = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    unit_bits = collections.defaultdict(lambda: collections.defaultdict(int))
    masks = collections.defaultdict(lambda: collections.defaultdict(int))
    for flop in flops:
        code, size = code_of(flop["q"])
        sizes[code] = size
        masks[code][number[flop["bank"]]] |= 1 << flop["q"][1]
        clock, clock_size = code_of(flop["clock_signal"])
        sizes[clock] = clock_size
        enable = None
        if flop["enable_signal"]:
            enable_code, enable_size = code_of(flop["enable_signal"])
            sizes[enable_code] = enable_size
            enable = (enable_code, enable_size - 1 - flop["enable_signal"][1], str(flop["enable_polarity"]))
        clock_key = (clock, clock_size - 1 - flop["clock_signal"][1], flop["clock_polarity"])
        units[clock_key][enable][number[flop["bank"]]] += 1
        unit_bits[(clock_key, enable)][code] |= 1 << flop["q"][1]
    core, core_size = code_of((CORE_CLOCK, 0))
    sizes[core] = core_size
    clocks_by_code = collections.defaultdict(list)
    for clock_key in units:
        clocks_by_code[clock_key[0]].append(clock_key)
    masks = {code: list(entries.items()) for code, entries in masks.items()}
    flop_mask = {code: sum(mask for _, mask in entries) for code, entries in masks.items()}
    units = {clock_key: [(enable, list(entries.items()), list(unit_bits[(clock_key, enable)].items()))
                         for enable, entries in by_enable.items()]
             for clock_key, by_enable in units.items()}
    unloaded = collections.Counter()

    loads = [0] * len(banks)
    last_load = [-1] * len(banks)
    bit_loads = [0] * len(banks)
    changes = [0] * len(banks)
    last_change = [-1] * len(banks)
    toggles = [0] * len(banks)
    edges = collections.Counter()
    off_grid = set()
    values = {}
    pending = {}
    cycle = -1
    first = True
    last_time = None
    start_ns, end_ns = window

    def step(now_ns):
        nonlocal cycle, first
        if first:
            values.update(pending)
            missing = [code for code in sizes if code not in values]
            if missing:
                fail(f"the trace gives no start value for {len(missing)} signals")
            if now_ns >= start_ns:
                fail(f"the trace starts at {now_ns:.0f} ns, not before the window")
            first = False
            return
        rising = []
        for code in pending.keys() & clocks_by_code.keys():
            old, new = values[code], pending[code]
            for clock_key in clocks_by_code[code]:
                position, polarity = clock_key[1], clock_key[2]
                if old[position] != new[position] and new[position] == ("1" if polarity else "0"):
                    rising.append(clock_key)
        core_edge = core in pending and values[core] == "0" and pending[core] == "1"
        if core_edge and start_ns <= now_ns < end_ns:
            cycle += 1
        if cycle >= 0 and now_ns < end_ns:
            loaded = collections.defaultdict(int)
            for clock_key in rising:
                edges[clock_key] += 1
                if not core_edge:
                    off_grid.add(clock_key)
                for enable, entries, targets in units[clock_key]:
                    if enable is not None and values[enable[0]][enable[1]] != enable[2]:
                        continue
                    for code, mask in targets:
                        loaded[code] |= mask
                    for bank, bits in entries:
                        bit_loads[bank] += bits
                        if last_load[bank] != cycle:
                            last_load[bank] = cycle
                            loads[bank] += 1
            for code in pending.keys() & masks.keys():
                difference = int(values[code], 2) ^ int(pending[code], 2)
                if not difference:
                    continue
                stray = difference & flop_mask[code] & ~loaded[code]
                if stray:
                    unloaded[code] += stray.bit_count()
                for bank, mask in masks[code]:
                    flips = difference & mask
                    if flips:
                        toggles[bank] += flips.bit_count()
                        if last_change[bank] != cycle:
                            last_change[bank] = cycle
                            changes[bank] += 1
        values.update(pending)

    for line in handle:
        kind = line[0]
        if kind == "#":
            if last_time is not None:
                step(last_time * timescale)
            pending.clear()
            if not line[1:].strip().isdigit():
                fail(f"unread time '{line.strip()}' in the trace")
            last_time = int(line[1:])
        elif kind in "01xzXZ":
            code = line[1:].strip()
            if code in sizes:
                pending[code] = kind
        elif kind in "rR$\n":
            continue
        elif kind in "bB":
            fields = line[1:].split()
            if len(fields) != 2:
                fail(f"unread value '{line.strip()}' in the trace")
            value, code = fields
            if code in sizes:
                size = sizes[code]
                if len(value) < size:
                    value = value.rjust(size, "0" if value[0] in "01" else value[0])
                if set(value) - {"0", "1"}:
                    fail(f"unknown value on a traced signal at {last_time * timescale:.0f} ns")
                pending[code] = value
        else:
            fail(f"unread line '{line.strip()}' in the trace")
    if last_time is None:
        fail("the trace has no values")
    step(last_time * timescale)
    if last_time * timescale < end_ns:
        fail(f"the trace ends at {last_time * timescale:.0f} ns, before the window end at {end_ns:.0f} ns")
    # Every flop bit that changes must have been loaded on that edge, which checks both the enables
    # and the sampling of them before the edge.
    if unloaded:
        names = {code: name for name, (code, _) in variables.items()}
        worst = ", ".join(f"{names[code][len(DUT_SCOPE) + 1:]} ({number})" for code, number in unloaded.most_common(3))
        fail(f"{sum(unloaded.values())} flop bit changes without a load, most on {worst}")
    expected = round((end_ns - start_ns) / CORE_PERIOD_NS)
    cycles = cycle + 1
    if abs(cycles - expected) > 1:
        fail(f"{cycles} core clock edges in the window, {expected} expected")

    # A clock is named by how it pulses in the window: on the core edges or off them, and on every
    # edge of its domain or on some (gated).
    bits = collections.Counter(flop["bank"] for flop in flops)
    domains = collections.defaultdict(set)
    free = collections.Counter()
    host_edges = max((edges[clock_key] for clock_key in off_grid), default=0)
    for flop in flops:
        code, size = code_of(flop["clock_signal"])
        clock_key = (code, size - 1 - flop["clock_signal"][1], flop["clock_polarity"])
        domain = "host" if clock_key in off_grid else "core"
        if edges[clock_key] < (host_edges if domain == "host" else cycles):
            domains[flop["bank"]].add(f"gated {domain}")
        else:
            domains[flop["bank"]].add(domain)
            free[flop["bank"]] += flop["enable_signal"] is None
    results = []
    for bank in banks:
        index = number[bank]
        measured = bits.get(bank, 0)
        results.append({
            "bank": bank,
            "rtl_bits": rtl_bits.get(bank, 0),
            "bits": measured,
            "free_bits": free.get(bank, 0),
            "load": loads[index] / cycles,
            "change": changes[index] / cycles,
            "bit_load": bit_loads[index] / (measured * cycles) if measured else 0.0,
            "toggle": toggles[index] / (measured * cycles) if measured else 0.0,
            "clocks": "+".join(sorted(domains.get(bank, ()))) or "none",
        })
    return results, cycles


# SYNTHESIZED FLOPS
# Synthesis names each flop after its output bit. A state register that synthesis recoded has more
# bits than the RTL, so a bit is also looked up by its register alone.
def synthesized(netlist, bit_names):
    if not os.path.isfile(netlist):
        fail(f"{netlist} is missing")
    counts = collections.Counter()
    unmapped = []
    pattern = re.compile(r"^\s*(sg13g2_s?df\w+)\s+\\(\S+?)(\$_\w+)?\s+\(")
    for line in open(netlist):
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(2)
        bank = bit_names.get(name) or bit_names.get(re.sub(r"\[\d+\]$", "", name))
        if bank is None:
            unmapped.append(name)
        else:
            counts[bank] += 1
    total = sum(counts.values()) + len(unmapped)
    if total == 0:
        fail(f"{netlist} has no flip-flop")
    return counts, total, unmapped


# REPORT
def describe(bank, flops):
    scope = bank[1]
    unit = max((path for path in UNITS if scope == path or scope.startswith(path + ".")), key=len, default=None)
    prefix = unit + "." if unit else ""
    names = collections.Counter()
    for flop in flops:
        if flop["bank"] == bank:
            name = base_name(flop["register"])
            names[name[len(prefix):] if name.startswith(prefix) else name] += 1
    return UNITS.get(unit, scope), [name for name, _ in sorted(names.items(), key=lambda entry: (-entry[1], entry[0]))]


def table(results, flops, synth, cycles, window, path):
    rows = []
    for result in sorted(results, key=lambda entry: (-entry["rtl_bits"], entry["bank"])):
        unit, names = describe(result["bank"], flops)
        if len(names) > 3:
            names = names[:2] + [f"{len(names) - 2} more"]
        row = [unit, ", ".join(names) or "(removed)", result["bank"][0], result["clocks"], str(result["rtl_bits"])]
        if synth is not None:
            row.append(str(synth[0].get(result["bank"], 0)))
        row.append(str(result["free_bits"]))
        row += [f"{result['load']:.4f}", f"{result['change']:.4f}", f"{result['bit_load']:.4f}", f"{result['toggle']:.4f}"]
        rows.append(row)
    header = ["Unit", "Registers", "Block", "Clock", "RTL bits"] + (["Synth flops"] if synth is not None else [])
    header += ["Free bits", "Load", "Change", "Bit load", "Bit toggle"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * size for size in widths)
    lines = [rule, "  ".join(text.ljust(size) for text, size in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(size) for text, size in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(path.replace(".rst", ".json"), "w") as handle:
        json.dump({"window_ns": window, "cycles": cycles, "banks": [dict(result, bank=list(result["bank"])) for result in results]},
                  handle, indent=1)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(os.environ.get("BUILD", "build"), "activity"))
    parser.add_argument("--vcd", help="trace of the window from an earlier run, counted instead of a new one")
    parser.add_argument("--log", help="log of the bench run that gives the window of --vcd")
    parser.add_argument("--banks", help="file of listed banks, a label and a register a line")
    parser.add_argument("--netlist", help="synthesized netlist whose flops are counted per bank")
    arguments = parser.parse_args()
    started = time.time()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    rtl = [os.path.join(ROOT, file) for file in design["files"]]
    libraries, models = kit_files()
    for tool in ("yosys", "verilator"):
        if subprocess.run(["which", tool], stdout=subprocess.DEVNULL).returncode != 0:
            fail(f"{tool} is not installed")

    listed = LISTED_BANKS
    if arguments.banks:
        listed = []
        for number, line in enumerate(open(arguments.banks), start=1):
            if line.strip() and not line.startswith("#"):
                fields = line.rsplit(None, 1)
                if len(fields) != 2:
                    fail(f"{arguments.banks}:{number}: expected a label and a register")
                listed.append((fields[0].strip(), fields[1]))

    if bool(arguments.vcd) != bool(arguments.log):
        fail("--vcd and --log go together")
    if arguments.log:
        window = window_figures(arguments.log)
    elaborate(build, rtl, libraries)
    flops, rtl_bits, bit_names, model, public, private = registers(build)
    registers_found = {base_name(flop["register"]) for flop in flops}
    for label, register in listed:
        if register not in registers_found:
            fail(f"listed bank '{label}' has no register {register}")
    model_verilog(build, flops, model, public, private)
    if arguments.vcd:
        vcd = arguments.vcd
    else:
        window, vcd = simulate(build, rtl, models)

    results, cycles = count(vcd, window, flops, rtl_bits)
    synth = synthesized(arguments.netlist, bit_names) if arguments.netlist else None
    lines = table(results, flops, synth, cycles, window, f"{build}/bank_loads.rst")
    print("\n".join(lines))
    measured = sum(result["bits"] for result in results)
    note(f"window: {window[0]:.0f} to {window[1]:.0f} ns, {cycles} core cycles")
    note(f"banks: {len(results)}, flop bits measured {measured} of {sum(rtl_bits.values())} in the RTL")
    if synth is not None:
        note(f"synthesized flops: {synth[1]} in {arguments.netlist}, {synth[1] - len(synth[2])} mapped to a bank")
        for name in synth[2]:
            note(f"  not mapped: {name}")
    note(f"BANK LOADS DONE in {time.time() - started:.0f} s, table in {build}/bank_loads.rst")


if __name__ == "__main__":
    main()
