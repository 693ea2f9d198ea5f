#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
SUPPLY = 0.7
LIMIT_PCT = 1.5
NETS = ("VDD", "VSS")
LAYERS = ("M5", "M6", "M7")
STEP = 2.0  # um, longest gap between loaded nodes
MERGE = 0.005  # um, nodes closer than this are one node
TOLERANCE = 0.002  # um
TOLERANCE_CG = 1e-10
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"missing {what} {path}")
    with open(path) as handle:
        return handle.read()


def transform(rect, orient, origin=(0.0, 0.0)):
    corners = [ORIENT[orient](x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    xs, ys = zip(*corners)
    return (min(xs) + origin[0], min(ys) + origin[1], max(xs) + origin[0], max(ys) + origin[1])


# KIT RESISTANCE
# Neither the ASAP7 design rule manual nor the platform's technology LEF gives
# a resistance. The platform's layer RC correlation script (setRC.tcl) gives
# it per micron of a minimum-width wire and per via cut, in kilo-ohms, the
# unit of the kit's libraries. The sign-off command takes its ohms per square
# from the same script.
def read_tech(path):
    text = read_text(path, "technology LEF")
    layers = {}
    order = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE (\S+) ;", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        layers[name] = {"type": kind.group(1) if kind else None, "width": float(width.group(1)) if width else None}
        order.append(name)
    vias = {}
    for match in re.finditer(r"^VIA (\S+)( DEFAULT)?\s*\n(.*?)^END \1", text, re.S | re.M | re.I):
        vias[match.group(1)] = lef_via(match.group(3))
    return {"layers": layers, "order": order, "vias": vias}


def lef_via(body):
    shapes = {}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            shapes.setdefault(layer, 0)
        elif words[:1] == ["RECT"] and layer:
            shapes[layer] += 1
    return shapes


def read_resistance(rc_path, tech):
    text = read_text(rc_path, "layer RC script")
    ohms = {}
    for kind, name, value in re.findall(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", text):
        if kind == "layer":
            width = tech["layers"].get(name, {}).get("width")
            if not width:
                raise CheckError(f"the technology LEF gives no minimum width for {name}")
            ohms[name] = float(value) * 1000.0 * width
        else:
            ohms[name] = float(value) * 1000.0
    for name in LAYERS + cut_layers(tech):
        if name not in ohms:
            raise CheckError(f"{rc_path} gives no resistance for {name}")
    return ohms


def cut_layers(tech):
    order = [name for name in tech["order"] if tech["layers"][name]["type"] in ("ROUTING", "CUT")]
    cuts = []
    for lower, upper in zip(LAYERS, LAYERS[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        if len(between) != 1 or tech["layers"][between[0]]["type"] != "CUT":
            raise CheckError(f"no single cut layer between {lower} and {upper} in the technology LEF")
        cuts.append(between[0])
    return tuple(cuts)


# PARTITION VIEWS
def read_partition(lef_path, report_path):
    text = read_text(lef_path, "partition LEF")
    macros = re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise CheckError(f"{lef_path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError(f"{lef_path}: no SIZE")
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\s*\n(.*?)^\s*END {net}", body, re.S | re.M)
        if not pin:
            raise CheckError(f"{lef_path}: no PIN {net}")
        shapes = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise CheckError(f"{lef_path}: PIN {net} has a {words[0]}, which this check does not read")
        outside = sorted({layer for layer, rect in shapes if layer not in LAYERS})
        if outside:
            raise CheckError(f"{lef_path}: PIN {net} has shapes on {', '.join(outside)}, "
                             f"outside {LAYERS[0]} to {LAYERS[-1]}")
        if not shapes:
            raise CheckError(f"{lef_path}: PIN {net} has no shapes")
        pins[net] = shapes

    report = read_text(report_path, "partition sign-off report")
    try:
        report = json.loads(report)
    except ValueError as error:
        raise CheckError(f"{report_path}: {error}")
    figures = {}
    for check, figure in (("power", "power_mw"), ("ir", "ir_drop_pct")):
        try:
            value = report["checks"][check]["figures"][figure]["value"]
        except (KeyError, TypeError):
            value = None
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
            raise CheckError(f"{report_path}: no figure checks.{check}.figures.{figure}.value")
        figures[figure] = float(value)

    return {"name": name, "lef": lef_path, "report": report_path, "size": (float(size.group(1)), float(size.group(2))),
            "origin": tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0),
            "pins": pins, "power_mw": figures["power_mw"], "own_pct": figures["ir_drop_pct"]}


# DEF READER
def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1)


def def_vias(text, path, tech):
    vias = {}
    body = section(text, "VIAS", path) if re.search(r"^VIAS \d+ ;", text, re.M) else ""
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed via definition {' '.join(words[:4])}")
        name = words[1]
        if "VIARULE" in words:
            layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            rows, columns = (1, 1)
            if "ROWCOL" in words:
                rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
            vias[name] = {"bottom": layers[0], "cut": layers[1], "top": layers[2], "cuts": rows * columns}
        else:
            counts = {}
            for layer in re.findall(r"\+ RECT (\S+)", entry):
                counts[layer] = counts.get(layer, 0) + 1
            if "+ POLYGON" in entry:
                raise CheckError(f"{path}: via {name} has polygons, which this check does not read")
            vias[name] = via_layers(counts, tech, f"{path}: via {name}")
    for name, counts in tech["vias"].items():
        if name not in vias and len(counts) == 3:
            vias[name] = via_layers(counts, tech, f"technology LEF via {name}")
    return vias


def via_layers(counts, tech, where):
    cuts = [layer for layer in counts if tech["layers"].get(layer, {}).get("type") == "CUT"]
    metals = [layer for layer in counts if tech["layers"].get(layer, {}).get("type") == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        raise CheckError(f"{where}: layers {', '.join(counts)} are not one cut between two metals")
    metals.sort(key=tech["order"].index)
    return {"bottom": metals[0], "cut": cuts[0], "top": metals[1], "cuts": counts[cuts[0]]}


def def_partitions(text, path, scale, masters):
    placed = []
    body = section(text, "COMPONENTS", path)
    pattern = r"-\s+(\S+)\s+(" + "|".join(re.escape(name) for name in masters) + r")\s(.*?);"
    for match in re.finditer(pattern, body, re.S):
        name, master, rest = match.groups()
        where = re.search(r"\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not where:
            raise CheckError(f"{path}: partition {name} is not placed")
        placed.append({"name": name, "master": master,
                       "origin": (int(where.group(1)) / scale, int(where.group(2)) / scale), "orient": where.group(3)})
    return placed


def def_sources(text, path, scale):
    sources = {net: [] for net in NETS}
    for entry in section(text, "PINS", path).split(";"):
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        if not net or net.group(1) not in NETS:
            continue
        for port in re.split(r"\+\s+PORT\b", entry):
            where = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if shapes and not where:
                raise CheckError(f"{path}: a pin of {net.group(1)} has shapes but no placement")
            if re.search(rf"\+\s+POLYGON\s+{LAYERS[-1]}\b", port):
                raise CheckError(f"{path}: a pin of {net.group(1)} has a polygon on {LAYERS[-1]}, "
                                 "which this check does not read")
            for layer, *corners in shapes:
                if layer != LAYERS[-1]:
                    continue
                rect = tuple(int(value) / scale for value in corners)
                origin = (int(where.group(1)) / scale, int(where.group(2)) / scale)
                sources[net.group(1)].append(transform(rect, where.group(3), origin))
    return sources


def def_special(text, path, scale, vias):
    wires = {net: [] for net in NETS}
    placed_vias = {net: [] for net in NETS}
    for entry in section(text, "SPECIALNETS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed SPECIALNETS entry {' '.join(words[:4])}")
        net = words[1]
        if net not in NETS:
            continue
        if "POLYGON" in words or "RECT" in words or "VIA" in words:
            raise CheckError(f"{path}: {net} has shapes given as POLYGON, RECT or VIA, which this check does not read")
        starts = [index for index, word in enumerate(words) if word == "NEW" or
                  (word in ("ROUTED", "FIXED", "COVER", "SHIELD") and words[index - 1] == "+")]
        for number, start in enumerate(starts):
            end = starts[number + 1] if number + 1 < len(starts) else len(words)
            piece = words[start + 1:end]
            options = [index for index in range(len(piece) - 1) if piece[index] == "+"
                       and piece[index + 1] not in ("SHAPE", "STYLE", "MASK")]
            if options:
                piece = piece[:options[0]]
            if words[start] == "SHIELD":
                piece = piece[1:]
            wire_piece(piece, scale, vias, path, net, wires[net], placed_vias[net])
    return wires, placed_vias


def wire_piece(piece, scale, vias, path, net, wires, placed_vias):
    layer, width = piece[0], int(piece[1])
    shape = "STRIPE"
    index = 2
    points = []
    while index < len(piece):
        word = piece[index]
        if word == "+":
            option = piece[index + 1]
            if option == "SHAPE":
                shape = piece[index + 2]
            index += 3
        elif word == "(":
            close = piece.index(")", index)
            values = piece[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif word == "MASK":
            index += 2
        elif word in vias and points:
            placed_vias.append((shape, word, points[-1][0] / scale, points[-1][1] / scale))
            index += 1
            if index < len(piece) and piece[index] in ORIENT:
                index += 1
        else:
            raise CheckError(f"{path}: {net} routing word {word} is not read by this check")
    if shape != "STRIPE" or layer not in LAYERS:
        return
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if (x0, y0) == (x1, y1):
            continue
        if x0 != x1 and y0 != y1:
            raise CheckError(f"{path}: {net} has a diagonal wire on {layer}")
        horizontal = y0 == y1
        across = (y0 if horizontal else x0) / scale
        low, high = sorted((x0, x1) if horizontal else (y0, y1))
        wires.append({"layer": layer, "horizontal": horizontal, "across": across, "low": low / scale,
                      "high": high / scale, "width": width / scale, "owner": None})


def read_layout(path, tech, partitions):
    text = read_text(path, "top DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    scale = float(units.group(1))
    vias = def_vias(text, path, tech)
    placed = def_partitions(text, path, scale, [partition["name"] for partition in partitions])
    sources = def_sources(text, path, scale)
    wires, placed_vias = def_special(text, path, scale, vias)
    return {"vias": vias, "placed": placed, "sources": sources, "wires": wires, "placed_vias": placed_vias}


# NETWORK
class Nodes:
    def __init__(self):
        self.parent = [0]  # node 0 is the ideal supply
        self.where = [None]

    def add(self, layer, x, y):
        self.parent.append(len(self.parent))
        self.where.append((layer, x, y))
        return len(self.parent) - 1

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second == 0:
                first, second = second, first
            self.parent[second] = first


def contains(conductor, x, y, slack=TOLERANCE):
    along, across = (x, y) if conductor["horizontal"] else (y, x)
    reach = conductor.get("reach", 0.0)
    return (abs(across - conductor["across"]) <= conductor["width"] / 2 + slack
            and conductor["low"] - reach - slack <= along <= conductor["high"] + reach + slack)


def in_source(sources, layer, x, y):
    if layer != LAYERS[-1]:
        return False
    return any(rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE
               for rect in sources)


def build_network(net, layout, partitions, ohms, load):
    sources = layout["sources"][net]
    if not sources:
        raise CheckError(f"{net} has no pin shape on {LAYERS[-1]} in the top DEF, so no source")
    conductors = [dict(wire, reach=wire["width"] / 2) for wire in layout["wires"][net]]
    by_master = {partition["name"]: partition for partition in partitions}
    for instance in layout["placed"]:
        partition = by_master[instance["master"]]
        shapes = partition["pins"][net]
        total = sum(max(rect[2] - rect[0], rect[3] - rect[1]) for layer, rect in shapes)
        amps = partition["power_mw"] / 1000.0 / SUPPLY
        width, height = partition["size"]
        box = transform((0.0, 0.0, width, height), instance["orient"])
        shift = (instance["origin"][0] - box[0], instance["origin"][1] - box[1])
        centre = (instance["origin"][0] + (box[2] - box[0]) / 2, instance["origin"][1] + (box[3] - box[1]) / 2)
        for layer, rect in shapes:
            rect = (rect[0] - partition["origin"][0], rect[1] - partition["origin"][1],
                    rect[2] - partition["origin"][0], rect[3] - partition["origin"][1])
            x0, y0, x1, y1 = transform(rect, instance["orient"], shift)
            horizontal = x1 - x0 >= y1 - y0
            length = max(x1 - x0, y1 - y0)
            conductors.append({"layer": layer, "horizontal": horizontal,
                               "across": (y0 + y1) / 2 if horizontal else (x0 + x1) / 2,
                               "low": x0 if horizontal else y0, "high": x1 if horizontal else y1,
                               "width": y1 - y0 if horizontal else x1 - x0, "owner": instance["name"],
                               "amps": amps * length / total, "centre": centre[0] if horizontal else centre[1]})

    # attachment points on each conductor
    for conductor in conductors:
        conductor["points"] = [conductor["low"], conductor["high"]]
        if conductor["owner"]:
            count = max(1, math.ceil((conductor["high"] - conductor["low"]) / STEP))
            conductor["points"] += list(np.linspace(conductor["low"], conductor["high"], count + 1))
            if load == "centre":
                conductor["points"].append(min(max(conductor["centre"], conductor["low"]), conductor["high"]))
    by_layer = {layer: [c for c in conductors if c["layer"] == layer] for layer in LAYERS}

    def along(conductor, x, y):
        value = x if conductor["horizontal"] else y
        return min(max(value, conductor["low"]), conductor["high"])

    # crossings and overlaps on one layer
    junctions = []
    for layer, group in by_layer.items():
        for first_index, first in enumerate(group):
            for second in group[first_index + 1:]:
                if first["horizontal"] != second["horizontal"]:
                    horizontal, vertical = (first, second) if first["horizontal"] else (second, first)
                    x, y = vertical["across"], horizontal["across"]
                    if contains(horizontal, x, y) and contains(vertical, x, y):
                        junctions.append((first, along(first, x, y), second, along(second, x, y)))
                elif abs(first["across"] - second["across"]) <= (first["width"] + second["width"]) / 2:
                    low, high = max(first["low"], second["low"]), min(first["high"], second["high"])
                    if low > high + TOLERANCE:
                        continue
                    count = max(1, math.ceil((high - low) / STEP))
                    for position in np.linspace(low, max(low, high), count + 1):
                        junctions.append((first, position, second, position))
    for first, first_position, second, second_position in junctions:
        first["points"].append(first_position)
        second["points"].append(second_position)

    # vias
    attached = []
    dangling = 0
    counts = {}
    for shape, name, x, y in layout["placed_vias"][net]:
        via = layout["vias"][name]
        if shape != "STRIPE" or via["bottom"] not in LAYERS or via["top"] not in LAYERS:
            continue
        if via["cut"] not in ohms:
            raise CheckError(f"no resistance for the cut layer {via['cut']} of via {name}")
        sides = []
        for layer in (via["bottom"], via["top"]):
            hits = [c for c in by_layer[layer] if contains(c, x, y)]
            ideal = in_source(sources, layer, x, y)
            sides.append((layer, hits, ideal))
        if any(not hits and not ideal for layer, hits, ideal in sides):
            dangling += 1
            continue
        for layer, hits, ideal in sides:
            for conductor in hits:
                conductor["points"].append(along(conductor, x, y))
        attached.append((via, x, y, sides))
        counts[name] = counts.get(name, 0) + 1

    # nodes along each conductor
    nodes = Nodes()
    edges = []
    for conductor in conductors:
        points = sorted(conductor["points"])
        merged = [points[0]]
        for position in points[1:]:
            if position - merged[-1] > MERGE:
                merged.append(position)
        conductor["positions"] = np.array(merged)
        conductor["nodes"] = []
        for position in merged:
            x, y = (position, conductor["across"]) if conductor["horizontal"] else (conductor["across"], position)
            node = nodes.add(conductor["layer"], x, y)
            if in_source(sources, conductor["layer"], x, y):
                nodes.join(0, node)
            conductor["nodes"].append(node)
        sheet = ohms[conductor["layer"]]
        for index in range(len(merged) - 1):
            length = merged[index + 1] - merged[index]
            ohms_along = sheet * length / conductor["width"]
            edges.append((conductor["nodes"][index], conductor["nodes"][index + 1], ohms_along))

    def node_at(conductor, position):
        index = int(np.argmin(np.abs(conductor["positions"] - position)))
        return conductor["nodes"][index]

    for first, first_position, second, second_position in junctions:
        nodes.join(node_at(first, first_position), node_at(second, second_position))
    landings = set()
    for via, x, y, sides in attached:
        ends = []
        for layer, hits, ideal in sides:
            side = [node_at(conductor, along(conductor, x, y)) for conductor in hits] + ([0] if ideal else [])
            for node in side[1:]:
                nodes.join(side[0], node)
            ends.append(side[0])
        landings.update(ends)
        edges.append((ends[0], ends[1], ohms[via["cut"]] / via["cuts"]))

    return {"nodes": nodes, "edges": edges, "conductors": conductors, "dangling": dangling, "via_counts": counts,
            "sources": len(sources), "node_at": node_at, "load": load, "landings": landings}


# CONNECTIVITY AND LOAD
def connect(network):
    nodes = network["nodes"]
    roots = np.array([nodes.find(node) for node in range(len(nodes.parent))])
    edges = np.array([(roots[a], roots[b], 1.0 / r) for a, b, r in network["edges"] if roots[a] != roots[b]])
    edges = edges.reshape(-1, 3)
    first, second = edges[:, 0].astype(int), edges[:, 1].astype(int)
    reached = np.zeros(len(roots), bool)
    reached[0] = True
    neighbours = [[] for _ in range(len(roots))]
    for a, b in zip(first, second):
        neighbours[a].append(b)
        neighbours[b].append(a)
    stack = [0]
    while stack:
        for other in neighbours[stack.pop()]:
            if not reached[other]:
                reached[other] = True
                stack.append(other)
    network.update(roots=roots, first=first, second=second, conductance=edges[:, 2], reached=reached)


def place_load(network, net):
    # A pin shape that no top strap reaches is fed by the partition's own
    # grid, which its sign-off held ideal, so its share goes to the fed shapes
    # and the shape is reported as a fault.
    roots, reached = network["roots"], network["reached"]
    unfed = []
    fed = {}
    for conductor in network["conductors"]:
        if not conductor["owner"]:
            continue
        if reached[roots[conductor["nodes"][0]]]:
            fed.setdefault(conductor["owner"], []).append(conductor)
        else:
            unfed.append(conductor)
    for conductor in unfed:
        if conductor["owner"] not in fed:
            raise CheckError(f"{net}: no pin shape of {conductor['owner']} reaches a source")
    currents = {}
    for owner, conductors in fed.items():
        total = sum(c["amps"] for c in network["conductors"] if c["owner"] == owner)
        scale = total / sum(c["amps"] for c in conductors) if total > 0 else 0.0
        for conductor in conductors:
            amps = conductor["amps"] * scale
            positions = conductor["positions"]
            if network["load"] == "centre":
                target = min(max(conductor["centre"], conductor["low"]), conductor["high"])
                shares = {network["node_at"](conductor, target): amps}
            else:
                density = amps / (positions[-1] - positions[0])
                shares = {}
                for index in range(len(positions) - 1):
                    half = density * (positions[index + 1] - positions[index]) / 2
                    for node in (conductor["nodes"][index], conductor["nodes"][index + 1]):
                        shares[node] = shares.get(node, 0.0) + half
            for node, value in shares.items():
                currents[node] = currents.get(node, 0.0) + value
    network.update(currents=currents, unfed=unfed)


# SOLVER
def solve(network, net, limit=None):
    roots, reached = network["roots"], network["reached"]
    first, second, conductance = network["first"], network["second"], network["conductance"]
    count = len(roots)

    # unknowns
    unknown = np.flatnonzero(reached & (np.arange(count) == roots))
    unknown = unknown[unknown != 0]
    index = np.full(count, -1)
    index[unknown] = np.arange(len(unknown))
    keep = reached[first] & reached[second]
    first, second, conductance = index[first[keep]], index[second[keep]], conductance[keep]
    size = len(unknown)
    diagonal = np.zeros(size)
    for side in (first, second):
        inside = side >= 0
        diagonal += np.bincount(side[inside], conductance[inside], size)
    inner = (first >= 0) & (second >= 0)
    a, b, g = first[inner], second[inner], conductance[inner]
    load = np.zeros(size)
    for node, amps in network["currents"].items():
        load[index[roots[node]]] += amps

    def product(vector):
        return diagonal * vector - np.bincount(a, g * vector[b], size) - np.bincount(b, g * vector[a], size)

    # conjugate gradient with a diagonal preconditioner
    drop = np.zeros(size)
    residual = load.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    rho = residual @ scaled
    target = TOLERANCE_CG * np.linalg.norm(load)
    limit = limit or max(1000, 20 * size)
    iteration = 0
    while np.linalg.norm(residual) > target:
        iteration += 1
        turned = product(direction)
        curvature = direction @ turned
        if iteration > limit or not curvature > 0:
            raise CheckError(f"{net}: the solver did not converge in {iteration - 1} iterations "
                             f"(residual {np.linalg.norm(residual):.3g} A)")
        alpha = rho / curvature
        drop += alpha * direction
        residual -= alpha * turned
        scaled = residual / diagonal
        rho, previous = residual @ scaled, rho
        direction = scaled + (rho / previous) * direction

    # the supply must deliver every load
    delivered = np.sum(np.where(first < 0, conductance * drop[np.maximum(second, 0)], 0.0)) + \
        np.sum(np.where(second < 0, conductance * drop[np.maximum(first, 0)], 0.0))
    if abs(delivered - load.sum()) > 1e-6 * load.sum():
        raise CheckError(f"{net}: the sources deliver {delivered * 1e3:.4f} mA for {load.sum() * 1e3:.4f} mA of load")
    volts = np.zeros(count)
    volts[unknown] = drop
    return {"drop": volts[roots], "iterations": iteration, "unknowns": size, "resistors": len(conductance),
            "amps": load.sum()}


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the top's grid to each partition's pins")
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/cribyn_dmr/final/cribyn_dmr.def"),
                        help="the top's routed DEF")
    parser.add_argument("--lane-lef", default=os.path.join(ROOT, "build/dmr_lane/views/dmr_lane.lef"))
    parser.add_argument("--parser-lef", default=os.path.join(ROOT, "build/dmr_parser/views/dmr_parser.lef"))
    parser.add_argument("--lane-report", default=os.path.join(ROOT, "build/signoff/dmr_lane/report.json"))
    parser.add_argument("--parser-report", default=os.path.join(ROOT, "build/signoff/dmr_parser/report.json"))
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--rc", default=os.path.join(PLATFORM, "setRC.tcl"), help="the platform's layer RC script")
    parser.add_argument("--load", choices=("spread", "centre"), default="spread",
                        help="spread: each partition's current along its pin shapes; centre: all of it at the "
                             "partition's centre line, as the sign-off command loads a block")
    parser.add_argument("--max-iterations", type=int, default=None,
                        help="solver iterations before it counts as not converged; default 20 a node")
    arguments = parser.parse_args()

    try:
        tech = read_tech(arguments.tech_lef)
        ohms = read_resistance(arguments.rc, tech)
        cuts = cut_layers(tech)
        partitions = [read_partition(arguments.lane_lef, arguments.lane_report),
                      read_partition(arguments.parser_lef, arguments.parser_report)]
        layout = read_layout(arguments.def_path, tech, partitions)
        for partition in partitions:
            if not any(instance["master"] == partition["name"] for instance in layout["placed"]):
                raise CheckError(f"{arguments.def_path}: no instance of {partition['name']}")
        spread = "over their pin shapes" if arguments.load == "spread" else "at their centre lines"
        print(f"top IR drop at {SUPPLY} V, partitions loaded {spread}")
        print("ohms a square " + ", ".join(f"{layer} {ohms[layer]:.3f}" for layer in LAYERS) +
              "; a cut " + ", ".join(f"{cut} {ohms[cut]:.1f}" for cut in cuts))
        for partition in partitions:
            print(f"{partition['name']}: {partition['power_mw']:.2f} mW, own drop {partition['own_pct']:.3f} % "
                  f"({partition['report']})")
        results = {}
        for net in NETS:
            network = build_network(net, layout, partitions, ohms, arguments.load)
            connect(network)
            place_load(network, net)
            solution = solve(network, net, arguments.max_iterations)
            print(f"{net}: {network['sources']} source shapes, {solution['unknowns']} nodes, {solution['resistors']} "
                  f"resistors, {sum(network['via_counts'].values())} vias, {solution['amps'] * 1e3:.2f} mA, "
                  f"{solution['iterations']} iterations"
                  + (f"; {network['dangling']} vias land on no modelled shape" if network["dangling"] else ""))
            results[net] = (network, solution)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        print("top IR drop: FAIL (could not run)")
        return 1

    failed = 0
    lines = 0
    for net in NETS:
        for conductor in results[net][0]["unfed"]:
            failed += 1
            lines += 1
            print(f"FAIL {conductor['owner']} {net}: pin shape on {conductor['layer']} at "
                  f"{'y' if conductor['horizontal'] else 'x'} {conductor['across']:.3f} reaches no source")
    by_master = {partition["name"]: partition for partition in partitions}
    for instance in sorted(layout["placed"], key=lambda item: item["name"]):
        own = by_master[instance["master"]]["own_pct"]
        for net in NETS:
            network, solution = results[net]
            worst, where, landed = 0.0, None, 0.0
            for conductor in network["conductors"]:
                if conductor["owner"] != instance["name"]:
                    continue
                for node in conductor["nodes"]:
                    if solution["drop"][node] >= worst:
                        worst, where = solution["drop"][node], network["nodes"].where[node]
                    if node in network["landings"]:
                        landed = max(landed, solution["drop"][node])
            top_pct = 100.0 * worst / SUPPLY
            total = top_pct + own
            ok = total <= LIMIT_PCT
            failed += 0 if ok else 1
            lines += 1
            print(f"{'PASS' if ok else 'FAIL'} {instance['name']} {net}: top {worst * 1e3:.2f} mV {top_pct:.3f} % at "
                  f"{where[0]} ({where[1]:.3f}, {where[2]:.3f}) ({landed * 1e3:.2f} mV at the top's vias) "
                  f"+ own {own:.3f} % = {total:.3f} % (at most {LIMIT_PCT})")
    print(f"top IR drop: {'FAIL' if failed else 'PASS'} ({lines - failed} passed, {failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
