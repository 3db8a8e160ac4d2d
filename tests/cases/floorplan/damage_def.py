#!/usr/bin/env python3
"""Writes a damaged copy of a level's DEF, one fault a copy, for the floorplan check's bad-input cases.

pins     a lane pin of the partition moves to the south edge
chain    one scan flop loses its scan input, which cuts its chain in two
keepout  a standard cell of the top moves into the south-west keep-out
sram     an SRAM of the top is flipped about the x axis (FS in DEF, MX in the database)
sparse   the die grows by half its height with one more row at its top, which leaves the cells at about 40%
"""

import re
import sys


def damage(mode, text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    x0, y0 = int(die.group(1)), int(die.group(2))

    if mode == "pins":
        pattern = re.compile(r"(- lane_data\[0\] \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
        return pattern.sub(lambda m: f"{m.group(1)}{m.group(2)} {y0}{m.group(4)}N", text, count=1)

    if mode == "chain":
        nets = text.index("\nNETS ")
        head, tail = text[:nets], text[nets:]
        return head + re.sub(r" \( \S+ SI \)", "", tail, count=1)

    if mode == "keepout":
        pattern = re.compile(r"^(\s+- \S+ (?!fakeram|hos_lane)\w+_ASAP7_75t_\w+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) \w+)", re.M)
        return pattern.sub(lambda m: f"{m.group(1)}{x0 + 2000} {y0 + 2160}{m.group(2)}", text, count=1)

    if mode == "sram":
        pattern = re.compile(r"^(\s+- \S+ fakeram\w+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )\w+", re.M)
        return pattern.sub(lambda m: f"{m.group(1)}FS", text, count=1)

    if mode == "sparse":
        x1, y1 = int(die.group(3)), int(die.group(4))
        grown = y0 + (y1 - y0) * 3 // 2
        row = re.search(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) (.*)$", text, re.M)
        extra = f"ROW ROW_sparse {row.group(2)} {row.group(3)} {grown - 2160} {row.group(5)} {row.group(6)}\n"
        text = text.replace(die.group(0), f"DIEAREA ( {x0} {y0} ) ( {x1} {grown} )", 1)
        return text.replace(row.group(0) + "\n", row.group(0) + "\n" + extra, 1)

    raise ValueError(f"unknown fault {mode}")


def main():
    mode, source, target = sys.argv[1:4]
    with open(source) as stream:
        text = stream.read()
    damaged = damage(mode, text)
    if damaged == text:
        print(f"damage_def: {mode} found nothing to change in {source}")
        return 1
    with open(target, "w") as stream:
        stream.write(damaged)
    print(f"damage_def: {mode} applied to a copy of {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
