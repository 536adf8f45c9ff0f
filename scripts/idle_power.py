#!/usr/bin/env python3
"""Full-load and idle power of iso_engine at the typical and slow corners, from a gate-level run of the workload."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TOP_RESULTS = ROOT / "build/iso_engine/results/ihp-sg13g2/iso_engine/base"
TILE_RESULTS = ROOT / "build/iso_tile/results/ihp-sg13g2/iso_tile/base"
HARNESS = ROOT / "tests/power"

# The Liberty files that the flow and the sign-off use
LIBERTY_DIR = FLOW_HOME / "platforms/ihp-sg13g2/lib"
CORNERS = ("typ_1p20V_25C", "slow_1p08V_125C")
SRAM_CELL = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_MODELS = [PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               PDK / f"sg13g2_sram/verilog/{SRAM_CELL}.v"]
SCOPE = "TOP/iso_engine_tb/dut"
WINDOWS = ("load", "idle")
CLOCKS = json.loads((ROOT / "design.json").read_text())["clocks"]


def liberty_files(corner):
    return [LIBERTY_DIR / f"sg13g2_stdcell_{corner}.lib", LIBERTY_DIR / f"{SRAM_CELL}_{corner}.lib"]


class CheckError(Exception):
    pass


def log(text):
    print(text, flush=True)


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")


def fresh(target, inputs):
    target = Path(target)
    if not target.exists():
        return False
    newest = max(Path(item).stat().st_mtime for item in inputs)
    return target.stat().st_mtime >= newest


def run(command, logfile, cwd=ROOT, env=None):
    with open(logfile, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = Path(logfile).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} exited {result.returncode}, see {logfile}:\n  " + "\n  ".join(tail))


# Netlists and cell models

def netlist_from_odb(odb, target):
    if fresh(target, [odb]):
        return
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], target.with_suffix(".log"))
    require(target, "netlist written from the database")


def estimated_spef(odb, target):
    # Development only: wire parasitics estimated from the placement with the platform's layer RC
    if fresh(target, [odb]):
        return
    script = target.with_suffix(".tcl")
    cells, sram = liberty_files(CORNERS[0])
    script.write_text(f"read_liberty {cells}\nread_liberty {sram}\nread_db {odb}\n"
                      f"source {FLOW_HOME}/platforms/ihp-sg13g2/setRC.tcl\n"
                      f"estimate_parasitics -placement -spef_file {target}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], target.with_suffix(".log"))
    require(target, "estimated SPEF of the top")


def cell_models(target):
    # Functions come from the Liberty file. The clock gate is a state table there, so its
    # model is the harness's own, and only cell ports are traced so that each pin gets its activity.
    raw = target.with_name("sg13g2_liberty.v")
    liberty = liberty_files(CORNERS[0])[0]
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_data_latch {liberty}; "
         f"write_verilog -noattr {raw}"], target.with_suffix(".log"), env=dict(os.environ, TMPDIR="/tmp"))
    modules = re.findall(r"module (\w+)\((.*?)\);\n(.*?)endmodule\n", raw.read_text(), re.S)
    if not modules:
        raise CheckError(f"no cell models in {raw}")
    text = []
    for name, ports, body in modules:
        if name == "sg13g2_slgcp_1":
            continue
        port_names = {port.strip() for port in ports.split(",")}
        lines = []
        hidden = False
        for line in body.splitlines():
            declared = re.match(r"\s*(?:reg|wire)\s+(?:\[[^\]]*\]\s*)?(\w+);", line)
            if not hidden and declared and declared.group(1) not in port_names:
                lines.append("  /* verilator tracing_off */")
                hidden = True
            lines.append(line)
        text.append(f"module {name}({ports});\n  /* verilator tracing_on */\n" + "\n".join(lines) + "\nendmodule\n")
    write_if_changed(target, "\n".join(text))


def sram_power_liberty(corner, build):
    # OpenSTA leaves an SRAM output and every pin behind it without activity, even where the SAIF
    # file annotates them, as long as the output hangs on a clock-to-output arc. The power view
    # turns that one arc (A_CLK to A_DOUT) into a combinational one. No timing is read from it.
    source = liberty_files(corner)[1]
    if ARGS.sram_view == "kit":
        return source
    text, count = re.subn(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational ;", source.read_text())
    if count != 1:
        raise CheckError(f"{source} has {count} clock-to-output arcs, expected exactly one (A_DOUT)")
    target = build / "liberty" / source.name
    target.parent.mkdir(exist_ok=True)
    write_if_changed(target, text)
    return target


def write_if_changed(target, text):
    # An unchanged file keeps its time, so the bench is not rebuilt for nothing
    if not target.exists() or target.read_text() != text:
        target.write_text(text)


def cells_used(netlist):
    return set(re.findall(r"^\s*(sg13g2_\w+)\s", netlist.read_text(), re.M))


# Gate-level bench

def build_bench(build, netlists, models):
    binary = build / "obj/power_bench"
    sources = [models, HARNESS / "clock_gate_cell.v", *SRAM_MODELS, *netlists, ROOT / "tb/iso_engine_tb.sv"]
    harness = [HARNESS / "trace.vlt", HARNESS / "window_trace.cpp"]
    if fresh(binary, sources + harness):
        log(f"bench: {binary} is up to date")
        return binary
    start = time.time()
    run(["verilator", "--cc", "--exe", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
         "--x-assign", "0", "--x-initial", "0", "--top-module", "iso_engine_tb", "--prefix", "Vpower_bench",
         "--Mdir", str(build / "obj"), "-o", "power_bench", "--output-split", "20000",
         "--output-split-cfuncs", "2000", *map(str, harness), *map(str, sources)], build / "verilate.log")
    run(["make", "-s", "-C", str(build / "obj"), "-f", "Vpower_bench.mk", f"-j{ARGS.jobs}",
         "OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1"], build / "compile.log")
    require(binary, "gate-level bench")
    log(f"bench: built in {time.time() - start:.0f} s")
    return binary


def run_bench(binary, logfile, windows=()):
    arguments = [str(binary), "+test=workload", f"+period_ns={ARGS.period_ns}"]
    for name, (start, end) in windows:
        # The bench prints its window edges to 0.1 ns
        arguments.append(f"+window={name},{max(start - 0.05, 0):.3f},{end - 0.05:.3f},{logfile.parent / name}.raw")
    run(arguments, logfile)
    lines = logfile.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise CheckError(f"the workload run did not pass on the netlist, see {logfile}")
    figures = {}
    for line in lines:
        parts = line.split()
        if len(parts) == 3 and parts[0] == "FIGURE":
            figures[parts[1]] = float(parts[2])
    result = {}
    for name in WINDOWS:
        try:
            result[name] = (figures[f"{name}_start_ns"], figures[f"{name}_end_ns"])
        except KeyError as missing:
            raise CheckError(f"the workload run printed no FIGURE {missing.args[0]}") from None
    if ARGS.whole_run:
        ends = [float(match) for match in re.findall(r"^workload: .*, ([\d.]+) ns$", "\n".join(lines), re.M)]
        if len(ends) != 1:
            raise CheckError(f"the workload run printed no single end time, see {logfile}")
        result["run"] = (0.0, ends[0])
    return result


# Activity files
#
# Netlist names are escaped identifiers such as \u_bank_0/_0523_, which OpenSTA's SAIF reader cannot
# take. Every such name becomes a plain identifier, the same in the netlists, the SPEF files and the
# SAIF files.

def plain(name):
    return "".join(char if char.isalnum() or char == "_" else f"_{ord(char):02x}_" for char in name)


def plain_netlist(source, target):
    text = re.sub(r"\\(\S+)", lambda match: plain(match.group(1)), source.read_text())
    target.write_text(text)


def plain_spef(source, target):
    # A flat SPEF has no hierarchy, so a slash, escaped or not, is part of a name
    def token(match):
        parts = re.split(r"(?<!\\):", match.group(0))
        fixed = [plain(re.sub(r"\\(.)", r"\1", part)) if "\\" in part or "/" in part else part
                 for part in parts]
        return ":".join(fixed)

    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*DIVIDER") or ("\\" not in line and "/" not in line):
                writer.write(line)
            else:
                writer.write(re.sub(r"\S*[\\/]\S*", token, line))


SAIF_NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


def saif_name(name):
    # Bus bits are written with escaped brackets; raw brackets and slashes belong to escaped names
    bit = re.match(r"^(.*)(\\\[\d+\\\])$", name)
    base, index = (bit.group(1), bit.group(2)) if bit else (name, "")
    if re.fullmatch(r"\w+", base):
        return name
    return plain(base) + index


def window_saif(raw, start_state, target):
    # Toggle counts minus the rises that the writer counted at the window's first dump
    rewritten = 0
    with open(raw) as activity, open(start_state) as state, open(target, "w") as writer:
        for number, (line, state_line) in enumerate(zip(activity, state), 1):
            match = SAIF_NET.match(line)
            if match:
                state_match = SAIF_NET.match(state_line)
                if not state_match or state_match.group(2) != match.group(2):
                    raise CheckError(f"{raw} and {start_state} differ at line {number}")
                toggles = int(match.group(5)) - int(state_match.group(5))
                if toggles < 0:
                    raise CheckError(f"{raw} line {number}: fewer toggles than at the window start")
                writer.write(f"{match.group(1)}({saif_name(match.group(2))} (T0 {match.group(3)}) "
                             f"(T1 {match.group(4)}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                rewritten += 1
            elif "(TC " in line:
                raise CheckError(f"{raw} line {number}: activity in a form this reader does not know")
            elif line.lstrip().startswith("(INSTANCE "):
                indent, name = line.rstrip("\n").split("(INSTANCE ")
                writer.write(f"{indent}(INSTANCE {saif_name(name)}\n")
            else:
                writer.write(line)
        if next(activity, None) is not None or next(state, None) is not None:
            raise CheckError(f"{raw} and {start_state} differ in length")
    if rewritten == 0:
        raise CheckError(f"no activity in {raw}")
    return rewritten


# Power
#
# OpenSTA puts every instance in one group. The standard cells are its sequential and
# combinational groups, the clock network its clock group (buffers, inverters and gates whose
# outputs all carry a clock), and the SRAMs its macro group.

PARTS = ("cells", "clock", "sram", "total")


def case_name():
    # Failing cases keep their results apart from the real ones
    if ARGS.idle_activity != "idle":
        return "idle_from_load"
    if ARGS.sram_view != "power":
        return "kit_sram_view"
    return ""


def power_window(name, corner, liberties, saif, netlists, spefs, build):
    folder = build / "_".join(part for part in ("sta", case_name(), corner, name) if part)
    folder.mkdir(exist_ok=True)
    periods = " ".join(f"{clock['port']} {clock['period_ns']}" for clock in CLOCKS)
    settings = folder / "settings.tcl"
    settings.write_text(
        f"set liberty_files {{{' '.join(map(str, liberties))}}}\n"
        f"set top_netlist {netlists[0]}\nset tile_netlist {netlists[1]}\n"
        f"set top_spef {spefs[0]}\nset tile_spef {spefs[1]}\n"
        f"set clock_periods {{{periods}}}\n"
        f"set saif {saif}\nset saif_scope {SCOPE}\nset report_dir {folder}\n")
    run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/idle_power.tcl")], folder / "sta.log",
        env=dict(os.environ, IDLE_POWER_SETTINGS=str(settings)))
    text = (folder / "sta.log").read_text(errors="replace")
    if re.search(r"^(Error|\[ERROR)", text, re.M):
        raise CheckError(f"OpenSTA reported an error, see {folder / 'sta.log'}")
    return read_power(folder)


def add(*rows):
    return [sum(row[index] for row in rows) for index in range(4)]


def read_power(folder):
    tables = {"group": {}, "macro": {}, "tile": {}}
    for line in (folder / "power.tsv").read_text().splitlines()[1:]:
        item, *numbers = line.split("\t")
        kind, _, label = item.partition("/")
        if kind not in tables or len(numbers) != 4:
            raise CheckError(f"{folder / 'power.tsv'}: unknown line {line!r}")
        tables[kind][label] = [float(number) for number in numbers]
    groups, macros, tiles = tables["group"], tables["macro"], tables["tile"]
    missing = {"total", "sequential", "combinational", "clock", "macro", "pad"} - set(groups)
    if missing:
        raise CheckError(f"{folder / 'power.tsv'} has no group {' '.join(sorted(missing))}")

    # The parts must add up to the total, with every macro an SRAM and nothing else in the macro
    # group. OpenSTA sums in single precision, so they agree to about 1e-4 only.
    parts = {"cells": add(groups["sequential"], groups["combinational"]), "clock": groups["clock"],
             "sram": groups["macro"], "total": groups["total"]}
    total = parts["total"][3]
    if groups["pad"][3] != 0.0:
        raise CheckError(f"{groups['pad'][3]:.4e} W in pads, which belong to no part")
    if abs(add(parts["cells"], parts["clock"], parts["sram"])[3] - total) > 1e-3 * max(total, 1e-12):
        raise CheckError(f"the groups do not add up to the total of {total:.4e} W in {folder}")
    macro_sum = add(*macros.values()) if macros else [0.0] * 4
    if abs(groups["macro"][3] - macro_sum[3]) > 1e-3 * max(groups["macro"][3], 1e-12):
        raise CheckError(f"macro group {groups['macro'][3]:.4e} W is not the sum of the "
                         f"{len(macros)} SRAMs ({macro_sum[3]:.4e} W)")
    return {"parts": parts, "tiles": add(*tiles.values()) if tiles else [0.0] * 4,
            "tile_count": len(tiles), "macro_count": len(macros),
            "activity": activity_coverage(folder, macros), "drivers": driver_sources(folder),
            "parasitics": parasitic_coverage(folder)}


def activity_coverage(folder, macros):
    # Pins of the SRAMs are left to the driver count below
    text = (folder / "activity.txt").read_text()
    annotated = sum(int(count) for count in re.findall(r"^\s*saif\s+(\d+)", text, re.M))
    unannotated = []
    if "Unannotated pins:" in text:
        unannotated = [line.strip() for line in text.split("Unannotated pins:")[1].splitlines() if line.strip()]
    missing = [pin for pin in unannotated if pin.rsplit("/", 1)[0] not in macros]
    return {"annotated": annotated, "missing": missing}


def driver_sources(folder):
    counts = {}
    others = []
    for line in (folder / "sources.tsv").read_text().splitlines():
        kind, name, value = line.split("\t")
        if kind == "count":
            counts[name] = int(value)
        elif kind == "driver":
            others.append(f"{name} ({value})")
        else:
            raise CheckError(f"{folder / 'sources.tsv'}: unknown line {line!r}")
    if not counts:
        raise CheckError(f"{folder / 'sources.tsv'} counts no drivers")
    return {"counts": counts, "others": others}


def parasitic_coverage(folder):
    drivers = {"floating": [], "port": [], "boundary": [], "internal": []}
    for line in (folder / "parasitics.tsv").read_text().splitlines():
        driver, kind = line.split("\t")
        drivers[kind].append(driver)
    return drivers


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-odb", type=Path, default=TOP_RESULTS / "6_final.odb")
    parser.add_argument("--top-spef", type=Path, default=TOP_RESULTS / "6_final.spef")
    parser.add_argument("--no-top-spef", action="store_true",
                        help="development run: the top's parasitics are estimated from its placement")
    parser.add_argument("--max-unannotated-nets", type=int, default=0,
                        help="driven nets that may lack parasitics")
    parser.add_argument("--tile-odb", type=Path, default=TILE_RESULTS / "6_final.odb")
    parser.add_argument("--tile-spef", type=Path, default=TILE_RESULTS / "6_final.spef")
    parser.add_argument("--build", type=Path, default=ROOT / "build/own_power")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--limit-percent", type=float, default=15.0)
    parser.add_argument("--min-annotated-percent", type=float, default=99.0,
                        help="standard-cell pins whose activity comes from the simulation")
    parser.add_argument("--idle-activity", choices=WINDOWS, default="idle",
                        help="window whose activity gives the idle figure (load: a failing case)")
    parser.add_argument("--sram-view", choices=("power", "kit"), default="power",
                        help="kit: the kit's SRAM view as it is, which leaves the read data without "
                             "activity (a failing case)")
    parser.add_argument("--whole-run", action="store_true",
                        help="also give the whole workload run as one window, as the sign-off measures it")
    parser.add_argument("--period-ns", type=float, default=CLOCKS[0]["period_ns"])
    parser.add_argument("--jobs", type=int, default=3)
    global ARGS
    ARGS = parser.parse_args()

    started = time.time()
    build = ARGS.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        figures = measure(build)
        passed = report(figures, build)
    except CheckError as error:
        log(f"FAIL: {error}")
        log(f"idle_power: FAIL ({time.time() - started:.0f} s)")
        return 1
    log(f"idle_power: {'PASS' if passed else 'FAIL'} ({time.time() - started:.0f} s)")
    return 0 if passed else 1


def measure(build):
    # Inputs
    libraries = [(path, f"Liberty at {corner}") for corner in ARGS.corners for path in liberty_files(corner)]
    for path, what in ((ARGS.top_odb, "top database"), (ARGS.tile_odb, "tile database"),
                       (ARGS.tile_spef, "tile SPEF"), *libraries,
                       *((model, "SRAM model") for model in SRAM_MODELS)):
        require(path, what)
    if ARGS.no_top_spef:
        log("NOTE: development run, the top's parasitics are estimated from its placement; not a sign-off figure")
    else:
        require(ARGS.top_spef, "top SPEF (a development run takes --no-top-spef)")
        log(f"top SPEF: {ARGS.top_spef}")
    log(f"tile SPEF: {ARGS.tile_spef}")

    netlists = [build / "iso_engine.v", build / "iso_tile.v"]
    netlist_from_odb(ARGS.top_odb.resolve(), netlists[0])
    netlist_from_odb(ARGS.tile_odb.resolve(), netlists[1])
    models = build / "sg13g2_cells.v"
    cell_models(models)
    modelled = set(re.findall(r"^module (\w+)\(", models.read_text(), re.M)) | {"sg13g2_slgcp_1"}
    unmodelled = (cells_used(netlists[0]) | cells_used(netlists[1])) - modelled
    if unmodelled:
        raise CheckError(f"cells without a model: {' '.join(sorted(unmodelled))}")

    # Gate-level workload: one run for the windows the bench prints, one that traces them
    step = time.time()
    binary = build_bench(build, netlists, models)
    windows = run_bench(binary, build / "windows.log")
    # Windows that overlap in one run lose changes, because their trace files share the model's
    # activity flags, so the whole run is traced on its own
    windows_traced = {name: span for name, span in windows.items() if name != "run"}
    traced = run_bench(binary, build / "traced.log", windows_traced.items())
    if "run" in windows:
        traced_run = run_bench(binary, build / "traced_run.log", [("run", windows["run"])])
        traced["run"] = traced_run["run"]
    if traced != windows:
        raise CheckError("the traced run printed other windows than the first run")
    for name, (start, end) in windows.items():
        log(f"window {name}: {start:.1f} to {end:.1f} ns ({(end - start) / ARGS.period_ns:.0f} cycles)")
    log(f"simulation: {time.time() - step:.0f} s")

    # Plain names for OpenSTA
    step = time.time()
    plain_netlists = [build / "sta_iso_engine.v", build / "sta_iso_tile.v"]
    for source, target in zip(netlists, plain_netlists):
        plain_netlist(source, target)
    top_spef = ARGS.top_spef
    if ARGS.no_top_spef:
        top_spef = build / "iso_engine_estimated.spef"
        estimated_spef(ARGS.top_odb.resolve(), top_spef)
    spefs = [build / "sta_iso_engine.spef", build / "sta_iso_tile.spef"]
    plain_spef(top_spef, spefs[0])
    plain_spef(ARGS.tile_spef, spefs[1])
    saifs = {}
    for name in windows:
        saifs[name] = build / f"{name}.saif"
        window_saif(build / f"{name}.raw.saif", build / f"{name}.raw.start.saif", saifs[name])

    # Power of every window at every corner. Wire parasitics are the layout's one extraction at
    # both corners; only the Liberty files change.
    liberties = {corner: [liberty_files(corner)[0], sram_power_liberty(corner, build)] for corner in ARGS.corners}
    needed = ["load"] + (["idle"] if ARGS.idle_activity == "idle" else []) + (["run"] if ARGS.whole_run else [])
    with ThreadPoolExecutor(max_workers=ARGS.jobs) as pool:
        jobs = {(corner, name): pool.submit(power_window, name, corner, liberties[corner], saifs[name],
                                            plain_netlists, spefs, build)
                for corner in ARGS.corners for name in needed}
        measured = {key: job.result() for key, job in jobs.items()}
    log(f"power analysis: {time.time() - step:.0f} s")
    figures = {}
    for corner in ARGS.corners:
        figures[corner] = {name: measured[corner, name] for name in needed}
        figures[corner]["idle"] = measured[corner, ARGS.idle_activity]
    return {"windows": windows, "corners": figures}


def check_coverage(label, result):
    passed = True
    coverage = result["activity"]
    missing = len(coverage["missing"])
    percent = 100.0 * coverage["annotated"] / max(coverage["annotated"] + missing, 1)
    ok = percent >= ARGS.min_annotated_percent
    passed &= ok
    log(f"{'PASS' if ok else 'FAIL'} activity {label}: {coverage['annotated']} standard-cell pins from the "
        f"simulation, {missing} not ({percent:.2f}%, at least {ARGS.min_annotated_percent}%)")
    for pin in coverage["missing"][:5]:
        log(f"  not annotated: {pin}")

    drivers = result["drivers"]
    simulated = drivers["counts"].get("saif", 0)
    ok = not drivers["others"]
    passed &= ok
    log(f"{'PASS' if ok else 'FAIL'} drivers {label}: {simulated} with activity from the simulation, "
        f"{drivers['counts'].get('clock', 0)} on the ungated clock tree, {drivers['counts'].get('constant', 0)} "
        f"constant, {len(drivers['others'])} otherwise")
    for driver in drivers["others"][:5]:
        log(f"  not from the simulation: {driver}")

    if result["tile_count"] != 6 or result["macro_count"] != 12:
        passed = False
        log(f"FAIL netlist {label}: {result['tile_count']} tiles and {result['macro_count']} SRAMs, expected 6 and 12")

    # With estimated top parasitics only the tiles' own nets are held to their SPEF
    parasitics = result["parasitics"]
    inside = [driver for driver in parasitics["internal"] if driver.startswith("u_tile_")]
    if ARGS.no_top_spef:
        missing = inside
    else:
        missing = parasitics["internal"] + parasitics["boundary"] + parasitics["port"]
    ok = len(missing) <= ARGS.max_unannotated_nets
    log(f"{'PASS' if ok else 'FAIL'} parasitics {label}: {len(missing)} driven nets without parasitics "
        f"(at most {ARGS.max_unannotated_nets}), {len(parasitics['floating'])} outputs on no net"
        + (f", {len(parasitics['internal']) - len(inside)} top nets missing from the estimate"
           if ARGS.no_top_spef else ""))
    for driver in missing[:5]:
        log(f"  no parasitics: {driver}")
    passed &= ok
    return passed


def report(figures, build):
    passed = True
    windows = figures["windows"]
    corners = figures["corners"]
    for corner, results in corners.items():
        for name, result in results.items():
            if name == "idle" and ARGS.idle_activity != "idle":
                continue
            passed &= check_coverage(f"{name} {corner}", result)

    # Figures by part
    log("")
    log("cells: standard cells outside the clock network; clock: the clock network's buffers, inverters")
    log("and gates; tiles: the six tiles' share of cells and clock")
    labels = {"load": "load", "idle": "idle" if ARGS.idle_activity == "idle" else "idle=load", "run": "whole run"}
    summary = {"windows_ns": windows, "idle_activity": ARGS.idle_activity, "corners": {}}
    for corner, results in corners.items():
        log("")
        log(f"{corner:<16} {'cells mW':>9} {'clock mW':>9} {'SRAM mW':>9} {'total mW':>9} {'tiles mW':>9}")
        summary["corners"][corner] = {}
        for name in [name for name in labels if name in results]:
            values = [results[name]["parts"][part][3] * 1e3 for part in PARTS]
            tiles = results[name]["tiles"][3] * 1e3
            log(f"{labels[name]:<16} " + " ".join(f"{value:>9.3f}" for value in values) + f" {tiles:>9.3f}")
            summary["corners"][corner][name] = dict(zip(PARTS, values), tiles=tiles)
    log("")
    for corner, results in summary["corners"].items():
        for name, values in results.items():
            for part in PARTS:
                log(f"FIGURE {corner}_{name}_{part}_mw {values[part]:.3f}")

    # Idle against full load: the standard cells with their clock network, as the specification
    # counts it, and with the SRAMs for reference
    log("")
    for corner, results in corners.items():
        load, idle = results["load"]["parts"], results["idle"]["parts"]
        load_mw = (load["cells"][3] + load["clock"][3]) * 1e3
        idle_mw = (idle["cells"][3] + idle["clock"][3]) * 1e3
        ratio = 100.0 * idle_mw / load_mw if load_mw > 0 else float("inf")
        with_sram = 100.0 * idle["total"][3] / load["total"][3] if load["total"][3] > 0 else float("inf")
        ok = ratio <= ARGS.limit_percent
        passed &= ok
        summary["corners"][corner]["idle_percent"] = ratio
        summary["corners"][corner]["idle_percent_with_sram"] = with_sram
        log(f"FIGURE {corner}_idle_pct {ratio:.2f}")
        log(f"{'PASS' if ok else 'FAIL'} idle power {corner}: {idle_mw:.3f} mW is {ratio:.2f}% of the full-load "
            f"{load_mw:.3f} mW (limit {ARGS.limit_percent}%, standard cells with the clock network); "
            f"{with_sram:.2f}% with the SRAMs")
    if ARGS.no_top_spef:
        log("NOTE: development run, the top's parasitics are estimated from its placement; not a sign-off figure")
    (build / f"{case_name() or 'power'}.json").write_text(json.dumps(summary, indent=1) + "\n")
    return passed


if __name__ == "__main__":
    sys.exit(main())
