#!/usr/bin/env python3
"""Runs of a design's testbench on its RTL, as its design file lists them, with the simulator command from make."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

RUN_SECONDS = 600


def source_list(design, cells):
    lines = [f"models/{name}.sv" for name in design["macros"] if os.path.exists(f"models/{name}.sv")]
    lines += design["files"] + design["bench"]["files"]
    lines += [f"+incdir+{folder}" for folder in design["inc"] + design["bench"]["inc"]]
    lines += [f"-v {path}" for path in cells]
    return lines


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?[\d.]+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def judge(status, lines):
    """Same rule as sign-off's bench check: exit status 0, no BENCH FAIL, and BENCH PASS as the last line."""
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        return failed[0]
    if status != 0:
        return f"exit status {status}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "the last line is not BENCH PASS"
    return None


def summary(found):
    parts = []
    if "cycles" in found:
        parts.append(f"{found['cycles']:,.0f} cycles")
    if found.get("serving_cycles"):
        parts.append(f"serving {found['serving_samples']:.0f}/{found['serving_cycles']:.0f} "
                     f"= {found['serving_samples'] / found['serving_cycles']:.3f}")
    if "window_start_ns" in found and "window_end_ns" in found:
        parts.append(f"window {found['window_start_ns']:.0f} to {found['window_end_ns']:.0f} ns")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command that takes -f FILE")
    parser.add_argument("--top-option", required=True, help="simulator option that names the top")
    parser.add_argument("--cells", action="append", default=[], help="cell models that the RTL instantiates")
    parser.add_argument("--only", action="append", default=[], help="a plusargs entry of the design file")
    args = parser.parse_args()

    name = os.path.splitext(os.path.basename(args.design))[0]
    with open(args.design) as stream:
        design = json.load(stream)
    entries = design["bench"]["plusargs"]
    missing = [entry for entry in args.only if entry not in entries]
    if missing:
        print(f"bench {name}: not a run of {args.design}: {', '.join(missing)}")
        return 1
    if args.only:
        entries = [entry for entry in entries if entry in args.only]
    if not entries:
        print(f"bench {name}: no runs")
        return 1
    absent = [path for path in args.cells if not os.path.isfile(path)]
    if absent:
        print(f"bench {name}: no cell models at {', '.join(absent)}")
        return 1

    # The benches build every clock from the core period in whole picoseconds, so its half must be one too
    period_ns = design["clocks"][0]["period_ns"]
    half_ps = period_ns * 500.0
    if abs(half_ps - round(half_ps)) > 1e-6:
        print(f"bench {name}: +period_ns={period_ns} puts the clock edges off the 1 ps grid")
        return 1

    os.makedirs(args.out, exist_ok=True)
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join(source_list(design, args.cells)) + "\n")
    top = design["bench"]["top"]
    runs = f"{len(entries)} run" + ("s" if len(entries) > 1 else "")
    print(f"bench {name}: {runs} of {top} at +period_ns={period_ns}, logs in {args.out}", flush=True)

    failed = 0
    start = time.monotonic()
    for entry in entries:
        log = os.path.join(args.out, run_name(entry) + ".log")
        command = shlex.split(args.sim) + ["-f", files] + shlex.split(args.top_option) + [top]
        command += entry.split() + [f"+period_ns={period_ns}"]
        with open(log + ".cmd", "w") as stream:
            stream.write(shlex.join(command) + "\n")
        run_start = time.monotonic()
        timed_out = False
        with open(log, "w") as stream:
            try:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            except subprocess.TimeoutExpired:
                timed_out = True
        seconds = time.monotonic() - run_start
        with open(log, errors="replace") as stream:
            lines = stream.read().splitlines()
        fault = f"stopped after {RUN_SECONDS} s" if timed_out else judge(result.returncode, lines)
        detail = summary(figures(lines))
        if fault:
            failed += 1
            print(f"  {entry:<24} FAIL  {seconds:6.1f} s  {fault}", flush=True)
            for line in lines[-10:]:
                print(f"      {line}")
        else:
            print(f"  {entry:<24} pass  {seconds:6.1f} s  {detail}", flush=True)

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"bench {name}: {verdict}, {len(entries) - failed} of {len(entries)} runs passed, "
          f"{time.monotonic() - start:.0f} s")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
