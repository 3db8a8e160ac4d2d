#!/usr/bin/env python3
"""Runs one testbench run on a copy of rtl/ as it is and on copies with hand-made mutations patched in.

The unchanged copy must pass and every patched copy must fail with the bench's own BENCH FAIL line.
"""

import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

# The judge and the source list are the bench runner's own. No byte code is written beside it in tb/.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tb"))
from bench_runs import judge, source_list  # noqa: E402

RUN_SECONDS = 600
RTL = "rtl"
UNCHANGED = "unchanged"


def copy_rtl(folder):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    shutil.copytree(RTL, os.path.join(folder, RTL))


def apply_patch(folder, patch):
    """Applies the patch exactly: no fuzz, no reversed or already applied hunks, no leftovers."""
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "--reject-file=-",
               "-d", folder, "-i", os.path.abspath(patch)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return result.stdout.strip().splitlines()[-1] if result.stdout.strip() else f"exit status {result.returncode}"
    changed = subprocess.run(["diff", "-rq", RTL, os.path.join(folder, RTL)], stdout=subprocess.DEVNULL)
    if changed.returncode != 1:
        return "the patch leaves the RTL as it is"
    return None


def moved(path, folder):
    if path == RTL or path.startswith(RTL + "/"):
        return os.path.join(folder, path)
    return path


def write_files(design, folder, cells):
    copy = dict(design)
    copy["files"] = [moved(path, folder) for path in design["files"]]
    copy["inc"] = [moved(path, folder) for path in design["inc"]]
    files = os.path.join(folder, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join(source_list(copy, cells)) + "\n")
    return files


def first_error(lines):
    """The bench's own failure line, else the simulator's first error, else the last line."""
    for line in lines:
        if line.startswith("BENCH FAIL"):
            return line.strip()
    for line in lines:
        if "error" in line.lower():
            return line.strip()
    return lines[-1].strip() if lines else "no output"


def run(args, design, name, patch):
    folder = os.path.join(args.out, name)
    copy_rtl(folder)
    result = {"name": name, "patch": patch, "status": "-", "seconds": 0.0, "line": "", "failed": False}
    if patch:
        problem = apply_patch(folder, patch)
        if problem:
            result["line"] = f"patch does not apply: {problem}"
            return result
    files = write_files(design, folder, args.cells)
    log = os.path.join(folder, "run.log")
    command = shlex.split(args.sim) + ["-f", files] + shlex.split(args.top_option) + [design["bench"]["top"]]
    command += args.run.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    with open(log + ".cmd", "w") as stream:
        stream.write(shlex.join(command) + "\n")
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = None
    result["seconds"] = time.monotonic() - start
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    if status is None:
        result["status"] = "timeout"
        result["line"] = f"stopped after {RUN_SECONDS} s"
        return result
    result["status"] = str(status)
    fault = judge(status, lines)
    result["failed"] = fault is not None
    # A mutation counts as caught only where the bench itself reported it, not on a build error or a crash
    result["caught"] = status != 0 and any(line.startswith("BENCH FAIL") for line in lines)
    result["line"] = first_error(lines) if fault else "BENCH PASS"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose sources, bench and core period are used")
    parser.add_argument("--bench-top", help="another bench top instead of the design file's")
    parser.add_argument("--bench-file", action="append", default=[], help="the other bench's files")
    parser.add_argument("--run", required=True, help="plusargs of the run, without +period_ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command that takes -f FILE")
    parser.add_argument("--top-option", required=True, help="simulator option that names the top")
    parser.add_argument("--cells", action="append", default=[], help="cell models that the RTL instantiates")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1 from the project's root")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    if args.bench_top:
        design["bench"] = {"top": args.bench_top, "files": args.bench_file, "inc": []}
    names = [os.path.splitext(os.path.basename(patch))[0] for patch in args.patches]
    if len(set(names)) != len(names) or UNCHANGED in names:
        print("mutant runs: every patch needs a name of its own")
        return 1
    missing = [path for path in args.patches + args.cells if not os.path.isfile(path)]
    if missing:
        print(f"mutant runs: no file {', '.join(missing)}")
        return 1

    period = design["clocks"][0]["period_ns"]
    print(f"mutant runs: {args.run} of {design['bench']['top']} at +period_ns={period}, "
          f"{len(args.patches)} patches, logs in {args.out}", flush=True)
    start = time.monotonic()
    results = [run(args, design, UNCHANGED, None)]
    reference_passes = not results[0]["failed"] and results[0]["status"] == "0"
    if reference_passes:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results += list(pool.map(lambda pair: run(args, design, *pair), zip(names, args.patches)))
    wall = time.monotonic() - start

    problems = 0
    print(f"  {'run':<24} {'exit':>7} {'seconds':>8}  verdict     first error line")
    for result in results:
        if result["patch"] is None:
            good = reference_passes
            verdict = "pass" if good else "FAIL"
        else:
            good = result.get("caught", False)
            verdict = "caught" if good else "NOT CAUGHT"
        problems += not good
        print(f"  {result['name']:<24} {result['status']:>7} {result['seconds']:8.1f}  {verdict:<11} {result['line']}")
    skipped = len(args.patches) + 1 - len(results)
    if skipped:
        print(f"  {skipped} patched runs left out, because the unchanged RTL does not pass")
        problems += skipped
    caught = sum(1 for result in results[1:] if result.get("caught"))
    verdict = "PASS" if problems == 0 else "FAIL"
    summary = f"unchanged RTL {'passes' if reference_passes else 'FAILS'}"
    if args.patches:
        summary += f", {caught} of {len(args.patches)} mutations caught"
    print(f"mutant runs: {verdict}, {summary}, {wall:.0f} s wall time")
    return 0 if problems == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
