#!/usr/bin/env python3
"""Timing view of a level against its final netlist and SPEF, at the boundary that the chip sees."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MEASURE = ROOT / "scripts/handoff_port_timing.tcl"
CHECKS = ("setup", "hold", "latest", "earliest")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def sdc_commands(path):
    # One command a line, continuations joined
    return [line.strip() for line in read_text(path).replace("\\\n", " ").splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


def sdc_ports(command):
    names = []
    for group in re.findall(r"\[get_ports \{?([^\]}]*)\}?\]", command):
        names += group.split()
    return names


def boundary_settings(sdc):
    commands = sdc_commands(sdc)
    clocks = []
    for command in commands:
        match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{?([^\]}\s]+)\}?\]", command)
        if match:
            clocks.append((match.group(1), float(match.group(2)), match.group(3)))
    drivers, loads = set(), set()
    for command in commands:
        if command.startswith("set_driving_cell"):
            match = re.search(r"-lib_cell (\S+) -pin \{?(\w+)\}?", command)
            if not match:
                raise CheckError(f"{sdc}: cannot read {command!r}")
            drivers.add(match.groups())
        elif command.startswith("set_load"):
            match = re.search(r"set_load -pin_load ([0-9.]+) ", command)
            if not match:
                raise CheckError(f"{sdc}: cannot read {command!r}")
            loads.add(float(match.group(1)))

    # Ports that the constraints time only through exceptions
    excepted = set()
    for command in commands:
        if re.match(r"set_(false_path|max_delay|min_delay|multicycle_path)\b", command):
            excepted.update(sdc_ports(command.split("-to")[0]))

    if not clocks:
        raise CheckError(f"{sdc}: no create_clock on a port")
    if len(drivers) != 1 or len(loads) != 1:
        raise CheckError(f"{sdc}: expected one driving cell and one port load, found {sorted(drivers)} and {sorted(loads)}")
    return clocks, drivers.pop(), loads.pop(), excepted


def netlist_ports(netlist, level):
    text = read_text(netlist)
    match = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);(.*?)^\s*\w+\s+\\?\S+\s*\(", text, re.S | re.M)
    if not match:
        raise CheckError(f"{netlist}: no module {level}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", match.group(2), re.M):
        width = None if msb == "" else (int(msb), int(lsb))
        ports.append((direction, name, width))
    if not ports:
        raise CheckError(f"{netlist}: module {level} declares no ports")
    return ports


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = 1 if msb >= lsb else -1
    return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


def write_wrapper(path, level, ports):
    names = [name for _, name, _ in ports]
    lines = [f"module {level}_boundary ({', '.join(names)});"]
    for direction, name, width in ports:
        vector = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {direction} {vector}{name};")
    lines.append(f"  {level} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def default_sample(ports, skipped):
    inputs, outputs = [], []
    for direction, name, width in ports:
        names = bits(name, width)
        if len(names) > 2:
            names = [names[0], names[len(names) // 2], names[-1]]
        chosen = [bit for bit in names if bit not in skipped and name not in skipped]
        (inputs if direction == "input" else outputs if direction == "output" else []).extend(chosen)
    return inputs, outputs


def measure(kind, arguments, settings, out):
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_DRIVER": " ".join(settings["driver"]),
        "HANDOFF_CLOCKS": " ".join(f"{name} {period} {port}" for name, period, port in settings["clocks"]),
        "HANDOFF_LOAD": str(settings["load"]),
        "HANDOFF_INPUTS": " ".join(settings["inputs"]),
        "HANDOFF_OUTPUTS": " ".join(settings["outputs"]),
        "HANDOFF_OUT": str(out / f"{kind}.tsv"),
        "HANDOFF_THREADS": str(arguments.threads),
    })
    if kind == "layout":
        environment.update({
            "HANDOFF_TOP": arguments.level,
            "HANDOFF_LIBERTY": " ".join(str(path) for path in [arguments.cells, *arguments.macros]),
            "HANDOFF_VERILOG": str(arguments.netlist),
            "HANDOFF_SPEF": str(arguments.spef),
        })
    else:
        environment.update({
            "HANDOFF_TOP": f"{arguments.level}_boundary",
            "HANDOFF_LIBERTY": f"{arguments.cells} {arguments.view}",
            "HANDOFF_VERILOG": str(out / "boundary.v"),
            "HANDOFF_SPEF": "",
        })
    log = out / f"{kind}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(MEASURE)],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status != 0 or errors or "PORT_TIMING DONE" not in text:
        detail = errors[0] if errors else next((line for line in text.splitlines() if "PORT_TIMING FAIL" in line), f"exit {status}")
        raise CheckError(f"{kind} timing did not run ({log}): {detail}")
    return read_table(out / f"{kind}.tsv")


def read_table(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["port", "check", "clock", "edge", "value"]:
        raise CheckError(f"{path}: not a port timing table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in CHECKS:
            raise CheckError(f"{path}: cannot read {line!r}")
        rows[tuple(fields[:4])] = float(fields[4])
    return rows


def optimism(check, view, layout):
    # How much the view promises beyond the layout, in ns
    if check in ("setup", "hold"):
        return view - layout
    if check == "latest":
        return layout - view
    return view - layout


def compare(layout, view, tolerance):
    misses = []
    lines = []
    for key in sorted(set(layout) | set(view)):
        port, check, clock, edge = key
        label = f"{port} {check} {clock} {edge}"
        if key not in view:
            misses.append(f"{label}: the layout has this path, the view has no arc for it")
            continue
        if key not in layout:
            misses.append(f"{label}: the view has an arc for a path that the layout lacks")
            continue
        difference = optimism(check, view[key], layout[key])
        lines.append(f"{label}\t{layout[key]:.4f}\t{view[key]:.4f}\t{difference * 1000:+.0f}")
        if abs(difference) > tolerance:
            side = "optimistic" if difference > 0 else "pessimistic"
            misses.append(f"{label}: the view is {side} by {abs(difference) * 1000:.0f} ps "
                          f"(layout {layout[key]:.4f} ns, view {view[key]:.4f} ns)")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="the level's final constraints")
    parser.add_argument("--view", type=Path, required=True, help="the level's Liberty at the corner")
    parser.add_argument("--cells", type=Path, required=True, help="standard cell Liberty at the corner")
    parser.add_argument("--macros", type=Path, nargs="*", default=[], help="Liberty of the level's macros at the corner")
    parser.add_argument("--ports", nargs="*", help="ports to compare (default: a sample of every bus)")
    parser.add_argument("--tolerance-ps", type=float, default=50.0)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    name = f"{arguments.level} {arguments.corner}"
    try:
        arguments.out.mkdir(parents=True, exist_ok=True)
        clocks, (driver_cell, driver_pin), load, excepted = boundary_settings(arguments.sdc)
        ports = netlist_ports(arguments.netlist, arguments.level)
        clock_ports = {port for _, _, port in clocks}
        if arguments.ports:
            known = {bit: direction for direction, port, width in ports for bit in bits(port, width)}
            unknown = [port for port in arguments.ports if port not in known]
            if unknown:
                raise CheckError(f"no such ports: {' '.join(unknown)}")
            inputs = [port for port in arguments.ports if known[port] == "input"]
            outputs = [port for port in arguments.ports if known[port] == "output"]
        else:
            inputs, outputs = default_sample(ports, clock_ports | excepted)
        write_wrapper(arguments.out / "boundary.v", arguments.level, ports)
        settings = {"clocks": clocks, "driver": (driver_cell, driver_pin), "load": load,
                    "inputs": inputs, "outputs": outputs}
        layout = measure("layout", arguments, settings, arguments.out)
        view = measure("view", arguments, settings, arguments.out)
    except CheckError as error:
        print(f"VIEW_TIMING FAIL {name}: {error}")
        return 2

    lines, misses = compare(layout, view, arguments.tolerance_ps / 1000)
    table = arguments.out / "compare.tsv"
    table.write_text("arc\tlayout_ns\tview_ns\tview_optimism_ps\n" + "\n".join(lines) + "\n")
    if not lines:
        misses.append("no arc was compared")
    print(f"{name}: {len(inputs)} inputs and {len(outputs)} outputs, {len(lines)} arcs, "
          f"driver {driver_cell}, load {load} pF, tolerance {arguments.tolerance_ps:g} ps; skipped "
          f"{' '.join(sorted(excepted | clock_ports)) or 'none'}")
    worst = sorted(lines, key=lambda line: -abs(float(line.split("\t")[-1])))[:5]
    for line in worst:
        print("  " + line.replace("\t", "  "))
    for miss in misses:
        print(f"  MISS {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"VIEW_TIMING {verdict} {name} ({len(misses)} misses, table {table})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
