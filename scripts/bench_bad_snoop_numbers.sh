#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_bad_snoop_numbers
rm -rf "$out"
mkdir -p "$out"
source scripts/stand_in.sh

# A line buffer never latches that its snoop response has left, in every
# buffer and, as the sign-off draw changes it, in the second buffer alone
stand_in sent_latch evict.sv \
  "        if (snp_q[g] && sent_now[g]) begin" \
  "        if (1'b0) begin"
stand_in sent_latch_second evict.sv \
  "        if (snp_q[g] && sent_now[g]) begin" \
  "        if (snp_q[g] && sent_now[g] && g != 1) begin"

# Every snoop response is numbered, not only those with data
stand_in every_number lookup.sv \
  "  assign rsp_data = rsp_opcode == RSP_DATA_O" \
  "  assign rsp_data = 1'b1 || rsp_opcode == RSP_DATA_O"

# BUILDS
build rtl &
build sent_latch evict.sv &
build sent_latch_second evict.sv &
build every_number lookup.sv &
wait

# RUNS
export NO_BUILD=1
: > "$out/run.txt"
for name in rtl sent_latch sent_latch_second every_number; do
  OUT=$out/$name scripts/run_bench.sh "+test=snoops" >> "$out/run.txt" 2>&1 || true
done
cat "$out/run.txt"

status=0
verdict=$(grep -E 'BENCH (PASS|FAIL)' "$out/rtl/_test=snoops.log" 2>/dev/null | tail -1 || true)
if [ "$verdict" = "BENCH PASS" ]; then
  echo "PASS the snoops run passes on the RTL"
else
  echo "FAIL the snoops run does not pass on the RTL"
  status=1
fi
check() {
  if grep -q "BENCH FAIL.* $2: forward of line [0-9a-f]* sent [01] of its 2 data beats" "$out/$1/_test=snoops.log" 2>/dev/null
  then
    echo "PASS $2 failed $3"
  else
    echo "FAIL $2 did not fail $3"
    status=1
  fi
}
check sent_latch snoop_beats_past_wrapped_numbers "buffers that never latch their sent response"
check sent_latch_second snoop_beats_past_wrapped_numbers "a second buffer that never latches its sent response"
check every_number snoop_beats_past_queued_responses "every response numbered"
exit $status
