#!/usr/bin/env python3
"""Small TopMetal2 layouts for the TM2.bR spacing check, written as GDS into a build folder."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from topmetal2_spacing import KLAYOUT_TECH, kit_layer  # noqa: E402

# Rectangles in um as (x1, y1, x2, y2). Structures of one case sit 500 um apart.
PASS_STRUCTURES = [
    # two wide lines, 5.0 um apart over 60 um
    [(0, 0, 60, 6), (0, 11, 60, 17)],
    # a wide line with a narrow one 4 um away over 40 um
    [(0, 0, 100, 6), (30, 10, 70, 12)],
    # lines of exactly 5 um are not wide, so 3 um is enough
    [(0, 0, 200, 5), (0, 8, 200, 13)],
    # a parallel run of exactly 50 um
    [(0, 0, 120, 6), (35, 10, 85, 12)],
]

FAIL_STRUCTURES = [
    # a 6 um line and a 2 um line, 4.9 um apart over 60 um
    [(0, 0, 60, 6), (0, 10.9, 60, 12.9)],
]

FAIL_WIDE_PAIR_STRUCTURES = [
    # two 6 um lines, 4.9 um apart over 60 um, which the kit's own deck lets pass
    [(0, 0, 60, 6), (0, 10.9, 60, 16.9)],
]

FAIL_RUN_STRUCTURES = [
    # a parallel run of 51 um at 4 um
    [(0, 0, 120, 6), (35, 10, 86, 12)],
]


def add_boxes(cell, layer, boxes, offset=0.0):
    dbu = cell.layout().dbu
    for x1, y1, x2, y2 in boxes:
        cell.shapes(layer).insert(db.DBox(x1, y1 + offset, x2, y2 + offset).to_itype(dbu))


def new_layout(name):
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell(name)


def structures_case(name, structures, layers):
    layout, top = new_layout(name)
    topmetal2 = layout.layer(*layers["TopMetal2.drawing"])
    for index, boxes in enumerate(structures):
        add_boxes(top, topmetal2, boxes, offset=500.0 * index)
    return layout


def inductor_case(name, layers):
    # Inside an inductor the rule does not apply
    layout, top = new_layout(name)
    add_boxes(top, layout.layer(*layers["TopMetal2.drawing"]), [(0, 0, 100, 8), (0, 12, 100, 14)])
    add_boxes(top, layout.layer(*layers["IND.drawing"]), [(-20, -20, 120, 40)])
    return layout


def subcell_case(name, layers):
    # The pair sits in a rotated subcell, so the check must flatten it
    layout, top = new_layout(name)
    pair = layout.create_cell("strap_pair")
    add_boxes(pair, layout.layer(*layers["TopMetal2.drawing"]), [(0, 0, 80, 7), (0, 9, 80, 11)])
    top.insert(db.DCellInstArray(pair.cell_index(), db.DTrans(db.DTrans.R90, db.DVector(300, 40))))
    return layout


def empty_case(name, layers):
    layout, top = new_layout(name)
    add_boxes(top, layout.layer(*layers["Metal5.drawing"]), [(0, 0, 100, 10)])
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build/topmetal2_cases")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    arguments = parser.parse_args()

    properties = ElementTree.parse(Path(arguments.pdk_root) / KLAYOUT_TECH / "sg13g2.lyp").getroot()
    layers = {name: kit_layer(properties, name)
              for name in ("TopMetal2.drawing", "IND.drawing", "Metal5.drawing")}

    # Expected exit status of the check: 0 passes, 1 fails (tm2_empty with --expect-topmetal2)
    cases = [
        ("tm2_pass", 0, structures_case("tm2_pass", PASS_STRUCTURES, layers)),
        ("tm2_pass_inductor", 0, inductor_case("tm2_pass_inductor", layers)),
        ("tm2_fail", 1, structures_case("tm2_fail", FAIL_STRUCTURES, layers)),
        ("tm2_fail_wide_pair", 1, structures_case("tm2_fail_wide_pair", FAIL_WIDE_PAIR_STRUCTURES, layers)),
        ("tm2_fail_run", 1, structures_case("tm2_fail_run", FAIL_RUN_STRUCTURES, layers)),
        ("tm2_fail_cell", 1, subcell_case("tm2_fail_cell", layers)),
        ("tm2_empty", 1, empty_case("tm2_empty", layers)),
    ]

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, status, layout in cases:
        path = arguments.out / f"{name}.gds"
        layout.write(str(path))
        print(f"{path}: top {name}, expected exit {status}")


if __name__ == "__main__":
    main()
