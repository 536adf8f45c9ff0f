#!/bin/bash
# Four-state reset simulation of iso_engine in Icarus; extra arguments go to vvp (+break=x, +break=data)
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FOUR_STATE_BUILD:-$root/build/four_state}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# RTL list of the design description
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(sys.argv[2] + "/" + name)
' "$root/design.json" "$root") || { echo "FAIL: cannot read design.json"; exit 1; }

for file in "${sources[@]}" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# Icarus's notes on the cells' specify blocks and on constant selects go to the log only
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -I "$root/rtl" -s four_state_reset_tb \
    -o "$build/four_state_reset.vvp" \
    "$root/tests/four_state/four_state_reset_tb.sv" "${sources[@]}" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    > "$build/iverilog.log" 2>&1
status=$?
grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_" "$build/iverilog.log"
[ "$status" -eq 0 ] || { echo "FAIL: iverilog could not build the bench"; exit 1; }

vvp -n "$build/four_state_reset.vvp" "$@" | tee "$build/vvp.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "FAIL: vvp exit"; exit 1; }
grep -q "^PASS" "$build/vvp.log" || exit 1
