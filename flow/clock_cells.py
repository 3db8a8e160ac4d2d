#!/usr/bin/env python3
"""Cells of a level's clock trees by tree, type and flavour, and their sign-off power.

Reads the routed DEF and, with --power, a sign-off run's power/instances.tsv. A buffer, inverter or delay cell on a
clock net belongs to the tree behind a clock gate when its input is driven, through tree cells alone, by an ICG;
the rest belong to the tap's trees (and to the planned trunk at the top).

    python3 flow/clock_cells.py LEVEL.def [--power SIGNOFF_FOLDER]
"""

import argparse
import collections
import re
import sys

TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_def(path):
    masters = {}
    inputs = {}
    drivers = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            text, statement = statement, []
            if text[0] != "-":
                continue
            if section == "COMPONENTS":
                masters[text[1].replace("\\", "")] = text[2]
            else:
                net = text[1]
                clock = "CLOCK" in text
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(text))
                for inst, pin in pins:
                    inst = inst.replace("\\", "")
                    if pin in ("Y", "GCLK"):
                        drivers[net] = inst
                    elif pin in ("A", "CLK") and clock:
                        inputs.setdefault(inst, net)
    return masters, inputs, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--power")
    args = parser.parse_args()
    try:
        masters, inputs, drivers = read_def(args.def_file)
    except OSError as error:
        sys.exit(f"clock_cells: {error}")
    if not masters:
        sys.exit(f"clock_cells: no components in {args.def_file}")

    power = {}
    if args.power:
        path = f"{args.power}/power/instances.tsv"
        try:
            with open(path) as stream:
                header = stream.readline().rstrip("\n").split("\t")
                column = header.index("total_w")
                for line in stream:
                    fields = line.rstrip("\n").split("\t")
                    power[fields[0].replace("\\", "")] = float(fields[column])
        except (OSError, ValueError, IndexError) as error:
            sys.exit(f"clock_cells: cannot read {path}: {error}")

    def tree_of(inst):
        seen = set()
        while inst not in seen:
            seen.add(inst)
            net = inputs.get(inst)
            driver = drivers.get(net)
            if driver is None:
                return "tap"
            if masters.get(driver, "").startswith("ICG"):
                return "gated"
            if not TREE_CELL.match(masters.get(driver, "")):
                return "tap"
            inst = driver
        return "tap"

    table = collections.defaultdict(lambda: [0, 0.0])
    for inst, master in masters.items():
        if not TREE_CELL.match(master) or inst not in inputs:
            continue
        match = re.match(r"^(\w+?)_ASAP7_75t_(R|L|SL)$", master)
        kind, flavour = (match.group(1), FLAVOURS[match.group(2)]) if match else (master, "?")
        row = table[(tree_of(inst), kind, flavour)]
        row[0] += 1
        if args.power:
            if inst not in power:
                sys.exit(f"clock_cells: {inst} has no line in the power report")
            row[1] += power[inst] * 1e3
    gates = [inst for inst, master in masters.items() if master.startswith("ICG")]
    gate_power = sum(power.get(inst, 0.0) for inst in gates) * 1e3

    print(f"Clock tree cells of {args.def_file}" + (f", power from {args.power}" if args.power else ""))
    print(f"  {'tree':6} {'cell':12} {'flavour':8} {'count':>6}" + (f" {'mW':>8}" if args.power else ""))
    totals = collections.defaultdict(lambda: [0, 0.0])
    for (tree, kind, flavour), (count, milliwatts) in sorted(table.items()):
        print(f"  {tree:6} {kind:12} {flavour:8} {count:6d}" + (f" {milliwatts:8.3f}" if args.power else ""))
        totals[tree][0] += count
        totals[tree][1] += milliwatts
    for tree, (count, milliwatts) in sorted(totals.items()):
        print(f"  {tree:6} {'all':12} {'':8} {count:6d}" + (f" {milliwatts:8.3f}" if args.power else ""))
    print(f"  clock gates (ICG)            {len(gates):6d}" + (f" {gate_power:8.3f}" if args.power else ""))


if __name__ == "__main__":
    main()
