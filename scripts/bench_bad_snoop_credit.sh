#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_bad_snoop_credit
rm -rf "$out"
mkdir -p "$out"
source scripts/stand_in.sh

# A snoop unit that returns each credit as its response leaves, even while the read still waits for a buffer
stand_in early_rtl snoop.sv \
  "  assign credit_returns = 2'(out_taken && !rjob_q[0]) + 2'(job_snoop_left);" \
  "  assign credit_returns = 2'(out_taken);"

# BUILDS
build rtl &
build early_rtl snoop.sv &
wait

# RUNS
# The RTL as it is, alone and with a home that counts the first snoop's
# credit as soon as it is sent, drops one credit, counts a credit for a read
# queued behind three owed lines, or sees every credit 17 cycles late
export NO_BUILD=1
: > "$out/run.txt"
for bad in "" early lost ahead late; do
  OUT=$out/rtl scripts/run_bench.sh "+test=snoops${bad:+ +snoop_credit_bad=$bad}" >> "$out/run.txt" 2>&1 || true
done
OUT=$out/early_rtl scripts/run_bench.sh "+test=snoops" >> "$out/run.txt" 2>&1 || true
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
check rtl/_test=snoops__snoop_credit_bad=lost 'snoop credit not returned 16 cycles' "the credit bound failed a credit never returned"
check rtl/_test=snoops__snoop_credit_bad=ahead 'other reads behind 3 owed lines' \
  "the owed-line check failed a credit for a read behind three write-backs"
check rtl/_test=snoops__snoop_credit_bad=late 'after its snoop ended' "the credit bound failed credits seen 17 cycles late"
check early_rtl/_test=snoops 'snoops credited while their beats wait' "the buffer bound failed credits returned ahead of the reads"
check early_rtl/_test=snoops 'other reads behind 3 owed lines' "the owed-line check failed credits returned ahead of the reads"
exit $status
