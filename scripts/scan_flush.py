#!/usr/bin/env python3
"""Scan flush of the tile's final netlist in Icarus, with the PDK's cell models."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/iso_tile/results/ihp-sg13g2/iso_tile/base"
CELL_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
CELLS = CELL_MODELS / "sg13g2_stdcell.v"
PRIMITIVES = CELL_MODELS / "sg13g2_udp.v"

HARNESS = """\
`timescale 1ns/10ps
module scan_flush_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clk = 0;
  logic rst_n = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  integer trace;

  iso_tile dut (
    .clk (clk), .rst_n (rst_n),
    .row_valid (1'b0), .row_first (1'b0), .row_data ('0),
    .cfg_threshold ('0), .cfg_ratio ('0),
    .best_valid (), .best_et (), .best_iso (), .best_eta (), .best_phi (),
    .scan_en (1'b1), .test_mode (1'b1),
    .scan_in (scan_in), .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  initial begin
    $readmemb("{stimulus}", pattern);
    trace = $fopen("{trace}", "w");
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    // One line per cycle: scan_out sampled, then the next scan_in driven, both at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) $fwrite(trace, "%b", scan_out[k]);
      $fwrite(trace, "\\n");
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def pattern_bit(cycle, chain, length):
    # 0011 repeated, with a run of five 1s every chain length so a wrong length shows
    position = (cycle + 37 * chain) % length
    if 100 <= position < 105:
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


def cut_scan(netlist, target, index):
    # Tie the scan data pin of one scan flop to 0, for the failing run
    text = netlist.read_text()
    pins = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
    if index >= len(pins):
        raise SystemExit(f"FAIL: only {len(pins)} scan flops, cannot cut number {index}")
    pin = pins[index]
    print(f"cut: SCD of scan flop {index} (net {pin.group(1).strip()}) tied to 1'b0")
    target.write_text(text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():])


def netlist_from_odb(odb, target):
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\nexit\n")
    subprocess.run(["openroad", "-exit", "-no_init", str(script)], check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=RESULTS / "6_final.v")
    parser.add_argument("--odb", type=Path, default=RESULTS / "6_final.odb")
    parser.add_argument("--build", type=Path, default=ROOT / "build/scan_flush")
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--length", type=int, default=719)
    parser.add_argument("--cut", type=int, default=None, metavar="FLOP",
                        help="cut the scan input of this flop (deliberately broken netlist)")
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if not netlist.exists():
        if not args.odb.exists():
            raise SystemExit(f"FAIL: neither {netlist} nor {args.odb} exists")
        netlist = args.build / "6_final.v"
        netlist_from_odb(args.odb, netlist)
    if args.cut is not None:
        broken = args.build / "6_final_cut.v"
        cut_scan(netlist, broken, args.cut)
        netlist = broken

    for models in (CELLS, PRIMITIVES):
        if not models.exists():
            raise SystemExit(f"FAIL: cell models {models} not found")
    cells = args.build / "sg13g2_stdcell_qdelay.v"
    delayed_cells(CELLS, cells)

    # Two chain lengths of pattern, the first one only fills the chain
    cycles = 2 * args.length + 64
    trace = args.build / "scan_out.txt"
    if trace.exists():
        trace.unlink()
    stimulus = args.build / "scan_in.txt"
    stimulus.write_text("".join(
        "".join(str(pattern_bit(cycle, chain, args.length)) for chain in reversed(range(args.chains))) + "\n"
        for cycle in range(cycles)))
    harness = args.build / "scan_flush_tb.sv"
    harness.write_text(HARNESS.format(chains=args.chains, cycles=cycles, trace=trace,
                                      stimulus=stimulus))

    simulation = args.build / "scan_flush.vvp"
    # The models' specify blocks are not used, so Icarus's notes on them are dropped
    build = subprocess.run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_flush_tb",
                            str(harness), str(netlist), str(cells), str(PRIMITIVES)],
                           capture_output=True, text=True)
    for line in (build.stdout + build.stderr).splitlines():
        if "ifnone with an edge-sensitive path" not in line:
            print(line)
    if build.returncode != 0:
        raise SystemExit(f"FAIL: iverilog exit {build.returncode}")
    subprocess.run(["vvp", "-n", str(simulation)], check=True)

    rows = trace.read_text().split() if trace.exists() else []
    if len(rows) != cycles:
        raise SystemExit(f"FAIL: trace has {len(rows)} of {cycles} cycles")

    passed = failed = 0
    for chain in range(args.chains):
        seen = [row[chain] for row in rows]
        expected = [str(pattern_bit(cycle - args.length, chain, args.length))
                    for cycle in range(cycles)]
        errors = [cycle for cycle in range(args.length, cycles) if seen[cycle] != expected[cycle]]
        unknown = sum(1 for cycle in range(args.length, cycles) if seen[cycle] not in "01")
        if errors:
            failed += 1
            first = errors[0]
            print(f"FAIL chain {chain}: scan_in[{chain}] -> scan_out[{chain}], {len(errors)} of "
                  f"{cycles - args.length} bits wrong ({unknown} X/Z), first at cycle {first} "
                  f"(got {seen[first]}, expected {expected[first]})")
        else:
            passed += 1
            print(f"PASS chain {chain}: scan_in[{chain}] -> scan_out[{chain}], "
                  f"{cycles - args.length} bits through {args.length} flops")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (subprocess.CalledProcessError, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
