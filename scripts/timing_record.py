#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift", "mbist"]
CORNERS = ["SS", "TT", "FF"]
MACRO = re.compile(r"^fake(ram|regfile)")
HOLD_BUFFER = re.compile(r"^hold\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of the timer sessions' output")
parser.add_argument("--database", required=True)
parser.add_argument("--clock-check", required=True, help="report of scripts/check_clock_tree.py")
parser.add_argument("--paths", type=int, default=5)
parser.add_argument("-o", dest="output", required=True)
arguments = parser.parse_args()
folder = Path(arguments.dir)


def fail(message):
    sys.exit(f"timing_record: {message}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


# PATH TERMS
# Times are in ps. The launch clock arrives at L and the capture clock at C, corrected by the reconvergence
# pessimism. Each arc of the data path is a cell arc when it stays in one instance and a wire arc otherwise.
def ps(seconds):
    return seconds * 1e12


def terms(check):
    launch_path = check.get("source_clock_path") or []
    capture_path = check.get("target_clock_path") or []
    points = check.get("source_path") or []
    if not points:
        fail(f"path to {check.get('endpoint')} has no data path")
    launch = ps(launch_path[-1]["arrival"]) if launch_path else 0.0
    capture = ps(capture_path[-1]["arrival"]) + ps(check["crpr"]) if capture_path else None
    first, last = points[0], points[-1]
    start_is_port = first["instance"] == "" or first["instance"] is None
    end_is_port = last["instance"] == "" or last["instance"] is None

    found = {"cells": 0.0, "wires": 0.0, "hold_buffers": 0, "hold_buffer_ps": 0.0, "stages": 0}
    head = ps(first["arrival"]) - launch
    if start_is_port:
        found["input budget"] = head
    elif MACRO.match(first["cell"] or ""):
        found["macro access"] = head
    else:
        found["clock to Q"] = head
    for before, after in zip(points, points[1:]):
        delay = ps(after["arrival"]) - ps(before["arrival"])
        if after["instance"] and after["instance"] == before["instance"]:
            found["cells"] += delay
            found["stages"] += 1
            if HOLD_BUFFER.match(after["instance"]):
                found["hold_buffers"] += 1
                found["hold_buffer_ps"] += delay
        else:
            found["wires"] += delay

    margin = ps(check["margin"])
    if check["path_type"] == "max":
        if end_is_port:
            found["output budget"] = margin
        else:
            found["macro setup" if MACRO.match(last["cell"] or "") else "setup time"] = margin
        if check["type"] == "path_delay":
            # A bound that ignores clock latency still counts from the reference register of the input's budget.
            found["reference arrival"] = launch
        elif capture is not None and capture < launch:
            found["skew"] = launch - capture
    else:
        hold = -margin
        if hold > 0:
            found["macro hold" if MACRO.match(last["cell"] or "") else "hold time"] = hold
        if capture is not None and capture > launch:
            found["skew"] = capture - launch
    return found


COSTS_MAX = ["input budget", "macro access", "clock to Q", "cells", "wires", "output budget", "macro setup",
             "setup time", "reference arrival", "skew"]
COSTS_MIN = ["skew", "hold time", "macro hold"]


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def limit_text(check):
    found = terms(check)
    if check["path_type"] == "max":
        costs = {name: found[name] for name in COSTS_MAX if name in found}
        labels = {"cells": f"logic ({count(found['stages'], 'cell')})", "skew": "launch clock late by"}
        top = max(costs, key=costs.get)
        rest = [name for name in sorted(costs, key=costs.get, reverse=True) if name != top and costs[name] >= 1]
        text = f"{labels.get(top, top)} {costs[top]:.0f}"
        other = ", ".join(f"{labels.get(name, name)} {costs[name]:.0f}" for name in rest)
    else:
        costs = {name: found[name] for name in COSTS_MIN if name in found}
        labels = {"skew": "capture clock late by"}
        if costs:
            top = max(costs, key=costs.get)
            text = f"{labels.get(top, top)} {costs[top]:.0f}"
        else:
            top = None
            text = "short data path"
        data = [f"{name} {found[name]:.0f}" for name in ("input budget", "macro access", "clock to Q") if name in found]
        cells = f"{count(found['stages'], 'cell')} {found['cells']:.0f}"
        if found["hold_buffers"]:
            cells += f" ({count(found['hold_buffers'], 'hold buffer')} {found['hold_buffer_ps']:.0f})"
        data += [cells, f"wires {found['wires']:.0f}"]
        other = ", ".join([f"{labels.get(name, name)} {costs[name]:.0f}" for name in costs if name != top] + data)
    return text, other


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def literal(name):
    return f"``{name}``"


def worst_paths(corner, mode, side):
    checks = json.loads(read(folder / f"{corner}_{mode}_{side}.json")).get("checks", [])
    if not checks:
        fail(f"no paths in {corner}_{mode}_{side}.json")
    checks.sort(key=lambda check: check["slack"])
    return checks[: arguments.paths]


def path_rows(checks):
    rows = []
    for rank, check in enumerate(checks, 1):
        text, other = limit_text(check)
        rows.append([rank, literal(check["startpoint"]), literal(check["endpoint"]), f"{ps(check['slack']):.1f}",
                     text, other])
    return rows


def summary(corner):
    found = {}
    for line in read(folder / f"{corner}_summary.txt").splitlines():
        words = line.split()
        if len(words) != 5 or words[1] != "setup" or words[3] != "hold":
            fail(f"unparsed line '{line}' in {corner}_summary.txt")
        found[words[0]] = (float(words[2]), float(words[4]))
    return found


def clock_tree(corner):
    lines = read(folder / f"{corner}_clock.rpt").splitlines()
    if len(lines) < 2 or not lines[1].startswith(corner):
        fail(f"no figures in {corner}_clock.rpt")
    words = lines[1].split()
    return [float(word) for word in words[1:7]] + [int(words[7])]


def clock_check(path):
    found = {}
    for line in read(Path(path)).splitlines():
        match = re.match(r"^(PASS|FAIL) (insertion_delay|skew)_(\w+) ([-0-9.]+) ps \(limit ([0-9.]+) ps\)", line)
        if match:
            verdict, name, corner, value, limit = match.groups()
            found[(name, corner)] = f"{float(value):.1f} ({verdict.lower()}, limit {float(limit):.0f})"
    for corner in CORNERS:
        for name in ("insertion_delay", "skew"):
            if (name, corner) not in found:
                fail(f"no {name}_{corner} in {path}")
    return found


# RECORD
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                       text=True).stdout.strip()
source = f"commit ``{commit or 'unknown'}``{' with local changes' if dirty else ''}"

lines = ["Timing of the final database", "----------------------------", "",
         f"Database ``{arguments.database}`` of {source}, timed by ``make timing_record`` on its own extracted "
         "parasitics, one corner a session, each mode with its own constraints. Slack and every term are in ps.", ""]

slack = {corner: summary(corner) for corner in CORNERS}
rows = [[mode] + [f"{slack[corner][mode][0]:.1f}" for corner in CORNERS] + [f"{slack[corner][mode][1]:.1f}" for corner in CORNERS]
        for mode in MODES]
lines += ["Worst slack", "~~~~~~~~~~~", ""]
lines += table(["Mode", "Setup SS", "Setup TT", "Setup FF", "Hold SS", "Hold TT", "Hold FF"], rows) + [""]

for title, corner, side in (("Setup paths at SS", "SS", "max"), ("Hold paths at FF", "FF", "min")):
    lines += [title, "~" * len(title), ""]
    shown = {}
    for mode in MODES:
        checks = worst_paths(corner, mode, side)
        key = [(check["startpoint"], check["endpoint"], round(check["slack"] * 1e15)) for check in checks]
        same = next((other for other, other_key in shown.items() if other_key == key), None)
        lines.append(f"{mode.capitalize()} mode:")
        lines.append("")
        if same:
            lines += [f"The same {len(checks)} paths as in {same} mode.", ""]
            continue
        shown[mode] = key
        lines += table(["#", "Start point", "End point", "Slack", "Limit", "Other terms"], path_rows(checks)) + [""]

lines += ["Clock tree", "~~~~~~~~~~", ""]
lines += ["Arrivals of ``clk`` at its registers, midway between early and late as sign-off takes them, and the "
          "project's clock tree check, which times the tree alone without derates.", ""]
check = clock_check(arguments.clock_check)
rows = []
for corner in CORNERS:
    low, mean, high, skew, high_all, skew_all, pins = clock_tree(corner)
    rows.append([corner, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}", f"{high_all:.1f}", f"{skew_all:.1f}",
                 check[("insertion_delay", corner)], check[("skew", corner)]])
lines += table(["Corner", "Earliest", "Mean", "Latest", "Skew", "Latest with macros", "Skew with macros",
                "Check insertion", "Check skew"], rows)

lines += ["", "Terms of the path tables:", "",
          "- logic and wires: the data path's cell arcs and wire arcs after the launch.",
          "- launch clock late by, capture clock late by: the clock skew that works against the check, after the "
          "reconvergence credit.",
          "- input budget and output budget: the port's external delay (the input's includes its driver), and "
          "reference arrival: the tree's arrival at the register that a port budget counts from, which stays in a "
          "bound that ignores clock latency.",
          "- macro access, macro setup and macro hold: the SRAM's own clock-to-output and check times.",
          "- hold buffer: a buffer that hold repair put on the path."]

Path(arguments.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
