#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

# Columns that place a pin. The table's rank along the edge and its comments are for the reader.
PLACING_COLUMNS = ("pin", "direction", "edge", "layer", "x_um", "y_um")
MIN_TRACKS = 2                # least distance of two pins on one edge and layer, as the pin placer kept them


def read_rows(path):
    with open(path) as text:
        return list(csv.DictReader(line for line in text if not line.startswith("#")))


def read_tracks(path):
    """Track sets of each layer from the kit's make_tracks script."""
    tracks = defaultdict(list)
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] != "make_tracks" or len(words) != 10:
            raise ValueError(f"unparsed line in {path}: '{line.strip()}'")
        tracks[words[1]].append(dict(zip((word.lstrip("-") for word in words[2::2]), map(float, words[3::2]))))
    return tracks


def along_axis(edge):
    return "y" if edge in ("west", "east") else "x"


def on_track(tracks, layer, axis, position):
    for options in tracks[layer]:
        steps = (position - options[f"{axis}_offset"]) / options[f"{axis}_pitch"]
        if abs(steps - round(steps)) * options[f"{axis}_pitch"] < 0.0005:
            return True
    return False


def crowded(places, tracks, min_tracks=MIN_TRACKS):
    """Neighbours closer than min_tracks, from places {(edge, layer): [(position, pin)]}."""
    for (edge, layer), pins in sorted(places.items()):
        pitch = min(options[f"{along_axis(edge)}_pitch"] for options in tracks[layer])
        pins = sorted(pins)
        for (first, first_pin), (second, second_pin) in zip(pins, pins[1:]):
            if second - first < min_tracks * pitch - 0.0005:
                yield edge, layer, first_pin, second_pin, second - first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    rows = read_rows(arguments.table)
    missing = [column for column in PLACING_COLUMNS if not rows or column not in rows[0]]
    if missing:
        sys.exit(f"pin rows: {arguments.table} has no column {', '.join(missing)}")
    with open(arguments.output, "w") as out:
        writer = csv.DictWriter(out, fieldnames=PLACING_COLUMNS, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
