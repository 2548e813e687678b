#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_bad_root_gate
rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# stand_in NAME FILE OLD NEW writes rtl/FILE with the one line OLD replaced by NEW
stand_in() {
  mkdir -p "$out/$1"
  python3 - "rtl/$2" "$out/$1/$2" "$3" "$4" <<'PY'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"FAIL {old!r} is not found once in {source}")
open(target, "w").write(text.replace(old, new))
PY
}

# Tracker entry 22 counts as idle for the root gate once it owns its line,
# whether or not its predecessor is done. The sign-off draw changes only
# that entry's copy of the logic.
stand_in owned_idle tracker.sv \
  "(state_q[e] == E_OWN && !pred_done_q[e])" \
  "(state_q[e] == E_OWN && (!pred_done_q[e] || e == 22))"

# BUILDS
# Each build spends most of its time on one large file, so the two run side
# by side with one compile job each.
build() {
  local rtl_files=$files
  mkdir -p "$out/$1"
  [ -z "${2:-}" ] || rtl_files=$(echo "$files" | sed "s|rtl/$2|$out/$1/$2|")
  RTL_FILES=$rtl_files OUT=$out/$1 VERILATOR_FLAGS="-j 1" scripts/run_bench.sh --build > "$out/$1/build.txt" 2>&1
}
build rtl &
build owned_idle tracker.sv &
wait

# RUNS
export NO_BUILD=1
: > "$out/run.txt"
OUT=$out/rtl scripts/run_bench.sh "+test=late_grant" >> "$out/run.txt" 2>&1 || true
OUT=$out/owned_idle scripts/run_bench.sh "+test=late_grant" >> "$out/run.txt" 2>&1 || true
cat "$out/run.txt"

status=0
verdict=$(grep -E 'BENCH (PASS|FAIL)' "$out/rtl/_test=late_grant.log" 2>/dev/null | tail -1 || true)
if [ "$verdict" = "BENCH PASS" ]; then
  echo "PASS the late_grant run passes on the RTL"
else
  echo "FAIL the late_grant run does not pass on the RTL"
  status=1
fi
if grep -q 'BENCH FAIL.*write hit on line [0-9a-f]* has no B' "$out/owned_idle/_test=late_grant.log" 2>/dev/null; then
  echo "PASS hit_beside_held_grants failed the owned entry counted as idle"
else
  echo "FAIL hit_beside_held_grants did not fail the owned entry counted as idle"
  status=1
fi
exit $status
