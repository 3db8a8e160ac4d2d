#!/usr/bin/env python3
"""Hold cells by class side by side, from the cell lists of flow/hold_classes.tcl: NAME=FILE.cells.tsv ..."""

import csv
import sys
from collections import Counter, defaultdict

CLASSES = ["scan input", "same leaf", "leaves of one tree", "gated and tap trees", "ports and crossings"]
REASONS = ["input port", "output port", "macro or partition pin", "clock crossing", "synchronizer first stage"]


def read_cells(path):
    with open(path) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    cells = list(csv.DictReader(rows, delimiter="\t"))
    if not cells:
        sys.exit(f"hold_classes: FAIL (no hold cell in {path})")
    for cell in cells:
        if cell["class"] not in CLASSES:
            sys.exit(f"hold_classes: FAIL ({path}: {cell['cell']} has class '{cell['class']}')")
    return cells


def summary(cells):
    count = Counter(cell["class"] for cell in cells)
    area = defaultdict(float)
    reasons = Counter()
    for cell in cells:
        area[cell["class"]] += float(cell["area_um2"])
        if cell["reasons"] != "-":
            reasons.update(cell["reasons"].split(","))
    return count, area, reasons


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        sys.exit("usage: hold_classes.py NAME=FILE.cells.tsv ...")
    layouts = [argument.split("=", 1) for argument in arguments]
    sums = [summary(read_cells(path)) for _, path in layouts]

    header = ["class"] + [f"{name} {unit}" for name, _ in layouts for unit in ("cells", "um2")]
    rows = []
    for name in CLASSES + ["total"]:
        row = [name]
        for count, area, _ in sums:
            if name == "total":
                row += [sum(count.values()), f"{sum(area.values()):.2f}"]
            else:
                row += [count[name], f"{area[name]:.2f}"]
        rows.append(row)
    print(table(header, rows))
    print()
    print(table(["ports and crossings by reason"] + [name for name, _ in layouts],
                [[reason] + [reasons[reason] for _, _, reasons in sums] for reason in REASONS]))


if __name__ == "__main__":
    main(sys.argv[1:])
