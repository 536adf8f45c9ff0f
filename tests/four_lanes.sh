#!/bin/bash
# Four-lane build of iso_engine: the workload, back_to_back and framing runs against the latency limit of 42
set -u
cd "$(dirname "$0")/.."

out=build/four_lanes
mkdir -p "$out"

# The design at SEED_LANES = 4, with only these three runs. Framing drops partial events, and the
# event right behind each one must still meet the latency limit.
python3 - "$out/design.json" <<'EOF'
import json
import sys

design = json.load(open("design.json"))
design["defines"] = design.get("defines") or []
design["defines"].append("ISO_SEED_LANES=4")
design["bench"]["defines"] = (design["bench"].get("defines") or []) + ["ISO_SEED_LANES=4"]
design["bench"]["plusargs"] = ["+test=workload", "+test=back_to_back", "+test=framing"]
json.dump(design, open(sys.argv[1], "w"), indent=2)
EOF

# The sign-off command builds the cell models from Liberty, as for the six-lane bench
signoff run signoff/iso_engine.toml -D design_json="$out/design.json" --only design,bench --out "$out/signoff"

python3 - "$out/signoff/report.json" <<'EOF'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print(f"FAIL no sign-off report: {error}")
    print("0 passed, 1 failed")
    sys.exit(1)

results = []
bench = report.get("checks", {}).get("bench", {})
for item in bench.get("items", []):
    if item["name"].startswith("run/"):
        results.append((item["status"] == "pass", item["name"], item.get("text", "")))
if len(results) != 3:
    results.append((False, "runs", f"{len(results)} bench runs reported, expected 3"))

figures = report.get("figures", {})
lanes = figures.get("bench_seed_positions")
latency = figures.get("bench_latency_cycles")
interval = figures.get("bench_event_interval_cycles")
results.append((lanes == 4, "seed_positions", f"{lanes}, expected 4"))
results.append((latency is not None and latency <= 42, "latency_cycles", f"{latency}, limit 42"))
results.append((interval is not None and interval <= 63, "event_interval_cycles", f"{interval}, limit 63"))

for passed, name, text in results:
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
failed = sum(not passed for passed, _, _ in results)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
EOF
