#!/usr/bin/env python3
import argparse
import re
import sys

# Writes a faulty copy of a timing model for the bad case of the model check: one arc moved by some picoseconds,
# or one pin dropped.
parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("--shift", nargs=3, metavar=("PIN", "TIMING_TYPE", "PS"))
parser.add_argument("--drop", metavar="PIN")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()
with open(arguments.model) as stream:
    text = stream.read()


def group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    sys.exit(f"unclosed group at {start}")


def pin(name):
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(name), text)
    if not match:
        sys.exit(f"no pin {name} in {arguments.model}")
    return group(text, match.start())


if arguments.drop:
    start, end = pin(arguments.drop)
    text = text[:start] + text[end:]
if arguments.shift:
    name, timing_type, picoseconds = arguments.shift
    start, end = pin(name)
    body = text[start:end]
    for match in re.finditer(r"timing\(\)\s*\{", body):
        timing_start, timing_end = group(body, match.start())
        timing = body[timing_start:timing_end]
        if f"timing_type : {timing_type};" in timing:
            moved = re.sub(r'values\(([^;]*)\);', lambda values: re.sub(
                r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + float(picoseconds):.2f}", values.group()),
                timing)
            body = body[:timing_start] + moved + body[timing_end:]
            break
    else:
        sys.exit(f"no {timing_type} arc on {name}")
    text = text[:start] + body + text[end:]
with open(arguments.output, "w") as stream:
    stream.write(text)
