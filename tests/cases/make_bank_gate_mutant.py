#!/usr/bin/env python3
"""Copy of the RTL with the sign-off's mutant 14: the sequencer's bank gate enable stuck at 1 in bank_enable."""

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
ORIGINAL = "assign bank_enable = bank_gate_enable || bank_gate_force;"
MUTATED = "assign bank_enable = 1'b1 || bank_gate_force;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder that receives rtl/")
    args = parser.parse_args()

    target = args.out / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(ROOT / "rtl", target)

    engine = target / "iso_engine.sv"
    lines = engine.read_text().splitlines(keepends=True)
    matches = [number for number, line in enumerate(lines) if line.strip() == ORIGINAL]
    if len(matches) != 1:
        sys.exit(f"expected one line '{ORIGINAL}' in rtl/iso_engine.sv, found {len(matches)}")
    number = matches[0]
    lines[number] = lines[number].replace(ORIGINAL, MUTATED)
    engine.write_text("".join(lines))
    print(f"{target}: rtl/iso_engine.sv:{number + 1} now reads '{MUTATED}'")


if __name__ == "__main__":
    main()
