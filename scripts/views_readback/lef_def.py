#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


def lef_tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            for statement in line.split(";"):
                yield statement.split()
            yield ["\n"]


def read_tech(path, units):
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    skipped = None
    for words in lef_tokens(path):
        if not words or words == ["\n"]:
            continue
        if skipped is not None:
            if words[0] == "END" and words[1:2] == [skipped]:
                skipped = None
            continue
        if words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE") and via is None and layer is None:
            skipped = words[1]
        elif words[0] == "PROPERTYDEFINITIONS":
            skipped = "PROPERTYDEFINITIONS"
        elif words[0] == "LAYER" and via is None and len(words) == 2 and layer is None:
            layer = {"name": words[1], "routing": False, "width": None}
        elif layer is not None:
            if words[0] == "END" and len(words) == 2 and words[1] == layer["name"]:
                layers[layer["name"]] = layer
                layer = None
            elif words[:2] == ["TYPE", "ROUTING"]:
                layer["routing"] = True
            elif words[0] == "WIDTH" and len(words) == 2 and layer["width"] is None:
                layer["width"] = round(float(words[1]) * units)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None:
            if words[0] == "END" and words[1:] == [via]:
                via = None
            elif words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                vias[via].append((via_layer, tuple(round(float(v) * units) for v in words[1:5])))
    routing = {name: value for name, value in layers.items() if value["routing"]}
    if not routing:
        raise Unparsed(f"no routing layer in {path}")
    return routing, vias


def read_lef(path, units):
    macros = {}
    macro = None
    pin = None
    section = None
    layer = None
    in_properties = False
    for words in lef_tokens(path):
        if not words or words == ["\n"]:
            continue
        key = words[0]
        if key == "PROPERTYDEFINITIONS" or in_properties:
            in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "class": None, "pins": {}, "obs": {}}
            continue
        if pin is not None:
            if key == "END" and words[1:] == [pin["name"]]:
                macro["pins"][pin["name"]] = pin
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                pin["ports"] += 1
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [w for w in words[1:] if w != "MASK"]
                if len(values) != 4:
                    raise Unparsed(f"{path}: pin {pin['name']}: {' '.join(words)}")
                pin["shapes"].append((layer, tuple(round(float(v) * units) for v in values)))
            elif key in ("POLYGON", "VIA"):
                raise Unparsed(f"{path}: pin {pin['name']}: {key} is not read")
            continue
        if section == "OBS":
            if key == "END" and len(words) == 1:
                section = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                macro["obs"].setdefault(layer, []).append(tuple(round(float(v) * units) for v in words[1:5]))
            elif key in ("POLYGON", "VIA"):
                raise Unparsed(f"{path}: obstruction {key} is not read")
            continue
        if key == "END" and words[1:] == [macro["name"]]:
            macros[macro["name"]] = macro
            macro = None
        elif key == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key == "CLASS":
            macro["class"] = words[1]
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": 0, "shapes": []}
        elif key == "OBS":
            section = "OBS"
    return macros


def def_statements(handle):
    buffer = []
    for line in handle:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
        elif line.startswith("END ") and not buffer[:-1]:
            yield line
            buffer = []


def rect_of(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def via_shapes(name, x, y, vias):
    if name not in vias:
        raise Unparsed(f"via {name} is defined nowhere")
    return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in vias[name]]


def def_via(words):
    """shapes of a via of the DEF's VIAS section, by RECT or by via rule"""
    shapes = []
    fields = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                numbers = [int(w) for w in words[index + 3:index + 11] if w not in "()"]
                shapes.append((layer, rect_of(*numbers)))
                index += 11
                continue
            if key == "POLYGON":
                raise Unparsed("via polygon is not read")
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields[key] = values
            continue
        index += 1
    if "VIARULE" in fields:
        cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
        space_x, space_y = (int(v) for v in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
        rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
        offset = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
        origin = [int(v) for v in fields.get("ORIGIN", ["0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom, _, top = fields["LAYERS"]
        for layer, ex, ey, dx, dy in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                      (top, top_x, top_y, offset[2], offset[3])):
            shapes.append((layer, (origin[0] + dx - width // 2 - ex, origin[1] + dy - height // 2 - ey,
                                   origin[0] + dx + width // 2 + ex, origin[1] + dy + height // 2 + ey)))
    return shapes


def read_def(path, vias, routing, macros):
    design = {"units": None, "die": None, "pins": {}, "wires": {}, "components": [], "rows": []}
    ndr_widths = {}
    section = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
    with open(path) as handle:
        for statement in def_statements(handle):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] in ("PINS", "NETS", "SPECIALNETS", "VIAS",
                                                                         "COMPONENTS", "NONDEFAULTRULES", "BLOCKAGES"):
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words[1:] if w not in "();"]
                    if len(numbers) != 4:
                        raise Unparsed("the die area is not a rectangle")
                    design["die"] = rect_of(*numbers)
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("PINS", "NETS", "SPECIALNETS", "VIAS", "COMPONENTS", "NONDEFAULTRULES", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] != "-":
                raise Unparsed(f"{section}: {statement.strip()[:120]}")
            if section == "VIAS":
                vias[words[1]] = def_via([w for w in words[2:] if w != ";"])
            elif section == "NONDEFAULTRULES":
                rule = {}
                for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", statement):
                    rule[match.group(1)] = int(match.group(2))
                ndr_widths[words[1]] = rule
            elif section == "COMPONENTS":
                master = words[2]
                if master in macros:
                    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
                    if not placed:
                        raise Unparsed(f"macro {words[1]} is not placed")
                    design["components"].append((words[1], master, int(placed.group(1)), int(placed.group(2)),
                                                 placed.group(3)))
            elif section == "PINS":
                read_def_pin(statement, design)
            elif section in ("NETS", "SPECIALNETS"):
                read_def_net(statement, section == "SPECIALNETS", design["wires"], vias, routing, ndr_widths, point)
    return design


def read_def_pin(statement, design):
    head = statement.split("+ PORT")[0] if "+ PORT" in statement else statement
    words = statement.split()
    name = words[1]
    direction = re.search(r"\+ DIRECTION (\S+)", head)
    use = re.search(r"\+ USE (\S+)", head)
    pin = {"name": name, "direction": direction.group(1) if direction else None,
           "use": use.group(1) if use else "SIGNAL", "shapes": [], "ports": 0}
    ports = statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]
    for port in ports:
        if "POLYGON" in port or "+ VIA" in port:
            raise Unparsed(f"pin {name}: polygon or via shapes are not read")
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        if not placed:
            raise Unparsed(f"pin {name} is not placed")
        x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        transform = ORIENTS[orient]
        shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if not shapes:
            raise Unparsed(f"pin {name} has no shape")
        for layer, *numbers in shapes:
            a = transform(int(numbers[0]), int(numbers[1]))
            b = transform(int(numbers[2]), int(numbers[3]))
            pin["shapes"].append((layer, rect_of(a[0] + x, a[1] + y, b[0] + x, b[1] + y)))
        pin["ports"] += 1
    design["pins"][name] = pin


def read_def_net(statement, special, wires, vias, routing, ndr_widths, point):
    ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    rule = ndr_widths.get(ndr.group(1), {}) if ndr else {}
    for match in re.finditer(r"\+ (?:RECT|POLYGON) (\S+)", statement):
        if "POLYGON" in match.group(0):
            raise Unparsed("special net polygon is not read")
    for rect in re.finditer(r"\+ RECT (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
        wires.setdefault(rect.group(1), []).append(rect_of(*(int(v) for v in rect.groups()[1:])))
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)[1:]
    paths = []
    for part in body:
        paths.extend(re.split(r"\bNEW\b", part))
    for path in paths:
        path = re.split(r"\+ (?!SHAPE|MASK|STYLE)[A-Z]", path)[0].replace(";", " ")
        words = path.split()
        if not words:
            continue
        layer = words[0]
        if layer not in routing:
            raise Unparsed(f"wire on {layer}: {path.strip()[:80]}")
        index = 1
        width = None
        if special:
            width = int(words[1])
            index = 2
        else:
            width = rule.get(layer, routing[layer]["width"])
            if index < len(words) and words[index] == "TAPER":
                index += 1
            if index < len(words) and words[index] == "TAPERRULE":
                index += 2
        last = None
        tokens = words[index:]
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "+":
                position += 3 if tokens[position + 1] in ("SHAPE", "MASK", "STYLE") else 1
                continue
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    half = width // 2
                    # special wires end on their points, regular wires go half a width beyond them
                    extension = 0 if special else half
                    if x == last[0]:
                        wires.setdefault(layer, []).append(
                            rect_of(x - half, min(y, last[1]) - extension, x + half, max(y, last[1]) + extension))
                    elif y == last[1]:
                        wires.setdefault(layer, []).append(
                            rect_of(min(x, last[0]) - extension, y - half, max(x, last[0]) + extension, y + half))
                    else:
                        raise Unparsed(f"diagonal wire on {layer}")
                last = (x, y)
                position = end + 1
                continue
            if token == "RECT":
                numbers = [int(v) for v in tokens[position + 1:position + 7] if v not in "()"]
                wires.setdefault(layer, []).append(rect_of(last[0] + numbers[0], last[1] + numbers[1],
                                                           last[0] + numbers[2], last[1] + numbers[3]))
                position += 7
                continue
            if token == "VIRTUAL":
                values = tokens[position + 2:position + 4]
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                position += 5
                continue
            if token in ("DO", "BY", "STEP"):
                raise Unparsed(f"via array on {layer}")
            if re.fullmatch(r"[A-Za-z_][\w\-]*", token) and token not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                for via_layer, box in via_shapes(token, last[0], last[1], vias):
                    if via_layer in routing:
                        wires.setdefault(via_layer, []).append(box)
                position += 1
                continue
            if token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if tokens[position - 1] not in vias:
                    raise Unparsed(f"orientation {token} after {tokens[position - 1]}")
                position += 1
                continue
            raise Unparsed(f"{layer}: '{token}' in {path.strip()[:100]}")


def subtract(box, cutter):
    x0, y0, x1, y1 = box
    a0, b0, a1, b1 = cutter
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [box]
    pieces = []
    if y0 < b0:
        pieces.append((x0, y0, x1, b0))
    if b1 < y1:
        pieces.append((x0, b1, x1, y1))
    middle0, middle1 = max(y0, b0), min(y1, b1)
    if x0 < a0:
        pieces.append((x0, middle0, a0, middle1))
    if a1 < x1:
        pieces.append((a1, middle0, x1, middle1))
    return pieces


def covered(box, rects):
    for rect in rects:
        if rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2] and rect[3] >= box[3]:
            return True
    remaining = [box]
    for rect in rects:
        remaining = [piece for part in remaining for piece in subtract(part, rect)]
        if not remaining:
            return True
    return False


def microns(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--level", required=True)
    parser.add_argument("--cell")
    arguments = parser.parse_args()
    cell = arguments.cell or arguments.level

    failures = []
    try:
        with open(arguments.def_file) as handle:
            head = handle.read(4096)
        units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
        if not units_match:
            raise Unparsed(f"no units in {arguments.def_file}")
        units = int(units_match.group(1))
        routing, vias = read_tech(arguments.tech_lef, units)
        macros = {}
        for lef in arguments.macro_lef:
            macros.update({name: macro for name, macro in read_lef(lef, units).items() if macro["class"] == "BLOCK"})
        abstract = read_lef(arguments.lef, units)
        design = read_def(arguments.def_file, vias, routing, macros)
    except (Unparsed, OSError, ValueError, IndexError, KeyError) as error:
        print(f"LEF DEF FAIL {arguments.level}: {error}")
        return 1

    if cell not in abstract:
        print(f"LEF DEF FAIL {arguments.level}: no macro {cell} in {arguments.lef}")
        return 1
    macro = abstract[cell]
    die = design["die"]
    print(f"abstract {arguments.lef}")
    print(f"layout {arguments.def_file}")

    # outline
    size = (die[2] - die[0], die[3] - die[1])
    if die[:2] != (0, 0) or macro["size"] != size:
        failures.append(f"size: LEF {macro['size']} against die {die}")

    # pins
    def_pins = design["pins"]
    lef_pins = macro["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name}: in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name}: in the LEF only")
    shapes_compared = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        layout, view = def_pins[name], lef_pins[name]
        if layout["direction"] != view["direction"]:
            failures.append(f"pin {name}: direction {view['direction']} in the LEF, {layout['direction']} in the DEF")
        if layout["use"] != view["use"]:
            failures.append(f"pin {name}: use {view['use']} in the LEF, {layout['use']} in the DEF")
        layout_shapes = sorted(set(layout["shapes"]))
        view_shapes = sorted(set(view["shapes"]))
        shapes_compared += len(layout_shapes)
        if layout_shapes != view_shapes:
            missing = [s for s in layout_shapes if s not in view_shapes]
            extra = [s for s in view_shapes if s not in layout_shapes]
            detail = []
            if missing:
                detail.append("DEF " + ", ".join(f"{layer} {microns(box, units)}" for layer, box in missing[:3]))
            if extra:
                detail.append("LEF " + ", ".join(f"{layer} {microns(box, units)}" for layer, box in extra[:3]))
            failures.append(f"pin {name}: shapes differ ({len(missing)} DEF shapes not in the LEF, "
                            f"{len(extra)} LEF shapes not in the DEF): {'; '.join(detail)}")
    print(f"pins: {len(def_pins)} in the DEF, {len(lef_pins)} in the LEF, {shapes_compared} shapes compared "
          f"by name, direction, use, layer and box")

    # obstructions over everything the block puts on each routing layer
    pin_shapes = {}
    for pin in def_pins.values():
        for layer, box in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append(box)
    occupied = {layer: list(boxes) for layer, boxes in design["wires"].items()}
    for name, master, x, y, orient in design["components"]:
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        used = set(macros[master]["obs"]) | {layer for pin in macros[master]["pins"].values() for layer, _ in pin["shapes"]}
        for layer in used & set(routing):
            occupied.setdefault(layer, []).append(box)
    # standard cells reach M1 over their rows, each as high as the row pitch
    row_origins = sorted({int(row[4]) for row in design["rows"]})
    pitches = [b - a for a, b in zip(row_origins, row_origins[1:]) if b > a]
    row_height = min(pitches) if pitches else 1
    for row in design["rows"]:
        x, y = int(row[3]), int(row[4])
        count_x, step_x = int(row[7]), int(row[11])
        occupied.setdefault("M1", []).append((x, y, x + max(count_x * step_x, 1), y + row_height))
    used_layers = [layer for layer in routing if occupied.get(layer)]
    for layer in used_layers:
        blocked = macro["obs"].get(layer, []) + pin_shapes.get(layer, [])
        if not macro["obs"].get(layer):
            failures.append(f"obstruction {layer}: used by the block ({len(occupied[layer])} shapes) and not blocked in the LEF")
            continue
        open_shapes = [box for box in occupied[layer] if not covered(box, blocked)]
        if open_shapes:
            failures.append(f"obstruction {layer}: {len(open_shapes)} of {len(occupied[layer])} shapes lie outside "
                            f"the LEF's obstruction, first {microns(open_shapes[0], units)}")
        print(f"obstruction {layer}: {len(occupied[layer])} shapes, {len(occupied[layer]) - len(open_shapes)} covered")
    unused = [layer for layer in macro["obs"] if layer in routing and layer not in used_layers]
    if unused:
        print(f"blocked in the LEF without a shape of the block: {', '.join(unused)}")

    for failure in failures:
        print(f"mismatch {failure}")
    if failures:
        print(f"LEF DEF FAIL {arguments.level}: {len(failures)} mismatches")
        return 1
    print(f"LEF DEF PASS {arguments.level}: {len(def_pins)} pins, layers {' '.join(used_layers)} blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
