#!/usr/bin/env python3
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--drop", action="append", default=[], metavar="PIN")
parser.add_argument("--edge", action="append", nargs=2, default=[], metavar=("PIN", "EDGE"))
parser.add_argument("--add", action="append", default=[], metavar="PIN", help="row for a port the netlist lacks")
parser.add_argument("--move", action="append", nargs=2, default=[], metavar=("PIN", "UM"), help="new place along the edge")
parser.add_argument("--set", action="append", nargs=3, default=[], metavar=("PIN", "COLUMN", "VALUE"))
parser.add_argument("--twice", action="append", default=[], metavar="PIN", help="a second row for the pin")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

lines = open(arguments.table).read().splitlines(keepends=True)
comments = [line for line in lines if line.startswith("#")]
rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
names = {row["pin"] for row in rows}
for pin in arguments.drop + arguments.twice + [pin for pin, _ in arguments.edge + arguments.move] + \
        [pin for pin, _, _ in arguments.set]:
    if pin not in names:
        sys.exit(f"bad_pin_table: no row for {pin}")

edges = dict(arguments.edge)
moves = dict(arguments.move)
kept = []
for row in rows:
    if row["pin"] in arguments.drop:
        continue
    row["edge"] = edges.get(row["pin"], row["edge"])
    if row["pin"] in moves:
        row["y_um" if row["edge"] in ("west", "east") else "x_um"] = moves[row["pin"]]
    for pin, column, value in arguments.set:
        if pin == row["pin"]:
            if column not in row:
                sys.exit(f"bad_pin_table: no column {column}")
            row[column] = value
    kept.append(row)
    if row["pin"] in arguments.twice:
        kept.append(dict(row))
for pin in arguments.add:
    kept.append(dict(kept[-1], pin=pin))

with open(arguments.output, "w") as out:
    out.writelines(comments)
    writer = csv.DictWriter(out, fieldnames=list(rows[0]), lineterminator="\n")
    writer.writeheader()
    writer.writerows(kept)
