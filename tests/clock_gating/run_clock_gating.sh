#!/bin/bash
# Gated-clock check of iso_engine in Icarus
# Usage: run_clock_gating.sh [--rtl FOLDER] [--build FOLDER]
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
build=$root/build/clock_gating
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd) || { echo "FAIL: no RTL folder $2"; exit 1; }; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "FAIL: unknown argument $1"; exit 1 ;;
  esac
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# RTL list of the design description, taken from the given folder
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if not name.startswith("rtl/"):
        sys.exit(f"{name} is outside rtl/")
    print(sys.argv[2] + "/" + name[len("rtl/"):])
' "$root/design.json" "$rtl") || { echo "FAIL: cannot read design.json"; exit 1; }

for file in "${sources[@]}" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done
echo "RTL from $rtl"

# Icarus's notes on the cells' specify blocks and on constant selects go to the log only
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -I "$rtl" -s clock_gating_tb \
    -o "$build/clock_gating.vvp" \
    "$root/tests/clock_gating/clock_gating_tb.sv" "${sources[@]}" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    > "$build/iverilog.log" 2>&1
status=$?
grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_" "$build/iverilog.log"
[ "$status" -eq 0 ] || { echo "FAIL: iverilog could not build the bench"; exit 1; }

vvp -n "$build/clock_gating.vvp" "+cases=$root/tests/cases" | tee "$build/vvp.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "FAIL: vvp exit"; exit 1; }
grep -q "^PASS" "$build/vvp.log" || exit 1
