#!/usr/bin/env python3
"""Bad inputs for the checks that read the hand-off set, each a damaged copy in a case folder:

sdc       the partition's functional constraints with one core-side input budget moved from 400 to 380 ps
manifest  the manifest with the sum of the top's SPEF changed
signoff   the top's sign-off report with the worst core_clk setup slack at SS 50 ps better than it was
"""

import argparse
import os
import re
import shutil
import sys


def sdc(args):
    os.makedirs(args.out, exist_ok=True)
    for name in ("hos_lane.v", "hos_lane.spef"):
        target = os.path.join(args.out, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(args.handoff, name)), target)
    shutil.copy(os.path.join(args.work, "hos_lane.func.flow.tsv"), args.out)
    with open(os.path.join(args.handoff, "hos_lane.func.sdc")) as stream:
        text = stream.read()
    budget = r"^(set_input_delay )400\.0000( -clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{dsk_go\}\])$"
    text, count = re.subn(budget, r"\g<1>380.0000\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("damage_handoff: no 400 ps budget on dsk_go")
    with open(os.path.join(args.out, "hos_lane.func.sdc"), "w") as stream:
        stream.write(text)
    print(f"damage_handoff: dsk_go budget 380 ps in {args.out}/hos_lane.func.sdc")


def manifest(args):
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.handoff, "manifest.txt")) as stream:
        text = stream.read()
    text, count = re.subn(r"^([0-9a-f]{63})([0-9a-f])(\s+\d+\s+hos_top\.spef)$",
                          lambda match: match.group(1) + ("1" if match.group(2) == "0" else "0") + match.group(3),
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit("damage_handoff: no hos_top.spef in the manifest")
    with open(os.path.join(args.out, "manifest.txt"), "w") as stream:
        stream.write(text)
    print(f"damage_handoff: hos_top.spef's sum changed in {args.out}/manifest.txt")


def signoff(args):
    shift_ps = 50.0
    folder = os.path.join(args.out, "timing", "func", "SS")
    os.makedirs(folder, exist_ok=True)
    for check in ("setup", "hold"):
        shutil.copy(os.path.join(args.signoff, "timing", "func", "SS", f"{check}.rpt"), folder)
    path = os.path.join(folder, "setup.rpt")
    with open(path) as stream:
        lines = stream.read().splitlines()
    group = None
    old = None
    for index, line in enumerate(lines):
        match = re.match(r"^Path Group: (.+)$", line)
        if match:
            group = match.group(1)
        match = re.match(r"^(\s+)(-?[0-9.]+)(\s+slack \(\w+\))$", line)
        if match and group == "core_clk":
            old = float(match.group(2))
            lines[index] = f"{match.group(1)}{old + shift_ps / 1000:.4f}{match.group(3)}"
            break
    if old is None:
        sys.exit("damage_handoff: no core_clk group in setup.rpt")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # The run's figure moves with it, so that the report stays whole and only the slack is wrong
    with open(os.path.join(args.signoff, "report.json")) as stream:
        report = stream.read()
    report, count = re.subn(r'("setup_slack_func_SS_ns": )(-?[0-9.eE+-]+)',
                            lambda match: f"{match.group(1)}{float(match.group(2)) + shift_ps / 1000:.6f}", report,
                            count=1)
    if count != 1:
        sys.exit("damage_handoff: no setup_slack_func_SS_ns in report.json")
    with open(os.path.join(args.out, "report.json"), "w") as stream:
        stream.write(report)
    print(f"damage_handoff: core_clk setup at SS {old:.4f} ns made {old + shift_ps / 1000:.4f} ns in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sdc")
    command.add_argument("handoff")
    command.add_argument("work")
    command.add_argument("out")
    command.set_defaults(run=sdc)
    command = commands.add_parser("manifest")
    command.add_argument("handoff")
    command.add_argument("out")
    command.set_defaults(run=manifest)
    command = commands.add_parser("signoff")
    command.add_argument("signoff")
    command.add_argument("out")
    command.set_defaults(run=signoff)
    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
