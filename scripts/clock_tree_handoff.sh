#!/usr/bin/env bash
# The project's clock check on the hand-off parasitics: the tree's insertion delay and skew at SS, TT and FF
# as a top reads them through the views, on the sign-off command's extraction of the final layout. The corner
# files of that extraction are the same, so the SS file serves every corner. Run after make views; the report
# goes to build/ioca/reports/clock_handoff/clock_tree.rpt and the script fails where the check fails.
set -euo pipefail
cd "$(dirname "$0")/.."

# The layout's settings come from the Makefile, so that the check reads the design as the flow built it.
setting() {
  make -s --no-print-directory --eval "print_setting: ; @echo \$($1)" print_setting
}
export TOP=$(setting TOP) BUILD=$(setting BUILD) PLATFORM_DIR=$(setting PLATFORM_DIR) MACROS=$(setting MACROS)
export FLOW_SDC=$(setting FLOW_SDC) THREADS=${THREADS:-4}
final=$BUILD/$(setting FINAL_STAGE)
report=$BUILD/reports/clock_handoff/clock_tree.rpt
mkdir -p "$(dirname "$report")"
python3 scripts/check_clock_tree.py --def "$final.def" --spef "$BUILD/handoff/${TOP}_SS.spef" --sdc "$FLOW_SDC" \
    --report "$report"
