#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import ParseError, read_netlist
from report import Report

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--limit-pct", type=float, default=25.0)
parser.add_argument("--report", default="build/checks/slvt.rpt")
arguments = parser.parse_args()

report = Report(arguments.report, arguments.netlist)
report.need(arguments.netlist)
try:
    netlist = read_netlist(arguments.netlist)
except ParseError as error:
    report.fail("netlist", str(error))
    sys.exit(report.finish())

# CELLS BY THRESHOLD VOLTAGE
# Fill, tap and decap cells are physical only and carry no leakage budget.
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
standard = re.compile(r"_ASAP7_75t_(L|R|SL)$")
counts = {"L": 0, "R": 0, "SL": 0}
unknown = set()
for instance in netlist.instances.values():
    match = standard.search(instance.master)
    if match:
        if not physical.match(instance.master):
            counts[match.group(1)] += 1
    elif instance.master not in arguments.macros:
        unknown.add(instance.master)

if unknown:
    report.fail("masters", f"neither a kit cell nor a listed macro: {', '.join(sorted(unknown))}")
cells = sum(counts.values())
if cells == 0:
    report.fail("cells", "no standard cells in the netlist")
else:
    share = 100.0 * counts["SL"] / cells
    report.figure("slvt_pct", f"{share:.1f}", f"{arguments.limit_pct:g}", share <= arguments.limit_pct, "%")
for flavour, count in counts.items():
    report.detail(f"{flavour:>2} {count}")
report.detail(f"standard cells {cells}")
sys.exit(report.finish())
