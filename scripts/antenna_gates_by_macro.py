#!/usr/bin/env python3
"""Gates over the metal ratio in a strict antenna report, by the macro that holds them."""

import argparse
import fnmatch
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

RATIO_LIMIT = 200.0
METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}


def gate_items(report):
    root = ElementTree.parse(report).getroot()
    gates = {}
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        layer = rule[len("Ant.b_"):] if rule.startswith("Ant.b_") else None
        if layer not in METALS:
            continue
        key = "m1_ratio" if layer == "Metal1" else f"sum_m1_{METALS[layer]}"
        shape = None
        ratio = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                shape = text
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match and match.group(1) == key:
                ratio = float(match.group(2))
        if shape is None or ratio is None:
            raise ValueError(f"an item of {rule} has no polygon or no {key}")
        if ratio > RATIO_LIMIT and ratio > gates.get(shape, (0.0, ""))[0]:
            gates[shape] = (ratio, rule)
    return gates


def centre(shape):
    points = [tuple(map(float, pair.split(","))) for pair in shape[len("polygon: ("):-1].split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="antenna.lyrdb of scripts/strict_antenna.sh")
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--macros", nargs="+", default=["RM_IHPSG13_*", "iso_tile"],
                        help="cell name patterns of the macros")
    arguments = parser.parse_args()

    gates = gate_items(arguments.report)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.topcell)
    if top is None:
        sys.exit(f"no cell {arguments.topcell} in {arguments.gds}")

    macros = []
    for instance in top.each_inst():
        name = instance.cell.name
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.macros):
            box = instance.dbbox()
            macros.append((name, box.left, box.bottom, box.right, box.top))

    counts = defaultdict(int)
    worst = defaultdict(float)
    for shape, (ratio, rule) in gates.items():
        x, y = centre(shape)
        holder = "standard cells"
        for name, left, bottom, right, top_edge in macros:
            if left <= x <= right and bottom <= y <= top_edge:
                holder = name
                break
        counts[holder] += 1
        worst[holder] = max(worst[holder], ratio)

    print(f"{'gates in':<34} {'over 200':>8} {'worst':>8}")
    for holder in sorted(counts):
        print(f"{holder:<34} {counts[holder]:>8} {worst[holder]:>8.1f}")
    print(f"macro instances: {len(macros)}, gates over the ratio: {len(gates)}")


if __name__ == "__main__":
    main()
