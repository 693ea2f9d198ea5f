#!/usr/bin/env python3
"""Static drop at the top's own cells, read from a sign-off run's IR solution.

The sign-off IR check writes ir/VDD.voltage.csv and ir/VSS.voltage.csv with the
voltage at each supply pin it solved. Its top-level figure is set by the
hardened partitions, which it loads at one node each (a pending row), so it
never shows the drop at the top's own cells. This check reads the same files,
leaves out the pins of the hardened partitions, and judges the worst drop at
the remaining cell pins against the limit.

It fails on a missing file, a header it does not know, a line it cannot
parse, a net with no cell pins, or a drop over the limit.
"""
import argparse
import csv
import os
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def worst_drop(path, net, supply, blocks):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            raise CheckError(f"{path}: unknown header {header}")
        worst = None
        cells = 0
        skipped = 0
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            instance, terminal, _layer, x, y, volts = row
            try:
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {row}")
            if terminal != net:
                raise CheckError(f"{path}:{number}: pin {terminal} in the {net} solution")
            if instance in blocks:
                skipped += 1
                continue
            cells += 1
            drop = supply - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, instance, x, y)
    if cells == 0:
        raise CheckError(f"{path}: no cell pins outside {sorted(blocks)}")
    return worst, cells, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir-dir", required=True, help="a sign-off run's ir folder")
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the supply pins")
    parser.add_argument("--limit-pct", type=float, default=1.5)
    parser.add_argument("--block", action="append", default=[], help="a hardened instance to leave out")
    args = parser.parse_args()
    status = 0
    try:
        for net in ("VDD", "VSS"):
            path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
            (drop, instance, x, y), cells, skipped = worst_drop(path, net, args.supply, set(args.block))
            pct = 100.0 * drop / args.supply
            verdict = "PASS" if pct <= args.limit_pct else "FAIL"
            if verdict == "FAIL":
                status = 1
            print(f"{verdict} {net}: {pct:.3f}% ({1000 * drop:.2f} mV) at {instance} ({x:.3f}, {y:.3f}) "
                  f"over {cells} cell pins, {skipped} block pins left out, limit {args.limit_pct}%")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
