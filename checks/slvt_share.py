#!/usr/bin/env python3
"""SLVT share of the standard cells, per level and over the whole design, from the final netlists, with the LVT
share beside it."""

import argparse
import re
import sys

LIMIT_PCT = 32.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fake(ram|regfile)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "function",
            "endfunction", "task", "endtask", "initial", "always", "generate", "endgenerate", "genvar"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S)


def read_modules(paths):
    """Instance counts by cell name for every module in the files."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            counts = {}
            # The header up to the first semicolon holds the ports
            for statement in body.split(";")[1:]:
                found = INSTANCE.match(statement)
                if found and found.group(1) not in KEYWORDS:
                    counts[found.group(1)] = counts.get(found.group(1), 0) + 1
            # A netlist may carry an empty stub of a partition that another file defines in full
            if name not in modules or sum(counts.values()) > sum(modules[name].values()):
                modules[name] = counts
    return modules


def tally(modules, name, stop=(), seen=()):
    """Standard cells, SLVT cells and LVT cells of a module, with every module below it except those in stop."""
    if name in seen:
        raise ValueError(f"module {name} instantiates itself")
    cells = slvt = lvt = 0
    for cell, count in modules[name].items():
        flavour = KIT_CELL.search(cell)
        if flavour:
            if PHYSICAL.match(cell):
                continue
            cells += count
            slvt += count if flavour.group(1) == "SL" else 0
            lvt += count if flavour.group(1) == "L" else 0
        elif MACRO.match(cell) or cell in stop:
            continue
        elif cell in modules:
            sub_cells, sub_slvt, sub_lvt = tally(modules, cell, stop, seen + (name,))
            cells += count * sub_cells
            slvt += count * sub_slvt
            lvt += count * sub_lvt
        else:
            raise ValueError(f"{name} instantiates {cell}, which is neither a kit cell, an SRAM nor a netlist module")
    return cells, slvt, lvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="module placed as a partition of the top")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    top, partition = args.top, args.partition
    try:
        modules = read_modules(args.netlists)
        for name in filter(None, (top, partition)):
            if name not in modules:
                raise ValueError(f"no module {name} in {' '.join(args.netlists)}")
        if partition:
            copies = sum(m.get(partition, 0) for m in modules.values())
            rows = [(partition, *tally(modules, partition)),
                    (f"{top} without partitions", *tally(modules, top, stop=(partition,))),
                    (f"{top} with {copies} x {partition}", *tally(modules, top))]
        else:
            rows = [(top, *tally(modules, top))]
    except (OSError, ValueError) as error:
        print(f"slvt {top}: FAIL (cannot judge: {error})")
        return 1

    failed = False
    print(f"slvt {top}: SLVT (_SL) and LVT (_L) shares of all logic cells without fill, decap and taps, with a limit "
          "on SLVT alone")
    print(f"  {'level':40} {'SLVT':>8} {'LVT':>8} {'cells':>8} {'SLVT %':>7} {'LVT %':>7}  SLVT limit")
    for label, cells, slvt, lvt in rows:
        if cells == 0:
            print(f"  {label:40} {'-':>8} {'-':>8} {0:>8} {'-':>7} {'-':>7}  no cells  FAIL")
            failed = True
            continue
        share = 100.0 * slvt / cells
        ok = share < LIMIT_PCT
        failed |= not ok
        print(f"  {label:40} {slvt:8d} {lvt:8d} {cells:8d} {share:6.1f}% {100.0 * lvt / cells:6.1f}%  "
              f"< {LIMIT_PCT:.0f}%  {'ok' if ok else 'FAIL'}")
    print(f"slvt {top}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
