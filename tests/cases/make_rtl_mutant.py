#!/usr/bin/env python3
"""Copy of the RTL with one named mutant, for the checks that must catch it."""

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Name: file under rtl/, original line, mutated line
MUTANTS = {
    "bank_gate_14": (
        "iso_engine.sv",
        "assign bank_enable = bank_gate_enable || bank_gate_force;",
        "assign bank_enable = 1'b1 || bank_gate_force;",
    ),
    "bist_march_end": (
        "bist_sequencer.sv",
        "end else if (element == 3'd5) begin",
        "end else if (!(element == 3'd5)) begin",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", type=Path, required=True, help="folder that receives rtl/")
    args = parser.parse_args()

    name, original, mutated = MUTANTS[args.mutant]
    target = args.out / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(ROOT / "rtl", target)

    source = target / name
    lines = source.read_text().splitlines(keepends=True)
    matches = [number for number, line in enumerate(lines) if line.strip() == original]
    if len(matches) != 1:
        sys.exit(f"expected one line '{original}' in rtl/{name}, found {len(matches)}")
    number = matches[0]
    lines[number] = lines[number].replace(original, mutated)
    source.write_text("".join(lines))
    print(f"{target}: rtl/{name}:{number + 1} now reads '{mutated}'")


if __name__ == "__main__":
    main()
