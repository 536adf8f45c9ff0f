#!/usr/bin/env python3
"""Broken copies of a hand-off LEF and Liberty view, which the view checks must reject."""

import argparse
import re
import sys
from pathlib import Path

TABLE = re.compile(r'((?:cell_rise|cell_fall)\(template_1\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)(")')


def pin_block(lines, pin):
    start = next((index for index, line in enumerate(lines) if line.strip() == f"PIN {pin}"), None)
    if start is None:
        raise ValueError(f"no PIN {pin}")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == f"END {pin}")
    return start, end


def move_rects(lines, start, end, change):
    for index in range(start, end):
        words = lines[index].split()
        if words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            x1, y1, x2, y2 = change(x1, y1, x2, y2)
            lines[index] = re.sub(r"RECT .*;", f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;", lines[index])


def lef_cases(text, pin):
    lines = text.splitlines()
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
    start, end = pin_block(lines, pin)
    cases = {}

    # 1 um along the edge
    moved = list(lines)
    move_rects(moved, start, end, lambda x1, y1, x2, y2: (x1 + 1.0, y1, x2 + 1.0, y2))
    cases["pin_moved"] = moved

    renamed = list(lines)
    renamed[start] = renamed[start].replace(pin, f"{pin}_renamed")
    renamed[end] = renamed[end].replace(pin, f"{pin}_renamed")
    cases["pin_renamed"] = renamed

    # Same rectangle one metal up
    layered = list(lines)
    for index in range(start, end):
        match = re.match(r"(\s*LAYER Metal)(\d)( ;)", layered[index])
        if match:
            layered[index] = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}"
    cases["pin_layer"] = layered

    # Mirrored onto the north edge
    sided = list(lines)
    move_rects(sided, start, end, lambda x1, y1, x2, y2: (x1, height - y2, x2, height - y1))
    cases["pin_side"] = sided

    # The last layer of the obstructions left out
    dropped = list(lines)
    obs = max(index for index, line in enumerate(dropped) if line.strip() == "OBS")
    layers = [index for index in range(obs, len(dropped)) if dropped[index].strip().startswith("LAYER")]
    last = layers[-1]
    stop = next(index for index in range(last + 1, len(dropped)) if not dropped[index].strip().startswith("RECT"))
    del dropped[last:stop]
    cases["obs_dropped"] = dropped
    return {name: "\n".join(case) + "\n" for name, case in cases.items()}


def liberty_block(text, pin):
    start = text.index(f'pin("{pin}") {{')
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise ValueError(f"pin {pin} is not closed")


def liberty_cases(text, late_pin, dropped_pin, lateness):
    cases = {}

    # Clock to output made later in every table entry
    start, end = liberty_block(text, late_pin)
    block = text[start:end]

    def later(match):
        shifted = ",".join(f"{float(value) + lateness:.5f}" for value in match.group(2).split(","))
        return match.group(1) + shifted + match.group(3)

    changed = TABLE.sub(later, block)
    if changed == block:
        raise ValueError(f"pin {late_pin} has no cell_rise or cell_fall table")
    cases["arc_late"] = text[:start] + changed + text[end:]

    # An input's setup and hold arcs left out
    start, end = liberty_block(text, dropped_pin)
    block = text[start:end]
    stripped = re.sub(r"\n\s*timing\(\) \{.*\n      \}", "", block, flags=re.S)
    if stripped == block:
        raise ValueError(f"pin {dropped_pin} has no timing group")
    cases["arc_dropped"] = text[:start] + stripped + text[end:]
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--pin", required=True, help="a signal pin of the LEF to break")
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--late-pin", required=True, help="an output whose arcs are made late")
    parser.add_argument("--dropped-pin", required=True, help="an input whose arcs are left out")
    parser.add_argument("--lateness", type=float, default=0.2, help="ns")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    try:
        written = lef_cases(arguments.lef.read_text(), arguments.pin)
        for name, text in written.items():
            (arguments.out / f"{name}.lef").write_text(text)
        (arguments.out / "lef_empty.lef").write_text("VERSION 5.8 ;\nEND LIBRARY\n")
        for name, text in liberty_cases(arguments.liberty.read_text(), arguments.late_pin,
                                        arguments.dropped_pin, arguments.lateness).items():
            (arguments.out / f"{name}.lib").write_text(text)
    except (OSError, ValueError, AttributeError) as error:
        print(f"make_handoff_cases: {error}", file=sys.stderr)
        return 1
    print(f"{arguments.out}: {', '.join(sorted(written))}, lef_empty, arc_late, arc_dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
