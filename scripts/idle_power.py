#!/usr/bin/env python3
"""Idle against full-load standard-cell power of iso_engine, from a gate-level run of the workload."""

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
TOP_RESULTS = ROOT / "build/iso_engine/results/ihp-sg13g2/iso_engine/base"
TILE_RESULTS = ROOT / "build/iso_tile/results/ihp-sg13g2/iso_tile/base"
HARNESS = ROOT / "tests/power"

CORNER = "typ_1p20V_25C"
CELL_LIBERTY = PDK / f"sg13g2_stdcell/lib/sg13g2_stdcell_{CORNER}.lib"
SRAM_LIBERTY = PDK / f"sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_{CORNER}.lib"
SRAM_MODELS = [PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
SCOPE = "TOP/iso_engine_tb/dut"
WINDOWS = ("load", "idle")
CLOCKS = json.loads((ROOT / "design.json").read_text())["clocks"]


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
    script.write_text(f"read_liberty {CELL_LIBERTY}\nread_liberty {SRAM_LIBERTY}\nread_db {odb}\n"
                      f"source {Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))}/platforms/ihp-sg13g2/setRC.tcl\n"
                      f"estimate_parasitics -placement -spef_file {target}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], target.with_suffix(".log"))
    require(target, "estimated SPEF of the top")


def cell_models(target):
    # Functions come from the Liberty file. The clock gate is a state table there, so its
    # model is the harness's own, and only cell ports are traced so that each pin gets its activity.
    raw = target.with_name("sg13g2_liberty.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_data_latch {CELL_LIBERTY}; "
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
        arguments.append(f"+window={name},{start - 0.05:.3f},{end - 0.05:.3f},{logfile.parent / name}.raw")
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

def power_window(name, saif, netlists, spefs, build):
    folder = build / f"sta_{name}"
    folder.mkdir(exist_ok=True)
    periods = " ".join(f"{clock['port']} {clock['period_ns']}" for clock in CLOCKS)
    settings = folder / "settings.tcl"
    settings.write_text(
        f"set liberty_files {{{CELL_LIBERTY} {SRAM_LIBERTY}}}\n"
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


def read_power(folder):
    groups = {}
    macros = {}
    tiles = 0
    for line in (folder / "power.tsv").read_text().splitlines()[1:]:
        item, internal, switching, leakage, total = line.split("\t")
        values = [float(internal), float(switching), float(leakage), float(total)]
        kind, _, label = item.partition("/")
        if kind == "group":
            groups[label] = values
        elif kind == "macro":
            macros[label] = values
        elif label == "tiles":
            tiles = int(values[0])
    macro_sum = [sum(values[index] for values in macros.values()) for index in range(4)]
    cells = [groups["total"][index] - macro_sum[index] for index in range(4)]

    # Every macro must sit in OpenSTA's macro group and nothing else, so that the difference is
    # standard cells alone
    if abs(groups["macro"][3] - macro_sum[3]) > 1e-3 * max(groups["macro"][3], 1e-12):
        raise CheckError(f"macro group {groups['macro'][3]:.4e} W is not the sum of the "
                         f"{len(macros)} macros ({macro_sum[3]:.4e} W)")
    return {"cells": cells, "macros": macro_sum, "macro_count": len(macros), "tiles": tiles,
            "activity": activity_coverage(folder, macros), "parasitics": parasitic_coverage(folder)}


def activity_coverage(folder, macros):
    # Pins of the SRAM macros carry no standard-cell power and are left out of the count
    text = (folder / "activity.txt").read_text()
    annotated = sum(int(count) for count in re.findall(r"^\s*saif\s+(\d+)", text, re.M))
    unannotated = []
    if "Unannotated pins:" in text:
        unannotated = [line.strip() for line in text.split("Unannotated pins:")[1].splitlines() if line.strip()]
    macro_pins = [pin for pin in unannotated if pin.rsplit("/", 1)[0] in macros]
    missing = [pin for pin in unannotated if pin.rsplit("/", 1)[0] not in macros]
    return {"annotated": annotated, "missing": missing, "macro_pins": len(macro_pins)}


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
    parser.add_argument("--limit-percent", type=float, default=15.0)
    parser.add_argument("--min-annotated-percent", type=float, default=99.0,
                        help="standard-cell pins whose activity comes from the simulation")
    parser.add_argument("--idle-activity", choices=WINDOWS, default="idle",
                        help="window whose activity gives the idle figure (load: the failing case)")
    parser.add_argument("--period-ns", type=float, default=CLOCKS[0]["period_ns"])
    parser.add_argument("--jobs", type=int, default=4)
    global ARGS
    ARGS = parser.parse_args()

    started = time.time()
    build = ARGS.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        figures = measure(build)
    except CheckError as error:
        log(f"FAIL: {error}")
        log(f"idle_power: FAIL ({time.time() - started:.0f} s)")
        return 1
    passed = report(figures)
    log(f"idle_power: {'PASS' if passed else 'FAIL'} ({time.time() - started:.0f} s)")
    return 0 if passed else 1


def measure(build):
    # Inputs
    for path, what in ((ARGS.top_odb, "top database"), (ARGS.tile_odb, "tile database"),
                       (ARGS.tile_spef, "tile SPEF"), (CELL_LIBERTY, "cell Liberty"),
                       (SRAM_LIBERTY, "SRAM Liberty"), *((model, "SRAM model") for model in SRAM_MODELS)):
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
    traced = run_bench(binary, build / "traced.log", windows.items())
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
    for name in WINDOWS:
        saifs[name] = build / f"{name}.saif"
        window_saif(build / f"{name}.raw.saif", build / f"{name}.raw.start.saif", saifs[name])

    # Power of both windows side by side
    measured = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {name: pool.submit(power_window, name, saifs[name], plain_netlists, spefs, build)
                for name in set((ARGS.idle_activity, "load"))}
        for name, job in jobs.items():
            measured[name] = job.result()
    log(f"power analysis: {time.time() - step:.0f} s")
    return {"load": measured["load"], "idle": measured[ARGS.idle_activity]}


def report(figures):
    passed = True
    load = figures["load"]
    idle = figures["idle"]

    # Coverage of activity and parasitics
    for name, result in (("load", load), ("idle", idle)):
        coverage = result["activity"]
        missing = len(coverage["missing"])
        percent = 100.0 * coverage["annotated"] / max(coverage["annotated"] + missing, 1)
        ok = percent >= ARGS.min_annotated_percent
        passed &= ok
        log(f"{'PASS' if ok else 'FAIL'} activity {name}: {coverage['annotated']} standard-cell pins from the "
            f"simulation, {missing} not ({percent:.2f}%, at least {ARGS.min_annotated_percent}%); "
            f"{coverage['macro_pins']} SRAM pins not counted")
        for pin in coverage["missing"][:5]:
            log(f"  not annotated: {pin}")
        parasitics = result["parasitics"]
        if result["tiles"] != 6 or result["macro_count"] != 12:
            passed = False
            log(f"FAIL netlist {name}: {result['tiles']} tiles and {result['macro_count']} macros, expected 6 and 12")

        # With estimated top parasitics only the tiles' own nets are held to their SPEF
        inside = [driver for driver in parasitics["internal"] if driver.startswith("u_tile_")]
        if ARGS.no_top_spef:
            missing = inside
        else:
            missing = parasitics["internal"] + parasitics["boundary"] + parasitics["port"]
        ok = len(missing) <= ARGS.max_unannotated_nets
        log(f"{'PASS' if ok else 'FAIL'} parasitics {name}: {len(missing)} driven nets without parasitics "
            f"(at most {ARGS.max_unannotated_nets}), {len(parasitics['floating'])} outputs on no net"
            + (f", {len(parasitics['internal']) - len(inside)} top nets missing from the estimate"
               if ARGS.no_top_spef else ""))
        for driver in missing[:5]:
            log(f"  no parasitics: {driver}")
        passed &= ok

    # Idle against full load
    idle_mw = idle["cells"][3] * 1e3
    load_mw = load["cells"][3] * 1e3
    ratio = 100.0 * idle_mw / load_mw if load_mw > 0 else float("inf")
    log("")
    log(f"{'window':<9} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'cells mW':>9} {'SRAM mW':>8}")
    idle_label = "idle" if ARGS.idle_activity == "idle" else f"idle={ARGS.idle_activity}"
    for name, result in (("load", load), (idle_label, idle)):
        cells = [value * 1e3 for value in result["cells"]]
        log(f"{name:<9} {cells[0]:>12.3f} {cells[1]:>13.3f} {cells[2]:>11.4f} {cells[3]:>9.3f} "
            f"{result['macros'][3] * 1e3:>8.3f}")
    ok = ratio <= ARGS.limit_percent
    passed &= ok
    log(f"FIGURE idle_power_mw {idle_mw:.3f}")
    log(f"FIGURE load_power_mw {load_mw:.3f}")
    log(f"FIGURE idle_power_pct {ratio:.2f}")
    log(f"{'PASS' if ok else 'FAIL'} idle power: {idle_mw:.3f} mW is {ratio:.2f}% of the full-load {load_mw:.3f} mW "
        f"(limit {ARGS.limit_percent}%, standard cells at {CORNER}, SRAM macros excluded)")
    if ARGS.no_top_spef:
        log("NOTE: development run, the top's parasitics are estimated from its placement; not a sign-off figure")
    return passed


if __name__ == "__main__":
    sys.exit(main())
