#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import ParseError, read_netlist
from report import Report

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--stitch-log", required=True)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--report", default="build/checks/scan.rpt")
arguments = parser.parse_args()

report = Report(arguments.report, f"{arguments.log} {arguments.stitch_log}")
report.need(arguments.netlist, arguments.log, arguments.stitch_log)

# EXPECTED LENGTHS
# The stitching prints the length of every chain in chain order. Their sum must be the netlist's scan flops.
stitched = re.findall(r"^scan chains: ([\d ]+)$", Path(arguments.stitch_log).read_text(), re.M)
if not stitched or len(stitched[-1].split()) != arguments.chains:
    report.fail("stitching", f"no line with {arguments.chains} chain lengths in {arguments.stitch_log}")
    sys.exit(report.finish())
lengths = [int(word) for word in stitched[-1].split()]
try:
    netlist = read_netlist(arguments.netlist)
except ParseError as error:
    report.fail("netlist", str(error))
    sys.exit(report.finish())
flops = sum(1 for instance in netlist.instances.values() if instance.master.startswith("SDF"))
report.figure("stitched_flops", sum(lengths), flops, sum(lengths) == flops)

# SHIFT RECORD
# Line k holds the bits put on scan_in for rising edge k + 1 and scan_out as rising edge k left it, chain 0 last.
inputs = [[] for _ in range(arguments.chains)]
outputs = [[] for _ in range(arguments.chains)]
ended = False
for line in Path(arguments.log).read_text().splitlines():
    if not line.startswith("SCAN"):
        continue
    words = line.split()
    if words[1:] == ["END"]:
        ended = True
        continue
    if len(words) != 4 or len(words[2]) != arguments.chains or len(words[3]) != arguments.chains:
        report.fail("log", f"unparsed line '{line}'")
        sys.exit(report.finish())
    for chain in range(arguments.chains):
        inputs[chain].append(words[2][-1 - chain])
        outputs[chain].append(words[3][-1 - chain].lower())
if not ended:
    report.fail("shift", f"the shift run did not finish, see {arguments.log}")
    sys.exit(report.finish())


# DELAY OF EACH CHAIN
# A chain of L flops gives back the bit put in L edges before. Each SDFH stores the complement through QN, so the
# bit comes back inverted when L is odd.
def measure(sent, seen):
    cycles = len(sent)
    flip = str.maketrans("01", "10")
    for delay in range(1, cycles - 64):
        late = "".join(seen[delay:])
        early = "".join(sent[:cycles - delay])
        if late == early:
            return delay, False
        if late == early.translate(flip):
            return delay, True
    return None, None


for chain, expected in enumerate(lengths):
    delay, inverted = measure(inputs[chain], outputs[chain])
    if delay is None:
        report.fail(f"chain{chain}_length", f"scan_out[{chain}] never repeats scan_in[{chain}] (expected {expected})")
        continue
    passed = delay == expected and inverted == bool(delay % 2)
    report.figure(f"chain{chain}_length", f"{delay}{' inverted' if inverted else ''}", expected, passed)
sys.exit(report.finish())
