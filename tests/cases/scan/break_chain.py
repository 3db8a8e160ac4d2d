#!/usr/bin/env python3
"""Writes a copy of a netlist in which the middle scan flop of the first chain found takes its scan input from
a constant, so that every bit shifted in before it is lost."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()
inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if not inputs:
    print(f"break_chain: no scan inputs in {source}")
    sys.exit(1)
middle = inputs[len(inputs) // 2]
with open(target, "w") as stream:
    stream.write(text[:middle.start()] + ".SI(1'b0)" + text[middle.end():])
print(f"break_chain: scan input {middle.group(1).strip()} tied low in a copy of {source}")
