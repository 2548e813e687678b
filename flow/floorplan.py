#!/usr/bin/env python3
import gzip
import json
import math
import os
import re
import sys
from collections import defaultdict

from pin_rows import along_axis, crowded, on_track, read_rows, read_tracks

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
ROW_GROUP = 8                 # rows per step of the outline, so that the top edge lies on an M4 track
M4_PITCH = 0.048
DIE_MARGIN = 2.16             # die edge to core edge
FROZEN_ROWS = 560             # a core of 226.80 x 151.20 um
ASPECT = 1.5                  # width over height

UTILIZATION = 0.54            # cells and macros over the core
TREE_AND_REPAIR = 0.08        # growth of cell area from the clock tree, port buffers and repair
HALO = 1.08                   # hard keep-out round every macro
HOLD_BUFFERS_PER_INPUT = 5
HOLD_ROOM_DENSITY = 0.6       # share of the pin-side keep-out that hold buffers may fill
MIN_TAPPED_ROW = 14.0         # shorter row pieces get no tap cell
CHANNEL = 30.0                # merge channel between the two data macros of a slice
WEST_STRIP = 0.09             # share of the core width for APB, MBIST, test and reset logic
M6_STRAP_PITCH = 10.8         # the core grid's M6 pairs, as the power grid lays them
M6_STRAP_OFFSET = 1.08
M6_PAIR_HEIGHT = 0.672        # VDD and VSS straps with the space between
STRAP_MARGIN = 0.5

MACRO_MASTERS = {
    "data": "fakeram_256x128",
    "mask": "fakeram_256x64",
    "tag": "fakeram7_64x256",
    "payload": "fakeram7_64x28",
    "beat": "fakeregfile_64x64",
}
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"

# Pin shapes (x and y extent, um) as the pin placer drew them for release 1.1, and the edges each layer crosses. The
# M7 length of 0.069 um is the layer's least area over its width.
PIN_SHAPES = {
    "M4": ((0.084, 0.024), ("west", "east")),
    "M5": ((0.024, 0.084), ("north", "south")),
    "M7": ((0.032, 0.069), ("north", "south")),
}
DBU = 1000                    # database units per um
EDGES = {"top": "north", "bottom": "south", "left": "west", "right": "east"}


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def crossed_by_strap(top, height, core_y):
    """Highest place at or below top where the macro holds a whole M6 pair of the core grid."""
    pair = math.floor((top + height - STRAP_MARGIN - M6_PAIR_HEIGHT - core_y - M6_STRAP_OFFSET) / M6_STRAP_PITCH)
    while pair >= 0:
        low = core_y + M6_STRAP_OFFSET + pair * M6_STRAP_PITCH
        y = snap_down(min(top, low - STRAP_MARGIN), M4_PITCH)
        if y + height - STRAP_MARGIN >= low + M6_PAIR_HEIGHT:
            return y
        pair -= 1
    sys.exit("floorplan: no M6 strap crosses a macro %.2f um tall below %.2f" % (height, top))


def read_lef_macros(paths):
    """Size and input count of each macro in the LEF files."""
    found = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                found[name] = {"width": 0.0, "height": 0.0, "inputs": 0}
            elif words[0] == "SIZE" and name:
                found[name]["width"] = float(words[1])
                found[name]["height"] = float(words[3])
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                found[name]["inputs"] += 1
                pin = None
    return found


def read_liberty_areas(path, cells):
    """Area of the named cells in one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    areas = {}
    cell = None
    with opener(path, "rt") as text:
        for line in text:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if match and cell in cells and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_netlist(path):
    """Ports with their widths, macro instances by master, and flops by cell name."""
    text = open(path).read()
    top = re.search(r"\bmodule\s+(\w+)", text).group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name] = {"direction": direction, "width": width, "lsb": int(lsb) if lsb else 0}
    instances = re.findall(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)
    macros = {}
    flops = {}
    for master, name in instances:
        name = name.lstrip("\\")
        if master in MACRO_MASTERS.values():
            macros.setdefault(master, []).append(name)
        elif re.match(r"DFFHQNx\d_ASAP7_75t_", master):
            flops[master] = flops.get(master, 0) + 1
    for names in macros.values():
        names.sort()
    return top, ports, macros, flops


def scan_growth(platform, flops):
    """Area that the swap of every DFFHQNx* for its SDFHx* twin adds."""
    growth = 0.0
    by_library = {}
    for master in flops:
        flavour = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[master.rsplit("_", 1)[1]]
        by_library.setdefault(flavour, set()).update({master, master.replace("DFFHQN", "SDFH")})
    for flavour, cells in by_library.items():
        areas = read_liberty_areas(
            os.path.join(platform, "lib/NLDM", "asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib" % flavour), cells)
        for master in cells:
            if master in flops:
                growth += flops[master] * (areas[master.replace("DFFHQN", "SDFH")] - areas[master])
    return growth


def main():
    netlist, area_report, pin_table, plan_tcl, plan_json = sys.argv[1:6]
    platform = os.environ["PLATFORM_DIR"]
    lef = read_lef_macros([os.path.join(platform, "lef", m + ".lef") for m in MACRO_MASTERS.values()]
                          + [os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")])
    top, ports, macros, flops = read_netlist(netlist)

    # OUTLINE
    synth_area = float(re.search(r"area\s+([0-9.]+)", open(area_report).read()).group(1))
    macro_lib_areas = {}
    for master in macros:
        macro_lib_areas.update(read_liberty_areas(os.path.join(platform, "lib/NLDM", master + ".lib"), {master}))
    macro_lib_area = sum(macro_lib_areas[m] * len(n) for m, n in macros.items())
    macro_area = sum(lef[m]["width"] * lef[m]["height"] * len(n) for m, n in macros.items())
    cell_area = synth_area - macro_lib_area
    scan_area = scan_growth(platform, flops)
    placed_area = (cell_area + scan_area) * (1 + TREE_AND_REPAIR)
    core_target = (placed_area + macro_area) / UTILIZATION
    rows = ROW_GROUP * max(1, round(math.sqrt(core_target / ASPECT) / ROW_HEIGHT / ROW_GROUP))
    # The outline was fixed at the RTL freeze, where the estimate gave 560 rows. Later netlists keep it, unless
    # they would need two steps more.
    if abs(rows - FROZEN_ROWS) > ROW_GROUP:
        sys.exit(f"the netlist asks for {rows} rows, far from the {FROZEN_ROWS} of the frozen outline")
    rows = FROZEN_ROWS
    core_height = round(rows * ROW_HEIGHT, 4)
    core_width = round(rows * ROW_HEIGHT * ASPECT, 4)
    core = [DIE_MARGIN, DIE_MARGIN, round(DIE_MARGIN + core_width, 4), round(DIE_MARGIN + core_height, 4)]
    die = [0.0, 0.0, round(core[2] + DIE_MARGIN, 4), round(core[3] + DIE_MARGIN, 4)]
    x0, y0, x1, y1 = core

    # MACRO SLOTS
    # Each slice runs south to north: beat buffers above its AXI W pins, then its two data macros facing the
    # merge channel, flush with the top edge. MY faces the pins east, R0 west.
    size = {kind: (lef[m]["width"], lef[m]["height"]) for kind, m in MACRO_MASTERS.items()}
    data_w, data_h = size["data"]
    beat_w, beat_h = size["beat"]
    west = snap(x0 + WEST_STRIP * core_width, SITE_WIDTH)
    data_y = round(y1 - data_h, 4)

    slot = {}
    slice_a = west
    slot["D0"] = (slice_a, data_y, "MY")
    slot["D1"] = (slice_a + data_w + CHANNEL, data_y, "R0")
    slot["D3"] = (round(x1 - data_w, 4), data_y, "R0")
    slot["D2"] = (slot["D3"][0] - CHANNEL - data_w, data_y, "MY")

    # Beat buffers sit in pairs about the channel's centre line, far enough below the data macros for tapped rows.
    beat_gap = MIN_TAPPED_ROW + 2 * HALO
    beat_y = snap_down(data_y - 2 * HALO - MIN_TAPPED_ROW - beat_h, M4_PITCH)
    for name, first in (("A", "D0"), ("B", "D2")):
        centre = slot[first][0] + data_w + CHANNEL / 2
        slot["BB%d" % (0 if name == "A" else 2)] = (centre - beat_gap / 2 - beat_w, beat_y, "MY")
        slot["BB%d" % (1 if name == "A" else 3)] = (centre + beat_gap / 2, beat_y, "R0")

    # Between the slices: the byte-valid macro back to back with D1, the payload pair back to back with D2, both
    # flush with the top edge; the tag RAM below them with its pins facing the lookup logic to the west.
    mask_w, mask_h = size["mask"]
    pay_w, pay_h = size["payload"]
    tag_w, tag_h = size["tag"]
    slot["MASK"] = (slot["D1"][0] + data_w + 2 * HALO, round(y1 - mask_h, 4), "MY")
    # The payload macros are shorter than the pitch of the core's M6 straps, their only way into the grid, so each
    # is set where a pair of those straps crosses it.
    pay_y = crossed_by_strap(round(y1 - pay_h, 4), pay_h, y0)
    slot["P0"] = (slot["D2"][0] - 2 * HALO - pay_w, pay_y, "R0")
    slot["P1"] = (slot["P0"][0], crossed_by_strap(pay_y - 2 * HALO - pay_h, pay_h, y0), "R0")
    tag_x = slot["BB2"][0] - 2 * HALO - MIN_TAPPED_ROW - tag_w
    slot["TAG"] = (tag_x, snap_down(data_y - 2 * HALO - tag_h, M4_PITCH), "R0")

    order = {
        "data": ["D0", "D1", "D2", "D3"],
        "beat": ["BB0", "BB1", "BB2", "BB3"],
        "mask": ["MASK"],
        "tag": ["TAG"],
        "payload": ["P0", "P1"],
    }
    placed = []
    for kind, master in MACRO_MASTERS.items():
        names = macros.get(master, [])
        if len(names) > len(order[kind]):
            sys.exit("floorplan: %d instances of %s, and %d slots" % (len(names), master, len(order[kind])))
        for name, label in zip(names, order[kind]):
            x, y, orient = slot[label]
            width, height = size[kind]
            hold = HOLD_BUFFERS_PER_INPUT * lef[master]["inputs"] * lef[HOLD_BUFFER]["width"] * \
                lef[HOLD_BUFFER]["height"] / height / HOLD_ROOM_DENSITY
            placed.append({
                "name": name, "master": master, "slot": label,
                "x": snap(x, SITE_WIDTH), "y": y,
                "width": width, "height": height, "orient": orient,
                "pin_side": "east" if orient == "MY" else "west",
                "halo": HALO, "hold_room": round(max(2 * HALO, hold), 3),
            })
    check_overlaps(placed, core)

    # PIN GROUPS
    # Fabric data above each slice's merge channel, the other fabric channels between the slices; AXI W lanes below
    # their slice and AW and B between them; APB, test, resets and clocks on the west edge, clk at the south-west corner.
    # Each pin in the table must stay on its group's edge and within its span.
    lanes = {"A": (0, 127), "B": (128, 255)}
    strobes = {"A": (0, 15), "B": (16, 31)}
    channel = {"A": (slot["D0"][0] + data_w, slot["D1"][0]), "B": (slot["D2"][0] + data_w, slot["D3"][0])}
    groups = []
    for name in ("A", "B"):
        bits = [("fab_dat_out_data", lanes[name]), ("fab_dat_in_data", lanes[name]), ("fab_dat_out_be", strobes[name])]
        groups.append(pin_group("top", channel[name], bits, ports))
        left = slot["BB%d" % (0 if name == "A" else 2)][0]
        right = slot["BB%d" % (1 if name == "A" else 3)][0] + beat_w
        groups.append(pin_group("bottom", (left - CHANNEL / 2, right + CHANNEL / 2),
                                [("axi_wdata", lanes[name]), ("axi_wstrb", strobes[name])], ports))
    taken = {bit for group in groups for bit in group["pins"]}
    middle = (channel["A"][1] + data_w, channel["B"][0] - data_w)
    groups.append(pin_group("top", middle, [(p, None) for p in ports if p.startswith("fab_")], ports, taken))
    groups.append(pin_group("bottom", middle, [(p, None) for p in ports if p.startswith("axi_")], ports, taken))
    west_names = [p for p in ports if re.match(r"(apb_|test_mode|scan_|mbist_|rst_n)", p)]
    groups.append(pin_group("left", (y0 + 6.0, y1 - 2.0), [(p, None) for p in west_names], ports, taken))
    # The pin's centre stands half its length (0.042 um) inside the west edge, so that its shape starts on the edge.
    clock_pin = {"name": "clk", "layer": "M4", "x": 0.042, "y": snap(y0 + 1.0, M4_PITCH) + 0.012}
    tracks = read_tracks(os.path.join(platform, "openRoad", "make_tracks.tcl"))
    pin_places = read_pin_table(pin_table, ports, groups, clock_pin, die, tracks)

    plan = {
        "top": top, "die": die, "core": core, "rows": rows,
        "utilization": UTILIZATION, "aspect": ASPECT,
        "areas": {"synth": synth_area, "cells": round(cell_area, 3), "scan": round(scan_area, 3),
                  "placed_estimate": round(placed_area, 3), "macros": round(macro_area, 3)},
        "macros": placed, "pins": groups, "clock_pin": clock_pin,
    }
    json.dump(plan, open(plan_json, "w"), indent=1)
    write_tcl(plan, pin_places, plan_tcl)


def port_bits(ports):
    bits = {}
    for port, info in ports.items():
        if info["width"] == 1:
            bits[port] = info["direction"]
        else:
            bits.update(("%s[%d]" % (port, bit), info["direction"])
                        for bit in range(info["lsb"], info["lsb"] + info["width"]))
    return bits


def read_pin_table(path, ports, groups, clock_pin, die, tracks):
    """Place and shape of every signal pin but the clock, from the pin table, with every fault named by its pin."""
    bits = port_bits(ports)
    group_of = {pin: group for group in groups for pin in group["pins"]}
    rows = {}
    faults = []
    for row in read_rows(path):
        if row["pin"] in rows:
            faults.append("%s: two rows" % row["pin"])
        rows[row["pin"]] = row
    faults += ["%s: port of the netlist without a row" % pin for pin in bits if pin not in rows]

    places = []
    along_edge = defaultdict(list)
    die_x1, die_y1 = round(die[2] * DBU), round(die[3] * DBU)
    for pin, row in rows.items():
        if pin not in bits:
            faults.append("%s: row names no port of the netlist" % pin)
            continue
        edge, layer = row["edge"], row["layer"]
        x, y = float(row["x_um"]), float(row["y_um"])
        along = y if edge in ("west", "east") else x
        if row["direction"] != bits[pin]:
            faults.append("%s: %s in the table, %s in the netlist" % (pin, row["direction"], bits[pin]))
        # The pin placer kept every pin on a track of its layer and two tracks from its neighbours. The floorplan
        # places a row where it says, so a row off the tracks or on another pin's shape must stop it here.
        if layer in PIN_SHAPES and edge in PIN_SHAPES[layer][1]:
            if not on_track(tracks, layer, along_axis(edge), along):
                faults.append("%s: at %.3f um along the %s edge, off the %s tracks" % (pin, along, edge, layer))
            along_edge[(edge, layer)].append((along, pin))
        if pin == clock_pin["name"]:
            if (edge, layer, x, y) != ("west", clock_pin["layer"], clock_pin["x"], round(clock_pin["y"], 3)):
                faults.append("%s: on %s at (%.3f, %.3f) in the table, the floorplan puts it on %s at (%.3f, %.3f)"
                              % (pin, layer, x, y, clock_pin["layer"], clock_pin["x"], clock_pin["y"]))
            continue
        group = group_of.get(pin)
        if group is None:
            faults.append("%s: in no pin group" % pin)
            continue
        if edge != EDGES[group["edge"]]:
            faults.append("%s: on the %s edge in the table, its group on the %s edge"
                          % (pin, edge, EDGES[group["edge"]]))
            continue
        if not group["span"][0] <= along <= group["span"][1]:
            faults.append("%s: at %.3f um along the %s edge, outside its group's span from %.3f to %.3f um"
                          % (pin, along, edge, group["span"][0], group["span"][1]))
        if layer not in PIN_SHAPES or edge not in PIN_SHAPES[layer][1]:
            faults.append("%s: no pin shape on %s at the %s edge" % (pin, layer, edge))
            continue

        # The shape's outer end lies on the die edge, and its place in the DEF is the middle of it, rounded down.
        width, height = (round(size * DBU) for size in PIN_SHAPES[layer][0])
        left, bottom = round(x * DBU) - width // 2, round(y * DBU) - height // 2
        left = {"west": 0, "east": die_x1 - width}.get(edge, left)
        bottom = {"south": 0, "north": die_y1 - height}.get(edge, bottom)
        rect = (left, bottom, left + width, bottom + height)
        if ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2) != (round(x * DBU), round(y * DBU)):
            faults.append("%s: at (%.3f, %.3f), where its %s shape does not reach the %s edge"
                          % (pin, x, y, layer, edge))
            continue
        places.append((pin, layer, x, y, PIN_SHAPES[layer][0], rect))
    for edge, layer, first, second, distance in crowded(along_edge, tracks):
        faults.append("%s: %.3f um from %s on %s of the %s edge, closer than two tracks"
                      % (second, distance, first, layer, edge))
    if faults:
        for fault in faults:
            print("floorplan: pin %s" % fault, file=sys.stderr)
        sys.exit("floorplan: %d faults in the pin table %s" % (len(faults), path))
    return places


def pin_group(edge, span, bits, ports, taken=()):
    """Port bits named by (port, (lsb, msb)) or (port, None) for all bits, less those taken."""
    pins = []
    for port, bounds in bits:
        if port not in ports:
            continue
        info = ports[port]
        if info["width"] == 1 and bounds is None:
            pins.append(port)
            continue
        low, high = bounds if bounds else (info["lsb"], info["lsb"] + info["width"] - 1)
        pins.extend("%s[%d]" % (port, bit) for bit in range(low, high + 1))
    pins = [p for p in pins if p not in taken and p != "clk"]
    return {"edge": edge, "span": [round(span[0], 3), round(span[1], 3)], "pins": pins}


def check_overlaps(placed, core):
    def box(m, grow):
        return (m["x"] - grow, m["y"] - grow, m["x"] + m["width"] + grow, m["y"] + m["height"] + grow)
    for m in placed:
        x0, y0, x1, y1 = box(m, 0)
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            sys.exit("floorplan: %s leaves the core" % m["slot"])
    for i, a in enumerate(placed):
        for b in placed[i + 1:]:
            ax0, ay0, ax1, ay1 = box(a, a["halo"])
            bx0, by0, bx1, by1 = box(b, 0)
            if ax0 < bx1 - 1e-6 and bx0 < ax1 - 1e-6 and ay0 < by1 - 1e-6 and by0 < ay1 - 1e-6:
                sys.exit("floorplan: %s and %s overlap with their halos" % (a["slot"], b["slot"]))


def write_tcl(plan, pin_places, path):
    lines = []
    add = lines.append
    add("set die_area {%s}" % " ".join("%.4f" % v for v in plan["die"]))
    add("set core_area {%s}" % " ".join("%.4f" % v for v in plan["core"]))
    add("")
    add("set macro_places {")
    for m in plan["macros"]:
        add("    {{%s} %.4f %.4f %s}" % (m["name"], m["x"], m["y"], m["orient"]))
    add("}")
    add("")
    add("set macro_halo %.4f" % HALO)
    add("set hold_rooms {")
    for m in plan["macros"]:
        if m["pin_side"] == "east":
            x0 = m["x"] + m["width"] + m["halo"]
        else:
            x0 = m["x"] - m["halo"] - m["hold_room"]
        add("    {%.4f %.4f %.4f %.4f}" % (x0, m["y"], x0 + m["hold_room"], m["y"] + m["height"]))
    add("}")
    add("")
    add("set pin_places {")
    for name, layer, x, y, size, rect in pin_places:
        add("    {{%s} %s %.3f %.3f {%.3f %.3f} {%s}}" % (name, layer, x, y, *size, " ".join(map(str, rect))))
    add("}")
    clock = plan["clock_pin"]
    add("set clock_pin {%s %s %.4f %.4f}" % (clock["name"], clock["layer"], clock["x"], clock["y"]))
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
