#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from netlist import Connectivity, ParseError, read_lef_directions, read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--sdc", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "VCD"), required=True)
parser.add_argument("--full", default="workload")
parser.add_argument("--scope", default="checks_bench/bench/dut")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

CLASSES = ["clock to branch gates", "branch gates", "gated clock trees", "APB clock", "registers",
           "combinational", "macros"]
CLOCK_CELL = re.compile(r"^(BUF|INV|HB)")
GATE_CELL = re.compile(r"^ICG")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")

missing = [path for path in [arguments.netlist, arguments.def_file, *[vcd for _, vcd in arguments.run]]
           if not Path(path).is_file()]
if missing:
    sys.exit(f"FAIL input: missing {', '.join(missing)}")
try:
    netlist = read_netlist(arguments.netlist)
    connectivity = Connectivity(netlist, read_lef_directions(arguments.lef))
except ParseError as error:
    sys.exit(f"FAIL netlist: {error}")


# CLOCK NETWORK
# Each clock net is followed from its port through buffers and inverters. The root gate and the buffers ahead of
# every branch gate form the part that toggles whenever the root is open; behind a branch gate the tree toggles
# only with its enable.
def follow(port, region_of_start):
    region = {}
    frontier = [(port, region_of_start)]
    while frontier:
        net, kind = frontier.pop()
        for instance, pin, _ in connectivity.loads.get(net, []):
            if instance.name in region:
                continue
            if GATE_CELL.match(instance.master) and pin == "CLK":
                gate_kind = "clock to branch gates" if kind == "clock to branch gates" and "u_cg_root" in instance.name \
                    else "branch gates" if kind == "clock to branch gates" else kind
                region[instance.name] = gate_kind
                next_kind = "clock to branch gates" if gate_kind == "clock to branch gates" else \
                    "gated clock trees" if gate_kind == "branch gates" else kind
            elif CLOCK_CELL.match(instance.master):
                region[instance.name] = kind
                next_kind = kind
            else:
                continue
            for out_pin, bits in instance.pins.items():
                for bit in bits:
                    source = connectivity.driver.get(bit)
                    if source and source[0] is instance:
                        frontier.append((bit, next_kind))
    return region


clock_region = follow("clk", "clock to branch gates")
clock_region.update({name: "APB clock" for name in follow("apb_clk", "APB clock")})


def classify(instance):
    if instance.master in arguments.macros:
        return "macros"
    if instance.name in clock_region:
        return clock_region[instance.name]
    if REGISTER_CELL.match(instance.master):
        return "registers"
    return "combinational"


# UNITS
# Cells that synthesis and layout named after no module count for the first named unit that they drive, or else
# for the first that drives them.
def named_unit(instance):
    head = instance.name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in instance.name else None


def search_unit(instance, forward):
    seen = {instance.name}
    frontier = [instance]
    for _ in range(12):
        following = []
        for current in frontier:
            for pin, bits in current.pins.items():
                for bit in bits:
                    source = connectivity.source(bit)
                    drives = source is not None and source[0] is current
                    if forward and drives:
                        neighbours = [load for load, _, _ in connectivity.loads.get(bit, [])]
                    elif not forward and not drives and source is not None and source[0] != "port":
                        neighbours = [source[0]]
                    else:
                        continue
                    for neighbour in neighbours:
                        if neighbour.name in seen:
                            continue
                        seen.add(neighbour.name)
                        unit = named_unit(neighbour)
                        if unit:
                            return unit
                        following.append(neighbour)
        frontier = following
    return None


units_of = {}
for instance in netlist.instances.values():
    units_of[instance.name] = named_unit(instance) or search_unit(instance, True) or search_unit(instance, False) \
        or "(no unit)"


def unit_of(name):
    return units_of[name]


# POWER OF EVERY INSTANCE
work = Path(arguments.report).with_suffix("")
work.mkdir(parents=True, exist_ok=True)
sessions = {}
for name, vcd in arguments.run:
    if os.environ.get("POWER_REUSE") and (work / f"{name}.json").is_file():
        sessions[name] = subprocess.Popen(["true"])
        continue
    environment = dict(os.environ, CHECK_CORNER="TT", CHECK_DEF=arguments.def_file, CHECK_SPEF=arguments.spef,
                       CHECK_SDC=arguments.sdc, CHECK_VCD=vcd, CHECK_SCOPE=arguments.scope,
                       CHECK_OUT=str(work / f"{name}.json"))
    log = open(work / f"{name}.log", "w")
    sessions[name] = subprocess.Popen(["openroad", "-exit", "-no_splash", "-threads", "1",
                                       "scripts/power_instances.tcl"], env=environment, stdout=log,
                                      stderr=subprocess.STDOUT)

by_class = {}
by_unit = {}
for name, session in sessions.items():
    output = work / f"{name}.json"
    if session.wait() != 0 or not output.is_file():
        sys.exit(f"FAIL timer_{name}: the session failed, see {work / (name + '.log')}")
    # The timer escapes brackets in names, which JSON does not allow.
    records = json.loads(output.read_text().replace("\\", ""))
    classes = defaultdict(float)
    units = defaultdict(float)
    for record in records:
        instance = netlist.instances.get(record["name"])
        if instance is None:
            continue
        power = record["total"]
        kind = classify(instance)
        classes[kind] += power
        if kind != "macros":
            units[unit_of(instance.name)] += power
    by_class[name] = classes
    by_unit[name] = units
    missing = len(netlist.instances) - sum(1 for record in records
                                            if record["name"] in netlist.instances)
    if missing > len(netlist.instances) // 100:
        sys.exit(f"FAIL names_{name}: {missing} instances of the netlist have no power record")

# REPORT
# Each figure is given in uW and as a share of the same class or unit at full load.
names = [name for name, _ in arguments.run]
full = arguments.full
lines = [f"source {arguments.def_file} {arguments.spef}".strip(), ""]
header = f"{'class':28s}" + "".join(f"{name + ' uW':>14s}{'%':>7s}" for name in names)


def table(title, rows, totals):
    lines.append(title)
    lines.append(header)
    for row in rows:
        cells = ""
        for name in names:
            value = totals[name].get(row, 0.0) * 1e6
            reference = totals[full].get(row, 0.0) * 1e6
            share = f"{100 * value / reference:6.1f}" if reference > 0 else "     -"
            cells += f"{value:14.1f} {share}"
        lines.append(f"{row:28s}{cells}")
    lines.append("")


table("BY CLASS", CLASSES, by_class)
standard = {name: {"standard cells": sum(value for kind, value in by_class[name].items() if kind != "macros")}
            for name in names}
table("STANDARD CELLS", ["standard cells"], standard)
units = sorted(by_unit[full], key=lambda unit: -by_unit[full][unit])
table("BY UNIT (standard cells)", units, by_unit)
Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
