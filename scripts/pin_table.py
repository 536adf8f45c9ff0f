#!/usr/bin/env python3
"""Pin table of iso_engine from its routed layout, for the integration notes."""

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_FINAL = ROOT / "build/iso_engine/results/ihp-sg13g2/iso_engine/base"
EDGES = ("west", "south", "east", "north")

# Buses split into spans where neighbouring pins are further apart than this
SPAN_GAP_UM = 200.0

# Pin shape offsets are turned with the pin's orientation. Only the orientations
# that the pin placer writes are known here.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class TableError(Exception):
    pass


def write_def(odb, build):
    build.mkdir(parents=True, exist_ok=True)
    written = build / "iso_engine.def"
    script = build / "write_def.tcl"
    script.write_text(f"read_db {odb}\nwrite_def {written}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not written.exists():
        raise TableError(f"openroad could not write the DEF of {odb}: {result.stderr.strip()[-400:]}")
    return written


def read_pins(def_path):
    units = None
    die = None
    pins = []
    current = None
    declared = None
    in_pins = False
    with open(def_path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                    if len(values) != 4:
                        raise TableError(f"line {number}: only a rectangular die is handled: {text}")
                    die = values
                elif text.startswith("PINS "):
                    declared = int(text.split()[1])
                    in_pins = True
                continue

            if text == "END PINS":
                break
            if text.startswith("- "):
                fields = text.split()
                current = {"name": fields[1], "direction": None, "use": "SIGNAL", "shapes": [],
                           "place": None, "line": number}
                if "DIRECTION" in fields:
                    current["direction"] = fields[fields.index("DIRECTION") + 1]
                if "USE" in fields:
                    current["use"] = fields[fields.index("USE") + 1]
                pins.append(current)
                continue
            if current is None:
                raise TableError(f"line {number}: unexpected line before the first pin: {text}")

            shape = re.fullmatch(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)( ;)?", text)
            place = re.fullmatch(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)( ;)?", text)
            if shape:
                current["shapes"].append((shape.group(1), *(int(value) for value in shape.groups()[1:5])))
            elif place:
                current["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
            elif text == "+ PORT":
                continue
            elif text.startswith("+ DIRECTION") or text.startswith("+ USE"):
                fields = text.split()
                current[fields[1].lower()] = fields[2].rstrip(";")
            else:
                raise TableError(f"line {number}: pin line not understood: {text}")
        else:
            raise TableError(f"{def_path} has no complete PINS section")

    if units is None or die is None:
        raise TableError(f"{def_path} gives no units or die area")
    if declared != len(pins):
        raise TableError(f"the PINS section declares {declared} pins and holds {len(pins)}")

    for pin in pins:
        if pin["place"] is None or not pin["shapes"]:
            raise TableError(f"pin {pin['name']} (line {pin['line']}) has no placement or no shape")
        origin_x, origin_y, orientation = pin["place"]
        if orientation not in ORIENTATIONS:
            raise TableError(f"pin {pin['name']} has orientation {orientation}, which is not handled")
        turn = ORIENTATIONS[orientation]
        boxes = []
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = sorted(origin_x + x for x, _ in corners)
            ys = sorted(origin_y + y for _, y in corners)
            boxes.append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
        pin["boxes"] = boxes
    return [value / units for value in die], pins


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    die_x1, die_y1, die_x2, die_y2 = die
    touching = [edge for edge, hit in (("west", x1 == die_x1), ("south", y1 == die_y1),
                                       ("east", x2 == die_x2), ("north", y2 == die_y2)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def bus_of(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(die, pins):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["boxes"]) != 1:
            raise TableError(f"signal pin {pin['name']} has {len(pin['boxes'])} shapes, one expected")
        box = pin["boxes"][0]
        edge = edge_of(box, die)
        if edge is None:
            raise TableError(f"signal pin {pin['name']} does not sit on exactly one edge of the die")
        layer, x1, y1, x2, y2 = box
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        rows.append({"name": pin["name"], "direction": (pin["direction"] or "").lower(), "edge": edge,
                     "layer": layer, "x": (x1 + x2) / 2, "y": (y1 + y2) / 2,
                     "width": x2 - x1, "height": y2 - y1, "along": along})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["along"], row["name"]))
    return rows


def bus_label(name, bits):
    if bits == [None]:
        return f"``{name}``"
    if len(bits) == 1:
        return f"``{name}[{bits[0]}]``"
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{name}[{bits[-1]}:{bits[0]}]``"
    if len(bits) <= 8:
        return f"``{name}`` bits " + ", ".join(str(bit) for bit in bits)
    return f"``{name}`` ({len(bits)} bits)"


def group_rows(rows):
    groups = defaultdict(list)
    for row in rows:
        base, bit = bus_of(row["name"])
        groups[(row["edge"], base, row["layer"])].append((row, bit))
    table = []
    for (edge, base, layer), members in groups.items():
        members.sort(key=lambda member: member[0]["along"])
        spans = [[members[0]]]
        for member in members[1:]:
            if member[0]["along"] - spans[-1][-1][0]["along"] > SPAN_GAP_UM:
                spans.append([])
            spans[-1].append(member)
        sizes = sorted({(round(member[0]["width"], 3), round(member[0]["height"], 3)) for member in members})
        for span in spans:
            table.append({
                "edge": edge, "base": base, "layer": layer, "count": len(span),
                "bits": sorted(bit for _, bit in span) if span[0][1] is not None else [None],
                "from": span[0][0]["along"], "to": span[-1][0]["along"],
                "direction": span[0][0]["direction"], "sizes": sizes,
            })
    table.sort(key=lambda entry: (EDGES.index(entry["edge"]), entry["from"]))
    return table


def supply_rows(die, pins):
    table = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        sets = defaultdict(list)
        for layer, x1, y1, x2, y2 in pin["boxes"]:
            horizontal = (x2 - x1) >= (y2 - y1)
            width = round(y2 - y1 if horizontal else x2 - x1, 3)
            centre = (y1 + y2) / 2 if horizontal else (x1 + x2) / 2
            extent = (x1, x2) if horizontal else (y1, y2)
            sets[(layer, horizontal, width)].append((centre, extent))
        for (layer, horizontal, width), shapes in sets.items():
            shapes.sort()
            centres = [centre for centre, _ in shapes]
            steps = Counter(round(later - earlier, 3) for earlier, later in zip(centres, centres[1:]))
            table.append({
                "net": pin["name"], "layer": layer, "horizontal": horizontal, "width": width,
                "count": len(shapes), "pitch": steps.most_common(1)[0][0] if steps else None,
                "first": centres[0], "last": centres[-1],
                "low": min(extent[0] for _, extent in shapes), "high": max(extent[1] for _, extent in shapes),
            })
    if not table:
        raise TableError("the layout has no supply pins")
    table.sort(key=lambda entry: (entry["net"], entry["layer"], -entry["count"]))
    return table


def fmt(value):
    return f"{value:,.2f}"


def join_words(parts):
    return parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1]


def list_table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines


def write_rst(path, run, source, die, signals, supplies):
    edge_counts = Counter(row["edge"] for row in signals)
    lines = [
        f".. Generated by scripts/pin_table.py from the routed layout of run {run} ({source}).",
        "   Do not edit. Run the script again when the layout changes.",
        "",
        f"The {len(signals)} signal pins of run {run} are "
        + join_words([f"{edge_counts[edge]} on the {edge} edge" for edge in EDGES if edge_counts[edge]])
        + f". Positions are pin centres in um from the south-west corner of the {fmt(die[2] - die[0])} x "
        f"{fmt(die[3] - die[1])} um outline.",
        "",
        ".. signal pins",
        "",
    ]

    rows = []
    for entry in group_rows(signals):
        along = "y" if entry["edge"] in ("west", "east") else "x"
        where = (f"{along} {fmt(entry['from'])}" if entry["count"] == 1
                 else f"{along} {fmt(entry['from'])} to {fmt(entry['to'])}")
        shape = ", ".join(f"{width:g} x {height:g}" for width, height in entry["sizes"])
        rows.append([bus_label(entry["base"], entry["bits"]), entry["direction"], entry["edge"],
                     entry["layer"], str(entry["count"]), where, shape])
    lines += list_table(["Port", "Dir", "Edge", "Layer", "Pins", "Position (um)", "Shape (um)"],
                        [24, 8, 8, 10, 7, 27, 16], rows)
    lines += ["", ".. supply pins", "",
              f"Every supply stripe and ring line of run {run} is a pin. Centres and extents are in um from the same corner.", ""]

    rows = []
    for entry in supplies:
        across = "y" if entry["horizontal"] else "x"
        centres = (f"{across} {fmt(entry['first'])}" if entry["count"] == 1
                   else f"{across} {fmt(entry['first'])} to {fmt(entry['last'])}")
        pitch = fmt(entry["pitch"]) if entry["count"] > 2 and entry["pitch"] is not None else ""
        rows.append([f"``{entry['net']}``", entry["layer"], "horizontal" if entry["horizontal"] else "vertical",
                     fmt(entry["width"]), str(entry["count"]), pitch, centres,
                     f"{fmt(entry['low'])} to {fmt(entry['high'])}"])
    lines += list_table(["Net", "Layer", "Runs", "Width (um)", "Shapes", "Pitch (um)", "Centres (um)",
                         "Extent (um)"], [8, 12, 12, 10, 8, 10, 22, 18], rows)
    path.write_text("\n".join(lines) + "\n")


def write_csv(path, run, source, signals):
    lines = [f"# Generated by scripts/pin_table.py from the routed layout of run {run} ({source}); do not edit",
             "pin,direction,edge,layer,x_um,y_um,width_um,height_um"]
    for row in signals:
        lines.append(f"{row['name']},{row['direction']},{row['edge']},{row['layer']},"
                     f"{row['x']:.3f},{row['y']:.3f},{row['width']:.3f},{row['height']:.3f}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run name of the layout, as in the run table")
    parser.add_argument("--def", dest="def_path", type=Path, help="routed DEF (default: the top's 6_final.def)")
    parser.add_argument("--odb", type=Path, default=TOP_FINAL / "6_final.odb",
                        help="database to write the DEF from when the DEF is missing or older")
    parser.add_argument("--build", type=Path, default=ROOT / "build/pin_table")
    parser.add_argument("--rst", type=Path, default=ROOT / "doc/iso_engine_pins.rst")
    parser.add_argument("--csv", type=Path, default=ROOT / "doc/iso_engine_pins.csv")
    args = parser.parse_args()

    try:
        def_path = args.def_path
        if def_path is None:
            def_path = TOP_FINAL / "6_final.def"
            if not def_path.exists() or (args.odb.exists() and args.odb.stat().st_mtime > def_path.stat().st_mtime):
                if not args.odb.exists():
                    raise TableError(f"neither {def_path} nor {args.odb} exists")
                def_path = write_def(args.odb, args.build)
        if not def_path.exists():
            raise TableError(f"{def_path} does not exist")

        die, pins = read_pins(def_path)
        signals = signal_rows(die, pins)
        supplies = supply_rows(die, pins)
    except (TableError, OSError, ValueError) as error:
        print(f"PIN_TABLE FAIL: {error}")
        return 1

    source = def_path.name
    write_rst(args.rst, args.run, source, die, signals, supplies)
    write_csv(args.csv, args.run, source, signals)
    print(f"PIN_TABLE {len(signals)} signal pins and {len(supplies)} supply shape sets from {def_path}")
    print(f"wrote {args.rst} and {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
