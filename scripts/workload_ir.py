#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from report import Report

CLASSES = ("sequential", "combinational", "clock", "macro")

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "OUT"), required=True,
                    help="bench run and the sign-off output folder of its power and IR checks")
parser.add_argument("--full", default="workload")
parser.add_argument("--scale", type=float, default=1.25, help="power at which the drop limit below applies")
parser.add_argument("--limit-pct", type=float, default=3.0, help="static drop allowed at --scale times full load")
parser.add_argument("--table", default="build/checks/workload_ir.rst")
parser.add_argument("--report", default="build/checks/workload_ir.rpt")
arguments = parser.parse_args()

report = Report(arguments.report, " ".join(out for _, out in arguments.run))
report.need(*[str(Path(out) / "report.json") for _, out in arguments.run])


# FIGURES OF ONE RUN
# Power comes from the figures of the power check, drop from the items of the ir check, and the run that the
# power check names must be the one asked for.
def figures_of(name, out):
    path = Path(out) / "report.json"
    try:
        result = json.loads(path.read_text())
        checks = result["checks"]
        power, ir = checks["power"], checks["ir"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.fail(f"read_{name}", f"no power and ir checks in {path} ({error})")
        return None
    found = {}
    for check_name, check in (("power", power), ("ir", ir)):
        if check.get("status") != "pass":
            report.fail(f"{check_name}_{name}", f"the {check_name} check did not pass in {path}")
            return None
    items = {item["name"]: item["text"] for item in power.get("items", [])}
    total = re.match(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", items.get("total", ""))
    if not total or total.group(2) != f"test={name}":
        report.fail(f"run_{name}", f"{path} gives power for {total.group(2) if total else 'no run'}, "
                                   f"not for test={name}")
        return None
    found["corner"] = total.group(4)
    for key in ("power_mw",) + tuple(f"{group}_power_mw" for group in CLASSES) + ("workload_ns",):
        figure = power.get("figures", {}).get(key, {}).get("value")
        if not isinstance(figure, (int, float)):
            report.fail(f"{key}_{name}", f"no figure {key} in {path}")
            return None
        found[key] = float(figure)
    for net in ("VDD", "VSS"):
        item = next((item["text"] for item in ir.get("items", []) if item["name"] == f"drop/{net}"), "")
        drop = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item)
        if not drop:
            report.fail(f"drop_{net}_{name}", f"no drop of {net} in {path}")
            return None
        found[f"{net}_pct"] = float(drop.group(1))
        found[f"{net}_mv"] = float(drop.group(3))
        found[f"{net}_where"] = drop.group(4)
        found["limit_pct"] = float(drop.group(2))
    return found


runs = {}
for name, out in arguments.run:
    figures = figures_of(name, out)
    if figures:
        runs[name] = figures
        cells = sum(figures[f"{group}_power_mw"] for group in CLASSES[:3])
        report.detail(f"{name}: {figures['power_mw']:.2f} mW ({cells:.2f} standard cells, "
                      f"{figures['macro_power_mw']:.2f} macros), drop VDD {figures['VDD_pct']:.3f}% "
                      f"at {figures['VDD_where']}, VSS {figures['VSS_pct']:.3f}% at {figures['VSS_where']}")

# DROP AT THE SCALED FULL LOAD
# The ir check states the drop at the power of its run. A static drop is linear in the current drawn, so the drop
# at the scaled power is the full-load drop times the scale.
if arguments.full not in runs:
    report.fail("full_load", f"no figures for the {arguments.full} run")
else:
    full = runs[arguments.full]
    for net in ("VDD", "VSS"):
        scaled = full[f"{net}_pct"] * arguments.scale
        report.figure(f"drop_{net}_at_{arguments.scale:g}x", f"{scaled:.2f}", arguments.limit_pct,
                      scaled <= arguments.limit_pct, "%")

# TABLE
def row_lines(cells):
    return [f"   * - {cells[0]}"] + [f"     - {cell}" if cell else "     -" for cell in cells[1:]]


if len(runs) == len(arguments.run) and arguments.full in runs:
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines += row_lines(["run", "sequential (mW)", "combinational (mW)", "clock (mW)", "standard cells (mW)",
                        "macros (mW)", "total (mW)", "VDD drop", "VSS drop"])
    for name, figures in runs.items():
        cells = sum(figures[f"{group}_power_mw"] for group in CLASSES[:3])
        lines += row_lines([f"``test={name}``"] + [f"{figures[f'{group}_power_mw']:.2f}" for group in CLASSES[:3]] +
                           [f"{cells:.2f}", f"{figures['macro_power_mw']:.2f}", f"{figures['power_mw']:.2f}",
                            f"{figures['VDD_pct']:.2f}% ({figures['VDD_mv']:.1f} mV)",
                            f"{figures['VSS_pct']:.2f}% ({figures['VSS_mv']:.1f} mV)"])
    full = runs[arguments.full]
    lines += row_lines([f"``test={arguments.full}`` at {arguments.scale:g} times", "", "", "", "", "",
                        f"{full['power_mw'] * arguments.scale:.2f}",
                        f"{full['VDD_pct'] * arguments.scale:.2f}% (scaled)",
                        f"{full['VSS_pct'] * arguments.scale:.2f}% (scaled)"])
    Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
sys.exit(report.finish())
