#!/usr/bin/env python3
"""Pins of a block's LEF abstract against its DEF and its GDS: names, directions, layers, shapes and sides."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

LAYER_MAP = "platforms/ihp-sg13g2/sg13g2.map"
REPORTED = 10


class CheckError(Exception):
    pass


def microns_to_dbu(value, dbu_per_micron):
    return round(float(value) * dbu_per_micron)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_layer_map(path):
    # Pin shapes and pin labels of each routing layer, from the kit's stream map
    pins, labels, drawn = {}, {}, {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if name == "NAME" and purposes[0].endswith("/PIN"):
            labels[purposes[0].split("/")[0]] = (layer, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            pins[name] = (layer, datatype)
        elif "NET" in purposes:
            drawn[name] = (layer, datatype)
    if not pins or set(pins) != set(labels):
        raise CheckError(f"{path}: no pin and label layers for the same metals")
    return pins, labels, drawn


def read_lef(path, macro):
    lines = read_lines(path)
    dbu = 1000
    size = None
    pins = {}
    obstructions = defaultdict(list)
    inside = False
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if words[:2] == ["DATABASE", "MICRONS"]:
            dbu = int(words[2])
        elif words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (microns_to_dbu(words[1], dbu), microns_to_dbu(words[3], dbu))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(microns_to_dbu(value, dbu) for value in words[-4:])
            if len(words) != 5:
                raise CheckError(f"{where}: cannot read {line!r}")
            if section == "pin":
                pin["shapes"].append((layer, normalised(rect)))
            elif section == "obs":
                obstructions[layer].append(normalised(rect))
            else:
                raise CheckError(f"{where}: RECT outside a pin or OBS")
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            inside = False
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise CheckError(f"{where}: {words[0]} shapes are not read by this check")
        elif words[0] in ("END", "PORT", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE",
                          "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                          "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "PROPERTY"):
            if words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise CheckError(f"{where}: ORIGIN {words[1]} {words[2]} is not 0 0")
        else:
            raise CheckError(f"{where}: unexpected {line!r} in MACRO {macro}")
    if size is None or not pins:
        raise CheckError(f"{path}: no MACRO {macro} with a SIZE and pins")
    return {"dbu": dbu, "size": size, "pins": pins, "obstructions": dict(obstructions)}


def normalised(rect):
    x1, y1, x2, y2 = rect
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, design):
    dbu = None
    die = None
    pins = {}
    text_lines = read_lines(path)
    statements = []
    in_pins = False
    buffer = ""
    for raw in text_lines:
        line = raw.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DESIGN ") and line.split()[1] != design:
            raise CheckError(f"{path}: design {line.split()[1]}, not {design}")
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise CheckError(f"{path}: only a rectangular DIEAREA is read ({line!r})")
            die = normalised(tuple(numbers))
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            buffer += " " + line
            if line.endswith(";"):
                statements.append(buffer.strip())
                buffer = ""
    if dbu is None or die is None or not statements:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS")

    for statement in statements:
        name = statement.split()[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        pins[name] = pin
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pin["direction"] = direction.group(1) if direction else None
        if use:
            pin["use"] = use.group(1)
        # Each PORT holds its layers and one placement
        ports = statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]
        for port in ports:
            placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placement:
                raise CheckError(f"{path}: pin {name} has a port without a placement")
            x0, y0, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in corners)
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].append((layer, normalised((ax + x0, ay + y0, bx + x0, by + y0))))
            if re.search(r"\+ (POLYGON|VIA) ", port):
                raise CheckError(f"{path}: pin {name} has POLYGON or VIA shapes, which this check does not read")
    return {"dbu": dbu, "die": die, "pins": pins}


def read_gds(path, top_name, pin_layers, label_layers, drawn_layers):
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: read error: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path}: no cell {top_name}")
    scale = round(1 / layout.dbu) if layout.dbu else 0
    if scale <= 0:
        raise CheckError(f"{path}: database unit {layout.dbu}")

    def index_of(layer_datatype):
        return layout.find_layer(*layer_datatype)

    shapes = []
    for metal, layer_datatype in pin_layers.items():
        index = index_of(layer_datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not (shape.is_box() or shape.is_polygon() and shape.polygon.is_box()):
                raise CheckError(f"{path}: a pin shape on {metal} is not a rectangle: {shape}")
            box = shape.bbox()
            shapes.append((metal, (box.left, box.bottom, box.right, box.top)))
    labels = []
    for metal, layer_datatype in label_layers.items():
        index = index_of(layer_datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.append((metal, shape.text_string, shape.text_pos.x, shape.text_pos.y))

    # Extent of each metal over the whole hierarchy, for the obstructions
    extents = {}
    for metal, layer_datatype in drawn_layers.items():
        boxes = db.Box()
        for datatype in {layer_datatype, pin_layers.get(metal, layer_datatype)}:
            index = index_of(datatype)
            if index is not None:
                boxes += top.bbox(index)
        if not boxes.empty():
            extents[metal] = (boxes.left, boxes.bottom, boxes.right, boxes.top)
    bbox = top.bbox()
    return {"scale": scale, "bbox": (bbox.left, bbox.bottom, bbox.right, bbox.top),
            "shapes": shapes, "labels": labels, "extents": extents}


def side_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    sides = [side for side, touches in (("W", x1 <= 0), ("E", x2 >= width), ("S", y1 <= 0), ("N", y2 >= height))
             if touches]
    return "".join(sides) or "inside"


def contains(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def covers(rects, box):
    # The abstract's obstructions are drawn over the whole extent of each
    # layer (write_abstract_lef -bloat_occupied_layers), so the extent is held
    # to them rather than each shape
    union = db.Region()
    for rect in rects:
        union.insert(db.Box(*rect))
    return (db.Region(db.Box(*box)) - union).is_empty()


def check(lef, deff, gds, expected_sides):
    problems = defaultdict(list)
    width, height = lef["size"]

    # Outline
    die = deff["die"]
    if lef["dbu"] != deff["dbu"] or lef["dbu"] != gds["scale"]:
        problems["units"].append(f"LEF {lef['dbu']}, DEF {deff['dbu']} and GDS {gds['scale']} units a micron")
    if die != (0, 0, width, height):
        problems["outline"].append(f"LEF size {width} x {height}, DEF die area {die}")
    if gds["bbox"] != (0, 0, width, height):
        problems["outline"].append(f"LEF size {width} x {height}, GDS top cell extent {gds['bbox']}")

    # Names, directions and shapes against the DEF
    lef_pins, def_pins = lef["pins"], deff["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems["names"].append(f"{name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems["names"].append(f"{name} is in the LEF, not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            problems["directions"].append(f"{name}: LEF {ours['direction']} {ours['use']}, "
                                          f"DEF {theirs['direction']} {theirs['use']}")
        lef_shapes, def_shapes = Counter(ours["shapes"]), Counter(theirs["shapes"])
        if lef_shapes != def_shapes:
            missing = sorted((lef_shapes - def_shapes).elements())[:2]
            extra = sorted((def_shapes - lef_shapes).elements())[:2]
            problems["shapes"].append(f"{name}: LEF only {missing}, DEF only {extra}")

    # Shapes and labels against the GDS
    owner = {}
    for name, pin in lef_pins.items():
        for shape in pin["shapes"]:
            owner.setdefault(shape, name)
    gds_shapes = Counter(gds["shapes"])
    for shape in sorted(set(gds_shapes) - set(owner)):
        problems["gds"].append(f"pin shape {shape[1]} on {shape[0]} in the GDS is no LEF pin's")
    for shape, name in sorted(owner.items(), key=lambda item: item[1]):
        if shape not in gds_shapes:
            problems["gds"].append(f"{name}: LEF shape {shape[1]} on {shape[0]} has no pin shape in the GDS")
    labelled = defaultdict(set)
    for metal, text, x, y in gds["labels"]:
        pin = lef_pins.get(text)
        if pin is None:
            problems["labels"].append(f"GDS label {text} on {metal} at ({x}, {y}) names no LEF pin")
            continue
        if not any(layer == metal and contains(rect, x, y) for layer, rect in pin["shapes"]):
            problems["labels"].append(f"GDS label {text} on {metal} at ({x}, {y}) lies on no shape of that pin")
        labelled[text].add(metal)
    for name in sorted(set(lef_pins) - set(labelled)):
        problems["labels"].append(f"{name} has no label in the GDS")

    # Sides: every signal pin on the die's edge, and on the side planned for it
    sides = {}
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = {side_of(rect, lef["size"]) for _, rect in pin["shapes"]}
        side = found.pop() if len(found) == 1 else "several"
        sides[name] = side
        if side not in ("N", "S", "E", "W"):
            problems["sides"].append(f"{name} is {side}, not on one edge of the die")
            continue
        for pattern, wanted in expected_sides:
            if fnmatch.fnmatchcase(name, pattern):
                if side != wanted:
                    problems["sides"].append(f"{name} is on side {side}, planned {wanted}")
                break

    # Obstructions and pins must reach over all of the layout's metal on each layer
    for metal, extent in sorted(gds["extents"].items()):
        rects = lef["obstructions"].get(metal, []) + [rect for pin in lef_pins.values()
                                                      for layer, rect in pin["shapes"] if layer == metal]
        if not covers(rects, extent):
            problems["obstructions"].append(f"{metal} in the GDS spans {extent}, beyond the LEF's obstructions and pins")

    summary = Counter(sides.values())
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="deff", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sides", nargs="*", default=[],
                        help="PATTERN=SIDE in order, the first match wins (e.g. 'tower_*=W' '*=S')")
    parser.add_argument("--layer-map", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / LAYER_MAP)
    arguments = parser.parse_args()

    name = f"{arguments.top} ({arguments.lef.name})"
    try:
        expected_sides = [tuple(item.split("=", 1)) for item in arguments.sides]
        if any(len(item) != 2 or item[1] not in ("N", "S", "E", "W") for item in expected_sides):
            raise CheckError(f"cannot read --sides {' '.join(arguments.sides)}")
        pin_layers, label_layers, drawn_layers = read_layer_map(arguments.layer_map)
        lef = read_lef(arguments.lef, arguments.top)
        deff = read_def(arguments.deff, arguments.top)
        gds = read_gds(arguments.gds, arguments.top, pin_layers, label_layers, drawn_layers)
        unknown = {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]} - set(pin_layers)
        if unknown:
            raise CheckError(f"LEF pin layers {sorted(unknown)} are not in {arguments.layer_map}")
    except CheckError as error:
        print(f"HANDOFF_PINS FAIL {name}: {error}")
        return 2

    problems, sides = check(lef, deff, gds, expected_sides)
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    print(f"{name}: {len(lef['pins'])} pins, {shapes} pin shapes, {len(gds['labels'])} GDS labels; "
          f"signal pins by side: {', '.join(f'{side} {count}' for side, count in sorted(sides.items()))}")
    for group in ("units", "outline", "names", "directions", "shapes", "gds", "labels", "sides", "obstructions"):
        items = problems.get(group, [])
        print(f"{'FAIL' if items else 'pass'} {group}: {len(items)} faults")
        for item in items[:REPORTED]:
            print(f"  {item}")
        if len(items) > REPORTED:
            print(f"  ... and {len(items) - REPORTED} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"HANDOFF_PINS {verdict} {name}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
