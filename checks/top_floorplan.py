#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHANNEL_LIMIT = 12.0
STEP = 0.5
TOLERANCE = 0.01
PARTITIONS = ("dmr_lane", "dmr_parser")
# Interface of each port, by its name
EDGES = (
    (r"^in_", "notch"),
    (r"^eg_", "right"),
    (r"^(ahb_|scan_|hclk$|hresetn$)", "upper left"),
    (r"^(clk|rst_n)$", "top"),
)
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section")
    return match.group(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def box(origin, orient, width, height):
    x, y = origin
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


# DEF READER
def read_def(path, sizes):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [], "cells": [], "partitions": {},
              "pins": {}, "wires": [], "notch": None}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, across, up, step_x, step_y = (int(v) for v in match.groups())
        width = max(across * step_x, step_x) / scale
        height = max(up * step_y, 270) / scale
        layout["rows"].append((x / scale, y / scale, x / scale + width, y / scale + height))
    if not layout["rows"]:
        raise CheckError(f"{path}: no rows")

    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            if re.search(r"-\s+\S+\s+\S+", entry):
                raise CheckError(f"{path}: unplaced or unparsed component {entry.split()[1]}")
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise CheckError(f"{path}: no size for master {master}")
        cell = (name, master, box((int(x) / scale, int(y) / scale), orient, *sizes[master]))
        if master in PARTITIONS:
            layout["partitions"][name] = cell[2]
        layout["cells"].append(cell)

    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        shapes = []
        for port in re.split(r"\+\s+PORT", entry):
            layer = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layer or not place:
                continue
            x0, y0, x1, y1 = (int(v) for v in layer.groups())
            px, py = int(place.group(1)), int(place.group(2))
            corners = [ORIENT[place.group(3)](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
            shapes.append(tuple(v / scale for v in (px + min(c[0] for c in corners), py + min(c[1] for c in corners),
                                                    px + max(c[0] for c in corners), py + max(c[1] for c in corners))))
        if not shapes:
            raise CheckError(f"{path}: pin {name.group(1)} has no placed shape")
        layout["pins"][name.group(1).replace("\\", "")] = (use.group(1) if use else "SIGNAL", shapes)

    # The notch is closed by blockages that start at the origin
    for match in re.finditer(r"-\s+(?:LAYER \S+|PLACEMENT)\s+RECT\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)",
                             section(text, "BLOCKAGES")):
        corner = (int(match.group(1)) / scale, int(match.group(2)) / scale)
        if layout["notch"] is None or corner > layout["notch"]:
            layout["notch"] = corner
    if layout["notch"] is None:
        raise CheckError(f"{path}: no blockage at the notch")

    # WIRING
    # Segments and vias of special and ordinary nets, as boxes
    for name in ("SPECIALNETS", "NETS"):
        if not re.search(rf"^{name} \d+ ;", text, re.M):
            continue
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)|\bNEW\b", section(text, name)):
            head = re.match(r"\s*(\S+)\s+(\d+)?", part)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
            if not head or not points:
                continue
            half = int(head.group(2)) / 2 / scale if head.group(2) else 0.0
            x, y = None, None
            track = []
            for px, py in points:
                x = x if px == "*" else int(px) / scale
                y = y if py == "*" else int(py) / scale
                track.append((x, y))
            xs = [p[0] for p in track]
            ys = [p[1] for p in track]
            # Special wires end flush with their last point; ordinary ones
            # extend by half their width
            along = 0.0 if name == "SPECIALNETS" else half
            across_x = half if min(xs) == max(xs) else along
            across_y = half if min(ys) == max(ys) else along
            layout["wires"].append((min(xs) - across_x, min(ys) - across_y, max(xs) + across_x, max(ys) + across_y))
    return layout


# CHANNELS
# From every point of a partition's side, the distance to the nearest
# partition, notch or die edge outward; a gap that holds no row is a plain
# channel
def channels(layout, check):
    x0, y0, x1, y1 = layout["die"]
    notch_w, notch_h = layout["notch"]
    obstacles = list(layout["partitions"].values()) + [(x0, y0, notch_w, notch_h)]
    widest = {}
    for name, (bx0, by0, bx1, by1) in sorted(layout["partitions"].items()):
        for side in ("left", "right", "bottom", "top"):
            vertical = side in ("left", "right")
            low, high = (by0, by1) if vertical else (bx0, bx1)
            position = low + STEP / 2
            while position < high:
                if side == "left":
                    edge = max([x0] + [o[2] for o in obstacles if o[2] <= bx0 + TOLERANCE and o[1] < position < o[3]])
                    gap = (edge, position - STEP / 2, bx0, position + STEP / 2)
                elif side == "right":
                    edge = min([x1] + [o[0] for o in obstacles if o[0] >= bx1 - TOLERANCE and o[1] < position < o[3]])
                    gap = (bx1, position - STEP / 2, edge, position + STEP / 2)
                elif side == "bottom":
                    edge = max([y0] + [o[3] for o in obstacles if o[3] <= by0 + TOLERANCE and o[0] < position < o[2]])
                    gap = (position - STEP / 2, edge, position + STEP / 2, by0)
                else:
                    edge = min([y1] + [o[1] for o in obstacles if o[1] >= by1 - TOLERANCE and o[0] < position < o[2]])
                    gap = (position - STEP / 2, by1, position + STEP / 2, edge)
                width = (gap[2] - gap[0]) if vertical else (gap[3] - gap[1])
                if width > TOLERANCE and not any(overlaps(gap, row) for row in layout["rows"]):
                    key = (name, side)
                    widest[key] = max(widest.get(key, 0.0), width)
                position += STEP
    for (name, side), width in sorted(widest.items()):
        check(f"plain channel at the {side} of {name} at most {CHANNEL_LIMIT:g} um", width <= CHANNEL_LIMIT + TOLERANCE,
              f"{width:.2f} um")
    if not widest:
        check("plain channels found", False, "no partition side without rows beside it")


# PINS
def pin_edges(layout, check):
    x0, y0, x1, y1 = layout["die"]
    notch_w, notch_h = layout["notch"]
    misplaced = []
    count = 0
    for name, (use, shapes) in sorted(layout["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        edge = next((edge for pattern, edge in EDGES if re.search(pattern, name)), None)
        if edge is None:
            misplaced.append(f"{name} (no interface)")
            continue
        count += 1
        on = False
        for sx0, sy0, sx1, sy1 in shapes:
            if edge == "notch":
                on |= abs(sx0 - notch_w) < TOLERANCE and sy1 <= notch_h + TOLERANCE
            elif edge == "right":
                on |= abs(sx1 - x1) < TOLERANCE
            elif edge == "upper left":
                on |= abs(sx0 - x0) < TOLERANCE and sy0 >= notch_h - TOLERANCE
            else:
                on |= abs(sy1 - y1) < TOLERANCE
        if not on:
            misplaced.append(f"{name} not on the {edge} edge")
    check("every port on its interface's edge", count > 0 and not misplaced,
          f"{count} ports" + (f"; {len(misplaced)} off: {', '.join(misplaced[:5])}" if misplaced else ""))


def main():
    parser = argparse.ArgumentParser(description="channels, port edges and the B0 strip of the top")
    parser.add_argument("--a0", required=True, help="A0 layout DEF")
    parser.add_argument("--b0", required=True, help="B0 layout DEF")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="LEF files for the masters' sizes; default the kit's cells, SRAMs and the hand-off LEFs")
    arguments = parser.parse_args()

    results = []

    def check(name, ok, detail=""):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""))

    try:
        lefs = arguments.lef
        if lefs is None:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
            lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
            lefs += [os.path.join(platform, f"{name}.lef") for name in ("fakeram_256x64", "fakeregfile_64x64")]
            lefs += [os.path.join(ROOT, "build/handoff", level, f"{level}.lef") for level in PARTITIONS]
        missing = [path for path in lefs if not os.path.isfile(path)]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")
        sizes = read_sizes(lefs)
        layouts = {"A0": read_def(arguments.a0, sizes), "B0": read_def(arguments.b0, sizes)}
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        print("top floorplan: FAIL (could not run)")
        return 1

    for outline, layout in layouts.items():
        print(f"{outline}: die {layout['die'][2]:.3f} x {layout['die'][3]:.3f} um, notch {layout['notch'][0]:.3f} x "
              f"{layout['notch'][1]:.3f} um, {len(layout['partitions'])} partitions")
        check(f"{outline} holds four lanes and the parser", len(layout["partitions"]) == 5,
              ", ".join(sorted(layout["partitions"])))

        def outline_check(name, ok, detail="", outline=outline):
            check(f"{outline} {name}", ok, detail)

        channels(layout, outline_check)
        pin_edges(layout, outline_check)

    # B0 STRIP
    # What B0 cedes: from A0's notch edge to B0's, up the notch's height
    a0, b0 = layouts["A0"], layouts["B0"]
    strip = (a0["notch"][0], 0.0, b0["notch"][0], min(a0["notch"][1], b0["notch"][1]))
    width = a0["die"][2] - a0["die"][0]
    check("B0 strip at least a tenth of the width", strip[2] - strip[0] >= 0.1 * width - 0.054,
          f"{strip[2] - strip[0]:.3f} um for {0.1 * width:.3f} um, x {strip[0]:.3f} to {strip[2]:.3f}")
    found = {
        "cells": [name for name, master, area in b0["cells"] if overlaps(area, strip)],
        "rows": [row for row in b0["rows"] if overlaps(row, strip)],
        "pins": [name for name, (use, shapes) in b0["pins"].items() if any(overlaps(s, strip) for s in shapes)],
        "routing shapes": [wire for wire in b0["wires"] if overlaps(wire, strip)],
    }
    for kind, items in found.items():
        check(f"no {kind} of B0 in the strip", not items,
              f"{len(items)}" + (f", such as {items[0]}" if items else ""))
    check("A0 uses the strip", any(overlaps(row, strip) for row in a0["rows"]), "rows of the A0 top in the strip")

    failed = results.count(False)
    print(f"top floorplan: {'FAIL' if failed else 'PASS'} ({len(results) - failed} passed, {failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
