#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the block's netlist")
parser.add_argument("--block", default="ioca")
parser.add_argument("--top", default="ioca_top")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as stream:
    text = stream.read()
module = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(arguments.block), text, re.S)
if not module:
    sys.exit(f"FAIL no module {arguments.block} in {arguments.netlist}")

# PORTS
header = [name.strip() for name in module.group(1).split(",")]
declared = {}
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M)
for direction, width, names in declarations:
    for name in names.split(","):
        declared[name.strip()] = (direction, width or "")
missing = [name for name in header if name not in declared]
if missing or not header:
    sys.exit(f"FAIL ports without a direction in {arguments.netlist}: {' '.join(missing) or 'no ports'}")

# TOP
lines = [f"module {arguments.top} ({', '.join(header)});"]
for name in header:
    direction, width = declared[name]
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
lines.append(f"  {arguments.block} u_{arguments.block} (")
lines.append(",\n".join(f"    .{name}({name})" for name in header))
lines.append("  );")
lines.append("endmodule")
with open(arguments.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"{arguments.top}: {len(header)} ports of {arguments.block}")
