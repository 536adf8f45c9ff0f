#!/usr/bin/env python3
"""Small gate-and-wire layouts for the strict antenna check, written as GDS into a build folder."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent.parent
KLAYOUT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"
LAYER_NAMES = ("Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2")

# One transistor gate of 0.13 x 0.50 um, its poly taken out to a contact on
# field oxide. The Metal1 wire on that contact sets the antenna ratio.
GATE_AREA = 0.13 * 0.50
WIRE_WIDTH = 0.20
WIRE_START = 0.30


def kit_layers(pdk_root):
    properties = ElementTree.parse(Path(pdk_root) / KLAYOUT_TECH / "sg13g2.lyp").getroot()
    layers = {}
    for entry in properties.iter("properties"):
        name = entry.findtext("name") or ""
        if name.endswith(".drawing") and name[:-len(".drawing")] in LAYER_NAMES:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            layers[name[:-len(".drawing")]] = (int(layer), int(datatype))
    missing = set(LAYER_NAMES) - set(layers)
    if missing:
        sys.exit(f"layers {', '.join(sorted(missing))} not found in the kit's layer properties")
    return layers


def add_boxes(layout, cell, layers, name, boxes):
    index = layout.layer(*layers[name])
    for x1, y1, x2, y2 in boxes:
        cell.shapes(index).insert(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))


def gate_with_wire(name, layers, ratio, diode=None):
    """A gate whose Metal1 wire gives the Metal1 antenna ratio asked for.

    diode is None (no diode), "metal1" (the diode sits on the wire's own
    Metal1) or "metal2" (the diode is joined only through Metal2).
    """
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)

    # Transistor, poly taken up to a contact on field
    add_boxes(layout, top, layers, "Activ", [(0.0, 0.0, 1.0, 0.5)])
    add_boxes(layout, top, layers, "GatPoly", [(0.435, -0.2, 0.565, 1.2), (0.3, 1.2, 0.7, 1.6)])
    add_boxes(layout, top, layers, "Cont", [(0.42, 1.32, 0.58, 1.48)])

    # Metal1 wire from the contact to the right
    length = ratio * GATE_AREA / WIRE_WIDTH
    wire_end = WIRE_START + length
    add_boxes(layout, top, layers, "Metal1", [(WIRE_START, 1.3, wire_end, 1.3 + WIRE_WIDTH)])

    # Diode: a plain n+ Activ island of 0.6 x 0.6 um with one contact
    if diode is not None:
        if diode == "metal1":
            x = wire_end - 0.6
            y = 2.0
            add_boxes(layout, top, layers, "Metal1", [(x + 0.1, 1.5, x + 0.5, y + 0.5)])
        else:
            x = wire_end + 2.0
            y = 1.1
            add_boxes(layout, top, layers, "Metal1", [(x + 0.1, y + 0.1, x + 0.5, y + 0.5)])
            add_boxes(layout, top, layers, "Via1", [(wire_end - 0.3, 1.305, wire_end - 0.11, 1.495),
                                                    (x + 0.205, y + 0.205, x + 0.395, y + 0.395)])
            add_boxes(layout, top, layers, "Metal2", [(wire_end - 0.35, 1.25, x + 0.45, 1.55)])
        add_boxes(layout, top, layers, "Activ", [(x, y, x + 0.6, y + 0.6)])
        add_boxes(layout, top, layers, "Cont", [(x + 0.22, y + 0.22, x + 0.38, y + 0.38)])
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build/antenna_cases")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    arguments = parser.parse_args()

    layers = kit_layers(arguments.pdk_root)

    # Expected exit status of the check: 0 passes, 1 fails
    cases = [
        ("ant_pass_short", 0, gate_with_wire("ant_pass_short", layers, 150)),
        ("ant_pass_diode", 0, gate_with_wire("ant_pass_diode", layers, 1000, diode="metal1")),
        ("ant_fail_wire", 1, gate_with_wire("ant_fail_wire", layers, 1000)),
        # Within the 220 that may stand, which the check reports but never passes
        ("ant_fail_tolerance", 1, gate_with_wire("ant_fail_tolerance", layers, 210)),
        # The kit's own deck passes this one, because it counts the diode on Metal2
        ("ant_fail_upper_diode", 1, gate_with_wire("ant_fail_upper_diode", layers, 1000, diode="metal2")),
    ]

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, status, layout in cases:
        path = arguments.out / f"{name}.gds"
        layout.write(str(path))
        print(f"{path}: top {name}, expected exit {status}")


if __name__ == "__main__":
    main()
