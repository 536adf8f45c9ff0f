#!/usr/bin/env python3
"""Fit the capacitance per um of each routing layer to a routed extraction.

Reads the DEF of a routed level (routed length of each net by layer) and the
extracted wire capacitance of each net (fF, one "net capacitance" line a net,
written by flow/iso_engine/layer_rc_fit.tcl), and fits by least squares

    wire capacitance of a net = sum over layers of c_layer * routed length

over the signal nets (clock nets left out: their shielding-free wires sit in
the same channels, but the tree builder reads its own figures). Prints each
layer's c in pF/um with the fit's R2 and the LAYER_RC_CAPACITANCE line for a
level's config.mk. The figures are those of the extraction read, so a dump
taken at a scaled corner gives scaled figures.
"""
import argparse
import re
import sys
from collections import Counter

import numpy as np

TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# The metal below each cut layer
VIA_BELOW = {"Via1": 0, "Via2": 1, "Via3": 2, "Via4": 3, "TopVia1": 4, "TopVia2": 5}
VIA_NAME = re.compile(r"(TopVia[12]|Via[1-4])(?:_|$)")
# Patches (RECT, no length of their own) and the default-width keyword
IGNORED = re.compile(r"RECT\s*\([^)]*\)|\bTAPER\b")


def statement_lengths(path, text, lengths):
    """Add one routed statement's lengths by layer ("Metal2 ( x y ) ...")"""
    fields = text.split(None, 1)
    layer, rest = fields[0], fields[1] if len(fields) > 1 else ""
    if layer not in METALS:
        sys.exit(f"layer_rc_fit: {path}: unknown layer in '{text}'")
    last = None
    for x, y, word in TOKEN.findall(IGNORED.sub(" ", rest)):
        if word:
            via = VIA_NAME.match(word)
            if not via:
                sys.exit(f"layer_rc_fit: {path}: unread item {word} in '{text}'")
            below = VIA_BELOW[via.group(1)]
            index = METALS.index(layer)
            if index not in (below, below + 1):
                sys.exit(f"layer_rc_fit: {path}: via {word} not on {layer} in '{text}'")
            layer = METALS[below + 1 if index == below else below]
            continue
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        if last is not None:
            lengths[layer] += abs(x - last[0]) + abs(y - last[1])
        last = (x, y)


def def_lengths(path):
    """Routed length (um) of each net by layer, from a DEF's NETS section

    A statement starts on a layer and a via in it moves the path to the
    metal on the via's other side, as the router writes its paths; a
    statement may run over several lines.
    """
    lengths = {}
    units = None
    in_nets = False
    block = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                break
            elif in_nets:
                block.append(text)
                if text.endswith(";"):
                    body = " ".join(block)
                    block = []
                    net = body.split()[1].replace("\\", "")
                    by_layer = lengths[net] = Counter()
                    for part in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
                        statement_lengths(path, re.split(r"\+ |;", part)[0].strip(), by_layer)
    if units is None or not in_nets:
        sys.exit(f"layer_rc_fit: {path} has no UNITS or no NETS section")
    return {net: {layer: length / units for layer, length in layers.items()}
            for net, layers in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("cap_file")
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5")
    parser.add_argument("--min-r2", type=float, default=0.9,
                        help="fail below this R2 (default 0.9)")
    args = parser.parse_args()
    layers = args.layers.split(",")
    lengths = def_lengths(args.def_file)
    rows, caps = [], []
    with open(args.cap_file) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"layer_rc_fit: {args.cap_file}:{number}: not 'net capacitance'")
            name, cap = fields[0].replace("\\", ""), float(fields[1])
            if "clk" in name or name not in lengths:
                continue
            by_layer = lengths[name]
            if not by_layer or any(layer not in layers for layer, length in by_layer.items() if length > 0):
                continue
            rows.append([by_layer.get(layer, 0.0) for layer in layers])
            caps.append(cap)
    if len(rows) < 10 * len(layers):
        sys.exit(f"layer_rc_fit: only {len(rows)} nets to fit")
    x, y = np.array(rows), np.array(caps)
    fit = np.linalg.lstsq(x, y, rcond=None)[0]
    r2 = 1 - ((y - x @ fit) ** 2).sum() / ((y - y.mean()) ** 2).sum()
    print(f"nets fitted: {len(rows)}  R2: {r2:.4f}")
    for layer, c, total in zip(layers, fit, x.sum(0)):
        print(f"{layer}: {c * 1e-3:.4E} pF/um over {total / 1000:.1f} mm")
    print("LAYER_RC_CAPACITANCE = " + " ".join(f"{layer} {c * 1e-3:.3E}" for layer, c in zip(layers, fit)))
    if r2 < args.min_r2 or (fit <= 0).any():
        sys.exit(f"layer_rc_fit: fit rejected (R2 {r2:.4f}, figures {fit})")


if __name__ == "__main__":
    main()
