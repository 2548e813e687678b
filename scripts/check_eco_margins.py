#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--setup", required=True, help="summary of the SS session")
parser.add_argument("--hold", required=True, help="summary of the FF session")
parser.add_argument("--setup-margin", type=float, required=True, help="ps")
parser.add_argument("--hold-margin", type=float, required=True, help="ps")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
arguments = parser.parse_args()

LINE = re.compile(r"^(\w+) setup (-?[0-9.eE+-]+) hold (-?[0-9.eE+-]+)$")
failures = 0


def read(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error.strerror}")
    for line in lines:
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL unparsed line in {path}: '{line}'")
        slacks[match.group(1)] = {"setup": float(match.group(2)), "hold": float(match.group(3))}
    missing = [mode for mode in arguments.modes if mode not in slacks]
    if missing:
        sys.exit(f"FAIL {path} has no line for {', '.join(missing)}")
    return slacks


for side, corner, path, margin in (("setup", "SS", arguments.setup, arguments.setup_margin),
                                   ("hold", "FF", arguments.hold, arguments.hold_margin)):
    slacks = read(path)
    for mode in arguments.modes:
        slack = slacks[mode][side]
        status = "PASS" if slack >= margin else "FAIL"
        failures += status == "FAIL"
        print(f"{status} {mode} {side} at {corner}: {slack:+.2f} ps (margin {margin:.0f} ps)")

if failures:
    print(f"FAIL eco margins: {failures} below their margin")
    sys.exit(1)
print("PASS eco margins: every mode meets both margins on the sign-off extraction")
