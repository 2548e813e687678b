#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import ParseError, read_netlist
from report import Report
from vcd import Sampler, VcdError

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--vcd", required=True)
parser.add_argument("--data-outputs", nargs="+",
                    default=["fab_dat_out_data", "fab_dat_out_be", "fab_req_addr", "apb_prdata", "scan_out"])
parser.add_argument("--scope", default="checks_bench.bench.dut")
parser.add_argument("--report", default="build/checks/outputs_known.rpt")
arguments = parser.parse_args()

report = Report(arguments.report, f"{arguments.log} {arguments.vcd}")
report.need(arguments.netlist, arguments.log, arguments.vcd)
try:
    netlist = read_netlist(arguments.netlist)
except ParseError as error:
    report.fail("netlist", str(error))
    sys.exit(report.finish())

text = Path(arguments.log).read_text()
if not re.search(r"^BENCH (PASS|FAIL)", text, re.M):
    report.fail("run", f"the run has no verdict, see {arguments.log}")
elif re.search(r"^BENCH FAIL", text, re.M):
    report.note(f"the run failed in the bench, see {arguments.log}")

# CONTROL OUTPUTS BY CLOCK
# Every output but the data and address buses and the scan outputs is a control output. The APB outputs are
# sampled on apb_clk, the others on clk.
controls = sorted(name for name, (direction, _bits) in netlist.ports.items()
                  if direction == "output" and name not in arguments.data_outputs)
domains = {"clk": ("rst_n", [name for name in controls if not name.startswith("apb_")]),
           "apb_clk": ("apb_rst_n", [name for name in controls if name.startswith("apb_")])}
report.detail(f"control outputs: {' '.join(controls)}")


# SAMPLING
# A domain's outputs are judged at every rising edge of its clock once its reset has been seen low at three edges,
# which lets the synchronizer and the output registers act, and from then to the end of the run, further resets
# included.
def unknown_outputs(clock, reset, outputs):
    scope = arguments.scope
    sampler = Sampler(arguments.vcd, f"{scope}.{clock}", [f"{scope}.{name}" for name in [reset] + outputs])
    low = 0
    judged = 0
    faults = {}
    for time_ps, values in sampler:
        low = low + 1 if values[f"{scope}.{reset}"] == "0" else low
        if low < 3:
            continue
        judged += 1
        for name in outputs:
            value = values[f"{scope}.{name}"]
            if any(bit in "xz" for bit in value):
                faults.setdefault(name, []).append(time_ps)
    return judged, faults


for clock, (reset, outputs) in domains.items():
    try:
        judged, faults = unknown_outputs(clock, reset, outputs)
    except (VcdError, OSError) as error:
        report.fail(f"activity_{clock}", str(error))
        continue
    if judged == 0:
        report.fail(f"edges_{clock}", f"{reset} was never held low for three edges")
        continue
    report.figure(f"unknown_outputs_{clock}", len(faults), 0, not faults)
    report.detail(f"{clock}: {judged} edges judged")
    for name, times in sorted(faults.items()):
        report.detail(f"{name}: unknown at {len(times)} edges, first at {times[0] / 1000:.1f} ns")
sys.exit(report.finish())
