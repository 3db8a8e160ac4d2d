#!/usr/bin/env python3
"""Writes a damaged copy of a placed DEF, one fault a copy, for the placement rules' bad-input cases.

macro   an SRAM is added across the die's west edge, flipped about the x axis
supply  the first cell's VDD pin is moved onto a signal net
"""

import re
import sys


def damage(mode, text):
    if mode == "macro":
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", text, re.M)
        count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        x0, y0 = int(die.group(1)), int(die.group(2))
        stray = f"    - u_stray_sram fakeram7_128x64 + FIXED ( {x0 - 4000} {y0 + 2160} ) FS ;\n"
        text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + 1} ;", 1)
        return text.replace("END COMPONENTS", stray + "END COMPONENTS", 1)

    if mode == "supply":
        cell = re.search(r"^COMPONENTS \d+ ;\s+- (\S+) ", text, re.M).group(1)
        start = text.index("\nNETS ")
        head, tail = text[:start], text[start:]
        return head + re.sub(r"^(\s+- \S+)", rf"\1 ( {re.escape(cell)} VDD )", tail, count=1, flags=re.M)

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
