#!/usr/bin/env python3
"""The planned register-port change mapped on paper onto a base tile's spares.

The change (the plan's chapter "Spare cells and a metal-only change"):
STATUS bit 24 (IDLE) reads high when no block is between acceptance on ingest
and its out_last beat, and ID reads 0x5ACA0101. Both only change the read
value ahead of the register core's answer register, so the patch is an OR
into the next-state nets of answer_data[24] and answer_data[0]:

    answer_data[0]  next = old next | (access & address == ID)
    answer_data[24] next = old next | (access & address == STATUS & IDLE)

with access = request_seen & front_running & !answer & !reset, and IDLE the
NOR of twelve registers: the dispatch's in_block, taken and block_taken, the
register core's waiting[3:0], and the drain channel's relayed egress_block
and lane_busy[3:0], which the register core reads today. Every signal is taken
from its flip-flop's QN, the only output of the scan flip-flop.

The script checks the gate list against that function on every address and
access input with random other inputs, gives each gate a named spare of the
right kind in the DEF (nearest the register core's read multiplexer first),
and prints each new connection with its length, centre to centre in
Manhattan distance. It writes no layout.
"""

import argparse
import itertools
import random
import sys

import spares

# signals taken from flip-flops: name -> (instance, what QN gives)
TAPS = {
    "rs_n": ("u_register_core.u_request_sync.second_stage$_DFF_P_", "not request_seen"),
    "fr_n": ("u_register_core.u_front_reset_sync.second_stage$_DFF_P_", "not front_running"),
    "ans_n": ("u_register_core.answer$_DFF_P_", "not answer"),
    "rst": ("u_core_reset.u_sync.u_sync.second_stage$_DFF_P_", "reset (the register holds reset_n)"),
}
for bit in range(8):
    TAPS["b%d" % bit] = ("u_register_front.request_address[%d]$_DFFE_PP_" % bit, "not request_address[%d]" % bit)
IDLE_TERMS = ["u_dispatch.in_block$_SDFF_PP0_", "u_dispatch.taken$_SDFF_PP0_", "u_dispatch.block_taken$_SDFF_PP0_"] + \
    ["u_register_core.waiting[%d]$_SDFF_PP0_" % k for k in range(4)] + \
    ["u_drain_channel.egress_block_out$_SDFF_PP0_"] + \
    ["u_drain_channel.lane_busy_out[%d]$_SDFF_PP0_" % k for k in range(4)]
for k, inst in enumerate(IDLE_TERMS):
    TAPS["n%d" % k] = (inst, "not " + inst.split("$")[0])
# the old next-state nets, named by the flip-flop pin they reach
OLD = {"d0_old": ("u_register_core.answer_data[0]$_DFFE_PP_", "D"),
       "d24_old": ("u_register_core.answer_data[24]$_DFFE_PP_", "D")}
SINKS = {"d0_new": OLD["d0_old"], "d24_new": OLD["d24_old"]}

# gate, spare kind used as, output, inputs
GATES = [
    ("G1", "nor2", "t0", ["rs_n", "fr_n"]),
    ("G2", "inv", "rst_n", ["rst"]),
    ("G3", "nand3", "access_n", ["t0", "ans_n", "rst_n"]),
    ("G4", "nand3", "u1", ["b2", "b3", "b4"]),
    ("G5", "nand3", "u2", ["b5", "b6", "b7"]),
    ("G6", "nor2", "z", ["u1", "u2"]),
    ("G7", "and2", "c0", ["b0", "b1"]),
    ("G8", "nor2", "c3", ["b0", "b1"]),
    ("G9", "nand2", "sel0_n", ["z", "c0"]),
    ("G10", "nand2", "sel3_n", ["z", "c3"]),
] + [("G%d" % (11 + k), "nand2", "p%d" % k, ["n%d" % (2 * k), "n%d" % (2 * k + 1)]) for k in range(6)] + [
    ("G17", "nor3", "q1", ["p0", "p1", "p2"]),
    ("G18", "nor3", "q2", ["p3", "p4", "p5"]),
    ("G19", "nand2", "idle_n", ["q1", "q2"]),
    ("G20", "nor2", "w0", ["access_n", "sel0_n"]),
    ("G21", "nor3", "w24", ["access_n", "sel3_n", "idle_n"]),
    ("G22", "nor2", "e0", ["d0_old", "w0"]),
    ("G23", "inv", "d0_new", ["e0"]),
    ("G24", "nor2", "e24", ["d24_old", "w24"]),
    ("G25", "inv", "d24_new", ["e24"]),
]
FUNCTIONS = {
    "nor2": lambda a, b: not (a or b),
    "nand2": lambda a, b: not (a and b),
    "nand3": lambda a, b, c: not (a and b and c),
    "nor3": lambda a, b, c: not (a or b or c),
    "inv": lambda a: not a,
    "and2": lambda a, b: a and b,
}
# what a spare kind stands in for, first choice first; the pins taken and
# the pins that stay tied (AO22 as AND2 keeps B1 and B2 low, as tied)
STANDS = {
    "nor2": [("nor2", ["A", "B"]), ("aoi22", ["A1", "B1"])],
    "nand2": [("nand2", ["A", "B"]), ("oai22", ["A1", "B1"])],
    "nand3": [("nand3", ["A", "B", "C"])],
    "nor3": [("nor3", ["A", "B", "C"])],
    "inv": [("inv", ["A"]), ("xor2", ["A"])],
    "and2": [("ao22", ["A1", "A2"])],
}
NOTES = {"aoi22": "A2, B2 stay high", "oai22": "A2, B2 to the cluster's tie-low", "xor2": "B stays high",
         "ao22": "B1, B2 stay low"}


def evaluate(values):
    for _, kind, out, ins in GATES:
        values[out] = FUNCTIONS[kind](*(values[i] for i in ins))
    return values


def check_function(vectors):
    """The gate list against the change, on every address and access input."""
    rng = random.Random(1)
    checked = 0
    for address in range(256):
        for rs, fr, ans, rst in itertools.product((0, 1), repeat=4):
            for _ in range(vectors):
                terms = [rng.random() < 0.15 for _ in range(12)]
                d0_old, d24_old = rng.random() < 0.5, rng.random() < 0.5
                values = {"rs_n": not rs, "fr_n": not fr, "ans_n": not ans, "rst": bool(rst),
                          "d0_old": d0_old, "d24_old": d24_old}
                for bit in range(8):
                    values["b%d" % bit] = not (address >> bit) & 1
                for k, term in enumerate(terms):
                    values["n%d" % k] = not term
                evaluate(values)
                access = rs and fr and not ans and not rst
                idle = not any(terms)
                want0 = d0_old or (access and address == 0x00)
                want24 = d24_old or (access and address == 0x03 and idle)
                if values["d0_new"] != want0 or values["d24_new"] != want24:
                    return "mismatch at address %d, access inputs %s" % (address, (rs, fr, ans, rst))
                checked += 1
    return checked


def cone(path, flop, lefs):
    """Cells in the fan-in of a flip-flop's D pin in a synthesized netlist, up to flip-flops and ports."""
    import re as _re
    text = open(path).read()
    drivers = {}
    inputs = {}
    for m in _re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, _re.M | _re.S):
        master, name, body = m.group(1), m.group(2).lstrip("\\"), m.group(3)
        if master not in lefs:
            continue
        pins = dict(_re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        for pin, net in pins.items():
            direction = lefs[master]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (name, master)
            elif direction == "INPUT":
                inputs.setdefault(name, []).append(net)
        if name == flop:
            start = pins.get("D")
    seen = {}
    todo = [start]
    while todo:
        net = todo.pop()
        if net not in drivers:
            continue
        name, master = drivers[net]
        if name in seen or "DFF" in master or "SDF" in master:
            continue
        seen[name] = master
        todo += inputs.get(name, [])
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--title", default="")
    parser.add_argument("--vectors", type=int, default=24)
    parser.add_argument("--synth-old", default="", help="the released synthesized netlist")
    parser.add_argument("--synth-new", default="", help="the changed RTL's synthesized netlist")
    args = parser.parse_args()

    if args.synth_old and args.synth_new:
        lefs = spares.read_lefs(args.lef)
        for flop in ("u_register_core.answer_data[0]$_DFFE_PP_", "u_register_core.answer_data[24]$_DFFE_PP_"):
            old, new = cone(args.synth_old, flop, lefs), cone(args.synth_new, flop, lefs)
            print("next-state cone of %s: %d cells released, %d changed" % (flop.split("$")[0], len(old), len(new)))
        for path in (args.synth_old, args.synth_new):
            count = sum(1 for line in open(path) if line.strip().split(" ")[0] in lefs)
            print("cells in %s: %d" % (path, count))
        return 0

    checked = check_function(args.vectors)
    if isinstance(checked, str):
        print("MAPPING FAIL: the gate list is not the change: " + checked)
        return 1

    layout = spares.Layout(args.def_file, spares.read_lefs(args.lef))
    plain = {spares.unescape(n): n for n in layout.cells}

    def centre(name):
        cell = layout.cells[plain.get(name, name)]
        return cell["cx"], cell["cy"]

    missing = [inst for inst, _ in list(TAPS.values()) + list(OLD.values()) if inst not in plain]
    if missing:
        print("MAPPING FAIL: not in the layout: " + ", ".join(missing))
        return 1
    # the old next-state nets' drivers
    source = {name: inst for name, (inst, _) in TAPS.items()}
    for name, (inst, pin) in OLD.items():
        net = layout.pin_net.get((plain[inst], pin))
        driver = layout.driver(net) if net else None
        if driver is None or driver[0] == "PIN":
            print("MAPPING FAIL: no driver of %s/%s" % (inst, pin))
            return 1
        source[name] = spares.unescape(driver[0])

    # the read multiplexer's place, and the spares by distance to it
    rules = spares.settings(argparse.Namespace(config="flow/settings/spares.json", level="saca_tile"))
    spec = rules["read_mux"]
    flops = [n for n in layout.cells if spares.match(n, [spec["flops"]])]
    mux = spares.read_mux(layout, flops, spec["scope"], 3)
    mx, my = spares.medoid(layout, mux)
    free = {}
    for name in layout.cells:
        if name.startswith("spare_"):
            cluster, kind, _ = name[len("spare_"):].split("_")
            x, y = centre(name)
            free.setdefault(kind, []).append((abs(x - mx) + abs(y - my), name, cluster))
    for kind in free:
        free[kind].sort()

    rows = []
    used = {}
    place = dict(source)
    for gate, kind, out, ins in GATES:
        for spare_kind, pins in STANDS[kind]:
            if free.get(spare_kind):
                _, name, cluster = free[spare_kind].pop(0)
                break
        else:
            print("MAPPING FAIL: no spare left for %s (%s)" % (gate, kind))
            return 1
        used[gate] = (name, spare_kind, pins)
        place[out] = name
    total = 0.0
    longest = (0.0, "")
    for gate, kind, out, ins in GATES:
        name, spare_kind, pins = used[gate]
        x, y = centre(name)
        links = []
        for pin, signal in zip(pins, ins):
            sx, sy = centre(place[signal])
            length = abs(sx - x) + abs(sy - y)
            total += length
            longest = max(longest, (length, "%s to %s/%s" % (place[signal], name, pin)))
            links.append("``%s`` = ``%s`` from ``%s``, %.1f um" % (pin, signal, place[signal], length))
        rows.append((gate, "%s as %s" % (spare_kind, kind) if spare_kind != kind else kind, "``%s``" % name, "``%s``" % out,
                     "; ".join(links) + ("; " + NOTES[spare_kind] if spare_kind in NOTES else "")))
    for out, (inst, pin) in SINKS.items():
        sx, sy = centre(place[out])
        x, y = centre(inst)
        length = abs(sx - x) + abs(sy - y)
        total += length
        longest = max(longest, (length, "%s to %s/%s" % (place[out], inst, pin)))
        rows.append(("-", "rewire", "``%s/%s``" % (inst, pin), "``%s``" % out,
                     "from ``%s``, %.1f um (the old net leaves this pin)" % (place[out], length)))

    clusters = sorted({used[g][0].split("_")[1] for g in used})
    print(args.title or "paper mapping of the register-port change onto %s" % args.def_file)
    print()
    print("function checked on %d input vectors (every address and access input, random others)" % checked)
    print("read multiplexer medoid (%.1f, %.1f) um; %d spare cells used from clusters %s"
          % (mx, my, len(used), ", ".join(clusters)))
    print("new connections %d, total %.1f um, longest %.1f um (``%s``)"
          % (sum(len(g[3]) for g in GATES) + len(SINKS), total, longest[0], longest[1]))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [("gate", "kind", "spare", "output", "inputs and lengths")] + rows:
        print("   * - " + "\n     - ".join(str(v) for v in row))
    print()
    print("Taps (``QN`` of each flip-flop):")
    print()
    for name, (inst, meaning) in sorted(TAPS.items()):
        print("- ``%s``: ``%s`` (%s)" % (name, inst, meaning))
    print("MAPPING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
