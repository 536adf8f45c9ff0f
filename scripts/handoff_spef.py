#!/usr/bin/env python3
"""Maximum or minimum RC corner SPEF from the flow's nominal extraction."""

import argparse
import re
import sys
from pathlib import Path

# Sign-off's corners on IHP: nominal OpenRCX rules, capacitance scaled, resistance kept
CAPACITANCE_SCALE = {"max": 1.12, "min": 0.88}

UNIT_LINE = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")
HEADER_LINES = 40


def derive(nominal, output, corner):
    scale = CAPACITANCE_SCALE[corner]
    with open(nominal) as source:
        header = [source.readline() for _ in range(HEADER_LINES)]
        units = [index for index, line in enumerate(header) if line.startswith("*C_UNIT")]
        if len(units) != 1:
            raise ValueError(f"{nominal}: expected one *C_UNIT line in the header, found {len(units)}")
        match = UNIT_LINE.match(header[units[0]])
        if not match:
            raise ValueError(f"{nominal}: cannot read {header[units[0]].strip()!r}")
        value = float(match.group(1))
        if value != 1.0 or match.group(2) != "PF":
            raise ValueError(f"{nominal}: {header[units[0]].strip()!r} is not the nominal 1 PF")

        # Every capacitance in the file counts in C_UNIT, so one header line scales them all
        header[units[0]] = f"*C_UNIT {scale:g} {match.group(2)}\n"
        with open(output, "w") as target:
            target.writelines(header)
            while chunk := source.read(1 << 24):
                target.write(chunk)
    return scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--corner", choices=sorted(CAPACITANCE_SCALE), required=True)
    arguments = parser.parse_args()
    try:
        scale = derive(arguments.nominal, arguments.output, arguments.corner)
    except (OSError, ValueError) as error:
        arguments.output.unlink(missing_ok=True)
        print(f"handoff_spef: {error}", file=sys.stderr)
        return 1
    print(f"{arguments.output}: {arguments.corner} RC, capacitance x{scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
