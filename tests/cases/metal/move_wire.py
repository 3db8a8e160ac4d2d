# Copies a routed DEF with the first wire point of one net moved by one track, a change outside any list
import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
start = re.search(r"^NETS\s+\d+\s*;", text, flags=re.M).end()
match = re.compile(r"\+ ROUTED (M\d) \( (\d+) (\d+) \)").search(text, start)
if not match:
    sys.exit("move_wire: no routed net")
moved = f"+ ROUTED {match.group(1)} ( {int(match.group(2)) + 36} {match.group(3)} )"
Path(sys.argv[2]).write_text(text[:match.start()] + moved + text[match.end():])
print(f"move_wire: moved the first point of the net before byte {match.start()}")
