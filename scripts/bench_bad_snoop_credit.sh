#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_bad_snoop_credit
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

# A snoop unit that returns each credit as its response leaves, even while the read still waits for a buffer
stand_in early_rtl snoop.sv \
  "  assign credit_returns = 2'(out_taken && !rjob_q[0]) + 2'(job_snoop_left);" \
  "  assign credit_returns = 2'(out_taken);"

# Response numbers that count every response, and a second buffer that never latches that its response has
# left, as mutants 28 and 93 of the sign-off draw do
stand_in every_response lookup.sv \
  "  assign rsp_data = rsp_opcode == RSP_DATA_O || rsp_opcode == RSP_DATA_S || rsp_opcode == RSP_DATA_I" \
  "  assign rsp_data = 1'b1 || rsp_opcode == RSP_DATA_S || rsp_opcode == RSP_DATA_I"
stand_in no_sent_latch evict.sv "        if (snp_q[g] && sent_now[g]) begin" "        if (g != 1 && snp_q[g] && sent_now[g]) begin"

# BUILDS
# Each build spends most of its time on one large file, so the four run side
# by side with one compile job each.
build() {
  local rtl_files=$files
  mkdir -p "$out/$1"
  [ -z "${2:-}" ] || rtl_files=$(echo "$files" | sed "s|rtl/$2|$out/$1/$2|")
  RTL_FILES=$rtl_files OUT=$out/$1 VERILATOR_FLAGS="-j 1" scripts/run_bench.sh --build > "$out/$1/build.txt" 2>&1
}
build rtl &
build early_rtl snoop.sv &
build every_response lookup.sv &
build no_sent_latch evict.sv &
wait

# RUNS
# The RTL as it is, alone and with a home that counts the first snoop's
# credit as soon as it is sent, drops one credit, counts a credit for a read
# queued behind three owed lines, or sees every credit a cycle late
export NO_BUILD=1
: > "$out/run.txt"
for bad in "" early lost ahead late; do
  OUT=$out/rtl scripts/run_bench.sh "+test=snoops${bad:+ +snoop_credit_bad=$bad}" >> "$out/run.txt" 2>&1 || true
done
for name in early_rtl every_response no_sent_latch; do
  OUT=$out/$name scripts/run_bench.sh "+test=snoops" >> "$out/run.txt" 2>&1 || true
done
cat "$out/run.txt"

status=0
check() {
  if [ -f "$out/$1.log" ] && grep -q "BENCH FAIL.*$2" "$out/$1.log"; then
    echo "PASS $3"
  else
    echo "FAIL $3"
    status=1
  fi
}
verdict=$(grep -E 'BENCH (PASS|FAIL)' "$out/rtl/_test=snoops.log" 2>/dev/null | tail -1 || true)
if [ "$verdict" = "BENCH PASS" ]; then
  echo "PASS the snoops run passes on the RTL"
else
  echo "FAIL the snoops run does not pass on the RTL"
  status=1
fi
check rtl/_test=snoops__snoop_credit_bad=early 'snoop credit returned with no uncredited snoop response' \
  "the credit check failed a credit with no response before it"
check rtl/_test=snoops__snoop_credit_bad=lost 'no snoop credit in a cycle with' "the credit rule failed a credit never returned"
check rtl/_test=snoops__snoop_credit_bad=ahead 'other reads behind 3 owed lines' \
  "the owed-line check failed a credit for a read behind three write-backs"
check rtl/_test=snoops__snoop_credit_bad=late 'no snoop credit in a cycle with' "the credit rule failed credits seen a cycle late"
check early_rtl/_test=snoops 'snoops credited while their beats wait' "the buffer bound failed credits returned ahead of the reads"
check early_rtl/_test=snoops 'other reads behind 3 owed lines' "the owed-line check failed credits returned ahead of the reads"
check every_response/_test=snoops 'sent no beats in' "the in-order home hung on numbers that count every response"
check no_sent_latch/_test=snoops 'sent no beats in' "the in-order home hung on a second buffer that forgets its response left"
exit $status
