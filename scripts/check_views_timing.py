#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys

# The models are written by the router's timer and the block is timed here by OpenSTA, which agree within 2 ps on
# setup and clock-to-output over the same wires. An arc 5 ps off cannot hide a hold miss that the top's hold
# uncertainty (8 ps) would show, and 2% covers the interpolation in slew and load of the model's tables on
# clock-to-output delays of 500 ps.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="the block's Liberty model")
parser.add_argument("--sdc", required=True, help="the constraints that the model was written from")
parser.add_argument("--netlist", required=True, help="the block's netlist")
parser.add_argument("--spef", required=True, help="the block's parasitics at the model's corner")
parser.add_argument("--libs", required=True, nargs="+", help="the cell and macro Liberty of the corner")
parser.add_argument("--top", default="ioca")
parser.add_argument("--work", required=True, help="folder for the timing runs")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)
lines = []
failures = 0


def note(status, text):
    global failures
    failures += status == "FAIL"
    lines.append(f"{status} {text}")
    print(f"{status} {text}")


def finish():
    note("FAIL" if failures else "PASS", f"model {arguments.model}" + (f": {failures} failures" if failures else ""))
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        note("FAIL", f"cannot read {path}: {error.strerror}")
        finish()


# LIBERTY
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;])?|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;'
                   r'|(\}))', re.S)


def liberty_pins(text):
    pins = {}
    stack = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unread text at character {position}: {text[position:position + 40]!r}")
            break
        position = match.end()
        if match.group(1) and match.group(3) == "{":
            stack.append([match.group(1), match.group(2).strip().strip('"'), None])
        elif match.group(4) == "direction" and stack and stack[-1][0] == "pin":
            stack[-1][2] = match.group(5).strip('"')
        elif match.group(6):
            group, name, direction = stack.pop()
            if group == "pin" and direction in ("input", "output", "inout"):
                pins[name] = direction
    if stack:
        raise ValueError(f"{len(stack)} groups left open")
    return pins


try:
    model_pins = liberty_pins(read(arguments.model))
except ValueError as error:
    note("FAIL", f"cannot read {arguments.model}: {error}")
    finish()

# NETLIST
netlist = read(arguments.netlist)
module = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(arguments.top), netlist, re.S)
if not module:
    note("FAIL", f"no module {arguments.top} in {arguments.netlist}")
    finish()
block_pins = {}
for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                               module.group(2), re.M):
    for name in (name.strip() for name in names.split(",")):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                block_pins[f"{name}[{bit}]"] = direction
        else:
            block_pins[name] = direction
for name in sorted(set(block_pins) | set(model_pins)):
    if name not in model_pins:
        note("FAIL", f"{name}: port of the netlist missing from the model")
    elif name not in block_pins:
        note("FAIL", f"{name}: pin of the model missing from the netlist")
    elif block_pins[name] != model_pins[name]:
        note("FAIL", f"{name}: {block_pins[name]} in the netlist, {model_pins[name]} in the model")
if failures:
    note("FAIL", "arcs not compared, since the ports differ")
    finish()
note("PASS", f"ports: {len(block_pins)} in the netlist and the model, with the same directions")

# CONSTRAINTS
# The mode's constraints stay as the model was written from them, with three changes. The port delays become zero,
# each input on a virtual clock of its own, so that the figures are the arcs themselves. The bounds on inputs with
# -ignore_clock_latency go, since no arc can carry a bound that leaves out the clock's latency; those inputs are
# then compared by the checks against their clock that the model holds. The top holding the model keeps only the
# lines that name ports and clocks.
commands = read(arguments.sdc).replace("\\\n", " ").splitlines()
if any(command.split()[:1] == ["set_driving_cell"] for command in commands):
    note("FAIL", f"{arguments.sdc} drives the ports, and the model would count the driver into every arc")
    finish()
clocks = {}
in_clocks = {}
out_clocks = {}
kept = []
dropped_bounds = 0
for command in commands:
    words = command.split()
    if words[:1] == ["create_clock"]:
        name = re.search(r"-name\s+\{?([^\s}]+)\}?", command)
        period = re.search(r"-period\s+([\d.]+)", command)
        waveform = re.search(r"-waveform\s+\{([^}]*)\}", command)
        if not name or not period:
            note("FAIL", f"cannot read the clock in: {command}")
            finish()
        clocks[name.group(1)] = (period.group(1), waveform.group(1) if waveform else None)
    if words[:1] in (["set_input_delay"], ["set_output_delay"]):
        clock = re.search(r"-clock\s+\[get_clocks \{([^}]+)\}\]", command)
        ports = re.findall(r"\[get_ports \{([^}]+)\}\]", command)
        if not clock or not ports:
            note("FAIL", f"cannot read the port delay in: {command}")
            finish()
        for port in ports:
            (in_clocks if words[0] == "set_input_delay" else out_clocks).setdefault(port, set()).add(clock.group(1))
        continue
    if words[:1] == ["set_max_delay"] and "-ignore_clock_latency" in words and "[get_ports" in command:
        dropped_bounds += 1
        continue
    kept.append(command)
if not clocks or not in_clocks or not out_clocks:
    note("FAIL", f"no clocks or no port delays in {arguments.sdc}")
    finish()

added = []
for port, names in sorted(in_clocks.items()):
    for clock in sorted(names):
        virtual = f"in:{port}" if len(names) == 1 else f"in:{port}@{clock}"
        period, waveform = clocks[clock]
        shape = f" -waveform {{{waveform}}}" if waveform else ""
        added.append(f"create_clock -name {{{virtual}}} -period {period}{shape}")
        added.append(f"set_input_delay 0 -clock [get_clocks {{{virtual}}}] -add_delay [get_ports {{{port}}}]")
        added.append(f"group_path -name {{{virtual}}} -from [get_clocks {{{virtual}}}]")
        for capture in sorted(clocks):
            added.append(f"group_path -name {{{virtual}>{capture}}} -from [get_clocks {{{virtual}}}] "
                         f"-to [get_clocks {{{capture}}}]")
for port, names in sorted(out_clocks.items()):
    for clock in sorted(names):
        added.append(f"set_output_delay 0 -clock [get_clocks {{{clock}}}] -add_delay [get_ports {{{port}}}]")
inner = re.compile(r"\b(get_pins|get_cells|get_nets|get_lib_cells|current_design)\b|-reference_pin")
model_kept = [command for command in kept if not inner.search(command)]
block_sdc = os.path.join(arguments.work, "block.sdc")
model_sdc = os.path.join(arguments.work, "model.sdc")
with open(block_sdc, "w") as stream:
    stream.write("\n".join(kept + added) + "\n")
with open(model_sdc, "w") as stream:
    stream.write("\n".join(model_kept + added) + "\n")
note("PASS", f"constraints: {len(in_clocks)} inputs and {len(out_clocks)} outputs with zero delays; left out: "
             f"{dropped_bounds} input bounds without clock latency, and {len(kept) - len(model_kept)} lines on inner "
             f"pins and cells in the model's top")

# CLOCK GATES
# The kit's clock gates pass the clock under the condition ENA or SE, which OpenSTA reads as closed once SE is held
# at 1 (shift), so that every register behind a gate would go untimed. The block is timed with copies of the
# libraries without that condition.
libraries = []
opened = 0
for library in arguments.libs:
    text = "" if library.endswith(".gz") else read(library)
    if "cell (ICG" not in text:
        libraries.append(library)
        continue
    cells = re.split(r"(?=\n\s*cell \()", text)
    for index, cell in enumerate(cells):
        if re.match(r"\n\s*cell \(ICG", cell):
            cells[index], count = re.subn(r'\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";', "", cell)
            opened += count
    copy = os.path.join(arguments.work, os.path.basename(library))
    with open(copy, "w") as stream:
        stream.write("".join(cells))
    libraries.append(copy)
if not opened:
    note("FAIL", "no clock gate with the condition ENA or SE in the libraries")
    finish()
note("PASS", f"clock gates: {opened} clock arcs without their condition, in copies of the libraries")

# TIMING
top_netlist = os.path.join(arguments.work, "top.v")
here = os.path.dirname(os.path.abspath(__file__))
subprocess.run([sys.executable, os.path.join(here, "top_netlist.py"), arguments.netlist, "--block", arguments.top,
                "--top", f"{arguments.top}_top", "-o", top_netlist], check=True, stdout=subprocess.DEVNULL)
runs = {
    "block": dict(PORT_TIMING_LIBS=" ".join(libraries), PORT_TIMING_NETLIST=arguments.netlist,
                  PORT_TIMING_TOP=arguments.top, PORT_TIMING_SPEF=arguments.spef, PORT_TIMING_SDC=block_sdc),
    "model": dict(PORT_TIMING_LIBS=arguments.model, PORT_TIMING_NETLIST=top_netlist,
                  PORT_TIMING_TOP=f"{arguments.top}_top", PORT_TIMING_SPEF="", PORT_TIMING_SDC=model_sdc),
}
started = {}
for side, settings in runs.items():
    settings["PORT_TIMING_OUT"] = os.path.join(arguments.work, f"{side}.csv")
    if os.path.exists(settings["PORT_TIMING_OUT"]):
        os.remove(settings["PORT_TIMING_OUT"])
    log = open(os.path.join(arguments.work, f"{side}.log"), "w")
    started[side] = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", os.path.join(here, "port_timing.tcl")],
                                     env={**os.environ, **settings}, stdout=log, stderr=subprocess.STDOUT)
figures = {}
for side, process in started.items():
    status = process.wait()
    log = os.path.join(arguments.work, f"{side}.log")
    errors = [line.strip() for line in open(log) if line.startswith("Error")]
    if status or errors or not os.path.exists(runs[side]["PORT_TIMING_OUT"]):
        note("FAIL", f"timing of the {side} stopped (exit {status}): {'; '.join(errors[:3]) or 'see ' + log}")
        finish()
    # The worst of each: the latest setup and late arrival, the largest hold and the earliest early arrival.
    worst = {}
    with open(runs[side]["PORT_TIMING_OUT"]) as stream:
        for row in csv.DictReader(stream):
            key = (row["port"], row["clock"], row["figure"])
            value = float(row["value"])
            if key not in worst:
                worst[key] = value
            elif row["figure"] == "early":
                worst[key] = min(worst[key], value)
            else:
                worst[key] = max(worst[key], value)
    figures[side] = worst

# COMPARISON
block, model = figures["block"], figures["model"]
worst = {}
compared = 0
for key in sorted(set(block) | set(model)):
    port, clock, name = key
    if key not in model:
        note("FAIL", f"{port}: {name} against {clock} is {block[key]:.2f} ps on the block and missing from the model")
        continue
    if key not in block:
        note("FAIL", f"{port}: {name} against {clock} is {model[key]:.2f} ps in the model and missing on the block")
        continue
    compared += 1
    difference = model[key] - block[key]
    limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block[key]))
    if name not in worst or abs(difference) > abs(worst[name][0]):
        worst[name] = (difference, port, clock)
    if abs(difference) > limit:
        note("FAIL", f"{port}: {name} against {clock} is {model[key]:.2f} ps in the model and {block[key]:.2f} ps "
                     f"on the block ({difference:+.2f} ps, beyond {limit:.1f})")
for name in ("setup", "hold", "late", "early"):
    if name in worst:
        difference, port, clock = worst[name]
        note("INFO", f"worst {name} difference {difference:+.2f} ps, at {port} against {clock}")
note("INFO" if compared else "FAIL", f"{compared} arcs compared within {TOLERANCE_PS:.0f} ps or "
                                     f"{TOLERANCE_SHARE:.0%}")
finish()
