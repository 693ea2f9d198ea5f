#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from vt_share import LEVELS, CheckError, read_modules

ROOT = Path(__file__).resolve().parent.parent
CHAINS = {"cribyn_dmr": 32, "dmr_parser": 4, "dmr_lane": 6}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v")
FLUSH_MARGIN = 64
TIME_LIMIT_S = 3600
CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) (straight|inverted) (.*)$")
BROKEN_LINE = re.compile(r"^chain (\d+) broken: (.*)$")


# SCAN FLOPS
# Counted from the level down through every module the netlists define, so
# partitions count once for each of their instances.
def count_scan_flops(level, netlists):
    modules = {}
    for path in netlists:
        modules.update(read_modules(path))
    if level not in modules:
        raise CheckError(f"no module {level} in {', '.join(map(str, netlists))}")

    def walk(name, depth):
        if depth > 32:
            raise CheckError(f"module {name} instantiates itself")
        total = 0
        for master, count in modules[name].items():
            if SCAN_FLOP.match(master):
                total += count
            elif master in modules:
                total += count * walk(master, depth + 1)
            elif master in LEVELS:
                raise CheckError(f"{name} instantiates {master}, whose netlist was not given")
        return total

    return walk(level, 0)


# CELL MODELS
# The kit models only the RVT cells, so the LVT and SLVT models are made from
# them by renaming, into the build folder.
def cell_models(out):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = []
    (out / "cells").mkdir(parents=True, exist_ok=True)
    for name in KIT_FILES:
        source = kit / name
        if not source.is_file():
            raise CheckError(f"missing {source}")
        models.append(source)
        text = source.read_text()
        for vt in ("L", "SL"):
            copy = out / "cells" / f"{source.stem}_{vt}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            models.append(copy)
    return models


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("netlists", nargs="+", type=Path,
                        help="the level's netlist, and at the top those of its partitions")
    parser.add_argument("--out", type=Path, help="run folder, default build/checks/scan_shift/LEVEL")
    arguments = parser.parse_args()
    arguments.netlists = [path.resolve() for path in arguments.netlists]
    out = arguments.out.resolve() if arguments.out else ROOT / "build/checks/scan_shift" / arguments.level
    os.chdir(ROOT)
    out.mkdir(parents=True, exist_ok=True)
    chains = CHAINS[arguments.level]

    try:
        for path in arguments.netlists:
            if not path.is_file():
                raise CheckError(f"missing {path}")
        scan_flops = count_scan_flops(arguments.level, arguments.netlists)
        if scan_flops == 0:
            raise CheckError("the netlist holds no scan flop, so its chains are not stitched")
        sources = cell_models(out) + sorted(Path("tb/models").glob("*.sv"))
        sources += arguments.netlists + [Path("checks/scan_shift_tb.sv")]
        for path in sources + [Path("tools/hooks/simulate.sh")]:
            if not path.is_file():
                raise CheckError(f"missing {path}")
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  scan_shift {arguments.level}: {error}")
        return 1

    # RUN
    flush = scan_flops + FLUSH_MARGIN
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))
    log = out / "shift.log"
    command = ["tools/hooks/simulate.sh", "--gates", "--param", f'LEVEL="{arguments.level}"',
               "--param", f"FLUSH={flush}", str(file_list), "scan_shift_tb", str(log)]
    try:
        status = subprocess.run(command, timeout=TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL  scan_shift {arguments.level}: no end within {TIME_LIMIT_S} s; log {log}")
        return 1
    except OSError as error:
        print(f"FAIL  scan_shift {arguments.level}: {error}")
        return 1
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []

    # REPORT
    failures = []
    lengths = {}
    seen = set()
    for line in lines:
        match = CHAIN_LINE.match(line)
        broken = BROKEN_LINE.match(line)
        if match:
            chain, length = int(match.group(1)), int(match.group(2))
            seen.add(chain)
            lengths[chain] = length
            print(f"  chain {chain:>2}: {length:>6} flops, {match.group(3)}, {match.group(4)}")
            if match.group(4) != "intact":
                failures.append(f"chain {chain}: {match.group(4)}")
            if length == 0:
                failures.append(f"chain {chain}: no flop between scan_in and scan_out")
        elif broken:
            seen.add(int(broken.group(1)))
            print(f"  chain {broken.group(1):>2}: broken, {broken.group(2)}")
            failures.append(f"chain {broken.group(1)}: {broken.group(2)}")
    missing = sorted(set(range(chains)) - seen)
    if missing:
        failures.append(f"no result for chain {', '.join(map(str, missing))}")
    if sum(lengths.values()) != scan_flops and not missing:
        failures.append(f"the chains hold {sum(lengths.values())} flops, the netlist {scan_flops} scan flops")
    verdict = "SCAN PASS" in lines
    if status != 0 or not verdict:
        failures.append(f"no pass from the simulation (exit {status}); log {log}")
        failures.extend([f"  {line}" for line in lines if line.startswith("ERROR")][:10])

    lengths_text = f"{min(lengths.values())} to {max(lengths.values())}" if lengths else "none"
    print(f"scan_shift {arguments.level}: {len(lengths)} of {chains} chains measured, "
          f"lengths {lengths_text}, {scan_flops} scan flops, {flush} flush cycles")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"scan_shift {arguments.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
