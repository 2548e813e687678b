#!/bin/sh
# Builds and runs the bring-up test in Verilator.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/smoke}
mkdir -p "$out"
cd "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module smoke_tb -o smoke \
  "$root/rtl/ioca_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v ioca_pkg) "$root"/tb/macros/*.sv \
  "$root/tests/unit/ICGx2_ASAP7_75t_L.sv" "$root/tests/unit/DFFASRHQNx1_ASAP7_75t_R.sv" \
  "$root/tests/smoke/smoke_tb.sv" > build.log
./obj_dir/smoke | tee run.log
grep -q "SMOKE PASS" run.log
