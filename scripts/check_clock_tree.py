#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

from report import Report

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--sdc", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--insertion-ps", type=float, default=350.0)
parser.add_argument("--skew-ps", type=float, default=80.0)
parser.add_argument("--widest-net", type=int, default=128)
parser.add_argument("--report", default="build/checks/clock_tree.rpt")
arguments = parser.parse_args()

report = Report(arguments.report, f"{arguments.def_file} {arguments.spef}".strip())
report.need(arguments.def_file, arguments.sdc, *([arguments.spef] if arguments.spef else []))
work = Path(arguments.report).with_suffix("")
work.mkdir(parents=True, exist_ok=True)

# TIMER SESSIONS BY CORNER
sessions = {}
for corner in arguments.corners:
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DEF=arguments.def_file, CHECK_SPEF=arguments.spef,
                       CHECK_SDC=arguments.sdc, CHECK_CLOCK=arguments.clock, CHECK_OUT=str(work / f"{corner}.txt"))
    log = open(work / f"{corner}.log", "w")
    sessions[corner] = subprocess.Popen(["openroad", "-exit", "-no_splash", "-threads", "1", "scripts/clock_tree.tcl"],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT)

# FIGURES
# The widest net of the clock network tells a built tree from none. The flow's tree keeps every net to 64 loads
# or fewer, while the unbuilt clock drives over 2,800 pins from one net.
for corner, session in sessions.items():
    output = work / f"{corner}.txt"
    if session.wait() != 0 or not output.is_file():
        report.fail(f"timer_{corner}", f"the session failed, see {work / f'{corner}.log'}")
        continue
    latencies = []
    parasitics = widest = widest_net = sinks = None
    for line in output.read_text().splitlines():
        words = line.split()
        if words[0] == "parasitics":
            parasitics = words[1]
        elif words[0] == "widest_net":
            widest, widest_net = int(words[1]), words[2]
        elif words[0] == "sinks":
            sinks = int(words[1])
        elif words[0] == "latency":
            if words[1] in ("INF", "-INF", "NA"):
                report.fail(f"latency_{corner}", f"no arrival at {words[2]}")
                continue
            latencies.append((float(words[1]), words[2]))
        else:
            report.fail("timer_output", f"unparsed line '{line}'")
    if None in (parasitics, widest, sinks):
        report.fail(f"timer_{corner}", f"incomplete output in {output}")
        continue
    if corner == arguments.corners[0]:
        if parasitics != "extracted":
            report.fail("parasitics", "estimated from placement, since the design has no routed wires")
        report.figure("widest_clock_net", widest, arguments.widest_net, widest <= arguments.widest_net, " pins")
        report.detail(f"widest clock net {widest_net}, {sinks} sinks")
    if not latencies:
        report.fail(f"sinks_{corner}", "no clock sinks found")
        continue
    latest = max(latencies)
    earliest = min(latencies)
    skew = latest[0] - earliest[0]
    report.figure(f"insertion_delay_{corner}", f"{latest[0]:.1f}", f"{arguments.insertion_ps:g}",
                  latest[0] <= arguments.insertion_ps, " ps")
    report.figure(f"skew_{corner}", f"{skew:.1f}", f"{arguments.skew_ps:g}", skew <= arguments.skew_ps, " ps")
    report.detail(f"{corner} latest {latest[0]:.1f} ps at {latest[1]}, earliest {earliest[0]:.1f} ps at {earliest[1]}")
sys.exit(report.finish())
