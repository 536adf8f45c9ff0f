#!/usr/bin/env python3
"""TM2.bR: space under 5 um from any TopMetal2 to a part wider than 5 um (outside IND), where the facing edges project over more than 50 um."""

import argparse
import json
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_GDS = ROOT / "build/iso_engine/results/ihp-sg13g2/iso_engine/base/6_final.gds"
KLAYOUT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"
SEARCH_WINDOW = 20.0
REPORTED = 20


class CheckError(Exception):
    pass


def kit_layer(properties, name):
    for entry in properties.iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise CheckError(f"layer {name} not found in the kit's layer properties")


def kit_setup(pdk_root):
    tech = Path(pdk_root) / KLAYOUT_TECH
    try:
        properties = ElementTree.parse(tech / "sg13g2.lyp").getroot()
        rules = json.loads((tech / "drc/rule_decks/sg13g2_tech_default.json").read_text())["drc_rules"]
        return {
            "topmetal2": kit_layer(properties, "TopMetal2.drawing"),
            "inductor": kit_layer(properties, "IND.drawing"),
            "space": float(rules["TM2_bR"]),
            "width": float(rules["TM2_bR_w"]),
            "run": float(rules["TM2_bR_cr"]),
        }
    except (OSError, ElementTree.ParseError, KeyError, ValueError) as error:
        raise CheckError(f"cannot read the kit's TM2.bR setup under {tech}: {error}")


def load_layout(path, top_name, layers):
    if not path.is_file():
        raise CheckError(f"{path}: no such file")

    # Read only the layers the rule needs, which keeps a full-chip GDS small
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(layers):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise CheckError(f"{path}: read error: {error}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells())
        raise CheckError(f"{path}: no cell {top_name} (top cells: {tops or 'none'})")
    return layout, top


def flat_region(layout, top, layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def parallel_run(pair):
    # Overlap of the two edges projected on the direction of the first one
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0, pair.bbox().center()
    ux, uy = dx / length, dy / length

    def along(point):
        return (point.x - first.p1.x) * ux + (point.y - first.p1.y) * uy

    low = max(0.0, min(along(second.p1), along(second.p2)))
    high = min(length, max(along(second.p1), along(second.p2)))
    if high <= low:
        return 0.0, pair.bbox().center()
    middle = (low + high) / 2
    base = db.DPoint(first.p1.x + ux * middle, first.p1.y + uy * middle)
    offset = (second.p1.x - base.x) * -uy + (second.p1.y - base.y) * ux
    center = db.DPoint(base.x - uy * offset / 2, base.y + ux * offset / 2)
    return high - low, center


def edge_key(edge):
    return tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))


def unique_pairs(pairs):
    # A gap between two wide lines is found from both sides, so count it once
    seen = set()
    for pair in pairs.each():
        key = frozenset((edge_key(pair.first), edge_key(pair.second)))
        if key not in seen:
            seen.add(key)
            yield pair


def spacing_pairs(topmetal2, wide, distance, min_run):
    # The kit's separation of TopMetal2 against its wide part shields an edge
    # that lies on a wide edge, so it misses two wide lines facing each other.
    # We add a space check among the wide parts to catch those.
    options = {"whole_edges": True, "metrics": db.Region.Euclidian, "min_projection": min_run}
    pairs = topmetal2.separation_check(wide, distance, **options)
    pairs += wide.space_check(distance, **options)
    return pairs


def main():
    parser = argparse.ArgumentParser(
        description=__doc__.splitlines()[0],
        epilog="exit status: 0 pass, 1 violation or no TopMetal2, 2 the check could not run",
    )
    parser.add_argument("gds", nargs="?", type=Path, default=DEFAULT_GDS)
    parser.add_argument("--top", default="iso_engine", help="top cell name")
    parser.add_argument("--expect-topmetal2", action="store_true",
                        help="fail when the layout holds no TopMetal2")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        rule = kit_setup(arguments.pdk_root)
        layout, top = load_layout(arguments.gds, arguments.top, (rule["topmetal2"], rule["inductor"]))
    except CheckError as error:
        print(f"ERROR: {error}")
        return 2

    dbu = layout.dbu
    space = round(rule["space"] / dbu)
    half_width = round(rule["width"] / 2 / dbu)
    min_run = round(rule["run"] / dbu) + 1
    window = round(SEARCH_WINDOW / dbu)

    # Layers, as the kit's deck takes them
    topmetal2 = flat_region(layout, top, rule["topmetal2"])
    inductor = flat_region(layout, top, rule["inductor"])
    topmetal2.merge()

    # Sizing down and up by half the width keeps only the parts wider than it
    wide = (topmetal2 - inductor).sized(-half_width).sized(half_width)
    wide.merge()

    violations = list(unique_pairs(spacing_pairs(topmetal2, wide, space, min_run)))
    near_any = list(unique_pairs(spacing_pairs(topmetal2, wide, window, None)))
    near_long = list(unique_pairs(spacing_pairs(topmetal2, wide, window, min_run)))

    # Report
    print(f"layout: {arguments.gds} (top {arguments.top})")
    print(f"rule: TopMetal2 {rule['topmetal2'][0]}/{rule['topmetal2'][1]}, lines wider than "
          f"{rule['width']:g} um keep {rule['space']:g} um over a parallel run of more than "
          f"{rule['run']:g} um, not inside IND {rule['inductor'][0]}/{rule['inductor'][1]}")
    print(f"TopMetal2 shapes: {topmetal2.count()}")
    print(f"wide TopMetal2 shapes: {wide.count()}")
    for label, pairs in (("any run", near_any), (f"run over {rule['run']:g} um", near_long)):
        if pairs:
            closest = min(pairs, key=lambda pair: pair.distance())
            run, center = parallel_run(closest)
            print(f"smallest spacing next to a wide line, {label}: {closest.distance() * dbu:.3f} um "
                  f"(run {run * dbu:.3f} um at {center.x * dbu:.3f} {center.y * dbu:.3f})")
        else:
            print(f"smallest spacing next to a wide line, {label}: none within {SEARCH_WINDOW:g} um")
    print(f"violations: {len(violations)}")
    for pair in violations[:REPORTED]:
        run, center = parallel_run(pair)
        print(f"  at {center.x * dbu:.3f} {center.y * dbu:.3f}: spacing {pair.distance() * dbu:.3f} um, "
              f"run {run * dbu:.3f} um")
    if len(violations) > REPORTED:
        print(f"  ... {len(violations) - REPORTED} more")
    print(f"time: {time.monotonic() - start:.1f} s")

    if violations:
        print("FAIL: TM2.bR violated")
        return 1
    if arguments.expect_topmetal2 and topmetal2.is_empty():
        print("FAIL: no TopMetal2 in a layout that must have its grid on it")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
