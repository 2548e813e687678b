#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--tracks", required=True, help="the kit's make_tracks script")
parser.add_argument("--min-tracks", type=int, default=2, help="least distance of two pins on one edge and layer")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# TRACKS
# A layer may have several track sets; a pin must lie on one of them along its edge.
tracks = defaultdict(list)
for line in open(arguments.tracks):
    words = line.split()
    if not words:
        continue
    if words[0] != "make_tracks" or len(words) != 10:
        sys.exit(f"FAIL tracks: unparsed line '{line.strip()}'")
    options = dict(zip((word.lstrip("-") for word in words[2::2]), map(float, words[3::2])))
    tracks[words[1]].append(options)


def on_track(layer, axis, position):
    for options in tracks[layer]:
        steps = (position - options[f"{axis}_offset"]) / options[f"{axis}_pitch"]
        if abs(steps - round(steps)) * options[f"{axis}_pitch"] < 0.0005:
            return True
    return False


# ROWS
lines = [line for line in open(arguments.table) if not line.startswith("#")]
rows = list(csv.DictReader(lines))
if not rows:
    sys.exit(f"FAIL table: no rows in {arguments.table}")
places = defaultdict(list)
for row in rows:
    pin, edge, layer = row.get("pin"), row.get("edge"), row.get("layer")
    if edge not in ("north", "south", "east", "west") or layer not in tracks:
        fail(f"{pin}: edge '{edge}' or layer '{layer}' unknown")
        continue
    axis = "y" if edge in ("west", "east") else "x"
    try:
        position = float(row[f"{axis}_um"])
    except (TypeError, ValueError):
        fail(f"{pin}: no number in {axis}_um")
        continue
    if not on_track(layer, axis, position):
        fail(f"{pin}: {axis} {position:.3f} um is off the {layer} tracks")
    places[(edge, layer)].append((position, pin))

# SPACING
for (edge, layer), pins in sorted(places.items()):
    pitch = min(options["y_pitch" if edge in ("west", "east") else "x_pitch"] for options in tracks[layer])
    pins.sort()
    for (first, first_pin), (second, second_pin) in zip(pins, pins[1:]):
        if second - first < arguments.min_tracks * pitch - 0.0005:
            fail(f"{first_pin} and {second_pin}: {second - first:.3f} um apart on {layer} of the {edge} edge, "
                 f"less than {arguments.min_tracks} tracks")
    print(f"INFO {edge} {layer}: {len(pins)} pins")

if failures:
    print(f"FAIL pin rows: {len(failures)} failures in {len(rows)} rows")
    sys.exit(1)
print(f"PASS pin rows: {len(rows)} rows on their tracks, at least {arguments.min_tracks} tracks apart")
