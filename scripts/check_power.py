#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from netlist import Connectivity, ParseError, read_lef_directions, read_netlist
from report import Report
from vcd import VcdError, read_header, trim

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--sdc", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "LOG", "VCD"), required=True)
parser.add_argument("--full", default="workload")
parser.add_argument("--limit-pct", nargs=2, action="append", metavar=("NAME", "PCT"), required=True)
parser.add_argument("--scope", default="checks_bench.bench.dut")
parser.add_argument("--report", default="build/checks/power.rpt")
arguments = parser.parse_args()

report = Report(arguments.report, f"{arguments.def_file} {arguments.spef}".strip())
report.need(arguments.def_file, arguments.sdc, arguments.netlist, *arguments.lef,
            *([arguments.spef] if arguments.spef else []), *[path for run in arguments.run for path in run[1:]])
work = Path(arguments.report).with_suffix("")
work.mkdir(parents=True, exist_ok=True)
try:
    netlist = read_netlist(arguments.netlist)
    connectivity = Connectivity(netlist, read_lef_directions(arguments.lef))
except ParseError as error:
    report.fail("netlist", str(error))
    sys.exit(report.finish())


# PIN-LEVEL HEADER
# The simulator records the nets of the flat netlist, but the timer takes activity on pins only. Every cell pin is
# declared in a scope of its instance with the code of its net, so the value changes stay as they are.
def sta_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def pin_header(vcd_path):
    with open(vcd_path) as stream:
        variables, unit_ps = read_header(stream)
    codes = {name[len(arguments.scope) + 1:]: variable for name, variable in variables.items()
             if name.startswith(arguments.scope + ".") and "." not in name[len(arguments.scope) + 1:]}
    lines = [f"$timescale {unit_ps:g}ps $end\n"]
    lines += [f"$scope module {part} $end\n" for part in arguments.scope.split(".")]
    for name, variable in codes.items():
        suffix = f" [{variable.width - 1}:0]" if variable.width > 1 else ""
        lines.append(f"$var wire {variable.width} {variable.code} {name}{suffix} $end\n")
    pins = 0
    for instance in netlist.instances.values():
        declared = []
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                variable = codes.get(bit)
                if variable is None or variable.width != 1:
                    continue
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                declared.append(f"$var wire 1 {variable.code} {pin_bit} $end\n")
        if declared:
            lines.append(f"$scope module {sta_name(instance.name)} $end\n")
            lines += declared
            lines.append("$upscope $end\n")
            pins += len(declared)
    lines += ["$upscope $end\n"] * len(arguments.scope.split("."))
    lines.append("$enddefinitions $end\n")
    return lines, pins


# WINDOWS
# Each run's sustained window is the one its FIGURE lines give, and a run whose bench failed gives no load.
sessions = {}
declared = {}
for name, log_path, vcd_path in arguments.run:
    text = Path(log_path).read_text()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if not verdicts or verdicts[-1] != "PASS" or "FAIL" in verdicts:
        report.fail(f"run_{name}", f"the bench did not pass, see {log_path}")
    window = {key: int(value) for key, value in re.findall(r"^FIGURE (window_(?:start|end)_ns) (\d+)", text, re.M)}
    if len(window) != 2 or window["window_end_ns"] <= window["window_start_ns"]:
        report.fail(f"window_{name}", f"no sustained window in {log_path}")
        continue
    try:
        header, declared[name] = pin_header(vcd_path)
        trim(vcd_path, work / f"{name}.vcd", window["window_start_ns"] * 1000, window["window_end_ns"] * 1000, header)
    except (VcdError, OSError) as error:
        report.fail(f"activity_{name}", str(error))
        continue
    report.detail(f"{name}: window {window['window_start_ns']} to {window['window_end_ns']} ns")
    environment = dict(os.environ, CHECK_CORNER="TT", CHECK_DEF=arguments.def_file, CHECK_SPEF=arguments.spef,
                       CHECK_SDC=arguments.sdc, CHECK_VCD=str(work / f"{name}.vcd"),
                       CHECK_SCOPE=arguments.scope.replace(".", "/"), CHECK_OUT=str(work / f"{name}.txt"))
    log = open(work / f"{name}.log", "w")
    sessions[name] = subprocess.Popen(["openroad", "-exit", "-no_splash", "-threads", "1", "scripts/power.tcl"],
                                      env=environment, stdout=log, stderr=subprocess.STDOUT)

# STANDARD-CELL POWER
# Sequential, combinational and clock-network cells count. Macros are left out.
power = {}
for name, session in sessions.items():
    output = work / f"{name}.txt"
    if session.wait() != 0 or not output.is_file():
        report.fail(f"timer_{name}", f"the session failed, see {work / f'{name}.log'}")
        continue
    text = output.read_text()
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    parasitics = re.search(r"^parasitics (\w+)", text, re.M)
    try:
        groups = json.loads(text[text.index("{"):text.rindex("}") + 1])
    except ValueError:
        report.fail(f"timer_{name}", f"no power report in {output}")
        continue
    if not annotated or int(annotated.group(1)) < 0.95 * declared[name]:
        report.fail(f"annotation_{name}", f"{annotated.group(1) if annotated else 0} of {declared[name]} pins "
                                          "took activity from the run")
    if parasitics is None or parasitics.group(1) != "extracted":
        report.fail(f"parasitics_{name}", "estimated from placement, since the design has no routed wires")
    power[name] = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    parts = ", ".join(f"{group.lower()} {groups[group]['total'] * 1e3:.3f}"
                      for group in ("Sequential", "Combinational", "Clock", "Macro"))
    report.detail(f"{name}: standard cells {power[name] * 1e3:.3f} mW ({parts} mW)")

# RATIOS
if arguments.full not in power or power[arguments.full] <= 0:
    report.fail("full_load", f"no standard-cell power for the {arguments.full} run")
else:
    for name, limit in arguments.limit_pct:
        if name not in power:
            report.fail(f"{name}_pct", f"no standard-cell power for the {name} run")
            continue
        share = 100.0 * power[name] / power[arguments.full]
        report.figure(f"{name}_power_pct", f"{share:.1f}", limit, share <= float(limit), "%")
sys.exit(report.finish())
