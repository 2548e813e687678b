#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_bad_root_gate
rm -rf "$out"
mkdir -p "$out"
source scripts/stand_in.sh

# Tracker entry 22 counts as idle for the root gate once it owns its line,
# whether or not its predecessor is done. The sign-off draw changes only
# that entry's copy of the logic.
stand_in owned_idle tracker.sv \
  "(state_q[e] == E_OWN && !pred_done_q[e])" \
  "(state_q[e] == E_OWN && (!pred_done_q[e] || e == 22))"

# BUILDS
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
