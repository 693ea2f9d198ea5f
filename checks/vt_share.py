#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("cribyn_dmr", "dmr_parser", "dmr_lane")
LIMIT_PERCENT = 35.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram_256x64", "fakeregfile_64x64")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
VERILOG_MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class CheckError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


# READERS
# Both return the masters instantiated by each module; a DEF holds one module.
def read_verilog(text):
    modules = {}
    current = None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for statement in text.replace("\n", " ").split(";"):
        match = VERILOG_MODULE.match(statement)
        if match:
            current = modules.setdefault(match.group(1), Counter())
            continue
        if statement.strip() == "endmodule":
            current = None
        if current is None:
            continue
        match = VERILOG_INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            current[match.group(1)] += 1
    return modules


def read_def(text):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise CheckError("no DESIGN or COMPONENTS section")
    masters = Counter()
    for entry in section.group(1).split(";"):
        match = DEF_COMPONENT.match(entry)
        if match:
            masters[match.group(2)] += 1
    return {design.group(1): masters}


def read_modules(path):
    text = read_text(path)
    name = path.name[:-3] if path.suffix == ".gz" else path.name
    if name.endswith(".def"):
        return read_def(text)
    return read_verilog(text)


# COUNTING
# Cells of submodules in the same file are counted into their parent. Other
# levels are returned apart, with the number of their instances.
def count_level(level, modules, path):
    if level not in modules:
        raise CheckError(f"{path} holds no module {level}")
    cells = Counter()
    children = Counter()
    unknown = set()

    def walk(name, times, depth):
        if depth > 32:
            raise CheckError(f"{path}: module {name} instantiates itself")
        for master, count in modules[name].items():
            vt = CELL.match(master)
            if master in LEVELS:
                children[master] += count * times
            elif master in modules:
                walk(master, count * times, depth + 1)
            elif vt:
                if not PHYSICAL.match(master):
                    cells[vt.group(1)] += count * times
            elif master not in MACROS:
                unknown.add(master)

    walk(level, 1, 0)
    if unknown:
        raise CheckError(f"{path}: unknown masters in {level}: {', '.join(sorted(unknown))}")
    if sum(cells.values()) == 0:
        raise CheckError(f"{path}: no ASAP7 cells found in {level}")
    return cells, children


def share(cells):
    total = sum(cells.values())
    return total, cells["SL"], 100.0 * cells["SL"] / total


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells per level and for the block")
    parser.add_argument("files", nargs="*", metavar="LEVEL=FILE",
                        help="netlist (.v) or DEF of a level, optionally gzipped; "
                             "default build/LEVEL/synth/LEVEL.v for every level")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    files = {level: ROOT / f"build/{level}/synth/{level}.v" for level in LEVELS}
    for item in arguments.files:
        level, _, name = item.partition("=")
        if level not in LEVELS or not name:
            parser.error(f"'{item}' is not LEVEL=FILE with LEVEL one of {', '.join(LEVELS)}")
        files[level] = Path(name)

    failed = False
    counts = {}
    children = {}
    for level in LEVELS:
        try:
            counts[level], children[level] = count_level(level, read_modules(files[level]), files[level])
        except (CheckError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL  {level}: {error}")
            failed = True

    print(f"{'level':<12} {'cells':>8} {'SLVT':>8} {'share':>7}  file")
    for level in LEVELS:
        if level in counts:
            total, slvt, percent = share(counts[level])
            print(f"{level:<12} {total:>8} {slvt:>8} {percent:>6.1f}%  {files[level]}")
            if percent > arguments.limit:
                print(f"FAIL  {level}: SLVT share {percent:.1f}% is over {arguments.limit:g}%")
                failed = True

    # WHOLE BLOCK
    if len(counts) == len(LEVELS):
        block = Counter(counts["cribyn_dmr"])
        for child, times in children["cribyn_dmr"].items():
            for vt, count in counts[child].items():
                block[vt] += count * times
        missing = [level for level in LEVELS[1:] if children["cribyn_dmr"][level] == 0]
        if missing:
            print(f"FAIL  block: the top holds no instance of {', '.join(missing)}")
            failed = True
        layout = ", ".join(f"{child} x{times}" for child, times in sorted(children["cribyn_dmr"].items()))
        total, slvt, percent = share(block)
        print(f"{'block':<12} {total:>8} {slvt:>8} {percent:>6.1f}%  top with {layout}")
        if percent > arguments.limit:
            print(f"FAIL  block: SLVT share {percent:.1f}% is over {arguments.limit:g}%")
            failed = True
    else:
        print("FAIL  block: its share needs every level")
        failed = True

    print(f"vt_share: {'FAIL' if failed else 'PASS'} (limit {arguments.limit:g}% of cells, "
          "fill, tap and decap cells left out)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
