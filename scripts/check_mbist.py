#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import ParseError, read_netlist
from report import Report
from vcd import Sampler, VcdError, number

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--vcd", required=True)
parser.add_argument("--scope", default="checks_bench.bench.dut")
parser.add_argument("--report", default="build/checks/mbist.rpt")
arguments = parser.parse_args()

report = Report(arguments.report, f"{arguments.log} {arguments.vcd}")
report.need(arguments.netlist, arguments.log, arguments.vcd)
try:
    netlist = read_netlist(arguments.netlist)
except ParseError as error:
    report.fail("netlist", str(error))
    sys.exit(report.finish())

# MARCH C- ACCESSES
# Every word sees ten accesses, five of them writes. A register file takes its reads and writes on two ports.
ports = {}
expected = {}
for instance in netlist.instances.values():
    if instance.master not in arguments.macros:
        continue
    words = int(re.search(r"_(\d+)x\d+$", instance.master).group(1))
    if "wen_in" in instance.pins:
        ports[instance.name] = {"wen_in": instance.pins["wen_in"][0], "ren_in": instance.pins["ren_in"][0]}
        expected[instance.name] = {"wen_in": 5 * words, "ren_in": 5 * words}
    else:
        ports[instance.name] = {"ce_in": instance.pins["ce_in"][0]}
        expected[instance.name] = {"ce_in": 10 * words}
report.detail(f"{len(ports)} macros")

# RUNS
# A run ends where mbist_done rises, and takes the accesses since the previous end. It was started from the pins
# if mbist_start rose with test_mode high in that span, and from APB if CTRL was written with MBIST_START.
text = Path(arguments.log).read_text()
verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
if not verdicts or "FAIL" in verdicts:
    report.fail("bench", f"the MBIST run did not pass, see {arguments.log}")

signals = ["rst_n", "test_mode", "mbist_start", "mbist_done", "mbist_fail", "apb_psel", "apb_pwrite",
           "apb_paddr", "apb_pwdata"]
nets = sorted({net for pins in ports.values() for net in pins.values() if not net.startswith("1'b")})
runs = []
try:
    sampler = Sampler(arguments.vcd, f"{arguments.scope}.clk",
                      [f"{arguments.scope}.{name}" for name in signals + nets])
    counts = {}
    sources = set()
    previous = {}
    for time_ps, values in sampler:
        value = {name: number(values[f"{arguments.scope}.{name}"]) for name in signals}
        if value["test_mode"] and value["mbist_start"] and previous.get("mbist_start") == 0:
            sources.add("pins")
        if value["apb_psel"] and value["apb_pwrite"] and value["apb_paddr"] == 0x004 \
                and value["apb_pwdata"] is not None and value["apb_pwdata"] & 2:
            sources.add("apb")
        for net in nets:
            if values[f"{arguments.scope}.{net}"] == "1":
                counts[net] = counts.get(net, 0) + 1
        if value["mbist_done"] == 1 and previous.get("mbist_done") == 0:
            runs.append({"time": time_ps, "sources": sources, "counts": counts, "fail": value["mbist_fail"]})
            counts = {}
            sources = set()
        previous = value
except (VcdError, OSError) as error:
    report.fail("activity", str(error))
    sys.exit(report.finish())

# FIGURES
for source in ("apb", "pins"):
    started = [run for run in runs if source in run["sources"]]
    report.figure(f"runs_from_{source}", len(started), "at least 1", len(started) >= 1)
for index, run in enumerate(runs):
    label = "_".join(sorted(run["sources"])) or "unknown"
    tested = [name for name, pins in ports.items()
              if all(run["counts"].get(net, 0) >= expected[name][pin] for pin, net in pins.items())]
    report.figure(f"run{index}_{label}_macros_tested", len(tested), len(ports), len(tested) == len(ports))
    report.figure(f"run{index}_{label}_mbist_fail", run["fail"], 0, run["fail"] == 0)
    report.detail(f"run {index} ends at {run['time'] / 1000:.1f} ns")
    for name, pins in ports.items():
        seen = ", ".join(f"{pin} {run['counts'].get(net, 0)} of {expected[name][pin]}" for pin, net in pins.items())
        report.detail(f"  {name}: {seen}")
sys.exit(report.finish())
