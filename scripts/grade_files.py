#!/usr/bin/env python3
"""Writes the files of the 1 GHz speed grade from the released ones.

The grade has the base's RTL, bench, memories, constraint files, floorplan
and checks; only the core clock's period, the partitions' port budgets and
the build folder differ. This script writes

- designs/NAME_1ghz.json from designs/NAME.json (the core clock's period
  and target), and
- signoff/NAME_1ghz.toml from signoff/NAME.toml (the locked limits of the
  grade, its design description, its build folder, the period of each
  mode, the partitions' port budgets, and the partitions' own sign-off
  runs for the tile's levels check),

and the files are committed with it. --check fails when a committed file
differs from what the script writes, so the grades cannot drift apart.

    python3 scripts/grade_files.py           # write the files
    python3 scripts/grade_files.py --check   # compare them
"""
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = ["saca_lane", "saca_recursion", "saca_tile"]
CONFIGS = ["saca_lane", "saca_recursion", "saca_tile", "saca_tile_ceded"]
PARTITIONS = ["saca_lane", "saca_recursion"]
CORE_CLOCK = "clk"

# each grade: core period (ps) and the outside's share of the cycle at the
# partitions' ports (ns), which constraints/NAME.func.sdc holds too; the
# budget chapter derives it from the tile's flat paths
GRADES = {
    "1ghz": {
        "period_ps": 1000,
        # the tile's power goal (mW): 10% under release 1.4's figure in
        # this grade
        "power_mw": 169.7,
        # port name patterns, outside share of inputs and of outputs (ns),
        # as constraints/NAME.func.sdc sets them for the grade; the first
        # row that matches a port binds
        "ports": {
            "saca_lane": [("load_*", 0.57, 0.75), ("drain_*", 0.66, 0.69), ("reduce_*", 0.50, 0.58),
                          ("order_*", 0.55, 0.57), ("status_*", 0.43, 0.43), ("rst", 0.55, 0.55),
                          ("scan_*", 0.55, 0.43), ("*", 0.43, 0.43)],
            "saca_recursion": [("reduce_*", 0.54, 0.52), ("order_*", 0.51, 0.50), ("rst", 0.46, 0.46),
                               ("scan_*", 0.46, 0.46), ("*", 0.46, 0.46)],
        },
    },
}
BASE = {"period_ps": 1111, "power_mw": 152.8}
BASE_PORT_ROW = """[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 15.0
"""


def design_text(base, grade):
    design = json.loads(json.dumps(base))
    period_ns = grade["period_ps"] / 1000
    found = False
    for clock in design["clocks"]:
        if clock["port"] == CORE_CLOCK:
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
            found = True
    if not found:
        raise SystemExit(f"no clock {CORE_CLOCK} in {design['top']}")
    return json.dumps(design, indent=2) + "\n"


def replace(text, old, new, name, count=None):
    found = text.count(old)
    if found == 0 or (count is not None and found != count):
        raise SystemExit(f"{name}: expected {count or 'some'} of {old!r}, found {found}")
    return text.replace(old, new)


def config_text(name, base, tag, grade):
    text = base
    design = "saca_tile" if name == "saca_tile_ceded" else name
    header = (f"# generated from signoff/{name}.toml by scripts/grade_files.py for the {tag} grade;\n"
              f"# edit the base and run the script again\n")
    text = replace(text, f'include = "signoff/{design}.limits.toml"',
                   f'include = "signoff/{design}_{tag}.limits.toml"', name, 1)
    text = replace(text, f'design = "designs/{design}.json"', f'design = "designs/{design}_{tag}.json"', name, 1)
    text = replace(text, f'vars = {{ CLK_PERIOD_PS = "{BASE["period_ps"]}" }}',
                   f'vars = {{ CLK_PERIOD_PS = "{grade["period_ps"]}" }}', name, 2)
    text = replace(text, '"build/', f'"build/{tag}/', name)
    text = text.replace("python3 scripts/feed_points.py build/", f"python3 scripts/feed_points.py build/{tag}/")
    if name not in PARTITIONS:
        text = replace(text, f'figure = "power_mw"\nmax = {BASE["power_mw"]}\n',
                       f'figure = "power_mw"\nmax = {grade["power_mw"]}\n', name, 1)
    if name in PARTITIONS:
        rows = "\n".join(f"""[[timing.port]]
name = ["{pattern}"]
modes = ["func"]
input_ns = [0.0, {inputs}]
output_ns = [0.0, {outputs}]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 15.0
""" for pattern, inputs, outputs in grade["ports"][name])
        text = replace(text, BASE_PORT_ROW, rows, name, 1)
    else:
        # the levels check reads each partition's run of this grade
        for partition in PARTITIONS:
            line = re.search(rf'^lib = {{ slow = "build/{tag}/{partition}/views/.*}}$', text, re.M)
            if not line:
                raise SystemExit(f"{name}: no Liberty line of {partition}")
            text = (text[:line.end()] + f'\nreport = "build/{tag}/signoff/{partition}/report.json"'
                    + text[line.end():])
    return header + text


def main():
    check = "--check" in sys.argv[1:]
    outputs = {}
    for name in DESIGNS:
        base = json.loads((ROOT / "designs" / f"{name}.json").read_text())
        for tag, grade in GRADES.items():
            outputs[ROOT / "designs" / f"{name}_{tag}.json"] = design_text(base, grade)
    for name in CONFIGS:
        base = (ROOT / "signoff" / f"{name}.toml").read_text()
        for tag, grade in GRADES.items():
            outputs[ROOT / "signoff" / f"{name}_{tag}.toml"] = config_text(name, base, tag, grade)
    stale = []
    for path, text in outputs.items():
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.write_text(text)
    if check:
        if stale:
            print(f"GRADE FILES FAIL: {', '.join(stale)} differ from what scripts/grade_files.py writes")
            return 1
        print(f"GRADE FILES PASS: {len(outputs)} files of the grades follow their base")
    else:
        print(f"wrote {len(outputs)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
