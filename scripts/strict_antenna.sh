#!/usr/bin/env bash
# Antenna check of a GDS on a stricter copy of the kit's deck
set -u -o pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 GDS TOPCELL OUTDIR (exit 0 pass, 1 violations, 2 the check could not run)"
  exit 2
fi
gds=$1
topcell=$2
out=$3

threads=${ANTENNA_THREADS:-3}
time_limit=${ANTENNA_TIMEOUT:-5400}
pdk_root=${PDK_ROOT:-/opt/pdk}
tolerance=220

fail() {
  echo "STRICT_ANTENNA FAIL: $*"
  exit 2
}

# Tools and inputs
for tool in klayout sed python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[[ -f $gds ]] || fail "$gds: no such file"
[[ -s $gds ]] || fail "$gds: empty file"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)

# Strict copy of the kit's deck
# The kit's deck sets has_diode for the whole net, so a diode that only a
# higher metal joins also covers the lower metals. The copy drops that flag
# and counts a layer's area only while the diode is not yet joined at it.
deck_dir=$pdk_root/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$out/strict_antenna.drc
[[ -f $deck_dir/antenna.drc ]] || fail "$deck_dir/antenna.drc: no such file"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck" \
  || fail "cannot write $deck"

# A kit update can make a substitution miss, which would leave the deck lenient
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  count=$(grep -cF -- "$edit" "$deck")
  [[ $count -eq 1 ]] || fail "strict deck: '$edit' found $count times, expected once (kit deck changed?)"
done

# Run
report=$out/antenna.lyrdb
log=$out/klayout.log
rm -f "$report" "$log"
echo "layout: $gds (top $topcell)"
echo "deck: $deck ($threads threads, time limit $time_limit s)"
start=$(date +%s)
timeout --kill-after=60 "$time_limit" klayout -b -r "$deck" \
  -rd input="$gds" -rd topcell="$topcell" -rd report="$report" -rd threads="$threads" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
echo "run time: $elapsed s"
[[ $status -eq 124 || $status -eq 137 ]] && fail "klayout timed out after $time_limit s (log $log)"
[[ $status -eq 0 ]] || fail "klayout exited with status $status (log $log)"

# klayout exits 0 even when the deck raises, for example when the report
# cannot be written, so its log is searched for errors as well
if grep -q '^ERROR' "$log"; then
  grep '^ERROR' "$log" | head -5
  fail "klayout reported an error (log $log)"
fi
gates=$(sed -n 's/.*gatpoly_drw has \([0-9]*\) polygons.*/\1/p' "$log")
[[ -n $gates ]] || fail "the deck did not read the layout (log $log)"
[[ $gates -gt 0 ]] || fail "no GatPoly in $topcell, so there is nothing to check"

# Report
python3 - "$report" "$tolerance" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"),
          ("Metal5", "m5"), ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"),
        ("TopVia1", "tv1"), ("TopVia2", "tv2")]


class ReportError(Exception):
    pass


def ratio_keys():
    # The cumulative ratio that each rule compares, as the deck names it
    keys = {}
    for index, (name, short) in enumerate(METALS):
        key = "m1_ratio" if index == 0 else f"sum_m1_{short}"
        keys[f"Ant.b_{name}"] = keys[f"Ant.e_{name}"] = key
    for index, (name, short) in enumerate(VIAS):
        key = "sum_v1" if index == 0 else f"sum_v1_{short}"
        keys[f"Ant.d_{name}"] = keys[f"Ant.f_{name}"] = key
    return keys


def read_report(path, expected):
    try:
        root = ElementTree.parse(path).getroot()
    except FileNotFoundError:
        raise ReportError("no report written")
    except ElementTree.ParseError as error:
        raise ReportError(f"unreadable report ({error})")

    # Items name their rule in a category element too, so only the list of rules is read here
    categories = root.find("categories")
    limits = {}
    for category in [] if categories is None else categories.iter("category"):
        name = category.findtext("name", "").strip("'")
        # The limit is the last figure after the rule's number and name
        description = category.findtext("description", "").split(":", 1)[-1]
        numbers = re.findall(r"\d+(?:\.\d+)?", description)
        limits[name] = float(numbers[-1]) if numbers else None
    missing = [name for name in expected if name not in limits]
    if missing:
        raise ReportError(f"rules missing from the report: {', '.join(missing)}")

    items = []
    for item in root.iter("item"):
        values = {}
        shape = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif shape is None:
                shape = text
        items.append({
            "rule": item.findtext("category", "").strip("'"),
            "cell": item.findtext("cell", ""),
            "count": int(item.findtext("multiplicity") or 1),
            "shape": shape,
            "values": values,
        })
    return limits, items


def main():
    report, tolerance = sys.argv[1], float(sys.argv[2])
    keys = ratio_keys()
    expected = ["Ant.a", "Ant.c"] + list(keys) + ["Ant.g", "Ant.h", "Ant.i"]
    limits, items = read_report(report, expected)

    counts = defaultdict(int)
    worst = {}
    gate_worst = {}
    for item in items:
        rule = item["rule"]
        counts[rule] += item["count"]
        ratio = item["values"].get(keys.get(rule, ""))
        if ratio is None:
            continue
        worst[rule] = max(worst.get(rule, 0.0), ratio)
        if limits.get(rule) == 200.0:
            gate = (item["cell"], item["shape"])
            gate_worst[gate] = max(gate_worst.get(gate, 0.0), ratio)

    print(f"{'rule':<18} {'limit':>8} {'violations':>10} {'worst ratio':>12}")
    for rule in expected + sorted(set(limits) - set(expected)):
        limit = "-" if limits[rule] is None else f"{limits[rule]:g}"
        ratio = f"{worst[rule]:.1f}" if rule in worst else "-"
        print(f"{rule:<18} {limit:>8} {counts[rule]:>10} {ratio:>12}")

    # A ratio up to the tolerance may stand against the limit of 200, but
    # only by a written decision, so here it is counted and still fails
    total = sum(counts.values())
    within = sum(1 for ratio in gate_worst.values() if ratio <= tolerance)
    print(f"violations: {total}")
    print(f"gates over the metal ratio limit of 200: {len(gate_worst)}, "
          f"{within} of them at {tolerance:g} or below (reported only, never passed)")
    if total:
        print("STRICT_ANTENNA FAIL: antenna violations remain")
        return 1
    print("STRICT_ANTENNA PASS")
    return 0


try:
    sys.exit(main())
except ReportError as error:
    print(f"STRICT_ANTENNA FAIL: {sys.argv[1]}: {error}")
    sys.exit(2)
except Exception as error:
    print(f"STRICT_ANTENNA FAIL: cannot parse {sys.argv[1]}: {error!r}")
    sys.exit(2)
EOF
