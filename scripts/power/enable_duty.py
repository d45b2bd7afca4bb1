import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

GATE_CELL = "ICGx1_ASAP7_75t_L"
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}
ENABLED_TYPES = {"$dffe", "$sdffe", "$sdffce"}
MEMORY_WRAPPER = re.compile(r"saca_(sram|regfile)_")

# clock and enable pins of each memory model, by port
MACRO_PORTS = {
    "fakeram_256x64": [("clk", "ce_in", "")],
    "fakeram7_256x32": [("clk", "ce_in", "")],
    "fakeram7_128x64": [("clk", "ce_in", "")],
    "fakeregfile_128x64": [("rclk", "ren_in", "read"), ("wclk", "wen_in", "write")],
}

here = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"enable_duty: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd, environment=None, timeout=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - start


def number(value):
    if isinstance(value, int):
        return value
    return int(value, 2)


parser = argparse.ArgumentParser(description="share of workload cycles with each register group's and memory's enable low")
parser.add_argument("level", choices=["saca_lane", "saca_recursion"])
parser.add_argument("--tree", default=os.path.normpath(os.path.join(here, "..", "..")),
                    help="source tree to measure (default: this checkout)")
parser.add_argument("--out", help="output folder (default: build/enable_duty/LEVEL in this checkout)")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600, help="bench run limit in seconds")
arguments = parser.parse_args()

checkout = os.path.normpath(os.path.join(here, "..", ".."))
tree = os.path.abspath(arguments.tree)
out = os.path.abspath(arguments.out or os.path.join(checkout, "build", "enable_duty", arguments.level))
jobs = min(arguments.jobs, 4)
os.makedirs(out, exist_ok=True)
for name in ["enable_duty.tsv", "enable_duty.txt", "bench_workload.log", "gated.v", "gated.json"]:
    if os.path.exists(os.path.join(out, name)):
        os.remove(os.path.join(out, name))

for tool in ["yosys", "verilator", "make", "g++"]:
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")

description_path = os.path.join(tree, "designs", f"{arguments.level}.json")
if not os.path.isfile(description_path):
    fail(f"no design description {description_path}")
description = json.load(open(description_path))
top = description["top"]
design_files = description["files"]
macros = description.get("macros", [])
bench = description["bench"]
reset_port = description["reset"]["port"]
reset_high = description["reset"]["active"] == "high"
clock_port = description["clocks"][0]["port"]
period = description["clocks"][0]["period_ns"]
for name in design_files + bench["files"]:
    if not os.path.isfile(os.path.join(tree, name)):
        fail(f"missing file {name} in {tree}")
for name in macros:
    if name not in MACRO_PORTS:
        fail(f"no enable pins known for the memory model {name}")

macro_files = sorted(os.path.relpath(path, tree) for path in glob.glob(os.path.join(tree, "tb", "macros", "*.v")))
model_names = []
for name in macro_files:
    model_names += re.findall(r"^\s*module\s+(\w+)", open(os.path.join(tree, name)).read(), re.M)
if GATE_CELL not in model_names:
    fail(f"no model of {GATE_CELL} in {tree}/tb/macros")

# elaboration and groups

environment = dict(os.environ)
environment.update({
    "ENABLE_TOP": top,
    "ENABLE_MACRO_FILES": " ".join(macro_files),
    "ENABLE_DESIGN_FILES": " ".join(design_files),
    "ENABLE_BLACKBOXES": " ".join(model_names),
    "ENABLE_OUTPUT": os.path.join(out, "elaborated.json"),
})
code, elaborate_time = run(["yosys", "-m", "slang", "-c", os.path.join(here, "elaborate.tcl")],
                           os.path.join(out, "elaborate.log"), tree, environment)
if code != 0:
    fail(f"elaboration failed, see {out}/elaborate.log")

design = json.load(open(os.path.join(out, "elaborated.json")))
module = design["modules"][top]
cells = module["cells"]

# A flip-flop whose synchronous reset overrides its enable is clocked while the
# reset is high, so its gate enable is the enable or the reset, and the cell is
# rewritten as an enable-over-reset flip-flop on that net for clockgate.
next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
combined = {}


def one_bit_cell(kind, inputs):
    global next_bit
    output = next_bit
    next_bit += 1
    parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
    connections = {"A": [inputs[0]], "Y": [output]}
    directions = {"A": "input", "Y": "output"}
    if len(inputs) == 2:
        parameters.update({"B_SIGNED": 0, "B_WIDTH": 1})
        connections["B"] = [inputs[1]]
        directions["B"] = "input"
    cells[f"$enable_duty${output}"] = {"hide_name": 1, "type": kind, "parameters": parameters,
                                       "attributes": {}, "port_directions": directions,
                                       "connections": connections}
    module["netnames"][f"$enable_duty$net{output}"] = {"hide_name": 1, "bits": [output], "attributes": {}}
    return output


reset_over_enable = set()
for name, cell in list(cells.items()):
    if cell["type"] != "$sdffe":
        continue
    parameters = cell["parameters"]
    enable = cell["connections"]["EN"][0]
    reset = cell["connections"]["SRST"][0]
    key = (enable, number(parameters["EN_POLARITY"]), reset, number(parameters["SRST_POLARITY"]))
    if key not in combined:
        enable_high = enable if key[1] else one_bit_cell("$not", [enable])
        reset_high_bit = reset if key[3] else one_bit_cell("$not", [reset])
        combined[key] = one_bit_cell("$or", [enable_high, reset_high_bit])
    cell["type"] = "$sdffce"
    cell["connections"]["EN"] = [combined[key]]
    parameters["EN_POLARITY"] = 1
    reset_over_enable.add(name)
json.dump(design, open(os.path.join(out, "enables.json"), "w"))

environment["ENABLE_INPUT"] = os.path.join(out, "enables.json")
environment["ENABLE_OUTPUT"] = os.path.join(out, "gated")
code, gate_time = run(["yosys", "-c", os.path.join(here, "insert_gates.tcl")],
                      os.path.join(out, "insert_gates.log"), tree, environment)
if code != 0:
    fail(f"clock gate insertion failed, see {out}/insert_gates.log")

gated = json.load(open(os.path.join(out, "gated.json")))["modules"][top]

# register names: the public net on each flip-flop output, from the flip-flop's own file if possible
bit_names = {}
for net_name, net in gated["netnames"].items():
    if net["hide_name"]:
        continue
    source = net["attributes"].get("src", "").split(":")[0]
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            bit_names.setdefault(bit, []).append((net_name, source, index, len(net["bits"])))

flops_by_clock = {}
all_flops = 0
for name, cell in gated["cells"].items():
    if cell["type"] not in FLOP_TYPES:
        continue
    width = number(cell["parameters"]["WIDTH"])
    all_flops += width
    flops_by_clock.setdefault(cell["connections"]["CLK"][0], []).append((name, cell))

# gate cells that clockgate adds carry no pin directions, so clock pins are named here
clock_pins = {GATE_CELL: ["CLK"]}
clock_pins.update({macro: [clock for clock, _, _ in ports] for macro, ports in MACRO_PORTS.items()})
clock_loads = {}
for name, cell in gated["cells"].items():
    for pin in clock_pins.get(cell["type"], []):
        clock_loads.setdefault(cell["connections"][pin][0], []).append((name, cell, pin))

root_clock = gated["ports"][clock_port]["bits"]
gates = {}
for name, cell in gated["cells"].items():
    if cell["type"] != GATE_CELL:
        continue
    clock_out = cell["connections"]["GCLK"][0]
    flops = 0
    sources = set()
    register_bits = {}
    with_reset = 0
    for flop_name, flop in flops_by_clock.get(clock_out, []):
        flops += number(flop["parameters"]["WIDTH"])
        source = flop["attributes"].get("src", "?").split(":")[0]
        sources.add(source)
        if flop_name in reset_over_enable:
            with_reset += number(flop["parameters"]["WIDTH"])
        for bit in flop["connections"]["Q"]:
            names = bit_names.get(bit, [])
            own = [entry for entry in names if entry[1] == source]
            if own or names:
                net, _, index, width = (own or names)[0]
                register_bits.setdefault((net, width), []).append(index)
    registers = set()
    for (net, width), indices in register_bits.items():
        if len(indices) == width:
            registers.add(net)
        elif len(indices) == max(indices) - min(indices) + 1:
            registers.add(f"{net}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{net}[{indices[0]}]")
        else:
            registers.add(f"{net}[{len(indices)} of {width} bits]")
    memory = ""
    feeds = []
    for load_name, load, pin in clock_loads.get(clock_out, []):
        if load["type"] in MACRO_PORTS:
            memory = load_name.rsplit(".", 1)[0]
            port = [label for clock, _, label in MACRO_PORTS[load["type"]] if clock == pin][0]
            memory += f" {port}" if port else ""
        else:
            feeds.append(load_name)
    hierarchy = cell["attributes"].get("hdlname", "")
    if memory == "" and MEMORY_WRAPPER.search(cell["attributes"].get("src", "")) and flops == 0:
        fail(f"gate {name} sits in a memory wrapper but drives no memory")
    gates[name] = {"root": cell["connections"]["CLK"] == root_clock, "rtl": not name.startswith("enable_gate_"), "flops": flops, "sources": sorted(sources),
                   "registers": sorted(registers), "memory": memory, "feeds": feeds, "with_reset": with_reset,
                   "hierarchy": hierarchy}

memories = []
for name, cell in gated["cells"].items():
    if cell["type"] in MACRO_PORTS:
        for clock, enable, label in MACRO_PORTS[cell["type"]]:
            memories.append((name, clock, enable, label))
if len(memories) == 0:
    fail(f"no memory instances of {', '.join(macros)} in the elaborated design")

# probes and bench

probe_bind = os.path.join(out, "enable_probe_bind.sv")
reset_expression = reset_port if reset_high else f"!{reset_port}"
with open(probe_bind, "w") as handle:
    handle.write(f"bind {GATE_CELL} enable_probe u_enable_probe (.clk(CLK), .enable(ENA | SE));\n")
    for macro in sorted(set(cell["type"] for cell in gated["cells"].values() if cell["type"] in MACRO_PORTS)):
        for clock, enable, label in MACRO_PORTS[macro]:
            handle.write(f"bind {macro} enable_probe u_{label or 'access'}_probe (.clk({clock}), .enable({enable}));\n")
    handle.write(f"bind {top} enable_probe_start u_enable_probe_start (.reset({reset_expression}));\n")

packages = [name for name in design_files
            if re.search(r"^\s*package\s+\w+", open(os.path.join(tree, name)).read(), re.M)]
sources = ([os.path.join(tree, name) for name in packages]
           + [os.path.join(here, "enable_probe_pkg.sv")]
           + [os.path.join(tree, name) for name in macro_files]
           + [os.path.join(out, "gated.v"), os.path.join(here, "enable_probe_start.sv"),
              os.path.join(here, "enable_probe.sv"), probe_bind]
           + [os.path.join(tree, name) for name in bench["files"]])
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
           # the flattened netlist's escaped names run past the simulator's default symbol
           # length, beyond which it hashes them and the probes' paths no longer match a cell
           "--comp-limit-syms", "4096",
           "-j", str(jobs), "--top-module", bench["top"], "-Mdir", os.path.join(out, "obj"), "-o", "bench"]
command += [f"+incdir+{os.path.join(tree, name)}" for name in bench.get("inc", [])]
code, build_time = run(command + sources, os.path.join(out, "bench_build.log"), tree)
if code != 0:
    fail(f"the bench does not build on the gated netlist, see {out}/bench_build.log")

bench_log = os.path.join(out, "bench_workload.log")
# seed 1, as the sign-off's workload run takes it: the bench draws its stimulus
# from the simulator's seed, and another seed gives another workload
code, bench_time = run([os.path.join(out, "obj", "bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={period}"],
                       bench_log, tree, timeout=arguments.timeout)
lines = open(bench_log, errors="replace").read().splitlines()
verdict_lines = [line for line in lines
                 if line.strip() and not line.startswith(("FIGURE ", "- ", "ENABLE_PROBE"))
                 and "warning" not in line]
if code != 0 or not verdict_lines or verdict_lines[-1] != "BENCH PASS" \
        or any(re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed|error:", line) for line in lines):
    fail(f"the workload run fails on the gated netlist (exit {code}), see {bench_log}")

# probe counts, matched to cells by the end of their path

counts = {}
for line in lines:
    if not line.startswith("ENABLE_PROBE"):
        continue
    match = re.fullmatch(r"ENABLE_PROBE (\S+(?: \S+)*?) (\d+) (\d+)", line.rstrip())
    if not match:
        fail(f"cannot read the probe line '{line}'")
    path, cycles, enabled = match.group(1), int(match.group(2)), int(match.group(3))
    if enabled > cycles:
        fail(f"probe line '{line}' counts more enabled edges than edges")
    counts[path.replace("\\", "").replace(" ", "")] = (cycles, enabled)
if not counts:
    fail(f"the probes printed nothing, see {bench_log}")


def probe_count(cell_name, probe):
    suffix = f".{cell_name}.{probe}"
    found = [value for path, value in counts.items() if path.endswith(suffix)]
    if len(found) != 1:
        fail(f"{len(found)} probe lines for {cell_name}.{probe}, expected one")
    return found[0]


for name, gate in gates.items():
    gate["cycles"], gate["enabled"] = probe_count(name, "u_enable_probe")
    gate["low"] = 1 - gate["enabled"] / gate["cycles"] if gate["cycles"] else 0.0
    if gate["cycles"] == 0:
        fail(f"gate {name} counted no edge")

# every gate on the root clock sees the same edges
root_cycles = set(gate["cycles"] for gate in gates.values() if gate["root"])
if len(root_cycles) > 1:
    fail(f"gates on {clock_port} counted different numbers of edges: {sorted(root_cycles)}")

# memories: a gate's figure where one drives the memory, else the model's own pins
memory_rows = []
gate_of_memory = {gate["memory"]: name for name, gate in gates.items() if gate["memory"]}
for name, clock, enable, label in memories:
    instance = name.rsplit(".", 1)[0] + (f" {label}" if label else "")
    pin_cycles, pin_enabled = probe_count(name, f"u_{label or 'access'}_probe")
    if instance in gate_of_memory:
        gate = gates[gate_of_memory[instance]]
        if pin_cycles != gate["enabled"]:
            fail(f"{instance}: {pin_cycles} clock edges at the memory but {gate['enabled']} enabled at its gate")
        memory_rows.append((instance, "gate " + gate_of_memory[instance], gate["cycles"], gate["enabled"]))
    else:
        memory_rows.append((instance, f"pins {clock}/{enable}", pin_cycles, pin_enabled))

groups = sorted((gate for gate in gates.items() if gate[1]["flops"] > 0),
                key=lambda item: (-item[1]["flops"] * item[1]["low"], item[0]))
for name, gate in gates.items():
    if gate["flops"] == 0 and not gate["memory"] and not gate["feeds"]:
        fail(f"gate {name} drives neither flip-flops nor a memory")

# tables

tsv_path = os.path.join(out, "enable_duty.tsv")
text_path = os.path.join(out, "enable_duty.txt")
with open(tsv_path, "w") as tsv:
    tsv.write("kind\tinstance\tgate\tfiles\tregisters\tflops\tflops_with_reset_in_enable\tcycles\tenabled\tlow_share\n")
    for name, gate in groups:
        tsv.write("\t".join([
            "rtl_gate" if gate["rtl"] else "inserted_gate", gate["hierarchy"].replace(" ", ".") or name, name,
            ",".join(gate["sources"]), ",".join(gate["registers"]), str(gate["flops"]), str(gate["with_reset"]),
            str(gate["cycles"]), str(gate["enabled"]), f"{gate['low']:.4f}"]) + "\n")
    for instance, through, cycles, enabled in sorted(memory_rows):
        tsv.write("\t".join(["memory", instance, through, "", "", "0", "0", str(cycles), str(enabled),
                             f"{1 - enabled / cycles:.4f}"]) + "\n")

enabled_flops = sum(gate["flops"] for _, gate in groups)
large = [gate for _, gate in groups if gate["flops"] >= 8]
weighted = sum(gate["flops"] * gate["low"] for _, gate in groups)
large_weighted = sum(gate["flops"] * gate["low"] for gate in large)

report = []
report.append(f"level {arguments.level}, tree {tree} ({description_path})")
report.append(f"workload run passed; elaboration {elaborate_time:.0f} s, gates {gate_time:.0f} s, "
              f"bench build {build_time:.0f} s, workload run {bench_time:.0f} s")
report += [f"bench {line}" for line in lines if line.startswith("FIGURE ")]
report.append("")
report.append(f"{'rank':>4} {'flops':>6} {'low':>7} {'flops x low':>11} {'cycles':>8}  gate  registers (files)")
for rank, (name, gate) in enumerate(groups, 1):
    kind = "rtl" if gate["rtl"] else "new"
    registers = ", ".join(gate["registers"][:6]) + (f" and {len(gate['registers']) - 6} more" if len(gate["registers"]) > 6 else "")
    files = ", ".join(os.path.basename(source) for source in gate["sources"])
    report.append(f"{rank:>4} {gate['flops']:>6} {gate['low']:>7.1%} {gate['flops'] * gate['low']:>11.1f} "
                  f"{gate['cycles']:>8}  {kind} {gate['hierarchy'].replace(' ', '.') or name}  {registers} ({files})")
report.append("")
report.append(f"{'memory':<32} {'low':>7} {'cycles':>8}  measured at")
for instance, through, cycles, enabled in sorted(memory_rows):
    report.append(f"{instance:<32} {1 - enabled / cycles:>7.1%} {cycles:>8}  {through}")
report.append("")
report.append(f"flip-flops in the design: {all_flops}")
report.append(f"flip-flops in enabled groups: {enabled_flops} in {len(groups)} groups "
              f"({sum(gate['flops'] for _, gate in groups if gate['rtl'])} behind RTL gates)")
report.append(f"flip-flops whose gate enable includes a synchronous reset: {sum(gate['with_reset'] for _, gate in groups)}")
report.append(f"flip-flops in groups of at least 8: {sum(gate['flops'] for gate in large)} in {len(large)} groups")
report.append(f"flip-flop-weighted low share: {weighted / enabled_flops:.1%} of enabled groups, "
              f"{large_weighted / max(1, sum(gate['flops'] for gate in large)):.1%} of groups of at least 8")
new_groups = [gate for _, gate in groups if not gate["rtl"]]
new_flops = sum(gate["flops"] for gate in new_groups)
if new_flops:
    report.append(f"flip-flop-weighted low share of groups without an RTL gate: "
                  f"{sum(gate['flops'] * gate['low'] for gate in new_groups) / new_flops:.1%} of {new_flops}")
text = "\n".join(report) + "\n"
open(text_path, "w").write(text)
print(text, end="")
print(f"tables: {text_path} {tsv_path}")
