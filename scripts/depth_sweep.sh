#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

depths=${DEPTHS:-24 28 32}
sweep=build/depth
mkdir -p "$sweep"
summary=$sweep/summary.txt
commit=$(git describe --always --dirty --abbrev=7)
expected=$(python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
status=0

{
  echo "tracker depth sweep on $commit"
  printf '%-6s %-28s %-5s %s\n' depth merge_cycles_per_1000_lines pass failed
} > "$summary"

for depth in $depths; do
  out=$sweep/$depth
  mkdir -p "$out/rtl"

  # TOP WITH ITS DEPTH
  sed -E "s/^(  parameter int TRACKER_DEPTH = )[0-9]+$/\1$depth/" rtl/ioca.sv > "$out/rtl/ioca.sv"
  if ! grep -qx "  parameter int TRACKER_DEPTH = $depth" "$out/rtl/ioca.sv"; then
    echo "depth_sweep: TRACKER_DEPTH not found in rtl/ioca.sv" >&2
    exit 1
  fi
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  files=${files/rtl\/ioca.sv/$out/rtl/ioca.sv}

  # BUILD AND RUNS
  RTL_FILES=$files OUT=$out scripts/run_bench.sh --build
  RTL_FILES=$files OUT=$out NO_BUILD=1 scripts/run_bench.sh > "$out/runs.txt" 2>&1 || true
  cat "$out/runs.txt"

  # FIGURE AND VERDICTS
  figure=$(grep -oE 'merge_cycles_per_1000_lines [0-9]+' "$out/runs.txt" | cut -d' ' -f2 || true)
  runs=$(grep -c '^+test=.* s  BENCH \(PASS\|FAIL\)' "$out/runs.txt" || true)
  passed=$(grep -c '^+test=.* s  BENCH PASS' "$out/runs.txt" || true)
  failed=$(grep '^+test=' "$out/runs.txt" | grep -v ' s  BENCH PASS' | sed -E 's/ +[0-9.]+ s  .*//; s/ /,/g' || true)
  failed=$(echo $failed)
  [ -n "$figure" ] && [ "$runs" -eq "$expected" ] || status=1
  printf '%-6s %-28s %-5s %s\n' "$depth" "${figure:-none}" "$passed/$expected" "${failed:-none}" >> "$summary"
done

cat "$summary"
exit $status
