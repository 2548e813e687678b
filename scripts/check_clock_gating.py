#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import Connectivity, ParseError, read_lef_directions, read_netlist
from report import Report

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit-pct", type=float, default=92.0)
parser.add_argument("--report", default="build/checks/clock_gating.rpt")
arguments = parser.parse_args()

report = Report(arguments.report, arguments.netlist)
report.need(arguments.netlist, *arguments.lef)
try:
    netlist = read_netlist(arguments.netlist)
    connectivity = Connectivity(netlist, read_lef_directions(arguments.lef))
except ParseError as error:
    report.fail("netlist", str(error))
    sys.exit(report.finish())

flop = re.compile(r"^(DFF|SDF)")
clock_gate = re.compile(r"^ICG")
repeater = re.compile(r"^(BUF|HB|INV|CKINV)")
tie_high = re.compile(r"^TIEHI")


def always_enabled(gate):
    """A gate whose enable is tied high gates nothing."""
    bit = gate.pins["ENA"][0]
    if bit == "1'b1":
        return True
    source = connectivity.source(bit)
    return source is not None and source[0] != "port" and bool(tie_high.match(source[0].master))


# CLOCK PATH OF EACH FLOP
# The walk goes back from the CLK pin through repeaters and clock gates to a port. A flop counts as gated when
# some gate on the way has a live enable.
outcomes = Counter()
by_domain = Counter()
gated_by_domain = Counter()
strays = []
for instance in netlist.instances.values():
    if not flop.match(instance.master):
        continue
    bit = instance.pins["CLK"][0]
    gated = False
    domain = None
    for _ in range(64):
        source = connectivity.source(bit)
        if source is None:
            domain = "undriven"
            break
        driver, pin, _position = source
        if driver == "port":
            domain = pin
            break
        if clock_gate.match(driver.master):
            gated |= not always_enabled(driver)
            bit = driver.pins["CLK"][0]
        elif repeater.match(driver.master):
            bit = driver.pins["A"][0]
        else:
            domain = f"logic {driver.master}"
            break
    if domain is None:
        domain = "no end"
    if domain not in netlist.ports:
        strays.append(f"{instance.name}: clock from {domain}")
    by_domain[domain] += 1
    gated_by_domain[domain] += gated
    outcomes[gated] += 1

flops = sum(outcomes.values())
if flops == 0:
    report.fail("flops", "no flops in the netlist")
else:
    share = 100.0 * outcomes[True] / flops
    report.figure("gated_flops_pct", f"{share:.1f}", f"{arguments.limit_pct:g}", share >= arguments.limit_pct, "%")
if strays:
    report.fail("clock_paths", f"{len(strays)} flops clocked from something other than a clock port")
for domain in sorted(by_domain):
    report.detail(f"{domain}: {gated_by_domain[domain]} of {by_domain[domain]} flops gated")
for line in strays[:50]:
    report.detail(line)
sys.exit(report.finish())
