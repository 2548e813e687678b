#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_bad_victims
mkdir -p "$out"

# A lookup that never touches its PLRU bits gives up way 0 of every full set
sed 's/if (n_touch) begin/if (1'"'"'b0) begin/' rtl/lookup.sv > "$out/lookup.sv"
if cmp -s rtl/lookup.sv "$out/lookup.sv"; then
  echo "FAIL the PLRU touch was not found in rtl/lookup.sv"
  exit 1
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES=$(echo "$files" | sed "s|rtl/lookup.sv|$out/lookup.sv|")
export RTL_FILES
OUT=$out scripts/run_bench.sh "+test=stride" > "$out/run.txt" 2>&1 || true
cat "$out/run.txt"

if ! grep -q 'BENCH FAIL' "$out/run.txt" || ! grep -q 'the replacement rule allows ways' "$out"/_test=stride.log; then
  echo "FAIL the victim check passed a lookup that never touches its PLRU bits"
  exit 1
fi
echo "PASS the victim check failed the untouched PLRU bits"
