# SHA-256 of layout files, with the GDS writer's time stamps set to zero and a LEF's pins taken in name order, so that
# equal layouts give equal sums.
# With --check FILE, each line "sum  path" of FILE must match the file at that path (under --root).

import argparse
import hashlib
import struct
import sys
from pathlib import Path

STAMPED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: two dates of six 16-bit words each


def gds_sum(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"layout_sum: {path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"layout_sum: {path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in STAMPED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    return digest.hexdigest()


def lef_sum(path):
    lines = path.read_text().splitlines()
    pins = {}
    kept = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 2 and words[0] == "PIN":
            end = next((stop for stop in range(index + 1, len(lines)) if lines[stop].split() == ["END", words[1]]),
                       None)
            if end is None:
                sys.exit(f"layout_sum: {path}: pin {words[1]} has no end")
            pins[words[1]] = "\n".join(lines[index:end + 1])
            index = end + 1
            continue
        kept.append(lines[index])
        index += 1
    text = "\n".join(kept) + "\n" + "\n".join(pins[name] for name in sorted(pins))
    return hashlib.sha256(text.encode()).hexdigest()


def file_sum(path):
    if path.suffix == ".gds":
        return gds_sum(path)
    if path.suffix == ".lef":
        return lef_sum(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="*", type=Path)
parser.add_argument("--check", type=Path)
parser.add_argument("--root", type=Path, default=Path("."))
parser.add_argument("--only", default="", help="with --check, only the lines whose path starts so")
args = parser.parse_args()

if args.check:
    failed = 0
    lines = [line for line in args.check.read_text().splitlines() if line.strip() and not line.startswith("#")]
    lines = [line for line in lines if line.split(maxsplit=1)[1].startswith(args.only)]
    if not lines:
        sys.exit(f"layout_sum: {args.check} lists no file under '{args.only}'")
    for line in lines:
        expected, name = line.split(maxsplit=1)
        path = args.root / name
        if not path.is_file():
            print(f"missing   {name}")
            failed += 1
            continue
        actual = file_sum(path)
        print(f"{'same' if actual == expected else 'DIFFERS':9} {name}")
        failed += actual != expected
    print(f"layout_sum: {len(lines) - failed} of {len(lines)} files match: {'PASS' if not failed else 'FAIL'}")
    sys.exit(1 if failed else 0)

for path in args.files:
    print(f"{file_sum(path)}  {path}")
