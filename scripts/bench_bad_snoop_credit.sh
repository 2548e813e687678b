#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_bad_snoop_credit
mkdir -p "$out"

# A snoop unit that returns each credit as its response leaves, even while the read still waits for a buffer
sed 's/^  assign credit_returns = .*;$/  assign credit_returns = 2'"'"'(out_taken);/' rtl/snoop.sv > "$out/snoop.sv"
if cmp -s rtl/snoop.sv "$out/snoop.sv"; then
  echo "FAIL the credit return was not found in rtl/snoop.sv"
  exit 1
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES=$(echo "$files" | sed "s|rtl/snoop.sv|$out/snoop.sv|")
export RTL_FILES
OUT=$out scripts/run_bench.sh "+test=snoops" > "$out/run.txt" 2>&1 || true

# The home counts the first snoop's credit as soon as it is sent, or drops one credit
export NO_BUILD=1
for bad in early lost; do
  OUT=$out scripts/run_bench.sh "+test=snoops +snoop_credit_bad=$bad" >> "$out/run.txt" 2>&1 || true
done
cat "$out/run.txt"

status=0
check() {
  if grep -q "BENCH FAIL.*$2" "$out/$1.log"; then
    echo "PASS $3"
  else
    echo "FAIL $3"
    status=1
  fi
}
check _test=snoops 'snoops credited while their beats wait' "the buffer bound failed credits returned ahead of the reads"
check _test=snoops__snoop_credit_bad=early 'snoop credit returned with no uncredited snoop response' \
  "the credit check failed a credit with no response before it"
check _test=snoops__snoop_credit_bad=lost 'snoop credit not returned' "the credit bound failed a credit never returned"
exit $status
