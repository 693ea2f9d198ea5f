#!/usr/bin/env python3
import argparse
import os
import re
import sys

SITE_WIDTH = 0.054


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(v) for v in layer.groups()[1:]) if layer else None,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
            "orient": place.group(3) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
    return units, die, pins, components


def read_manifest(paths, partitions):
    entries = []
    problems = []
    for path in paths:
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
            continue
        lines = [line for line in open(path).read().splitlines() if line.strip()]
        if not lines:
            problems.append(f"{path} is empty")
        for number, line in enumerate(lines, 1):
            match = re.fullmatch(r"(\S+) ([0-9a-f]{64}) [ *](\S+)", line)
            if not match:
                problems.append(f"{path} line {number} unparsed: {line[:60]}")
                continue
            stage, digest, file = match.groups()
            # Keyed by the last two parts of the path (views/dmr_lane.lef,
            # dmr_lane/report.json), which the build and sign-off name alike.
            entries.append((stage, digest, "/".join(file.split("/")[-2:])))
    required = [f"{folder}/{name}" for partition in partitions for folder, name in
                (("views", f"{partition}.lef"), ("views", f"{partition}_slow.lib"),
                 ("views", f"{partition}_fast.lib"), ("final", f"{partition}.gds"))]
    found = {key for _, _, key in entries}
    problems += [f"no record of {key}" for key in required if key not in found]
    return entries, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True, help="A0 layout DEF")
    parser.add_argument("--b0", required=True, help="B0 layout DEF")
    parser.add_argument("--a0-manifest", nargs="+", required=True, help="partition files that the A0 build read, with hashes")
    parser.add_argument("--b0-manifest", nargs="+", required=True, help="partition files that the B0 build read, with hashes")
    parser.add_argument("--ingress-prefix", default="in_")
    parser.add_argument("--partitions", nargs="+", default=["dmr_lane", "dmr_parser"], help="partition masters")
    args = parser.parse_args()

    results = []

    def check(name, ok, detail=""):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""))

    units_a, die_a, pins_a, components_a = read_def(args.a0)
    units_b, die_b, pins_b, components_b = read_def(args.b0)
    check("same database units", units_a == units_b, f"{units_a} and {units_b}")
    check("same bounding box", die_a == die_b, f"{die_a} and {die_b}")

    signal_a = {n for n, p in pins_a.items() if p["use"] not in ("POWER", "GROUND")}
    signal_b = {n for n, p in pins_b.items() if p["use"] not in ("POWER", "GROUND")}
    check("same signal pins", signal_a == signal_b,
          f"{len(signal_a)} pins; only A0: {sorted(signal_a - signal_b)[:5]}, only B0: {sorted(signal_b - signal_a)[:5]}")
    unplaced = sorted(n for n in signal_a | signal_b
                      if (n in pins_a and pins_a[n]["at"] is None) or (n in pins_b and pins_b[n]["at"] is None))
    check("every pin placed in both", not unplaced, ", ".join(unplaced[:5]))

    # INGRESS PINS ON THE MOVED EDGE
    ingress = sorted(n for n in signal_a & signal_b if n.startswith(args.ingress_prefix))
    check("ingress pins found", len(ingress) > 0, f"{len(ingress)} with prefix {args.ingress_prefix}")
    if ingress and not unplaced:
        edge_a = {pins_a[n]["at"][0] for n in ingress}
        edge_b = {pins_b[n]["at"][0] for n in ingress}
        check("A0 ingress pins on one vertical edge", len(edge_a) == 1, f"x = {sorted(edge_a)[:3]}")
        check("B0 ingress pins on one vertical edge", len(edge_b) == 1, f"x = {sorted(edge_b)[:3]}")
        width = (die_a[2] - die_a[0]) / units_a
        shift = (min(edge_b) - min(edge_a)) / units_a
        check("edge moved right by a tenth of the width", abs(shift - 0.1 * width) <= SITE_WIDTH + 1e-9,
              f"{shift:.3f} um for {0.1 * width:.3f} um")
        order_a = [n for n in sorted(ingress, key=lambda n: (pins_a[n]["at"][1], n))]
        order_b = [n for n in sorted(ingress, key=lambda n: (pins_b[n]["at"][1], n))]
        first = next((i for i, (a, b) in enumerate(zip(order_a, order_b)) if a != b), None)
        check("ingress order kept", order_a == order_b,
              "" if first is None else f"position {first}: {order_a[first]} in A0, {order_b[first]} in B0")
        layers = [n for n in ingress if pins_a[n]["layer"] != pins_b[n]["layer"] or pins_a[n]["shape"] != pins_b[n]["shape"]]
        check("ingress layers and shapes kept", not layers, ", ".join(layers[:5]))

    # EVERY OTHER PIN AT ITS A0 PLACE
    others = sorted((signal_a & signal_b) - set(ingress))
    moved = [n for n in others if pins_a[n] != pins_b[n]]
    check("other pins keep their A0 place, layer and shape", not moved,
          f"{len(others)} pins" + (f"; differ: {', '.join(moved[:5])}" if moved else ""))

    # PARTITIONS
    def partitions(components):
        return {name: value for name, value in components.items() if value[0] in args.partitions}

    parts_a = partitions(components_a)
    parts_b = partitions(components_b)
    check("partitions found", len(parts_a) > 0, f"{len(parts_a)} instances of {', '.join(args.partitions)}")
    differ = sorted(n for n in set(parts_a) | set(parts_b) if parts_a.get(n) != parts_b.get(n))
    check("partitions keep master, place and orientation", not differ, ", ".join(differ[:5]))

    # PARTITION FILES READ
    hashes = {}
    for outline, paths in (("A0", args.a0_manifest), ("B0", args.b0_manifest)):
        entries, problems = read_manifest(paths, args.partitions)
        check(f"{outline} manifest complete", not problems, "; ".join(problems[:5]))
        seen = {}
        for stage, digest, key in entries:
            seen.setdefault(key, {}).setdefault(digest, []).append(stage)
        mixed = [f"{key}: " + ", ".join(f"{digest[:12]} at {' '.join(stages)}" for digest, stages in digests.items())
                 for key, digests in sorted(seen.items()) if len(digests) > 1]
        check(f"{outline} read one version of each file", not mixed, "; ".join(mixed[:3]))
        hashes[outline] = {key: sorted(digests) for key, digests in seen.items()}

    def short(outline, key):
        return ",".join(digest[:12] for digest in hashes[outline].get(key, [])) or "none"

    keys = sorted(set(hashes["A0"]) | set(hashes["B0"]))
    differ = [f"{key} A0 {short('A0', key)} B0 {short('B0', key)}"
              for key in keys if hashes["A0"].get(key) != hashes["B0"].get(key)]
    check("same partition files and hashes in A0 and B0", not differ,
          f"{len(keys)} files" + (f"; differ: {'; '.join(differ[:5])}" if differ else ""))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
