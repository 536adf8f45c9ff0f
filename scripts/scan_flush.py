#!/usr/bin/env python3
"""Scan flush of a final netlist (tile, or top linked with the tile) in Icarus, with the PDK's models."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = PDK_LIBS / "sg13g2_stdcell/verilog"
CELLS = CELL_MODELS / "sg13g2_stdcell.v"
PRIMITIVES = CELL_MODELS / "sg13g2_udp.v"
SRAM_MODELS = PDK_LIBS / "sg13g2_sram/verilog"
SRAM_CORE = SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"


def results(level):
    # Both levels' final layouts are finished from the base run (the top's
    # timing ECO, in the flow variant eco, does not yet route its repair)
    return ROOT / f"build/{level}/results/ihp-sg13g2/{level}/base"


LEVELS = {
    "iso_tile": {"build": "build/scan_flush", "parts": []},
    "iso_engine": {"build": "build/scan_flush_top", "parts": ["iso_tile"]},
}

# Shift mode: both clocks at 50 ns in phase, scan enable and test mode held high
SHIFT_PERIOD = 50.0
CLOCKS = ("clk", "sc_clk")
RESETS = ("rst_n", "sc_rst_n")
HELD_HIGH = ("scan_en", "test_mode")

BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")

HARNESS = """\
`timescale 1ns/10ps
module scan_flush_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

{declarations}
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  integer trace;

  {top} dut (
{connections}
  );

  always #{half_period} begin
{clock_toggles}
  end

  initial begin
    $readmemb("{stimulus}", pattern);
    trace = $fopen("{trace}", "w");
    repeat (4) @(negedge {first_clock});
{reset_release}
    repeat (2) @(negedge {first_clock});

    // One line per cycle: scan_out sampled, then the next scan_in driven, both at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge {first_clock});
      for (int k = 0; k < CHAINS; k++) $fwrite(trace, "%b", scan_out[k]);
      $fwrite(trace, "\\n");
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}

    def port_bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def net_bits(expression, module):
    # MSB first, as the connection is written
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits += net_bits(part, module)
        return bits
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expression) or not expression:
        return [expression or "open"]
    ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", expression)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{index}]" for index in range(high, low + step, step)]
    if expression in module.widths:
        return module.port_bits(expression)
    return [expression]


def parse_netlist(path):
    text = path.read_text()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        statements = [statement.strip() for statement in match.group(2).split(";")]

        # Declarations first, so that buses expand in the connections
        for statement in statements:
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not declaration:
                continue
            kind, high, low, name = declaration.groups()
            name = name.lstrip("\\")
            if high is not None:
                module.widths[name] = (int(high), int(low))
            if kind != "wire":
                for bit in module.port_bits(name):
                    module.ports[bit] = kind

        for statement in statements:
            instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("input", "output", "inout", "wire", "module"):
                continue
            master, name, body = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                bits = net_bits(expression, module)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            module.instances[name] = (master, pins)
            for pin, net in pins.items():
                module.loads.setdefault(net, []).append((name, pin))
        modules[module.name] = module
    if not modules:
        raise SystemExit(f"FAIL: no module in {path}")
    return modules


def scan_flops(module):
    return [name for name, (master, pins) in module.instances.items() if "SCD" in pins]


def fanout_scan_inputs(module, net, modules):
    # Scan inputs that NET reaches through buffers and inverters, with their polarity
    found = []
    pending = [(net, False)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if module.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, None, inverted))
        for name, pin in module.loads.get(net, []):
            master, pins = module.instances[name]
            if BUFFER.match(master) and pin == "A":
                pending.append((pins.get("X"), inverted))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins.get("Y"), not inverted))
            elif pin == "SCD":
                found.append(("flop", name, pin, inverted))
            elif master in modules and pin.startswith("scan_in["):
                found.append(("part", name, pin, inverted))
    return found


def trace_chain(module, net, modules, prefix, flops):
    # Walks from NET to a scan_out port and enters every scan flop passed in FLOPS, in order
    inverted = False
    while True:
        reached = fanout_scan_inputs(module, net, modules)
        if len(reached) != 1:
            where = f"{prefix}{net}" if net else "an unconnected output"
            after = f"after {len(flops)} flops" if flops else "at the chain input"
            if not reached:
                raise TraceError(f"{where} reaches no scan input ({after})")
            names = ", ".join(prefix + entry[1] for entry in reached[:3])
            raise TraceError(f"{where} reaches {len(reached)} scan inputs ({names}) {after}")
        kind, name, pin, flipped = reached[0]
        inverted ^= flipped
        if kind == "port":
            return name, inverted
        master, pins = module.instances[name]
        if kind == "flop":
            if prefix + name in flops:
                raise TraceError(f"chain loops back to {prefix}{name}")
            flops[prefix + name] = len(flops)
            if pins.get("Q") not in (None, "open"):
                net = pins["Q"]
            else:
                net = pins.get("Q_N")
                inverted = not inverted
            continue
        inner = modules[master]
        port, flipped = trace_chain(inner, pin, modules, f"{prefix}{name}/", flops)
        inverted ^= flipped
        net = pins.get(port)
        if net is None:
            raise TraceError(f"{prefix}{name} has {port} unconnected")


def trace_chains(modules, top):
    module = modules[top]
    chains = []
    for chain in range(len(module.port_bits("scan_in"))):
        flops = {}
        try:
            port, inverted = trace_chain(module, f"scan_in[{chain}]", modules, "", flops)
            if port != f"scan_out[{chain}]":
                raise TraceError(f"scan_in[{chain}] arrives at {port}")
            if not flops:
                raise TraceError("no scan flop between the ports")
            chains.append({"flops": list(flops), "inverted": inverted, "error": None})
        except TraceError as error:
            chains.append({"flops": list(flops), "inverted": False, "error": str(error)})
    return chains


def count_scan_flops(modules, top):
    module = modules[top]
    count = len(scan_flops(module))
    for master, pins in module.instances.values():
        if master in modules:
            count += count_scan_flops(modules, master)
    return count


def pattern_bit(cycle, chain, length):
    # 0011 repeated, with a run of five 1s once per chain length so that a wrong length shows
    position = (cycle + 37 * chain) % length
    if position < 5:
        return 1
    return 1 if (cycle % 4) >= 2 else 0


def delayed_cells(source, target):
    # Flop and latch outputs get 0.1 ns, so a zero-delay UDP cannot change Q before a later
    # clock buffer on the same edge has fired
    text = source.read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #0.1 (\1, ", text)
    if count == 0:
        raise SystemExit(f"FAIL: no flop outputs found in {source}")
    target.write_text(text)


def cut_scan(netlist, target, index, module, where):
    # Tie the scan data pin of one scan flop to 0, for the failing run
    text = netlist.read_text()
    pins = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
    names = scan_flops(module)
    if index >= len(pins) or len(pins) != len(names):
        raise SystemExit(f"FAIL: {len(pins)} scan flops in {netlist}, cannot cut number {index}")
    pin = pins[index]
    print(f"cut: SCD of scan flop {index} ({names[index]}, {where.get(names[index], 'on no chain')}, "
          f"net {pin.group(1).strip()}) tied to 1'b0")
    target.write_text(text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():])


def netlist_from_odb(odb, target):
    if not odb.exists():
        raise SystemExit(f"FAIL: {odb} not found")
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\nexit\n")
    subprocess.run(["openroad", "-exit", "-no_init", str(script)], check=True,
                   stdout=subprocess.DEVNULL)
    if not target.exists():
        raise SystemExit(f"FAIL: openroad wrote no netlist from {odb}")


def find_netlist(level, netlist, odb, build):
    # An explicit netlist or database wins, then the level's final netlist, then its final database
    if netlist is not None:
        if not netlist.exists():
            raise SystemExit(f"FAIL: {netlist} not found")
        return netlist
    target = build / f"{level}_final.v"
    if odb is not None:
        netlist_from_odb(odb, target)
        return target
    default = results(level) / "6_final.v"
    if default.exists():
        return default
    if not (results(level) / "6_final.odb").exists():
        raise SystemExit(f"FAIL: neither {default} nor {results(level) / '6_final.odb'} exists")
    netlist_from_odb(results(level) / "6_final.odb", target)
    return target


def harness_text(module, chains, cycles, stimulus, trace):
    declarations = []
    connections = []
    clocks = []
    resets = []
    for name in dict.fromkeys(bit.split("[")[0] for bit in module.ports):
        direction = module.ports[module.port_bits(name)[0]]
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name} ({name})")
        elif direction == "output":
            connections.append(f".{name} ()")
        elif name in CLOCKS:
            declarations.append(f"  logic {name} = 0;")
            clocks.append(name)
            connections.append(f".{name} ({name})")
        elif name in RESETS:
            declarations.append(f"  logic {name} = 0;")
            resets.append(name)
            connections.append(f".{name} ({name})")
        elif name in HELD_HIGH:
            connections.append(f".{name} (1'b1)")
        else:
            connections.append(f".{name} ('0)")
    if not clocks:
        raise SystemExit(f"FAIL: {module.name} has none of the clock ports {', '.join(CLOCKS)}")
    missing = [name for name in HELD_HIGH + ("scan_in", "scan_out") if name not in
               {bit.split("[")[0] for bit in module.ports}]
    if missing:
        raise SystemExit(f"FAIL: {module.name} has no port {', '.join(missing)}")
    return HARNESS.format(
        chains=chains, cycles=cycles, top=module.name, stimulus=stimulus, trace=trace,
        declarations="\n".join(declarations),
        connections=",\n".join("    " + line for line in connections),
        half_period=SHIFT_PERIOD / 2,
        clock_toggles="\n".join(f"    {clock} = ~{clock};" for clock in clocks),
        first_clock=clocks[0],
        reset_release="\n".join(f"    {reset} = 1;" for reset in resets))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="iso_tile")
    parser.add_argument("--netlist", type=Path, help="netlist of the level (default: its 6_final.v)")
    parser.add_argument("--odb", type=Path, help="database to write the level's netlist from")
    parser.add_argument("--tile-netlist", type=Path, help="netlist of iso_tile, for the top")
    parser.add_argument("--tile-odb", type=Path, help="database of iso_tile, for the top")
    parser.add_argument("--build", type=Path)
    parser.add_argument("--cut", type=int, default=None, metavar="FLOP",
                        help="cut the scan input of this flop of the level's own netlist "
                             "(deliberately broken netlist)")
    args = parser.parse_args()
    started = time.monotonic()

    build = Path(os.path.abspath(args.build or ROOT / LEVELS[args.level]["build"]))
    build.mkdir(parents=True, exist_ok=True)
    netlist = find_netlist(args.level, args.netlist, args.odb, build)
    parts = [find_netlist(part, args.tile_netlist, args.tile_odb, build)
             for part in LEVELS[args.level]["parts"]]
    print(f"netlist: {netlist}" + "".join(f"\npart: {part}" for part in parts))

    # Chains traced through the hierarchy
    modules = {}
    for path in parts + [netlist]:
        modules.update(parse_netlist(path))
    if args.level not in modules:
        raise SystemExit(f"FAIL: no module {args.level} in {netlist}")
    chains = trace_chains(modules, args.level)
    on_chains = sum(len(chain["flops"]) for chain in chains if not chain["error"])
    scan_flop_count = count_scan_flops(modules, args.level)
    print(f"trace: {len(chains)} chains, {on_chains} of {scan_flop_count} scan flops on a traced chain "
          f"({time.monotonic() - started:.0f} s)")

    # The cut is made after the trace, so that the simulation has to find it
    if args.cut is not None:
        where = {}
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain["flops"]):
                where[name] = f"chain {index} position {position}"
        broken = build / f"{args.level}_cut.v"
        cut_scan(netlist, broken, args.cut, modules[args.level], where)
        netlist = broken

    macros = sorted({master for module in modules.values() for master, pins in module.instances.values()
                     if master.startswith("RM_IHPSG13_")})
    models = [CELLS, PRIMITIVES] + [SRAM_MODELS / f"{macro}.v" for macro in macros]
    if macros:
        models.append(SRAM_CORE)
    for model in models:
        if not model.exists():
            raise SystemExit(f"FAIL: model {model} not found")
    cells = build / "sg13g2_stdcell_qdelay.v"
    delayed_cells(CELLS, cells)

    # Two lengths of the longest chain, the first one only fills it
    lengths = [max(len(chain["flops"]), 1) for chain in chains]
    cycles = 2 * max(lengths) + 64
    trace = build / "scan_out.txt"
    if trace.exists():
        trace.unlink()
    stimulus = build / "scan_in.txt"
    stimulus.write_text("".join(
        "".join(str(pattern_bit(cycle, chain, lengths[chain])) for chain in reversed(range(len(chains))))
        + "\n" for cycle in range(cycles)))
    harness = build / "scan_flush_tb.sv"
    harness.write_text(harness_text(modules[args.level], len(chains), cycles, stimulus, trace))

    # The SRAM models run in their functional view, without the timing checks
    simulation = build / "scan_flush.vvp"
    compile_started = time.monotonic()
    sources = [harness, netlist] + parts + [cells] + models[1:]
    build_run = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(simulation),
                                "-s", "scan_flush_tb"] + [str(source) for source in sources],
                               capture_output=True, text=True)
    for line in (build_run.stdout + build_run.stderr).splitlines():
        if "ifnone with an edge-sensitive path" not in line:
            print(line)
    if build_run.returncode != 0:
        raise SystemExit(f"FAIL: iverilog exit {build_run.returncode}")
    simulate_started = time.monotonic()
    run = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)
    print(run.stdout + run.stderr, end="")
    if run.returncode != 0 or re.search(r"^(ERROR|FATAL|Error)", run.stdout + run.stderr, re.M):
        raise SystemExit(f"FAIL: vvp exit {run.returncode}")
    print(f"time: {compile_started - started:.0f} s netlist and trace, "
          f"{simulate_started - compile_started:.0f} s compile, "
          f"{time.monotonic() - simulate_started:.0f} s simulation of {cycles} cycles")

    rows = trace.read_text().split() if trace.exists() else []
    if len(rows) != cycles:
        raise SystemExit(f"FAIL: trace has {len(rows)} of {cycles} cycles")

    passed = failed = 0
    for index, chain in enumerate(chains):
        route = f"scan_in[{index}] -> scan_out[{index}]"
        if chain["error"]:
            failed += 1
            print(f"FAIL chain {index}: {route} cannot be traced: {chain['error']}")
            continue
        length = lengths[index]
        seen = [row[index] for row in rows]
        expected = [str(pattern_bit(cycle - length, index, length) ^ chain["inverted"])
                    for cycle in range(cycles)]
        checked = range(length, cycles)
        errors = [cycle for cycle in checked if seen[cycle] != expected[cycle]]
        unknown = sum(1 for cycle in checked if seen[cycle] not in "01")
        if errors:
            failed += 1
            first = errors[0]
            print(f"FAIL chain {index}: {route}, {len(chain['flops'])} flops, {len(errors)} of "
                  f"{len(checked)} bits wrong ({unknown} X/Z), first at cycle {first} "
                  f"(got {seen[first]}, expected {expected[first]})")
        else:
            passed += 1
            polarity = ", inverted" if chain["inverted"] else ""
            print(f"PASS chain {index}: {route}, {len(checked)} bits through "
                  f"{len(chain['flops'])} flops{polarity}")

    # Every scan flop must sit on one of the chains
    if on_chains != scan_flop_count and not any(chain["error"] for chain in chains):
        failed += 1
        print(f"FAIL: {scan_flop_count - on_chains} of {scan_flop_count} scan flops are on no chain")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (subprocess.CalledProcessError, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
