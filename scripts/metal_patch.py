#!/usr/bin/env python3
"""The register-port change of release 1.4 mapped onto the spares of a routed base tile.

STATUS bit 24 (IDLE) and ID bit 0 change only the value that the register
core loads into its answer register, so the patch ORs a term into the
next-state nets of answer_data[24] and answer_data[0]:

    answer_data[0]  next = old next | (access & address == ID)
    answer_data[24] next = old next | (access & address == STATUS & IDLE)

IDLE is the NOR of twelve registers (the dispatch's in_block, taken and
block_taken, the core's waiting[3:0], the drain channel's relayed
egress_block and lane_busy[3:0]), each taken from its flip-flop's QN. The
access enable and the two address decodes are taken from nets that the read
multiplexer already has; they are found by simulating the cells of the
answer register's fan-in with their Liberty functions.

With 'rerouted' first, it lists the nets whose connections or wires the
patch changed, those it touched and the neighbours that the router routed
again. With 'picture' first, it draws a patched tile with the used spares and
the routed nets of the patch marked. Otherwise it writes the mapping (one
line a gate, read by the patch stage) and a table
of it (reStructuredText), and fails when a net or a spare is missing or when
the gate list, simulated on the layout's own nets, is not the change.
"""

import argparse
import gzip
import random
import re
import sys

import spares

ACCESS_FLOPS = {
    "request_seen": "u_register_core.u_request_sync.second_stage$_DFF_P_",
    "front_running": "u_register_core.u_front_reset_sync.second_stage$_DFF_P_",
    "answer": "u_register_core.answer$_DFF_P_",
    "reset_n": "u_core_reset.u_sync.u_sync.second_stage$_DFF_P_",
}
ADDRESS_FLOPS = ["u_register_front.request_address[%d]$_DFFE_PP_" % k for k in range(8)]
IDLE_FLOPS = ["u_dispatch.in_block$_SDFF_PP0_", "u_dispatch.taken$_SDFF_PP0_", "u_dispatch.block_taken$_SDFF_PP0_"] + \
    ["u_register_core.waiting[%d]$_SDFF_PP0_" % k for k in range(4)] + \
    ["u_drain_channel.egress_block_out$_SDFF_PP0_"] + \
    ["u_drain_channel.lane_busy_out[%d]$_SDFF_PP0_" % k for k in range(4)]
ANSWER = "u_register_core.answer_data[%d]$_DFFE_PP_"
ID_ADDRESS = 0x00
STATUS_ADDRESS = 0x03

# spare kind, master and output pin
SPARE_OUTPUT = {"inv": "Y", "buf": "Y", "nand2": "Y", "nor2": "Y", "nand3": "Y", "nor3": "Y",
                "aoi22": "Y", "oai22": "Y", "ao22": "Y", "xor2": "Y"}
# logic of a gate as used: kind -> function of its used inputs
FUNCTIONS = {
    "nand2": lambda m, a, b: ~(a & b) & m,
    "nor2": lambda m, a, b: ~(a | b) & m,
    "nor3": lambda m, a, b, c: ~(a | b | c) & m,
    "or2": lambda m, a, b: (a | b) & m,
    "inv": lambda m, a: ~a & m,
}
# what each used kind takes on a spare: spare kind, its pins for the inputs,
# and its other pins tied to the cluster's high net
STANDS = {
    "nand2": [("nand2", ["A", "B"], [])],
    "nor2": [("nor2", ["A", "B"], [])],
    "nor3": [("nor3", ["A", "B", "C"], [])],
    "or2": [("ao22", ["A1", "B1"], ["A2", "B2"])],
    "inv": [("inv", ["A"], [])],
}


def read_functions(paths, masters):
    """Output pins of the named masters with their Liberty functions, as Python bit expressions."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = m.group(1)
            if name not in masters or name in found:
                continue
            end = text.find("\n  cell (", m.end())
            body = text[m.end():end if end > 0 else len(text)]
            pins = {}
            for pm in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                fm = re.search(r"function\s*:\s*\"([^\"]+)\"", pm.group(2))
                if fm and re.search(r"direction\s*:\s*output", pm.group(2)):
                    expr = fm.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pm.group(1)] = expr
            found[name] = pins
    return found


class Netlist:
    """The layout's cells and nets, with each net's driver and loads."""

    def __init__(self, layout):
        self.layout = layout
        self.plain = {spares.unescape(n): n for n in layout.cells}
        self.driver = {}
        self.loads = {}
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                master = layout.cells[inst]["master"]
                direction = layout.lefs.get(master, {"pins": {}})["pins"].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((inst, pin))

    def inst(self, plain_name):
        name = self.plain.get(plain_name)
        if name is None:
            raise SystemExit("PATCH FAIL: %s is not in the layout" % plain_name)
        return name

    def net(self, inst, pin):
        net = self.layout.pin_net.get((inst, pin))
        if net is None:
            raise SystemExit("PATCH FAIL: %s/%s is not connected" % (inst, pin))
        return net

    def centre(self, inst):
        cell = self.layout.cells[inst]
        return cell["cx"], cell["cy"]


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def simulate(netlist, functions, roots, values, mask):
    """Values of every net in the fan-in of the roots, flip-flops and ports given or random."""
    known = dict(values)
    rng = random.Random(7)
    order = []
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        order.append(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "PIN":
            continue
        master = netlist.layout.cells[source[0]]["master"]
        if is_flop(master):
            continue
        stack += [netlist.layout.pin_net[(source[0], p)] for p, d in netlist.layout.lefs[master]["pins"].items()
                  if d == "INPUT" and (source[0], p) in netlist.layout.pin_net]

    def value(net, depth=0):
        if net in known:
            return known[net]
        source = netlist.driver.get(net)
        if source is None or source[0] == "PIN":
            known[net] = rng.getrandbits(mask.bit_length())
            return known[net]
        inst, out = source
        master = netlist.layout.cells[inst]["master"]
        if master.startswith("TIEHI"):
            known[net] = mask
            return mask
        if master.startswith("TIELO"):
            known[net] = 0
            return 0
        if is_flop(master):
            known[net] = rng.getrandbits(mask.bit_length())
            return known[net]
        expr = functions.get(master, {}).get(out)
        if expr is None:
            raise SystemExit("PATCH FAIL: no function for %s/%s (%s)" % (inst, out, master))
        pins = {p: value(netlist.layout.pin_net[(inst, p)], depth + 1)
                for p, d in netlist.layout.lefs[master]["pins"].items() if d == "INPUT" and (inst, p) in netlist.layout.pin_net}
        known[net] = eval(expr, {}, pins) & mask
        return known[net]

    sys.setrecursionlimit(20000)
    for net in order:
        value(net)
    return known


def start_values(netlist, vectors, seed):
    """Random flip-flop outputs, with the request address drawn mostly from the register map."""
    rng = random.Random(seed)
    mask = (1 << vectors) - 1
    q = {}
    addresses = [rng.choice([ID_ADDRESS, STATUS_ADDRESS, rng.randrange(16), rng.randrange(256)]) for _ in range(vectors)]
    for k, flop in enumerate(ADDRESS_FLOPS):
        q[flop] = sum(((a >> k) & 1) << i for i, a in enumerate(addresses))
    # each idle term mostly low and the access mostly made, so that both outcomes are common
    for flop in list(ACCESS_FLOPS.values()) + IDLE_FLOPS:
        high = 0.1 if flop in IDLE_FLOPS or flop == ACCESS_FLOPS["answer"] else 0.9
        q[flop] = sum((rng.random() < high) << i for i in range(vectors))
    values = {}
    for flop, bits in q.items():
        values[netlist.net(netlist.inst(flop), "QN")] = ~bits & mask
    return q, values, addresses, mask


def targets(q, addresses, mask):
    access = q[ACCESS_FLOPS["request_seen"]] & q[ACCESS_FLOPS["front_running"]] & ~q[ACCESS_FLOPS["answer"]] \
        & q[ACCESS_FLOPS["reset_n"]] & mask
    select = {}
    for name, address in (("id", ID_ADDRESS), ("status", STATUS_ADDRESS)):
        select[name] = sum((a == address) << i for i, a in enumerate(addresses))
    idle = mask
    for flop in IDLE_FLOPS:
        idle &= ~q[flop]
    return access, select, idle & mask


def gate_list(taps):
    """The patch as gates: name, kind used, output net, input signals."""
    gates = []
    for k in range(6):
        gates.append(("idle_pair%d" % k, "nand2", "eco_idle_pair%d" % k, [taps["idle%d" % (2 * k)], taps["idle%d" % (2 * k + 1)]]))
    gates.append(("idle_group0", "nor3", "eco_idle_group0", ["eco_idle_pair0", "eco_idle_pair1", "eco_idle_pair2"]))
    gates.append(("idle_group1", "nor3", "eco_idle_group1", ["eco_idle_pair3", "eco_idle_pair4", "eco_idle_pair5"]))
    gates.append(("busy", "nand2", "eco_busy", ["eco_idle_group0", "eco_idle_group1"]))
    gates.append(("status_idle", "nor3", "eco_status_idle", [taps["access_n"], taps["status_n"], "eco_busy"]))
    gates.append(("answer24", "or2", "eco_answer_data_24_next", ["eco_status_idle", taps["old24"]]))
    gates.append(("id_hit", "nor2", "eco_id_hit", [taps["access_n"], taps["id_n"]]))
    gates.append(("answer0", "or2", "eco_answer_data_0_next", ["eco_id_hit", taps["old0"]]))
    return gates


def evaluate(gates, known, mask):
    values = dict(known)
    for _, kind, out, ins in gates:
        values[out] = FUNCTIONS[kind](mask, *(values[i] for i in ins))
    return values


def copies(netlist, functions, net):
    """A net and the nets of the same value behind buffers and inverter pairs of its tree."""
    found = []
    todo = [(net, 0)]
    while todo:
        current, inversions = todo.pop()
        if inversions % 2 == 0:
            found.append(current)
        for inst, pin in netlist.loads.get(current, []):
            master = netlist.layout.cells[inst]["master"]
            outputs = functions.get(master, {})
            if len(outputs) != 1 or is_flop(master):
                continue
            out, expr = next(iter(outputs.items()))
            if expr.replace(" ", "") not in (pin, "(%s)" % pin, "~" + pin, "(~%s)" % pin):
                continue
            todo.append((netlist.net(inst, out), inversions + expr.count("~")))
    return found


def nearest_pin(netlist, net, x, y):
    """The pin of a net nearest a place, and its Manhattan distance."""
    best = None
    for inst, pin in netlist.layout.nets.get(net, []):
        if inst == "PIN":
            px, py = netlist.layout.pins.get(pin, (x, y))
        else:
            px, py = netlist.centre(inst)
        d = abs(px - x) + abs(py - y)
        if best is None or d < best[0]:
            best = (d, inst, pin)
    return best


def wire_segments(def_path, names):
    """Routed segments of the named nets in a DEF, as (x0, y0, x1, y1) in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    found = {}
    for chunk in re.split(r"\n    - ", body)[1:]:
        name = chunk.split()[0]
        if name not in names:
            continue
        lines = []
        for m in re.finditer(r"(?:ROUTED|NEW) \S+ \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\*|-?\d+) (\*|-?\d+)", chunk):
            x0, y0 = int(m.group(1)), int(m.group(2))
            x1 = x0 if m.group(3) == "*" else int(m.group(3))
            y1 = y0 if m.group(4) == "*" else int(m.group(4))
            lines.append((x0 / units, y0 / units, x1 / units, y1 / units))
        found[name] = lines
    return found


def picture(args):
    """Drawing commands (ImageMagick MVG) of a patched tile with the patch marked."""
    layout = spares.Layout(args.def_file, spares.read_lefs(args.lef), need_nets=False)
    macro_lefs = spares.read_lefs(args.macro_lef)
    gates = [line.split() for line in open(args.mapping) if line.startswith("gate ")]
    used = [g[3] for g in gates]
    changed = [line.split("\t")[0] for line in open(args.nets).read().splitlines()[1:]]
    segments = wire_segments(args.def_file, set(changed))
    # the window: the patch's wires and spares with a margin, inside the die
    xs = [v for lines in segments.values() for a, b, c, d in lines for v in (a, c)]
    ys = [v for lines in segments.values() for a, b, c, d in lines for v in (b, d)]
    for name in used:
        xs.append(layout.cells[name]["cx"])
        ys.append(layout.cells[name]["cy"])
    x0 = max(layout.die[0], min(xs) - args.margin)
    x1 = min(layout.die[2], max(xs) + args.margin)
    y0 = max(layout.die[1], min(ys) - args.margin)
    y1 = min(layout.die[3], max(ys) + args.margin)
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)

    # a band above the window for the legend
    band = 26

    def px(x, y):
        return (x - x0) * scale, band + height - (y - y0) * scale

    out = ["viewbox 0 0 %d %d" % (args.width, height + band), "fill white",
           "rectangle 0,0 %d,%d" % (args.width, height + band)]
    out.append("fill #e0e0e0 stroke #a0a0a0 stroke-width 1")
    for name, cell in layout.cells.items():
        lef = macro_lefs.get(cell["master"])
        if lef and not cell["std"]:
            w, h = lef["size"]
            ax, ay = px(cell["x"], cell["y"] + h)
            bx, by = px(cell["x"] + w, cell["y"])
            out.append("rectangle %.1f,%.1f %.1f,%.1f" % (ax, ay, bx, by))
    out.append("stroke none fill #a8b8d8")
    for name in layout.logic_cells():
        x, y = px(layout.cells[name]["cx"], layout.cells[name]["cy"])
        out.append("rectangle %.1f,%.1f %.1f,%.1f" % (x - 1, y - 1, x + 1, y + 1))
    for new, colour in ((False, "#e08000"), (True, "#d00000")):
        out.append("fill none stroke %s stroke-width 2" % colour)
        for name, lines in segments.items():
            if name.startswith("eco_") == new:
                for a, b, c, d in lines:
                    (ax, ay), (bx, by) = px(a, b), px(c, d)
                    out.append("line %.1f,%.1f %.1f,%.1f" % (ax, ay, bx, by))
    out.append("fill #00a000 stroke black stroke-width 1")
    for name in used:
        plain = {spares.unescape(n): n for n in (name,)}
        cell = layout.cells.get(name) or layout.cells.get(plain[name])
        x, y = px(cell["cx"], cell["cy"])
        out.append("circle %.1f,%.1f %.1f,%.1f" % (x, y, x + 4, y))
    out.append("stroke none fill white")
    out.append("rectangle 0,0 %d,%d" % (args.width, band - 1))
    out.append("stroke none fill black font DejaVu-Sans font-size 13")
    out.append("text 8,18 '%s, x %.0f to %.0f um, y %.0f to %.0f um: %d spares used (green), new nets (red), "
               "nets routed again (orange)'"
               % (args.title, x0, x1, y0, y1, len(used)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("picture of the patch: %d spares, %d nets, %d x %d pixels" % (len(used), len(segments), args.width, height + band))
    return 0


def routed_nets(def_path):
    """Each net's DEF statement, connections and wires, by name."""
    text = open(def_path).read()
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    return {chunk.split()[0]: chunk for chunk in re.split(r"\n    - ", body)[1:]}


def rerouted(args):
    """Nets whose connections or wires differ between the start and the patched tile."""
    before = routed_nets(args.start)
    after = routed_nets(args.def_file)
    touched = [line.split("\t")[0] for line in open(args.nets).read().splitlines()[1:]]
    changed = sorted(n for n in after if before.get(n) != after[n])
    gone = sorted(n for n in before if n not in after)
    others = [n for n in changed if n not in touched]
    print("nets changed: %d of %d (%d touched by the patch, %d more routed again by the router, %d removed)"
          % (len(changed), len(after), len(changed) - len(others), len(others), len(gone)))
    for name in changed:
        print("%s\t%s" % (name, "touched" if name in touched else "neighbour"))
    for name in gone:
        print("%s\tremoved" % name)
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "rerouted":
        parser = argparse.ArgumentParser(description=rerouted.__doc__)
        parser.add_argument("command")
        parser.add_argument("--start", required=True, help="the start's final DEF")
        parser.add_argument("--def", dest="def_file", required=True, help="the patched tile's final DEF")
        parser.add_argument("--nets", required=True, help="the patch stage's table of the nets it routed")
        return rerouted(parser.parse_args())
    if len(sys.argv) > 1 and sys.argv[1] == "picture":
        parser = argparse.ArgumentParser(description=picture.__doc__)
        parser.add_argument("command")
        parser.add_argument("--def", dest="def_file", required=True, help="the patched tile's final DEF")
        parser.add_argument("--lef", action="append", default=[])
        parser.add_argument("--macro-lef", action="append", default=[])
        parser.add_argument("--mapping", required=True)
        parser.add_argument("--nets", required=True, help="the patch stage's table of the nets it routed")
        parser.add_argument("--title", default="patched base tile")
        parser.add_argument("--width", type=int, default=800)
        parser.add_argument("--margin", type=float, default=15.0, help="um around the patch")
        parser.add_argument("--out", required=True)
        return picture(parser.parse_args())

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the base tile's final DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clusters", default="regmux", help="clusters whose spares are taken first")
    parser.add_argument("--penalty", type=float, default=20.0,
                        help="um of wire that a spare outside those clusters must save to be taken")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--mapping", required=True, help="the mapping for the patch stage")
    parser.add_argument("--table", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    layout = spares.Layout(args.def_file, spares.read_lefs(args.lef))
    netlist = Netlist(layout)
    functions = read_functions(args.lib, {c["master"] for c in layout.cells.values()})
    q, values, addresses, mask = start_values(netlist, args.vectors, 1)
    answer = {k: netlist.inst(ANSWER % k) for k in (0, 24)}
    old = {k: netlist.net(answer[k], "D") for k in (0, 24)}
    roots = [netlist.net(netlist.inst(ANSWER % k), "D") for k in range(32)]
    tree = {k: copies(netlist, functions, netlist.net(netlist.inst(flop), "QN")) for k, flop in enumerate(IDLE_FLOPS)}
    known = simulate(netlist, functions, roots + [n for nets in tree.values() for n in nets], values, mask)
    access, select, idle = targets(q, addresses, mask)

    # nets of the read multiplexer with the access enable and the two decodes
    wanted = {"access_n": ~access & mask, "id_n": ~select["id"] & mask, "status_n": ~select["status"] & mask}
    found = {name: sorted(n for n, v in known.items() if v == t) for name, t in wanted.items()}
    for name, nets in found.items():
        if not nets:
            print("PATCH FAIL: the read multiplexer has no net with %s" % name)
            return 1

    # the old values of the changed bits hold zero at their addresses
    if known[old[24]] & access & select["status"] or known[old[0]] & access & select["id"]:
        print("PATCH FAIL: the old read value of a changed bit is not zero at its address")
        return 1

    taps = {"old0": old[0], "old24": old[24]}
    for k, flop in enumerate(IDLE_FLOPS):
        taps["idle%d" % k] = "@idle%d" % k
        found["idle%d" % k] = tree[k]

    # spares: the named clusters first, nearest the read multiplexer's answer register
    ax = sum(netlist.centre(answer[k])[0] for k in answer) / 2
    ay = sum(netlist.centre(answer[k])[1] for k in answer) / 2
    free = {}
    for name, cell in layout.cells.items():
        if name.startswith("spare_") and not name.startswith("spare_" + name.split("_")[1] + "_tie"):
            cluster, kind, _ = name[len("spare_"):].split("_")
            rank = 0 if cluster.startswith(args.clusters) else 1
            free.setdefault(kind, []).append([rank, name, cluster])
    for kind in free:
        free[kind].sort(key=lambda s: (s[0], abs(netlist.centre(s[1])[0] - ax) + abs(netlist.centre(s[1])[1] - ay)))

    place = {}
    mapping = []
    rows = []
    total = 0.0
    longest = (0.0, "")
    for name, kind, out, ins in gate_list({**taps, **{k: "@" + k for k in ("access_n", "status_n", "id_n")}}):
        ins = list(ins)
        spare_kind, pins, high = STANDS[kind][0]
        candidates = free.get(spare_kind, [])
        if not candidates:
            print("PATCH FAIL: no spare %s left for %s" % (spare_kind, name))
            return 1

        # the spare nearest its inputs already placed (and its flip-flop), the
        # named clusters preferred
        def cost(entry):
            x, y = netlist.centre(entry[1])
            c = 0.0
            for signal in ins:
                if signal in place:
                    sx, sy = netlist.centre(place[signal])
                    c += abs(sx - x) + abs(sy - y)
                elif signal.startswith("@"):
                    c += min(nearest_pin(netlist, n, x, y)[0] for n in found[signal[1:]])
                else:
                    c += nearest_pin(netlist, signal, x, y)[0]
            if out.startswith("eco_answer_data"):
                sx, sy = netlist.centre(answer[int(out.split("_")[3])])
                c += abs(sx - x) + abs(sy - y)
            return c + entry[0] * args.penalty

        entry = min(candidates, key=cost)
        candidates.remove(entry)
        spare = entry[1]
        x, y = netlist.centre(spare)
        place[out] = spare
        connections = {}
        links = []
        for pin, signal in zip(pins, ins):
            if signal.startswith("@"):
                choice = min(found[signal[1:]], key=lambda n: nearest_pin(netlist, n, x, y)[0])
                ins[ins.index(signal)] = choice
                signal = choice
            if signal in place:
                sx, sy = netlist.centre(place[signal])
                length, source = abs(sx - x) + abs(sy - y), place[signal]
            else:
                length, source, _ = nearest_pin(netlist, signal, x, y)
            total += length
            longest = max(longest, (length, "%s to %s/%s" % (spares.unescape(source), spare, pin)))
            connections[pin] = signal
            links.append("``%s`` = ``%s`` (from ``%s``), %.1f um" % (pin, signal, spares.unescape(source), length))
        for pin in high:
            connections[pin] = "spare_%s_hi" % entry[2]
            links.append("``%s`` high" % pin)
        mapping.append({"gate": name, "kind": kind, "spare": spare, "spare_kind": spare_kind,
                        "output": {"pin": SPARE_OUTPUT[spare_kind], "net": out}, "inputs": connections})
        rows.append((name, kind, "``%s``" % spare, "``%s``" % out, "; ".join(links)))

    rewire = []
    for k in (24, 0):
        inst = answer[k]
        out = "eco_answer_data_%d_next" % k
        sx, sy = netlist.centre(place[out])
        x, y = netlist.centre(inst)
        length = abs(sx - x) + abs(sy - y)
        total += length
        longest = max(longest, (length, "%s to %s/D" % (place[out], spares.unescape(inst))))
        rewire.append({"instance": spares.unescape(inst), "pin": "D", "old_net": old[k], "net": out})
        rows.append(("-", "rewire", "``%s/D``" % spares.unescape(inst), "``%s``" % out,
                     "from ``%s``, %.1f um (the old net ``%s`` now enters the gate)" % (place[out], length, old[k])))

    # the gate list on the layout's own nets against the change
    gates = [(m["gate"], m["kind"], m["output"]["net"], [m["inputs"][p] for p in STANDS[m["kind"]][0][1]]) for m in mapping]
    result = evaluate(gates, known, mask)
    want24 = (known[old[24]] & ~(access & select["status"]) | (access & select["status"] & idle)) & mask
    want0 = (known[old[0]] | (access & select["id"])) & mask
    if result["eco_answer_data_24_next"] != want24 or result["eco_answer_data_0_next"] != want0:
        print("PATCH FAIL: the gate list is not the change")
        return 1
    checked = bin(access & (select["status"] | select["id"])).count("1")

    # one line a gate or rewired pin, in words, for the patch stage
    with open(args.mapping, "w") as out:
        for m in mapping:
            out.write(" ".join(["gate", m["gate"], m["kind"], m["spare"], m["output"]["pin"], m["output"]["net"]]
                               + ["%s %s" % item for item in m["inputs"].items()]) + "\n")
        for r in rewire:
            out.write(" ".join(["rewire", r["instance"], r["pin"], r["old_net"], r["net"]]) + "\n")
    with open(args.table, "w") as table:
        table.write((args.title or "Patch of %s" % args.def_file) + "\n\n")
        table.write("Function checked on %d vectors of the layout's own nets (%d reads of ID or STATUS).\n"
                    % (args.vectors, checked))
        table.write("Nets of the read multiplexer found with the access enable and the decodes: not access %s, "
                    "not ID %s, not STATUS %s.\n"
                    % tuple(", ".join("``%s``" % n for n in found[k]) for k in ("access_n", "id_n", "status_n")))
        table.write("%d spare cells used; %d new connections, %.1f um in all, longest %.1f um (%s), centre to centre.\n\n"
                    % (len(mapping), sum(len(m["inputs"]) for m in mapping) + len(rewire), total, longest[0], longest[1]))
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [("gate", "kind", "spare", "output", "inputs and lengths")] + rows:
            table.write("   * - " + "\n     - ".join(row) + "\n")
    print("PATCH MAPPING PASS: %d spares, %d connections, longest %.1f um" % (len(mapping), sum(len(m["inputs"]) for m in mapping) + len(rewire), longest[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
