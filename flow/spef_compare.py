#!/usr/bin/env python3
"""Total capacitance of each net in two SPEF files of one layout, compared net by net.

Used to set the hand-off set's SPEF against the parasitics that the sign-off command extracts from the same layout
(its parasitics/SS.spef). Prints the sums over the nets that both files hold, the spread of the ratio second/first
over those nets, and any nets named. It reports and judges nothing; a file that cannot be read, or two files with
no net in common, end it with an error.

    python3 flow/spef_compare.py FIRST.spef SECOND.spef [NET ...]
"""

import re
import statistics
import sys


def net_caps(path):
    """Total capacitance in pF of every *D_NET, by net name."""
    names = {}
    caps = {}
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if not caps:
        raise ValueError(f"{path}: no *D_NET")
    return caps


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    first, second = net_caps(argv[1]), net_caps(argv[2])
    common = sorted(name for name in first if name in second and first[name] > 0)
    if not common:
        print("spef_compare: no net in common")
        return 1
    ratios = sorted(second[name] / first[name] for name in common)

    def quantile(q):
        return ratios[min(len(ratios) - 1, int(q * len(ratios)))]

    print(f"first:  {argv[1]} ({len(first)} nets)")
    print(f"second: {argv[2]} ({len(second)} nets)")
    print(f"nets in both with capacitance: {len(common)}")
    total_first = sum(first[name] for name in common)
    total_second = sum(second[name] for name in common)
    print(f"total capacitance: first {total_first:.2f} pF, second {total_second:.2f} pF, "
          f"ratio {total_second / total_first:.3f}")
    print(f"ratio second/first by net: median {statistics.median(ratios):.3f}, 10% {quantile(0.1):.3f}, "
          f"90% {quantile(0.9):.3f}, 99% {quantile(0.99):.3f}, least {ratios[0]:.3f}, most {ratios[-1]:.3f}")
    for name in argv[3:]:
        if name in first and name in second:
            print(f"net {name}: first {1000 * first[name]:.3f} fF, second {1000 * second[name]:.3f} fF")
        else:
            print(f"net {name}: not in both files")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError) as error:
        print(f"spef_compare: {error}")
        sys.exit(1)
