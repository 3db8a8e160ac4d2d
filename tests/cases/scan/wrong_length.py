#!/usr/bin/env python3
"""Writes a copy of a chain report in which chain 3 claims one flop more than it has."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()
damaged = re.sub(r"^(chain\s+3\s+\S+\s+)(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 1}", text, count=1, flags=re.M)
if damaged == text:
    print(f"wrong_length: no chain 3 in {source}")
    sys.exit(1)
with open(target, "w") as stream:
    stream.write(damaged)
print(f"wrong_length: chain 3 one flop longer in a copy of {source}")
