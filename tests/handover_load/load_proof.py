#!/usr/bin/env python3
"""Formal comparison of the lane's phasor banks behind the handover as it is and behind a patched copy."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
HANDOVER = "rtl/hos_handover.sv"

# Modules below the load path, in the order of the design's file list
RTL_FILES = [
    "rtl/hos_clock_gate.sv",
    "rtl/hos_sync.sv",
    "rtl/hos_reset_sync.sv",
    "rtl/hos_lane_input.sv",
    "rtl/hos_elastic_buffer.sv",
    "rtl/hos_lane_lock.sv",
    "rtl/hos_deskew_line.sv",
    "rtl/hos_nco_table.sv",
    "rtl/hos_nco.sv",
    "rtl/hos_cmul.sv",
    "rtl/hos_lane_regs.sv",
    "rtl/hos_lane.sv",
    "rtl/hos_handover.sv",
    "rtl/hos_tracker_regs.sv",
]
BENCH_FILES = ["icg_blackbox.sv", "hos_load_path.sv", "hos_load_miter.sv"]


def fail(message):
    print(f"load proof: {message}")
    sys.exit(1)


def patched_handover(patch, folder):
    """A copy of the handover with the patch applied exactly, and its module renamed."""
    copy = os.path.join(folder, "patched")
    os.makedirs(os.path.join(copy, "rtl"))
    shutil.copy(os.path.join(ROOT, HANDOVER), os.path.join(copy, HANDOVER))
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "--reject-file=-",
               "-d", copy, "-i", os.path.abspath(patch)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply to {HANDOVER}: {result.stdout.strip()}")
    with open(os.path.join(copy, HANDOVER)) as stream:
        text = stream.read()
    with open(os.path.join(ROOT, HANDOVER)) as stream:
        if stream.read() == text:
            fail(f"{patch} leaves {HANDOVER} as it is")
    text, count = re.subn(r"^module hos_handover \(", "module hos_handover_changed (", text, flags=re.M)
    if count != 1:
        fail(f"no module hos_handover in the patched {HANDOVER}")
    target = os.path.join(folder, "hos_handover_changed.sv")
    with open(target, "w") as stream:
        stream.write(text)
    return target


def changed_path(folder):
    """The load path with the patched handover in place."""
    with open(os.path.join(HERE, "hos_load_path.sv")) as stream:
        text = stream.read()
    text, modules = re.subn(r"^module hos_load_path \(", "module hos_load_path_changed (", text, flags=re.M)
    text, instances = re.subn(r"^  hos_handover u_handover \(", "  hos_handover_changed u_handover (", text,
                              flags=re.M)
    if modules != 1 or instances != 1:
        fail("hos_load_path.sv has no single module and handover instance to rename")
    target = os.path.join(folder, "hos_load_path_changed.sv")
    with open(target, "w") as stream:
        stream.write(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="change to rtl/hos_handover.sv, applied with patch -p1")
    parser.add_argument("--out", required=True, help="output folder, cleared first")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the solver")
    args = parser.parse_args()

    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    out = os.path.abspath(args.out)

    sources = [os.path.join(ROOT, path) for path in RTL_FILES]
    sources += [os.path.join(HERE, name) for name in BENCH_FILES]
    sources += [patched_handover(args.patch, out), changed_path(out)]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # The solver's folder takes flat copies, so the job names the files by their base names
    names = [os.path.basename(path) for path in sources]
    job = os.path.join(out, "load.sby")
    with open(job, "w") as stream:
        stream.write("[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n")
        stream.write(f"read_slang --top hos_load_miter {' '.join(names)}\n")
        stream.write("prep -top hos_load_miter\n\n[files]\n")
        stream.write("\n".join(sources) + "\n")

    # The solver runs in a session of its own, so that a time-out ends its children too
    start = time.time()
    process = subprocess.Popen(["sby", "-f", "load.sby"], cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=args.timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        status = None
    seconds = time.time() - start
    with open(os.path.join(out, "sby.log"), "w") as stream:
        stream.write(output)

    # sby ends on DONE (PASS, rc=0) for a proof and DONE (FAIL, rc=2) for a counterexample
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", output)
    verdict = done[-1][0] if done else "NO VERDICT"
    trace = os.path.join(out, "load", "engine_0", "trace.vcd")
    patch = os.path.relpath(os.path.abspath(args.patch), ROOT)
    if status is None:
        fail(f"{patch}: no answer within {args.timeout} s")
    print(f"load proof: {patch}: {verdict} after {seconds:.0f} s (solver log {os.path.join(args.out, 'sby.log')})")
    if verdict == "PASS" and status == 0:
        print(f"load proof: {patch}: PROVED, the lane's bank select and Doppler words are equal in every cycle")
        return
    if verdict == "FAIL" and os.path.isfile(trace):
        fail(f"{patch}: NOT PROVED, counterexample in {os.path.join(args.out, 'load', 'engine_0', 'trace.vcd')}")
    for line in output.splitlines()[-15:]:
        print(line)
    fail(f"{patch}: NOT PROVED, no verdict from the solver (exit status {status})")


if __name__ == "__main__":
    main()
