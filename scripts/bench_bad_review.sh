#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# Each mutant is built on a copy of one RTL file and must fail its own case of the review test.
# Arguments pick mutants by name; with none, all four run.
out=build/bench_bad_review
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
names=("$@")
[ ${#names[@]} -gt 0 ] || names=(carried beats clear mbist)

source_of() {
  case $1 in
    carried) echo rtl/tracker.sv ;;
    beats) echo rtl/axi_ingress.sv ;;
    clear) echo rtl/lookup.sv ;;
    mbist) echo rtl/ioca.sv ;;
  esac
}

mutate() {
  case $1 in
    # a snoop that meets an entry counting as picked leaves no mark, so its waiter takes the way over
    carried) perl -pe 's/^(\s*snooped_next\[e\] = )1'"'"'b1;/${1}1'"'"'b0;/' rtl/tracker.sv ;;
    # the lower beat of a line forms the line request before the upper beat is in
    beats) perl -0pe 's/(end else if \(w_in_valid_q\) begin\n\s*emit = )beat_last;/${1}1'"'"'b1;/' rtl/axi_ingress.sv ;;
    # a snoop waits for the tag clear after MBIST instead of being answered at once
    clear) perl -pe 's/^(\s*assign take_snoop = snp_valid && !snoop_inflight_q && )/${1}!(clear_active_q && !mbist_busy) && /' \
      rtl/lookup.sv ;;
    # the root gate's enable leaves out MBIST, so the macros and their compare stages behind it are not clocked after a drain
    mbist) perl -pe 's/ \|\| mbist_busy \|\| mbist_run_end;/;/' rtl/ioca.sv ;;
  esac
}

expect() {
  case $1 in
    carried) echo 'blocked behind a snooped entry did not ask for ownership again' ;;
    beats) echo 'before the W beats of any write to it were taken|asked for ownership before its W beats' ;;
    clear) echo 'answered [0-9]+ cycles after it was sampled' ;;
    mbist) echo 'STATUS.MBIST_FAIL 0, expected 1' ;;
  esac
}

status=0
for name in "${names[@]}"; do
  dir=$out/$name
  mkdir -p "$dir"
  original=$(source_of "$name")
  mutate "$name" > "$dir/$(basename "$original")"
  if cmp -s "$original" "$dir/$(basename "$original")"; then
    echo "FAIL $name: the mutated line was not found in $original"
    status=1
    continue
  fi
  run="+test=review +review_case=$name"
  # the compare stages share the root gate, so only a stuck bit shows a closed root
  [ "$name" != mbist ] || run="$run +mbist_fault_macro=5"
  RTL_FILES=$(echo "$files" | sed "s|$original|$dir/$(basename "$original")|") OUT=$dir \
    scripts/run_bench.sh "$run" > "$dir/run.txt" 2>&1 || true
  cat "$dir/run.txt"
  log="$dir/$(echo "$run" | tr -c 'a-zA-Z0-9=\n' '_').log"
  if [ -f "$log" ] && grep -Eq "BENCH FAIL.*($(expect "$name"))" "$log"; then
    echo "PASS $name: $(grep -Em1 "BENCH FAIL.*($(expect "$name"))" "$log")"
  else
    echo "FAIL $name: no failure matching '$(expect "$name")'"
    status=1
  fi
done
exit $status
