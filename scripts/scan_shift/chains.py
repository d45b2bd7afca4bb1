import argparse
import json
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def bits_of(module, name):
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_range(tokens, at):
    if tokens[at] != "[":
        return None, at
    msb = int(tokens[at + 1])
    lsb = int(tokens[at + 3])
    return (msb, lsb), at + 5


def parse_expression(module, tokens, at):
    token = tokens[at]
    if token == "{":
        bits = []
        at += 1
        while tokens[at] != "}":
            part, at = parse_expression(module, tokens, at)
            bits += part
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    if "'" in token:
        width, value = token.split("'")
        value = value.lstrip("sS")
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]) if not re.search("[xXzZ?]", digits) else None
        count = int(width) if width else 32
        return [f"constant:{'x' if number is None else (number >> i) & 1}" for i in reversed(range(count))], at + 1
    if at + 1 < len(tokens) and tokens[at + 1] == "[":
        if tokens[at + 3] == ":":
            msb, lsb = int(tokens[at + 2]), int(tokens[at + 4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)], at + 6
        return [f"{token}[{tokens[at + 2]}]"], at + 4
    return bits_of(module, token), at + 1


def parse_netlist(path, modules):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    at = 0
    module = None
    statement = []
    while at < len(tokens):
        token = tokens[at]
        if module is None:
            if token == "module":
                module = Module(tokens[at + 1])
                modules[module.name] = module
                at += 2
                while tokens[at] != ";":
                    at += 1
            at += 1
            continue
        if token == "endmodule":
            module = None
            at += 1
            continue
        if token != ";":
            statement.append(token)
            at += 1
            continue
        parse_statement(module, statement)
        statement = []
        at += 1
    return modules


def parse_statement(module, tokens):
    if not tokens:
        return
    head = tokens[0]
    if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
        width, at = parse_range(tokens, 1)
        for name in tokens[at:]:
            if name == ",":
                continue
            if width:
                module.widths[name] = width
            if head in ("input", "output", "inout"):
                module.ports.append(name)
                module.directions[name] = head
        return
    if head == "assign":
        split = tokens.index("=")
        left, _ = parse_expression(module, tokens, 1)
        right, _ = parse_expression(module, tokens, split + 1)
        module.aliases += list(zip(left, right))
        return
    if tokens[1] == "#":
        sys.exit(f"parameterized instance in {module.name} is not read")
    master, name = tokens[0], tokens[1]
    pins = {}
    at = 3
    while at < len(tokens) and tokens[at] != ")":
        if tokens[at] == ",":
            at += 1
            continue
        if tokens[at] != ".":
            sys.exit(f"{module.name}/{name}: connection by order is not read")
        pin = tokens[at + 1]
        if tokens[at + 3] == ")":
            pins[pin] = []
            at += 4
            continue
        bits, at = parse_expression(module, tokens, at + 3)
        pins[pin] = bits
        at += 1
    module.instances.append((master, name, pins))


# loads of each net of a module, nets joined by assign statements merged
class Graph:
    def __init__(self, module, modules):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.find = find
        self.loads = {}
        self.child_outputs = {}
        for master, name, pins in module.instances:
            child = modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    port_bits = bits_of(child, pin)
                    if len(port_bits) != len(bits):
                        sys.exit(f"{module.name}/{name}.{pin}: {len(bits)} bits for a port of {len(port_bits)}")
                    for port_bit, net in zip(port_bits, bits):
                        if child.directions.get(pin) == "output":
                            self.child_outputs[(name, port_bit)] = find(net)
                        else:
                            self.loads.setdefault(find(net), []).append((master, name, port_bit))
                else:
                    for net in bits:
                        self.loads.setdefault(find(net), []).append((master, name, pin))
        self.outputs = {}
        self.cell_outputs = {}
        for port in module.ports:
            if module.directions[port] == "output":
                for bit in bits_of(module, port):
                    self.outputs[find(bit)] = bit
        for master, name, pins in module.instances:
            if master not in modules:
                for pin, bits in pins.items():
                    if bits:
                        self.cell_outputs[(name, pin)] = find(bits[0])


# module of each instance path that a chain has entered
path_modules = {}


# the next scan input reached from a net through buffers, inverters and the
# hierarchy: a flip-flop, the level's scan output, or the reason for none
def next_link(graphs, modules, path, module_name, net, limit=4096):
    found = []
    queue = [(path, module_name, graphs[module_name].find(net), 0)]
    seen = set()
    while queue and len(seen) < limit:
        path, module_name, net, inversions = queue.pop(0)
        if (path, module_name, net) in seen:
            continue
        seen.add((path, module_name, net))
        graph = graphs[module_name]
        if net in graph.outputs:
            port = graph.outputs[net]
            if path:
                parent_path, _, instance = path.rpartition("/")
                parent_module = path_modules[parent_path]
                parent_net = graphs[parent_module].child_outputs.get((instance, port))
                if parent_net is not None:
                    queue.append((parent_path, parent_module, parent_net, inversions))
            elif port.startswith("scan_out"):
                found.append(("out", port, inversions))
        for master, instance, pin in graph.loads.get(net, []):
            if master in modules:
                if pin.startswith("scan_in"):
                    child_path = f"{path}/{instance}" if path else instance
                    path_modules[child_path] = master
                    queue.append((child_path, master, graphs[master].find(pin), inversions))
            elif pin == "SI" and master.startswith("SDFH"):
                found.append(("flop", path, module_name, instance, inversions))
            elif pin == "A" and re.match(r"(BUF|HB)", master):
                output = graph.cell_outputs.get((instance, "Y"))
                if output is not None:
                    queue.append((path, module_name, output, inversions))
            elif pin == "A" and master.startswith("INV"):
                output = graph.cell_outputs.get((instance, "Y"))
                if output is not None:
                    queue.append((path, module_name, output, inversions + 1))
    if queue and len(seen) >= limit:
        return f"buffer and inverter trees of more than {limit} nets"
    if not found:
        return "reaches no scan input and no scan output"
    if len(found) > 1:
        return f"branches to {len(found)} scan inputs or outputs"
    return found[0]


scanned = set()


# every scan flip-flop of the hierarchy, by path
def all_flops(modules, module_name, path=""):
    for master, name, _ in modules[module_name].instances:
        full = f"{path}/{name}" if path else name
        if master in modules:
            yield from all_flops(modules, master, full)
        elif master.startswith("SDFH"):
            yield full


def trace(graphs, modules, top, scan_in_bit, limit):
    path_modules[""] = top
    path, module_name, net = "", top, scan_in_bit
    length = 0
    inversions = 0
    while True:
        link = next_link(graphs, modules, path, module_name, net)
        if isinstance(link, str):
            return None, f"broken after {length} flip-flops: {link}"
        if link[0] == "out":
            return (length, inversions + link[2], link[1]), None
        _, path, module_name, instance, hops = link
        scanned.add(f"{path}/{instance}" if path else instance)
        length += 1
        inversions += hops + 1
        if length > 20 * limit:
            return None, f"no end after {length} flip-flops"
        net = graphs[module_name].cell_outputs.get((instance, "QN"))
        if net is None:
            return None, f"flip-flop {instance} has no QN net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    top = design["top"]
    modules = {}
    for path in arguments.netlist:
        parse_netlist(path, modules)
    if top not in modules:
        sys.exit(f"SCAN SHIFT FAIL {top}: no module {top} in the netlists")
    graphs = {name: Graph(module, modules) for name, module in modules.items()}
    module = modules[top]

    # chains from each scan input to the scan output of the same index
    scan_ins = bits_of(module, "scan_in") if "scan_in" in module.directions else []
    scan_outs = set(bits_of(module, "scan_out")) if "scan_out" in module.directions else set()
    if not scan_ins or len(scan_ins) != len(scan_outs):
        sys.exit(f"SCAN SHIFT FAIL {top}: {len(scan_ins)} scan inputs and {len(scan_outs)} scan outputs")
    chains = []
    problems = []
    for scan_in in sorted(scan_ins, key=lambda bit: int(bit[bit.index("[") + 1:-1])):
        index = int(scan_in[scan_in.index("[") + 1:-1])
        result, problem = trace(graphs, modules, top, scan_in, arguments.limit)
        if problem:
            problems.append(f"chain {index}: {problem}")
            continue
        length, inversions, end = result
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends at {end}")
            continue
        if length == 0:
            problems.append(f"chain {index}: no flip-flop between scan_in and scan_out")
            continue
        chains.append((index, length, inversions % 2))
        print(f"chain {index}: {length} flip-flops, {'inverting' if inversions % 2 else 'non-inverting'} ({inversions} inversions)")
    # flip-flops on no chain: the spare flip-flops are not scanned, on
    # purpose, and no spare may stand on a chain
    unscanned = [f for f in all_flops(modules, top) if f not in scanned]
    spares = [f for f in unscanned if f.rpartition("/")[2].lstrip("\\").startswith("spare_")]
    others = [f for f in unscanned if f not in spares]
    print(f"not scanned: {len(spares)} spare flip-flops" + (": " + ", ".join(spares) if spares else ""))
    print(f"not scanned: {len(others)} other flip-flops" + (": " + ", ".join(others[:20]) if others else ""))
    if others:
        problems.append(f"{len(others)} flip-flops that are not spares are on no chain")
    for flop in scanned:
        if flop.rpartition("/")[2].lstrip("\\").startswith("spare_"):
            problems.append(f"spare flip-flop {flop} is on a chain")
    for problem in problems:
        print(problem)
    if problems:
        sys.exit(f"SCAN SHIFT FAIL {top}: {len(problems)} problems in {len(scan_ins)} chains (above)")

    # testbench parameters and the design's instance
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    count = len(chains)
    lengths = ", ".join(str(length) for _, length, _ in sorted(chains))
    inverting = ", ".join(str(parity) for _, _, parity in sorted(chains))
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + (design.get("more_resets") or [])
    idle = {reset["port"]: "1'b1" if reset["active"] == "low" else "1'b0" for reset in resets}
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port == "scan_in":
            connections.append(f"    .scan_in  (scan_in)")
        elif port == "scan_out":
            connections.append(f"    .scan_out (scan_out)")
        elif port == "scan_en":
            connections.append(f"    .scan_en  (1'b1)")
        elif port in clocks:
            connections.append(f"    .{port} (clk)")
        elif direction == "input":
            value = idle.get(port, "'0")
            connections.append(f"    .{port} ({value})")
        else:
            connections.append(f"    .{port} ()")
    (out / "scan_shift_chains.svh").write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTING [CHAINS] = '{{{inverting}}};\n"
        f"localparam int LIMIT = {arguments.limit};\n"
        f"localparam string LEVEL = \"{top}\";\n")
    (out / "scan_shift_design.svh").write_text(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")
    print(f"{top}: {count} chains, {min(c[1] for c in chains)} to {max(c[1] for c in chains)} flip-flops, limit {arguments.limit}")


main()
