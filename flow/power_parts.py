#!/usr/bin/env python3
"""Power of one sign-off run by part, and the flops' power by unit.

Reads the run's report.json and power/instances.tsv (a folder that `signoff run` wrote). Flops keep their
hierarchical names in the report, other cells do not, so only flops and clock gates are summed by unit.

    python3 flow/power_parts.py SIGNOFF_FOLDER [--depth N] [--partition PARTITION_SIGNOFF_FOLDER]

With --partition, each partition instance counts at that run's power_mw, and the rest of macro_power_mw beyond the
SRAMs' Liberty power is the power that the limits add to each SRAM.
"""

import argparse
import collections
import json
import re
import sys

FLOP = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
PARTITION = re.compile(r"^hos_lane$")


def unit_of(instance, depth):
    """The instance's first DEPTH levels of hierarchy that name a module instance (u_...), or 'top'."""
    name = instance.lstrip("\\")
    parts = []
    for part in re.split(r"\.(?![^\[]*\])", name)[:-1]:
        if not part.startswith("u_") and not part.startswith("g_"):
            break
        parts.append(re.sub(r"\[\d+\]$", "", part) if part.startswith("g_") else part)
    parts = [part for part in parts if part.startswith("u_")][:depth]
    return ".".join(parts) if parts else "(level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--partition")
    args = parser.parse_args()
    partition_mw = None
    if args.partition:
        with open(f"{args.partition}/report.json") as stream:
            partition_figures = json.load(stream)["figures"]
        if "power_mw" not in partition_figures:
            sys.exit(f"power_parts: {args.partition}/report.json has no power_mw")
        partition_mw = partition_figures["power_mw"]

    with open(f"{args.folder}/report.json") as stream:
        figures = json.load(stream)["figures"]
    needed = ["power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
              "leakage_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"power_parts: {args.folder}/report.json has no {', '.join(missing)}")

    totals = collections.Counter()
    counts = collections.Counter()
    flops = collections.defaultdict(lambda: [0, 0.0])
    gates = collections.defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(f"{args.folder}/power/instances.tsv") as stream:
        head = stream.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or "total_w" not in head:
            sys.exit(f"power_parts: unexpected head line in instances.tsv: {head}")
        total_column = head.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                sys.exit(f"power_parts: unparsed line in instances.tsv: {line.strip()}")
            instance, cell = fields[0], fields[1]
            watts = float(fields[total_column])
            rows += 1
            if SRAM.match(cell):
                kind = "SRAM (Liberty view)"
            elif PARTITION.match(cell):
                kind = "partition (its own run)"
            elif FLOP.match(cell):
                kind = "flops"
                entry = flops[unit_of(instance, args.depth)]
                entry[0] += 1
                entry[1] += watts
            elif GATE.match(cell):
                kind = "clock gates"
                entry = gates[unit_of(instance, args.depth)]
                entry[0] += 1
                entry[1] += watts
            else:
                kind = "other cells"
            totals[kind] += watts * 1e3
            counts[kind] += 1
    if not rows:
        sys.exit("power_parts: instances.tsv holds no instance")

    power = figures["power_mw"]
    macro = figures["macro_power_mw"]
    print(f"Sign-off power of {args.folder}")
    print()
    print(f"{'level total (power_mw)':40s} {power:8.3f} mW")
    print(f"{'macros (macro_power_mw)':40s} {macro:8.3f} mW")
    print(f"{'own logic (power_mw - macro_power_mw)':40s} {power - macro:8.3f} mW")
    for name in ["sequential_power_mw", "clock_power_mw", "combinational_power_mw", "leakage_power_mw"]:
        print(f"  {name:38s} {figures[name]:8.3f} mW")
    print()
    print("By instance kind, from instances.tsv (a macro's own run and added power are in macro_power_mw only):")
    for kind in ["SRAM (Liberty view)", "partition (its own run)", "flops", "clock gates", "other cells"]:
        print(f"  {kind:38s} {counts[kind]:7d} {totals[kind]:8.3f} mW")
    rest = macro - totals["SRAM (Liberty view)"]
    if partition_mw is not None:
        partitions = counts["partition (its own run)"] * partition_mw
        print(f"  {'partitions at their own run':38s} {counts['partition (its own run)']:7d} {partitions:8.3f} mW")
        rest -= partitions
        print(f"  {'power that the limits add to the SRAMs':38s} {counts['SRAM (Liberty view)']:7d} {rest:8.3f} mW")
    elif macro:
        print(f"  {'rest of macro_power_mw':38s} {'':7s} {rest:8.3f} mW")
    print()
    print(f"Flops and clock gates by unit (first {args.depth} levels):")
    print(f"  {'unit':32s} {'flops':>6s} {'mW':>8s} {'gates':>6s} {'mW':>8s}")
    for unit in sorted(set(flops) | set(gates), key=lambda name: -flops[name][1]):
        print(f"  {unit:32s} {flops[unit][0]:6d} {flops[unit][1] * 1e3:8.3f} {gates[unit][0]:6d} "
              f"{gates[unit][1] * 1e3:8.3f}")


if __name__ == "__main__":
    main()
