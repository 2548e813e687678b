#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pin_rows import MIN_TRACKS, along_axis, crowded, on_track, read_rows, read_tracks  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--tracks", required=True, help="the kit's make_tracks script")
parser.add_argument("--min-tracks", type=int, default=MIN_TRACKS, help="least distance of two pins on one edge and layer")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


try:
    tracks = read_tracks(arguments.tracks)
except (OSError, ValueError) as error:
    sys.exit(f"FAIL tracks: {error}")

# ROWS
rows = read_rows(arguments.table)
if not rows:
    sys.exit(f"FAIL table: no rows in {arguments.table}")
places = defaultdict(list)
for row in rows:
    pin, edge, layer = row.get("pin"), row.get("edge"), row.get("layer")
    if edge not in ("north", "south", "east", "west") or layer not in tracks:
        fail(f"{pin}: edge '{edge}' or layer '{layer}' unknown")
        continue
    axis = along_axis(edge)
    try:
        position = float(row[f"{axis}_um"])
    except (TypeError, ValueError):
        fail(f"{pin}: no number in {axis}_um")
        continue
    if not on_track(tracks, layer, axis, position):
        fail(f"{pin}: {axis} {position:.3f} um is off the {layer} tracks")
    places[(edge, layer)].append((position, pin))

# SPACING
for edge, layer, first_pin, second_pin, distance in crowded(places, tracks, arguments.min_tracks):
    fail(f"{first_pin} and {second_pin}: {distance:.3f} um apart on {layer} of the {edge} edge, "
         f"less than {arguments.min_tracks} tracks")
for (edge, layer), pins in sorted(places.items()):
    print(f"INFO {edge} {layer}: {len(pins)} pins")

if failures:
    print(f"FAIL pin rows: {len(failures)} failures in {len(rows)} rows")
    sys.exit(1)
print(f"PASS pin rows: {len(rows)} rows on their tracks, at least {arguments.min_tracks} tracks apart")
