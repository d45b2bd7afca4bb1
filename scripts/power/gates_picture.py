#!/usr/bin/env python3
"""Drawing commands (ImageMagick MVG) of a partition with its clock gates marked.

    python3 scripts/power/gates_picture.py --def build/LEVEL/final.def --level LEVEL \
        --lef CELLS.lef ... --macro-lef MEMORY.lef ... --width 800 --out LEVEL.mvg

Each flip-flop is a dot, green behind a clock gate and grey on the free-running
clock; memory gates are red squares, the bucket file's gates orange dots and
the register-group gates blue rings. Fails when the layout holds no clock gate.
"""
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from spares import Layout, read_lefs  # noqa: E402


def sinks(layout, net, seen=None):
    """Flip-flop and memory instances below a net, through clock buffers."""
    seen = seen if seen is not None else set()
    found = []
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN" or (inst, pin) in seen:
            continue
        seen.add((inst, pin))
        master = layout.cells[inst]["master"]
        lef = layout.lefs.get(master)
        if lef and lef["pins"].get(pin) == "OUTPUT":
            continue
        if master.startswith(("BUF", "CKINV")):
            found += sinks(layout, layout.pin_net.get((inst, "Y")), seen)
        else:
            found.append(inst)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = read_lefs(args.lef)
    macro_lefs = read_lefs(args.macro_lef)
    layout = Layout(args.def_file, {**lefs, **macro_lefs})

    gates = collections.defaultdict(list)
    gated = set()
    for name, cell in layout.cells.items():
        if not cell["master"].startswith("ICG"):
            continue
        below = sinks(layout, layout.pin_net.get((name, "GCLK")))
        if any(layout.cells[s]["master"].startswith("fake") for s in below):
            kind = "memory"
        elif "u_bucket_file" in name:
            kind = "bucket"
        else:
            kind = "group"
        gates[kind].append(name)
        gated.update(s for s in below if not layout.cells[s]["master"].startswith("fake"))
    if not gates:
        sys.exit("gates_picture: %s holds no clock gate" % args.def_file)
    flops = [n for n, c in layout.cells.items() if c["std"] and c["master"].startswith(("SDF", "DFF"))]

    x0, y0, x1, y1 = layout.die
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)

    def px(x, y):
        return (x - x0) * scale, height - (y - y0) * scale

    out = ["viewbox 0 0 %d %d" % (args.width, height + 24), "fill white",
           "rectangle 0,0 %d,%d" % (args.width, height + 24)]
    out.append("fill #d8d8d8 stroke #909090 stroke-width 1")
    for cell in layout.cells.values():
        lef = macro_lefs.get(cell["master"])
        if lef:
            w, h = lef["size"]
            ax, ay = px(cell["x"], cell["y"] + h)
            bx, by = px(cell["x"] + w, cell["y"])
            out.append("rectangle %.1f,%.1f %.1f,%.1f" % (ax, ay, bx, by))
    out.append("stroke none fill #b0b0b0")
    for name in flops:
        if name not in gated:
            out.append("point %.1f,%.1f" % px(layout.cells[name]["cx"], layout.cells[name]["cy"]))
    out.append("fill #30a050")
    for name in flops:
        if name in gated:
            out.append("point %.1f,%.1f" % px(layout.cells[name]["cx"], layout.cells[name]["cy"]))
    out.append("stroke none fill #f08020")
    for name in gates["bucket"]:
        x, y = px(layout.cells[name]["cx"], layout.cells[name]["cy"])
        out.append("circle %.1f,%.1f %.1f,%.1f" % (x, y, x + 1.5, y))
    out.append("fill none stroke #2040c0 stroke-width 1.5")
    for name in gates["group"]:
        x, y = px(layout.cells[name]["cx"], layout.cells[name]["cy"])
        out.append("circle %.1f,%.1f %.1f,%.1f" % (x, y, x + 3.5, y))
    out.append("stroke none fill #e02020")
    for name in gates["memory"]:
        x, y = px(layout.cells[name]["cx"], layout.cells[name]["cy"])
        out.append("rectangle %.1f,%.1f %.1f,%.1f" % (x - 4, y - 4, x + 4, y + 4))
    share = 100.0 * len(gated) / max(len(flops), 1)
    parts = ["%d %s gates (%s)" % (len(gates[kind]), kind, colour)
             for kind, colour in (("memory", "red"), ("group", "blue"), ("bucket", "orange")) if gates[kind]]
    out.append("stroke none fill black font DejaVu-Sans font-size 11")
    out.append("text 6,%d '%s: %s; %d of %d flip-flops gated (%.0f%%, green)'"
               % (height + 17, args.level, ", ".join(parts), len(gated), len(flops), share))
    Path(args.out).write_text("\n".join(out) + "\n")
    print("gates of %s: memory %d, bucket %d, group %d; %d of %d flip-flops gated (%.1f%%)"
          % (args.level, len(gates["memory"]), len(gates["bucket"]), len(gates["group"]),
             len(gated), len(flops), share))


if __name__ == "__main__":
    main()
