# Copies a LEF abstract with every shape of one pin moved up by four M4 tracks (0.192 um)
import re
import sys
from decimal import Decimal
from pathlib import Path

source, pin, target = sys.argv[1:4]
text = Path(source).read_text()
block = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", text, flags=re.M | re.S)
if not block:
    sys.exit(f"move_pin: no pin {pin} in {source}")


def move(match):
    x0, y0, x1, y1 = (Decimal(value) for value in match.group(2).split())
    step = Decimal("0.192")
    return f"{match.group(1)}{x0} {y0 + step} {x1} {y1 + step} ;"


moved, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", move, block.group(0))
if not count:
    sys.exit(f"move_pin: pin {pin} has no RECT")
Path(target).write_text(text[:block.start()] + moved + text[block.end():])
print(f"move_pin: {count} shapes of {pin} moved up by 0.192 um")
