#!/usr/bin/env python3
"""Write the pin map of hos_top into the integration notes, edge by edge, from the top's LEF abstract."""

import argparse
import re
import sys
from pathlib import Path

BEGIN = ".. Pin map: written by scripts/gen_pin_table.py from the routed top's LEF. Run it again after a new layout."
END = ".. End of the pin map"
EDGES = (("north", "y", "west to east"), ("east", "x", "south to north"), ("south", "y", "west to east"),
         ("west", "x", "south to north"))
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"gen_pin_table: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\S+)", body).group(1)
        x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body).groups())
        if x0 <= 0.01:
            edge, along = "west", (y0 + y1) / 2
        elif x1 >= width - 0.01:
            edge, along = "east", (y0 + y1) / 2
        elif y0 <= 0.01:
            edge, along = "south", (x0 + x1) / 2
        elif y1 >= height - 0.2:
            edge, along = "north", (x0 + x1) / 2
        else:
            sys.exit(f"gen_pin_table: {name} lies on no edge")
        direction = DIRECTIONS[re.search(r"DIRECTION (\w+)", body).group(1)]
        pins.append((edge, along, name, direction, layer))
    return width, height, pins


def group_of(name):
    """A bus by its name, scan pins by the chains of each partition and of the top: (name, note, bit)."""
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match:
        return name, "", None
    bus, bit = match.group(1), int(match.group(2))
    if bus.startswith("scan_") and bus != "scan_en":
        return bus, f", lane {bit // 8}" if bit < 32 else ", top", bit
    return bus, "", bit


def render(width, height, pins):
    lines = [BEGIN, ""]
    for edge, axis, order in EDGES:
        groups = {}
        for _, along, name, direction, layer in sorted(pin for pin in pins if pin[0] == edge):
            bus, note, bit = group_of(name)
            entry = groups.setdefault((bus, note), {"bits": [], "at": [], "direction": direction, "layers": set()})
            entry["at"].append(along)
            entry["layers"].add(layer)
            if bit is not None:
                entry["bits"].append(bit)
        if not groups:
            continue
        rows = []
        for (bus, note), entry in sorted(groups.items(), key=lambda item: min(item[1]["at"])):
            bits = entry["bits"]
            label = f"``{bus}[{max(bits)}:{min(bits)}]``{note}" if bits else f"``{bus}``{note}"
            rows.append((label, entry["direction"], "/".join(sorted(entry["layers"])), str(len(entry["at"])),
                         f"{min(entry['at']):.2f}", f"{max(entry['at']):.2f}"))
        header = ("Pins", "Dir", "Layer", "Count", f"{'x' if axis == 'y' else 'y'} from (um)", "to (um)")
        widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
        rule = " ".join("=" * size for size in widths)
        coordinate = f"{axis} = {height if edge == 'north' else width if edge == 'east' else 0:g} um"
        lines += [f"{edge.capitalize()} edge ({coordinate}), {order}:", "", rule,
                  " ".join(cell.ljust(size) for cell, size in zip(header, widths)).rstrip(), rule]
        lines += [" ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, ""]
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/hos_top/final/hos_top.lef")
    parser.add_argument("--doc", default="doc/integration.rst")
    args = parser.parse_args()
    width, height, pins = read_lef(args.lef)
    doc = Path(args.doc).read_text()
    if BEGIN not in doc or END not in doc:
        sys.exit(f"gen_pin_table: {args.doc} has no pin map markers")
    head, rest = doc.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    Path(args.doc).write_text(head + render(width, height, pins) + tail)
    print(f"gen_pin_table: {len(pins)} pins of a {width:g} x {height:g} um die into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
