#!/usr/bin/env python3
"""Spare cells of a level: where the clusters go, and what the layout holds.

picture writes drawing commands of a level with its clusters marked
plan    reads a globally placed DEF and writes one line per cluster (name,
        place, clock of its flip-flop or '-', region), for flow/spares.tcl
report  reads a level's final DEF (and its synthesized netlist) and judges
        the spare rules of the plan's chapter "Spare cells and a metal-only
        change"; it prints the report and exits 1 when a rule is broken

A cluster's place is the mean of its cells' centres. Distances are straight
lines between cell centres and cluster places, in um.
"""

import argparse
import collections
import json
import math
import re
import sys

# one cluster, in the design's main logic flavour (LVT), with the scan
# flip-flop master in the flip-flops' flavour; kind -> (master, count,
# inputs tied low, inputs tied high)
CLUSTER = [
    ("inv", "INVx1_ASAP7_75t_L", 2, ["A"], []),
    ("buf", "BUFx2_ASAP7_75t_L", 1, ["A"], []),
    ("nand2", "NAND2x1_ASAP7_75t_L", 3, ["A", "B"], []),
    ("nor2", "NOR2x1_ASAP7_75t_L", 3, [], ["A", "B"]),
    ("nand3", "NAND3x1_ASAP7_75t_L", 1, ["A", "B", "C"], []),
    ("nor3", "NOR3x1_ASAP7_75t_L", 1, [], ["A", "B", "C"]),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1, [], ["A1", "A2", "B1", "B2"]),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1, [], ["A1", "A2", "B1", "B2"]),
    ("ao22", "AO22x1_ASAP7_75t_L", 1, ["A1", "A2", "B1", "B2"], []),
    ("xor2", "XOR2x1_ASAP7_75t_L", 1, [], ["A", "B"]),
    ("dff", "SDFHx1_ASAP7_75t_R", 1, ["D", "SI", "SE"], []),
]
TIES = {"lo": ("TIELOx1_ASAP7_75t_L", "L"), "hi": ("TIEHIx1_ASAP7_75t_L", "H")}
CELLS_PER_CLUSTER = sum(c[2] for c in CLUSTER) + len(TIES)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- reading

def read_lefs(paths):
    """Standard cells: size, class and pin directions."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}, "clock": set()}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                macro["clock"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def statements(text):
    """Split a DEF section into its '- ... ;' statements."""
    for chunk in re.split(r"\n\s*- ", "\n" + text):
        chunk = chunk.strip()
        if chunk and not chunk.startswith(("COMPONENTS", "NETS", "END")):
            yield chunk


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if start is None:
        raise SystemExit("FAIL: the DEF has no %s section" % name)
    end = text.index("\nEND %s" % name, start.end())
    return text[start.end():end]


class Layout:
    def __init__(self, def_path, lefs, need_nets=True):
        text = open(def_path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [int(v) / self.units for v in
                    re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.rows = collections.defaultdict(list)
        self.row_height = None
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y, count, step = (int(v) for v in m.groups())
            self.rows[y].append((x / self.units, (x + count * step) / self.units))
        self.row_ys = sorted(self.rows)
        if len(self.row_ys) > 1:
            self.row_height = (self.row_ys[1] - self.row_ys[0]) / self.units
        self.cells = {}
        for chunk in statements(section(text, "COMPONENTS")):
            words = chunk.split()
            m = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", chunk)
            if m is None:
                raise SystemExit("FAIL: unplaced component %s" % words[0])
            x, y = int(m.group(1)) / self.units, int(m.group(2)) / self.units
            self.cells[words[0]] = {"master": words[1], "x": x, "y": y}
        self.pins = {}
        pins = re.search(r"^PINS \d+ ;", text, re.M)
        if pins:
            for chunk in statements(text[pins.end():text.index("\nEND PINS", pins.end())]):
                m = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", chunk)
                if m:
                    self.pins[chunk.split()[0]] = (int(m.group(1)) / self.units, int(m.group(2)) / self.units)
        self.lefs = lefs
        for name, cell in self.cells.items():
            lef = lefs.get(cell["master"])
            w, h = lef["size"] if lef else (0.0, 0.0)
            cell["cx"] = cell["x"] + w / 2
            cell["cy"] = cell["y"] + h / 2
            cell["std"] = lef is not None and lef["class"].startswith("CORE") and lef["size"][1] < 0.3
            cell["area"] = w * h
        self.nets = {}
        self.pin_net = {}
        if need_nets:
            for chunk in statements(section(text, "NETS")):
                name = chunk.split()[0]
                head = chunk.split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                self.nets[name] = pins
                for inst, pin in pins:
                    self.pin_net[(inst, pin)] = name

    def logic_cells(self):
        """Standard cells that carry logic: not physical-only, not spares."""
        return [n for n, c in self.cells.items()
                if c["std"] and not PHYSICAL.match(c["master"]) and not n.startswith("spare_")]

    def in_row(self, x, y):
        """Inside a row, 1 um clear of its ends."""
        if not self.row_ys:
            return False
        first = self.row_ys[0]
        step = round((self.row_height or 0.27) * self.units)
        key = first + ((round(y * self.units) - first) // step) * step
        return any(x0 + 1.0 <= x <= x1 - 1.0 for x0, x1 in self.rows.get(key, []))

    def project(self, x, y):
        """The nearest point inside a row, 1 um clear of its ends."""
        best = None
        half = (self.row_height or 0.27) / 2
        for key, spans in self.rows.items():
            ry = key / self.units + half
            for x0, x1 in spans:
                if x1 - x0 < 2.0:
                    continue
                px = min(max(x, x0 + 1.0), x1 - 1.0)
                d = (px - x) ** 2 + (ry - y) ** 2
                if best is None or d < best[0]:
                    best = (d, px, ry)
        if best is None:
            raise SystemExit("FAIL: the layout has no rows")
        return best[1], best[2]

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            lef = self.lefs.get(self.cells.get(inst, {}).get("master"))
            if lef and lef["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(self, inst, pin="CLK"):
        """Follow a clock pin up through buffers, inverters and clock gates to a port."""
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.cells[source[0]]["master"]
            lef = self.lefs[master]
            inputs = [p for p, d in lef["pins"].items() if d == "INPUT"]
            clock_in = [p for p in inputs if p in lef["clock"]] or \
                       [p for p in inputs if p in ("A", "CLK")]
            if not clock_in:
                return None
            net = self.pin_net.get((source[0], clock_in[0]))
        return None


def glob(pattern):
    """A name pattern: '*' is any text, everything else stands for itself."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def match(name, patterns):
    """True for a name that matches a pattern and no '!' pattern."""
    plain = unescape(name)
    keep = [p for p in patterns if not p.startswith("!")]
    drop = [p[1:] for p in patterns if p.startswith("!")]
    return any(glob(p).match(plain) for p in keep) and not any(glob(p).match(plain) for p in drop)


# ---------------------------------------------------------------- planning

def medoid(layout, names, where=None):
    """The cell nearest the names' mean place; where gives places other than the layout's."""
    place = where or {n: (layout.cells[n]["cx"], layout.cells[n]["cy"]) for n in names}
    xs = [place[n][0] for n in names]
    ys = [place[n][1] for n in names]
    mx, my = sum(xs) / len(xs), sum(ys) / len(ys)
    best = min(names, key=lambda n: (place[n][0] - mx) ** 2 + (place[n][1] - my) ** 2)
    return place[best]


def keepout_bins(layout, patterns, size):
    """Bins of the keep-out: where cells of the named logic hold half the cell area."""
    if not patterns:
        return set()
    total = collections.Counter()
    kept = collections.Counter()
    for name in layout.logic_cells():
        cell = layout.cells[name]
        key = (int(cell["cx"] // size), int(cell["cy"] // size))
        total[key] += cell["area"]
        if match(name, patterns):
            kept[key] += cell["area"]
    return {key for key, area in kept.items() if area >= 0.5 * total[key]}


def read_mux(layout, flops, scope, depth):
    """Combinational cells in the fan-in of the named flip-flops' data pins, inside one unit."""
    found = set()
    frontier = [(f, "D") for f in flops]
    for _ in range(depth):
        nxt = []
        for inst, pin in frontier:
            source = layout.driver(layout.pin_net.get((inst, pin)))
            if source is None or source[0] == "PIN" or source[0] in found:
                continue
            name = source[0]
            master = layout.cells[name]["master"]
            if not match(name, [scope]) or "DFF" in master or "SDF" in master:
                continue
            found.add(name)
            lef = layout.lefs[master]
            nxt += [(name, p) for p, d in lef["pins"].items() if d == "INPUT"]
        frontier = nxt
    return sorted(found)


def plan(args):
    layout = Layout(args.def_file, read_lefs(args.lef))
    logic = layout.logic_cells()
    if not logic:
        raise SystemExit("FAIL: no logic cells in %s" % args.def_file)
    rules = settings(args)
    size = rules["bin_um"]
    # the plan keeps one bin clear around the kept-out logic, which the
    # legalizer and repair still move
    banned = {(bx + i, by + j) for bx, by in keepout_bins(layout, rules.get("keep_out", []), size)
              for i in (-1, 0, 1) for j in (-1, 0, 1)}

    def allowed(x, y):
        return layout.in_row(x, y) and (int(x // size), int(y // size)) not in banned

    # a place whose cluster, set down in rows of five about it and legalized
    # (about 2 um either side and 0.7 um up or down in the layouts), keeps all
    # its cells out of those bins: a cluster on the bins' edge had a cell over
    # the kept-out logic in a 1 GHz lane
    def clear(x, y):
        return layout.in_row(x, y) and all(
            (int((x + dx) // size), int((y + dy) // size)) not in banned
            for dx in (-2.0, 0.0, 2.0) for dy in (-0.7, 0.0, 0.7))

    def legal_point(x, y, allowed=allowed):
        """The nearest allowed point on a 0.54 um grid, within 40 um."""
        if allowed(x, y):
            return x, y
        step = 0.54
        for ring in range(1, 75):
            best = None
            for i in range(-ring, ring + 1):
                for j in (-ring, ring):
                    for px, py in ((x + i * step, y + j * step), (x + j * step, y + i * step)):
                        if allowed(px, py):
                            d = (px - x) ** 2 + (py - y) ** 2
                            if best is None or d < best[0]:
                                best = (d, px, py)
            if best:
                return best[1], best[2]
        if not layout.in_row(x, y):
            return legal_point(*layout.project(x, y), allowed=allowed)
        raise SystemExit("FAIL: no free row place within 40 um of (%.1f, %.1f)" % (x, y))

    clusters = []  # name, x, y
    # a cell that global placement left off the rows (over a partition) is
    # taken where the legalizer will put it, at the nearest row
    where = {}
    for n in logic:
        x, y = layout.cells[n]["cx"], layout.cells[n]["cy"]
        where[n] = (x, y) if layout.in_row(x, y) else layout.project(x, y)

    def add(name, x, y, place=None):
        x, y = place or legal_point(x, y)
        clusters.append([name, x, y])

    anchored = {}
    for name, patterns in rules["anchors"].items():
        names = [n for n in logic if match(n, patterns)]
        if not names:
            raise SystemExit("FAIL: anchor %s matches no logic cell (%s)" % (name, patterns))
        add(name, *medoid(layout, names, where))
        anchored[name] = names

    if "read_mux" in rules:
        spec = rules["read_mux"]
        flops = [n for n in layout.cells if match(n, [spec["flops"]])]
        if not flops:
            raise SystemExit("FAIL: no read register matches %s" % spec["flops"])
        mux = read_mux(layout, flops, spec["scope"], 3)
        if not mux:
            raise SystemExit("FAIL: no read multiplexer cell found ahead of %s" % spec["flops"])
        mx, my = medoid(layout, mux, where)
        print("read multiplexer: %d cells, medoid (%.2f, %.2f)" % (len(mux), mx, my))
        offsets = [(k - (spec["clusters"] - 1) / 2) * spec["pitch_um"] for k in range(spec["clusters"])]
        for k, dx in enumerate(offsets):
            add("regmux%d" % k, mx + dx, my)

    # cover: the farthest logic cell gets a cluster until every one is near
    points = [where[n] for n in logic]
    # every port that switches gets a buffer at the nearest row later on
    # (the clock tree's stage), so each port's place counts as a cell's
    for x, y in layout.pins.values():
        points.append(layout.project(x, y))
    # where cells are sparse, repair, the tree and hold add cells to rows
    # that hold none yet: such a level covers every row, sampled every 4 um
    # along every fourth row
    if rules.get("cover_rows"):
        for index, key in enumerate(sorted(layout.rows)):
            if index % 4:
                continue
            y = key / layout.units + (layout.row_height or 0.27) / 2
            for x0, x1 in layout.rows[key]:
                x = x0 + 1.0
                while x <= x1 - 1.0:
                    if allowed(x, y):
                        points.append((x, y))
                    x += 4.0
    nearest = [math.inf] * len(points)

    def update(cx, cy):
        changed = False
        for i, (x, y) in enumerate(points):
            d = math.hypot(x - cx, y - cy)
            if d < nearest[i]:
                nearest[i] = d
                changed = True
        return changed

    for _, x, y in clusters:
        update(x, y)
    count = 0
    while True:
        i = max(range(len(points)), key=nearest.__getitem__)
        if nearest[i] <= rules["plan_radius_um"]:
            break
        count += 1
        # at the mean of the far cells around the farthest one, which it
        # still reaches
        fx, fy = points[i]
        far = [(x, y) for k, (x, y) in enumerate(points)
               if nearest[k] > rules["plan_radius_um"] and math.hypot(x - fx, y - fy) <= rules["plan_radius_um"] / 2]
        # the clear place nearest the far cells' mean, or else nearest the
        # farthest cell, where it reaches that cell; else the allowed place
        # nearest the mean
        mx, my = sum(x for x, _ in far) / len(far), sum(y for _, y in far) / len(far)
        place = None
        for tx, ty in ((mx, my), (fx, fy)):
            px, py = legal_point(tx, ty, allowed=clear)
            if math.hypot(px - fx, py - fy) <= rules["plan_radius_um"]:
                place = (px, py)
                break
        add("c%d" % len(clusters), mx, my, place)
        # a cluster that brings no point nearer leaves every distance as it
        # was, so the next pass would place it again, without end
        if not update(clusters[-1][1], clusters[-1][2]):
            raise SystemExit("FAIL: no cluster can cover (%.2f, %.2f): the allowed place nearest the mean of "
                             "the far cells around it is (%.2f, %.2f), %.2f um away (radius %.0f um), so the "
                             "keep-out bins hold that mean" % (fx, fy, clusters[-1][1], clusters[-1][2],
                                                              math.hypot(clusters[-1][1] - fx, clusters[-1][2] - fy),
                                                              rules["plan_radius_um"]))
    # the rest of the amount where cells are many and clusters far
    target = math.ceil(rules["fraction"] * len(logic) / CELLS_PER_CLUSTER)
    mass = collections.Counter()
    for x, y in points:
        mass[(int(x // 5), int(y // 5))] += 1
    # only bins whose centre is clear: a cluster that the keep-out or a row
    # end moved away from its bin would leave that bin's score as it was, and
    # the next clusters would pile up on the same place
    candidates = [key for key in mass if clear(key[0] * 5 + 2.5, key[1] * 5 + 2.5)]
    while len(clusters) < target:
        def score(key):
            bx, by = key[0] * 5 + 2.5, key[1] * 5 + 2.5
            d = min(math.hypot(bx - c[1], by - c[2]) for c in clusters)
            return mass[key] * d
        if not candidates:
            raise SystemExit("FAIL: no bin of logic cells with its centre clear for a cluster")
        key = max(candidates, key=score)
        add("c%d" % len(clusters), key[0] * 5 + 2.5, key[1] * 5 + 2.5)

    # each cluster's flip-flop takes the clock of the flip-flops around it;
    # none where the level says so
    flop_names = [n for n in logic if "DFF" in layout.cells[n]["master"] or "SDF" in layout.cells[n]["master"]]
    roots = {n: layout.clock_root(n) for n in flop_names}
    no_flop = rules.get("no_flop", {"boxes": [], "except": []})
    with open(args.out, "w") as out:
        out.write("# cluster\tx_um\ty_um\tclock\tregion\n")
        for name, x, y in clusters:
            # a unit's cluster takes its unit's clock; another, the clock of
            # the 16 nearest flip-flops
            own = [n for n in anchored.get(name, []) if n in roots]
            near = own or sorted(flop_names, key=lambda n: (layout.cells[n]["cx"] - x) ** 2 + (layout.cells[n]["cy"] - y) ** 2)[:16]
            votes = collections.Counter(roots[n] for n in near if roots[n])
            clock = votes.most_common(1)[0][0] if votes else "-"
            if inside(x, y, no_flop["boxes"]) and name not in no_flop["except"]:
                clock = "-"
            region = "-"
            for rname, box in rules.get("regions", {}).items():
                if inside(x, y, [box]):
                    region = rname
            out.write("%s\t%.3f\t%.3f\t%s\t%s\n" % (name, x, y, clock, region))
    print("spare plan: %d logic cells, %d clusters (%d to cover %.0f um, target %d), %d keep-out bins"
          % (len(logic), len(clusters), count, rules["plan_radius_um"], target, len(banned)))


def inside(x, y, boxes):
    return any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)


def settings(args):
    """The level's spare rules, over the common ones."""
    config = json.load(open(args.config))
    if args.level not in config:
        raise SystemExit("FAIL: %s has no spare rules for %s" % (args.config, args.level))
    rules = dict(config["common"])
    rules.update(config[args.level])
    return rules


# ---------------------------------------------------------------- report

def report(args):
    layout = Layout(args.def_file, read_lefs(args.lef))
    rules = settings(args)
    failures = []
    logic = layout.logic_cells()
    spares = sorted(n for n in layout.cells if n.startswith("spare_"))
    kinds = {k: (master, count) for k, master, count, _, _ in CLUSTER}
    kinds.update({"tie" + k: (m, 1) for k, (m, _) in TIES.items()})
    # cluster of each spare, from its name: spare_<cluster>_<kind><n>
    members = collections.defaultdict(list)
    for name in spares:
        m = re.match(r"spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$", name)
        if m is None or m.group(2) not in kinds:
            failures.append("%s: name does not give its cluster and kind" % name)
            continue
        members[m.group(1)].append((name, m.group(2)))
    print("spare report of %s" % args.level)
    print("  logic cells %d, spare cells %d (%.2f%%), clusters %d"
          % (len(logic), len(spares), 100.0 * len(spares) / max(1, len(logic)), len(members)))
    if not members:
        failures.append("no spare cluster")

    # a spare that a metal-only change took drives logic outside its cluster
    # or takes a signal from outside it; it is named and not held to the ties
    used = {}
    for name in spares:
        cell = layout.cells[name]
        lef = layout.lefs.get(cell["master"], {"pins": {}})
        for pin, direction in lef["pins"].items():
            net = layout.pin_net.get((name, pin))
            if net is None or net.startswith("spare_") or pin in lef.get("clock", ()):
                continue
            if direction == "OUTPUT" and [p for p in layout.nets.get(net, []) if p != (name, pin)] \
                    or direction == "INPUT":
                used[name] = net if direction == "OUTPUT" else used.get(name, net)

    by_kind = collections.Counter()
    area = collections.Counter()
    places = {}
    flop_clocks = {}
    no_flop = rules.get("no_flop", {"boxes": [], "except": []})
    for cluster, cells in sorted(members.items()):
        seen = collections.Counter(k for _, k in cells)
        for kind, (master, count) in kinds.items():
            want = count if kind != "dff" else None
            if want is not None and seen[kind] != want:
                failures.append("cluster %s has %d %s, wants %d" % (cluster, seen[kind], kind, want))
        xs = [layout.cells[n]["cx"] for n, _ in cells]
        ys = [layout.cells[n]["cy"] for n, _ in cells]
        places[cluster] = (sum(xs) / len(xs), sum(ys) / len(ys))
        spread = max(math.hypot(x - places[cluster][0], y - places[cluster][1]) for x, y in zip(xs, ys))
        if spread > rules["spread_um"]:
            failures.append("cluster %s spreads %.1f um from its place (at most %.1f)" % (cluster, spread, rules["spread_um"]))
        for name, kind in cells:
            cell = layout.cells[name]
            master = cell["master"]
            by_kind[master] += 1
            area[master] += cell["area"]
            want_master = kinds[kind][0]
            if master != want_master:
                failures.append("%s is %s, wants %s" % (name, master, want_master))
            lef = layout.lefs[master]
            if name in used:
                continue
            tied = dict(CLUSTER_TIES.get(kind, {}))
            for pin, direction in lef["pins"].items():
                net = layout.pin_net.get((name, pin))
                if direction == "OUTPUT":
                    others = [p for p in layout.nets.get(net, []) if p != (name, pin)] if net else []
                    if kind.startswith("tie"):
                        bad = [p for p in others if not p[0].startswith("spare_%s_" % cluster)]
                        if bad:
                            failures.append("%s drives %s/%s outside its cluster" % (name, *bad[0]))
                    elif others:
                        failures.append("%s/%s is connected (%s/%s)" % (name, pin, *others[0]))
                elif direction == "INPUT" and pin in lef["clock"]:
                    root = layout.clock_root(name, pin)
                    flop_clocks[name] = root
                    if root not in rules["clocks"]:
                        failures.append("%s/%s is clocked from %s, not a level clock" % (name, pin, root))
                elif direction == "INPUT":
                    source = layout.driver(net) if net else None
                    if source is None or source[0] == "PIN" or not layout.cells[source[0]]["master"].startswith("TIE") \
                            or not source[0].startswith("spare_%s_" % cluster):
                        failures.append("%s/%s is not tied in its cluster" % (name, pin))
                    elif pin in tied and not layout.cells[source[0]]["master"].startswith(tied[pin]):
                        failures.append("%s/%s is tied to %s, wants %s" % (name, pin, source[0], tied[pin]))
            if inside(cell["cx"], cell["cy"], rules.get("keep_out_boxes", [])):
                failures.append("%s stands in the keep-out" % name)
        flops = [n for n, k in cells if k == "dff"]
        if len(flops) > 1:
            failures.append("cluster %s has %d flip-flops" % (cluster, len(flops)))
        px, py = places[cluster]
        in_north = inside(px, py, no_flop["boxes"])
        if in_north and flops and cluster not in no_flop["except"]:
            failures.append("cluster %s in the north channel has a flip-flop" % cluster)
        if not flops and not in_north:
            failures.append("cluster %s has no flip-flop" % cluster)

    # the bucket file's area: bins where its cells hold half the cell area
    banned = keepout_bins(layout, rules.get("keep_out", []), rules["bin_um"])
    for name in spares:
        cell = layout.cells[name]
        if (int(cell["cx"] // rules["bin_um"]), int(cell["cy"] // rules["bin_um"])) in banned:
            failures.append("%s stands over the kept-out logic (%s)" % (name, ", ".join(rules["keep_out"])))

    print("  used by a metal-only change: %d" % len(used))
    for name in sorted(used):
        print("    used %s (%s, %s)" % (name, layout.cells[name]["master"], used[name]))
    print("  by kind:")
    total_area = 0.0
    for master in sorted(by_kind):
        print("    %-24s %5d  %8.3f um2" % (master, by_kind[master], area[master]))
        total_area += area[master]
    print("  spare area %.3f um2" % total_area)
    print("  flip-flop clocks:")
    for clock, n in sorted(collections.Counter(flop_clocks.values()).items(), key=str):
        print("    %-10s %d" % (clock, n))
    for name in sorted(flop_clocks):
        print("    %s %s" % (unescape(name), flop_clocks[name]))

    worst = (0.0, None, None)
    for name in logic:
        cell = layout.cells[name]
        cluster, d = min(((c, math.hypot(cell["cx"] - x, cell["cy"] - y)) for c, (x, y) in places.items()),
                         key=lambda t: t[1], default=(None, math.inf))
        if d > worst[0]:
            worst = (d, name, cluster)
    print("  worst distance from a logic cell to its nearest cluster: %.1f um (%s to %s), limit %.1f um"
          % (worst[0], unescape(worst[1] or "-"), worst[2], rules["distance_um"]))
    if worst[0] > rules["distance_um"]:
        failures.append("logic cell %s is %.1f um from its nearest cluster" % (unescape(worst[1]), worst[0]))
    if "read_mux" in rules:
        spec = rules["read_mux"]
        flops = [n for n in layout.cells if match(n, [spec["flops"]])]
        mux = read_mux(layout, flops, spec["scope"], 3) if flops else []
        if not mux:
            failures.append("no read multiplexer found ahead of %s" % spec["flops"])
        else:
            mx, my = medoid(layout, mux)
            near = sorted((math.hypot(x - mx, y - my), c) for c, (x, y) in places.items())[:spec["clusters"]]
            print("  register core's read multiplexer (%d cells, medoid %.1f, %.1f): nearest clusters %s"
                  % (len(mux), mx, my, ", ".join("%s %.1f um" % (c, d) for d, c in near)))
            if len(near) < spec["clusters"] or near[-1][0] > spec["distance_um"]:
                failures.append("fewer than %d clusters within %.1f um of the read multiplexer"
                                % (spec["clusters"], spec["distance_um"]))
    share = 100.0 * len(spares) / max(1, len(logic))
    if share < rules["least_pct"]:
        failures.append("spares are %.2f%% of the logic cells, under %.2f%%" % (share, rules["least_pct"]))
    if args.synth:
        text = open(args.synth).read()
        if re.search(r"^\s*\S+\s+\\?spare_", text, re.M):
            failures.append("the synthesized netlist %s holds spare cells" % args.synth)
        else:
            print("  synthesized netlist: no spare cell")
    for failure in failures:
        print("FAIL: " + failure)
    print("SPARES %s: %s" % ("PASS" if not failures else "FAIL", args.level))
    return 1 if failures else 0


def picture(args):
    """Drawing commands (ImageMagick MVG) of a level with its clusters marked."""
    layout = Layout(args.def_file, read_lefs(args.lef), need_nets=False)
    x0, y0, x1, y1 = layout.die
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)

    def px(x, y):
        return (x - x0) * scale, height - (y - y0) * scale

    out = ["viewbox 0 0 %d %d" % (args.width, height), "fill white", "rectangle 0,0 %d,%d" % (args.width, height)]
    # macros and partitions, from their LEF sizes where known
    macro_lefs = read_lefs(args.macro_lef)
    out.append("fill #d8d8d8 stroke #909090 stroke-width 1")
    for name, cell in layout.cells.items():
        lef = macro_lefs.get(cell["master"])
        if lef and not cell["std"]:
            w, h = lef["size"]
            ax, ay = px(cell["x"], cell["y"] + h)
            bx, by = px(cell["x"] + w, cell["y"])
            out.append("rectangle %.1f,%.1f %.1f,%.1f" % (ax, ay, bx, by))
    out.append("stroke none fill #4060a0")
    for name in layout.logic_cells():
        x, y = px(layout.cells[name]["cx"], layout.cells[name]["cy"])
        out.append("point %.1f,%.1f" % (x, y))
    members = collections.defaultdict(list)
    for name in layout.cells:
        m = re.match(r"spare_([a-z0-9]+)_", name)
        if m:
            members[m.group(1)].append(layout.cells[name])
    out.append("fill none stroke #e02020 stroke-width 2")
    places = {}
    for cluster, cells in members.items():
        cx = sum(c["cx"] for c in cells) / len(cells)
        cy = sum(c["cy"] for c in cells) / len(cells)
        places[cluster] = (cx, cy)
        x, y = px(cx, cy)
        out.append("circle %.1f,%.1f %.1f,%.1f" % (x, y, x + 5, y))
    out.append("stroke none fill #e02020 font DejaVu-Sans font-size 11")
    for cluster, (cx, cy) in places.items():
        if not re.match(r"c\d+$", cluster):
            x, y = px(cx, cy)
            out.append("text %.1f,%.1f '%s'" % (x + 6, y - 6, cluster))
    out.append("stroke none fill black font DejaVu-Sans font-size 13")
    out.append("text 8,18 '%s: %d spare clusters (red), logic cells (blue), partitions and memories (grey)'"
               % (args.level, len(members)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("picture of %s: %d clusters, %d x %d pixels" % (args.level, len(members), args.width, height))
    return 0


CLUSTER_TIES = {}
for _kind, _master, _count, _low, _high in CLUSTER:
    CLUSTER_TIES[_kind] = {**{p: TIES["lo"][0] for p in _low}, **{p: TIES["hi"][0] for p in _high}}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("plan", "report"):
        p = sub.add_parser(name)
        p.add_argument("--def", dest="def_file", required=True)
        p.add_argument("--lef", action="append", default=[])
        p.add_argument("--level", required=True, help="the level's entry in the rules")
        p.add_argument("--config", default="flow/settings/spares.json")
    sub.choices["plan"].add_argument("--out", required=True)
    sub.choices["report"].add_argument("--synth", default="", help="a synthesized netlist that must hold no spare")
    p = sub.add_parser("picture")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--lef", action="append", default=[])
    p.add_argument("--macro-lef", action="append", default=[])
    p.add_argument("--level", required=True)
    p.add_argument("--width", type=int, default=1200)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "picture":
        return picture(args)
    if args.command == "plan":
        plan(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
