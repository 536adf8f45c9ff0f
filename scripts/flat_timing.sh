#!/usr/bin/env bash
# Flat timing of the engine or the tile alone, one sta session per mode and corner
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=${FLAT_LEVEL:-iso_engine}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
build=${FLAT_BUILD:-build/own_sta/$level}
threads=${FLAT_THREADS:-4}
insertion_limit=${FLAT_INSERTION_LIMIT:-5.1}

# Design views
tile_results=${TILE_RESULTS:-build/iso_tile/results/ihp-sg13g2/iso_tile/base}
top_results=${TOP_RESULTS:-build/iso_engine/results/ihp-sg13g2/iso_engine/base}
tile_signoff=${TILE_SIGNOFF:-build/tile_signoff}
top_signoff=${TOP_SIGNOFF:-build/signoff/iso_engine}

# The sign-off run's netlist keeps the antenna diodes, which its SPEF names
tile_netlist=${TILE_NETLIST:-$tile_signoff/layout/final.v}
top_netlist=${TOP_NETLIST:-$top_signoff/layout/final.v}
[[ -f $tile_netlist || -n ${TILE_NETLIST:-} ]] || tile_netlist=$tile_results/6_final.v
[[ -f $top_netlist || -n ${TOP_NETLIST:-} ]] || top_netlist=$top_results/6_final.v

# Liberty
# The standard cells come from the flow's platform, the revision that the
# flow and sign-off time with. The kit's later revision is slower.
stdcell_lib=${STDCELL_LIB_DIR:-$FLOW_HOME/platforms/ihp-sg13g2/lib}
sram_lib=${SRAM_LIB_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib}
sram=RM_IHPSG13_1P_64x64_c2_bm_bist

if command -v sta >/dev/null; then
  timer=(sta -no_init -no_splash -exit)
elif command -v openroad >/dev/null; then
  timer=(openroad -no_init -no_splash -exit)
else
  echo "FLAT_TIMING FAIL: neither sta nor openroad is on PATH"
  exit 1
fi

mkdir -p "$build"
build=$(cd "$build" && pwd)
summary=$build/flat_timing.txt
: > "$summary"
failed=0

# A final netlist that the flow did not write is written from its database
netlist_of() {
  local netlist=$1 name=$2
  local database=${netlist%.v}.odb
  if [[ -f $netlist || ! -f $database ]]; then
    echo "$netlist"
    return
  fi
  local written=$build/${name}_$(basename "$netlist")
  if [[ ! -f $written || $database -nt $written ]]; then
    cat > "$build/write_$name.tcl" <<EOF
read_db $database
write_verilog $written
EOF
    openroad -no_init -no_splash -exit "$build/write_$name.tcl" > "$build/write_$name.log" 2>&1 || rm -f "$written"
  fi
  echo "$written"
}

tile_netlist=$(netlist_of "$tile_netlist" tile)
netlists=$tile_netlist
if [[ $level == iso_engine ]]; then
  top_netlist=$(netlist_of "$top_netlist" top)
  netlists="$top_netlist $tile_netlist"
fi

echo "level $level" >> "$summary"
echo "netlists $netlists" >> "$summary"
echo "unannotated_tolerance 0" >> "$summary"

for mode in $modes; do
  for role in $corners; do
    case $role in
      slow) corner=slow_1p08V_125C; sram_corner=slow_1p08V_125C ;;
      typ) corner=typ_1p20V_25C; sram_corner=typ_1p20V_25C ;;
      fast) corner=fast_1p32V_m40C; sram_corner=fast_1p32V_m55C ;;
      *) echo "FLAT_TIMING FAIL: unknown corner $role"; exit 1 ;;
    esac
    out=$build/$mode/$corner
    mkdir -p "$out"

    top_spef=""
    if [[ $level == iso_engine ]]; then
      top_spef=${TOP_SPEF_DIR:-$top_signoff/parasitics}/$corner.spef
    fi
    limit=""
    if [[ $mode == func && $role == slow ]]; then
      limit=$insertion_limit
    fi

    FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out FLAT_THREADS=$threads \
    FLAT_LIBERTY="$stdcell_lib/sg13g2_stdcell_$corner.lib $sram_lib/${sram}_$sram_corner.lib" \
    FLAT_NETLISTS="$netlists" \
    FLAT_SDC="$root/constraints/${level}_$mode.sdc" \
    FLAT_TOP_SPEF="$top_spef" \
    FLAT_TILE_SPEF="${TILE_SPEF_DIR:-$tile_signoff/parasitics}/$corner.spef" \
    FLAT_INSERTION_LIMIT="$limit" \
    FLAT_CLOCK_PERIOD="${FLAT_CLOCK_PERIOD:-}" \
      "${timer[@]}" "$root/scripts/flat_timing.tcl" > "$out/sta.log" 2>&1
    status=$?

    verdict=$(grep -m1 '^FLAT_TIMING \(PASS\|FAIL\)' "$out/sta.log")
    errors=$(grep -c '^Error' "$out/sta.log")
    warnings=$(grep -c '^Warning' "$out/sta.log")
    if [[ $status -ne 0 || $errors -ne 0 || $verdict != "FLAT_TIMING PASS"* ]]; then
      failed=1
    fi
    if [[ -z $verdict ]]; then
      verdict="FLAT_TIMING FAIL $level $mode $corner (sta stopped, exit $status)"
    fi

    {
      echo "$mode $corner verdict ${verdict#FLAT_TIMING }"
      sed -n "s/^FIGURE /$mode $corner /p" "$out/sta.log"
      sed -n "s/^FLAT_TIMING PROBLEM: /$mode $corner problem /p" "$out/sta.log"
      grep '^Error' "$out/sta.log" | sed "s/^/$mode $corner /"
      echo "$mode $corner sta_warnings $warnings"
    } >> "$summary"
  done
done

cat "$summary"
if [[ $failed -ne 0 ]]; then
  echo "FLAT_TIMING FAIL ($summary)"
  exit 1
fi
echo "FLAT_TIMING PASS ($summary)"
