#!/usr/bin/env python3
"""Text files of a hand-off set: the stress runs' file list and report, the Gray-bus, clock and constraint reports,
the comparison of the top's abstract with release 1.1's, the README and the manifest."""

import argparse
from decimal import Decimal, InvalidOperation
import hashlib
import json
import os
import re
import subprocess
import sys

STRESS_CYCLES = 40000
LEVELS = ("hos_lane", "hos_top")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
GRADES = {
    "1g2": {"name": "1.2 GHz", "release": "2.2", "replaces": "releases 1.1, 2.0 and 2.1",
            "clocks": ("833", "3,333", "8,330")},
    "1g0": {"name": "1.0 GHz", "release": "1.2", "replaces": "release 1.1", "clocks": ("1,000", "4,000", "10,000")},
}


def target(args):
    return f"make handoff-{args.grade}" if args.grade else "make handoff"


def stress_files(args):
    """Sources of the top-level bench, with the project's SRAM models and the kit's flop and clock-gate models."""
    with open(args.design) as stream:
        design = json.load(stream)
    lines = [f"models/{name}.sv" for name in design["macros"] if os.path.exists(f"models/{name}.sv")]
    lines += design["files"] + design["bench"]["files"]
    lines += [f"+incdir+{folder}" for folder in design["inc"] + design["bench"]["inc"]]
    lines.append(f"-v {args.platform}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    print("\n".join(lines))
    return 0


def stress(args):
    """The bench's own lines of each run, where the checker's notes of lanes leaving and joining are only counted."""
    out = [f"# Lane stress runs of the top-level testbench (tb/hos_tb.sv), one a seed. Written by {target(args)} "
           "(flow/handoff.py) from the runs of this build, with the bench's own lines and not the simulator's."]
    failed = []
    for path in args.logs:
        plusargs = re.search(r"stress_(\d+)\.log$", path)
        out += ["", f"## +test=stress +seed={plusargs.group(1) if plusargs else '?'}"]
        with open(path) as stream:
            lines = stream.read().splitlines()
        own = [line for line in lines if re.match(r"\[\d+\] |FIGURE |BENCH ", line)]
        moves = [line for line in own if "checker: lanes" in line]
        out += [line for line in own if line not in moves]
        out.append(f"({len(moves)} lines of lanes leaving and joining the sum left out)")
        cycles = [int(match.group(1)) for line in own for match in [re.match(r"FIGURE cycles (\d+)$", line)] if match]
        for field in ("lane wander: ", "stress: overflows "):
            if not any(field in line for line in own):
                failed.append(f"{path}: no line with '{field.strip()}'")
        if "BENCH PASS" not in own:
            failed.append(f"{path}: no BENCH PASS")
        if not cycles or cycles[0] < STRESS_CYCLES:
            failed.append(f"{path}: {cycles[0] if cycles else 'no'} cycles, under {STRESS_CYCLES}")
    print("\n".join(out))
    for line in failed:
        print(f"handoff stress: {line}", file=sys.stderr)
    return 1 if failed else 0


def check_lines(path, verdict):
    """A check's own lines, from its verdict's first line on, as make shows them."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith(verdict + " ")), None)
    if start is None:
        sys.exit(f"handoff: no {verdict} report in {path}")
    return [line for line in lines[start:] if not line.startswith("[")]


def gray(args):
    out = ["# Gray pointer buses: output of make check-gray-hos_lane and check-gray-hos_top on the final views that",
           f"# this set holds. Written by {target(args)} (flow/handoff.py)."]
    for path in args.logs:
        out += [""] + check_lines(path, "gray_bus")
    print("\n".join(out))
    return 0


def clocks(args):
    out = ["# Clock trees over the top and its four partitions: output of make check-timing-clocks (the flat timing",
           "# check's clock mode, insertion delay and skew at SS) on the netlists, parasitics and constraints of this",
           f"# set. Written by {target(args)} (flow/handoff.py)."]
    out += [""] + check_lines(args.log, "timing")
    print("\n".join(out))
    return 0


def sdc(args):
    """The constraint sessions' reports in level, mode and corner order."""
    out = ["# Hand-off constraints read back in sta, one session a corner, on the hand-off netlist, Liberty and",
           "# SPEF alone (the SRAMs' Liberty is the kit's). Each is compared with the flow's own SDC as OpenROAD",
           "# resolves it on the routed layout with all three corners loaded: the commands that the timer holds, and",
           f"# the worst setup and hold slack of every path group. Written by {target(args)} (flow/handoff_sdc.tcl and",
           "# flow/handoff.py)."]
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.work, f"{level}.{mode}.{corner}.txt")
                if not os.path.exists(path):
                    sys.exit(f"handoff sdc: no report {path}")
                with open(path) as stream:
                    out += [""] + stream.read().rstrip().splitlines()
    print("\n".join(out))
    return 0


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        return word


def read_lef(path):
    """Size, origin, pins and obstructions of the one macro in a LEF file: each pin's direction and its shapes, and
    the obstructions, as (layer, kind, values), with numbers as decimals so that 36.768 equals 36.7680."""
    with open(path) as stream:
        tokens = re.sub(r"#[^\n]*", "", stream.read()).replace(";", " ; ").split()
    macro = {"name": None, "SIZE": None, "ORIGIN": None, "pins": {}, "obs": []}
    pin = layer = None
    in_port = in_obs = False
    index = 0

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    while index < len(tokens):
        word = tokens[index]
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            index = tokens.index(word, index + 1) + 1
        elif word == "MACRO":
            if macro["name"]:
                raise ValueError(f"{path}: a second macro, {tokens[index + 1]}")
            macro["name"] = tokens[index + 1]
            index += 2
        elif word == "PIN":
            pin = tokens[index + 1]
            macro["pins"][pin] = {"direction": None, "shapes": []}
            index += 2
        elif word == "PORT":
            in_port = True
            layer = None
            index += 1
        elif word == "OBS":
            in_obs = True
            index += 1
        elif word == "END":
            if in_port or in_obs:
                in_port = in_obs = False
                index += 1
            else:
                if pin is not None and tokens[index + 1] == pin:
                    pin = None
                index += 2
        else:
            words, index = statement(index)
            if in_obs:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] not in ("WIDTH", "DESIGNRULEWIDTH", "SPACING", "EXCEPTPGNET"):
                    values = words[3:] if len(words) > 2 and words[1] == "MASK" else words[1:]
                    macro["obs"].append((layer, words[0], tuple(map(number, values))))
                continue
            if in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] in ("RECT", "POLYGON", "VIA"):
                macro["pins"][pin]["shapes"].append((layer, words[0], tuple(map(number, words[1:]))))
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is None and words[0] in ("SIZE", "ORIGIN"):
                macro[words[0]] = tuple(number(word) for word in words[1:] if word != "BY")
    if not macro["name"]:
        raise ValueError(f"{path}: no macro")
    for item in macro["pins"].values():
        item["shapes"] = tuple(sorted(item["shapes"], key=str))
    return macro


def grade_setting(grade, name):
    """A setting of the grade's top, as the flow reads it."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    script = (f"if {{[catch {{source flow/platform.tcl; source flow/hos_top_{grade}.cfg.tcl; puts [set {name}]}} "
              "message]} {puts stderr $message; exit 1}\n")
    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", "")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=root, env=environment)
    if result.returncode:
        raise ValueError(f"no setting {name} for hos_top_{grade}: {result.stderr.strip()}")
    return result.stdout.split()


def inside_polygon(points, x, y):
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def covers(shape, x, y):
    """Whether a RECT or POLYGON holds the point, or None for another kind of shape."""
    _, kind, values = shape
    if values[:1] == ("MASK",):
        values = values[2:]
    if not all(isinstance(value, Decimal) for value in values):
        return None
    if kind == "RECT" and len(values) == 4:
        x0, y0, x1, y1 = values
        return min(x0, x1) < x < max(x0, x1) and min(y0, y1) < y < max(y0, y1)
    if kind == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        return inside_polygon(list(zip(values[0::2], values[1::2])), x, y)
    return None


def grid(shapes, *boxes):
    """Centres of the cells of the grid that every edge of the shapes and boxes draws, so that each cell is either
    wholly inside or wholly outside each of them."""
    xs, ys = set(), set()
    for box in boxes:
        xs.update(box[0::2])
        ys.update(box[1::2])
    for _, _, values in shapes:
        xs.update(value for value in values[0::2] if isinstance(value, Decimal))
        ys.update(value for value in values[1::2] if isinstance(value, Decimal))
    xs, ys = sorted(xs), sorted(ys)
    return [((left + right) / 2, (low + high) / 2)
            for left, right in zip(xs, xs[1:]) for low, high in zip(ys, ys[1:])]


def in_box(box, x, y):
    return box[0] < x < box[2] and box[1] < y < box[3]


def in_corner(shape, box):
    """Whether a shape reaches into the open box; a shape that cannot be judged counts as in it."""
    for x, y in grid([shape], box):
        if in_box(box, x, y) and covers(shape, x, y) is not False:
            return True
    return False


def footprint(macro, die, box):
    """The macro's OVERLAP shapes against the die less the box."""
    shapes = [shape for shape in macro["obs"] if shape[0] == "OVERLAP"]
    if not shapes:
        return "none"
    if any(covers(shape, die[0], die[1]) is None for shape in shapes):
        return "unreadable"
    faults = set()
    # OpenROAD drops every obstruction after a layer that the technology LEF lacks, and ASAP7's has no OVERLAP
    first = next(index for index, shape in enumerate(macro["obs"]) if shape[0] == "OVERLAP")
    if any(shape[0] != "OVERLAP" for shape in macro["obs"][first:]):
        faults.add("not last in OBS")
    for x, y in grid(shapes, die, box):
        held = any(covers(shape, x, y) for shape in shapes)
        wanted = in_box(die, x, y) and not in_box(box, x, y)
        if held and in_box(box, x, y):
            faults.add("over the corner")
        elif held and not wanted:
            faults.add("past the die")
        elif wanted and not held:
            faults.add("short of the die")
    return ", ".join(sorted(faults)) or "die less the corner"


def shape_text(shape):
    layer, kind, numbers = shape
    return f"{layer} {kind} {' '.join(str(number) for number in numbers)}"


def lef(args):
    """The top's abstract against release 1.1's: the same size and origin, and the same pins with the same
    directions and shapes. Obstructions are not compared. A grade's abstract leaves the chip's corner free
    (views_lef_cutout of the grade's top): its OVERLAP footprint is the die less that box, and no obstruction or pin
    shape reaches into it."""
    name = "?"
    try:
        reference = read_lef(args.reference)
        name = reference["name"]
        candidate = read_lef(args.lef)
        corner = tuple(map(Decimal, grade_setting(args.grade, "views_lef_cutout"))) if args.grade else ()
        if corner and len(corner) != 4:
            raise ValueError(f"views_lef_cutout is not a box: {' '.join(map(str, corner))}")
    except (OSError, ValueError, IndexError, InvalidOperation) as error:
        print(f"lef_check {name}: FAIL (cannot read: {error})")
        return 1

    failures = 0

    def judge(item, before, after, ok):
        nonlocal failures
        failures += 0 if ok else 1
        print(f"  {item:34} {before:>22} {after:>22}  {'ok' if ok else 'FAIL'}")

    def listing(names):
        if names:
            print(f"    {' '.join(sorted(names)[:12])}{' ...' if len(names) > 12 else ''}")

    print(f"lef_check {name}: {args.lef} against release 1.1's {args.reference}")
    print(f"  {'':34} {'release 1.1':>22} {'this set':>22}")
    judge("macro", reference["name"], candidate["name"], reference["name"] == candidate["name"])
    for key in ("SIZE", "ORIGIN"):
        before, after = (" x ".join(map(str, macro[key])) if macro[key] else "-" for macro in (reference, candidate))
        judge(key, before, after, reference[key] == candidate[key])

    old_pins, new_pins = reference["pins"], candidate["pins"]
    judge("pins", str(len(old_pins)), str(len(new_pins)), len(old_pins) == len(new_pins) and len(old_pins) > 0)
    missing = set(old_pins) - set(new_pins)
    extra = set(new_pins) - set(old_pins)
    judge("pins of release 1.1 missing here", "0", str(len(missing)), not missing)
    listing(missing)
    judge("pins not in release 1.1", "0", str(len(extra)), not extra)
    listing(extra)
    common = set(old_pins) & set(new_pins)
    turned = {pin for pin in common if old_pins[pin]["direction"] != new_pins[pin]["direction"]}
    judge("pins with another direction", "0", str(len(turned)), not turned)
    listing(turned)
    moved = sorted(pin for pin in common if old_pins[pin]["shapes"] != new_pins[pin]["shapes"])
    judge("pins with other shapes", "0", str(len(moved)), not moved)
    for pin in moved[:5]:
        before = [shape_text(shape) for shape in old_pins[pin]["shapes"] if shape not in new_pins[pin]["shapes"]]
        after = [shape_text(shape) for shape in new_pins[pin]["shapes"] if shape not in old_pins[pin]["shapes"]]
        print(f"    {pin}: {'; '.join(before) or '-'} in release 1.1, {'; '.join(after) or '-'} here")
    if len(moved) > 5:
        print(f"    and {len(moved) - 5} more")
    shapes = sum(len(item["shapes"]) for item in old_pins.values())
    print(f"  {len(common)} pins compared, {shapes} shapes in release 1.1")

    if corner:
        print(f"  corner left to the chip (views_lef_cutout): {' '.join(map(str, corner))} um")
        views = []
        for macro in (reference, candidate):
            origin = macro["ORIGIN"] or (Decimal(0), Decimal(0))
            width, height = macro["SIZE"] or (Decimal(0), Decimal(0))
            die = (-origin[0], -origin[1], width - origin[0], height - origin[1])
            box = tuple(value - origin[index % 2] for index, value in enumerate(corner))
            obstructions = [shape for shape in macro["obs"] if shape[0] != "OVERLAP" and in_corner(shape, box)]
            pins = [(pin, shape) for pin, item in macro["pins"].items() for shape in item["shapes"]
                    if in_corner(shape, box)]
            views.append((footprint(macro, die, box), obstructions, pins))
        (old_footprint, old_obs, old_pin), (new_footprint, new_obs, new_pin) = views
        judge("footprint (OVERLAP)", old_footprint, new_footprint, new_footprint == "die less the corner")
        judge("obstructions in the corner", str(len(old_obs)), str(len(new_obs)), not new_obs)
        for shape in new_obs[:5]:
            print(f"    {shape_text(shape)}")
        if len(new_obs) > 5:
            print(f"    and {len(new_obs) - 5} more")
        judge("pin shapes in the corner", str(len(old_pin)), str(len(new_pin)), not new_pin)
        for pin, shape in new_pin[:5]:
            print(f"    {pin}: {shape_text(shape)}")

    if failures:
        print(f"lef_check {name}: FAIL ({failures})")
        return 1
    print(f"lef_check {name}: PASS")
    return 0


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {head.stdout.strip()}" + (", with uncommitted changes" if dirty.stdout.strip() else "")


TITLE = "Gordes-HOS hand-off set"

INTRO = """\
This folder is written by ``{target}`` from {commit} and is rebuilt whole each time, so nothing in it should be
edited. It holds what chip integration needs of ``hos_top``, the Gordes-HOS block, and of ``hos_lane``, the lane
partition that ``hos_top`` places four times (``u_lane0`` to ``u_lane3``). The integration notes of the project
describe the pins, clocks, resets, budgets, power and test rules behind these files.

"""

FILES = """\
Files
-----

================================ =====================================================================================
File                             Contents
================================ =====================================================================================
``LEVEL.gds``                    layout, with the partitions merged into ``hos_top.gds`` and the SRAMs left empty
``LEVEL.lef``                    abstract with pins and obstructions, M1 to M6 for the partition, M1 to M7 for the top
``LEVEL_SS.lib`` (TT, FF)        timing view of the routed level at one corner
``LEVEL.v``                      final netlist. ``hos_top.v`` instantiates ``hos_lane``, whose netlist is
                                 ``hos_lane.v`` and whose timing views are ``hos_lane_CORNER.lib``
``LEVEL.spef``                   parasitics of the routed level, for every corner
``LEVEL.func.sdc``               constraints of the functional mode
``LEVEL.shift.sdc``              constraints of scan shift (every clock at 100 MHz, ``scan_en`` held at 1)
``sdc_check.txt``                the constraints read back on these files in sta, against the flow's own
``gray_bus.txt``                 Gray pointer buses of the elastic buffers, delay and spread at SS
"""

RELEASE_FILES = """\
``lane_stress.txt``              three stress runs of the top-level testbench, each over 40,000 cycles
``metal_change.txt``             log of the metal-only change of release 1.1 on the top
``release_1.0_sums.txt``         the files that release 1.1 keeps from release 1.0, checked against its sums
"""

GRADE_FILES = """\
``lane_stress.txt``              three stress runs of the top-level testbench at a {period} ns ``core_clk`` period, each
                                 over 40,000 cycles
``clock_tree.txt``               insertion delay and skew of ``core_clk`` and the lane clocks over the top and its
                                 partitions at SS
``lef_check.txt``                ``hos_top.lef`` against release 1.1's abstract: size, pin names and pin shapes, and
                                 the corner left to the chip
``abstract_read.txt``            ``hos_top.lef`` as OpenROAD reads it: size, footprint and obstructions by layer
"""

FILES_END = """\
``manifest.txt``                 size and SHA-256 of every other file
================================ =====================================================================================

"""

RELEASE = """\
Release 1.1
-----------

This set is release 1.1. Its ``hos_top`` is the layout of release 1.0 with the handover cancel added on spare cells
in metal and vias alone: no cell was added, removed, moved or resized, and only the wires of the nets that
``metal_change.txt`` lists changed. ``hos_top.lef`` and every ``hos_lane`` file are those of release 1.0, which
``release_1.0_sums.txt`` shows against release 1.0's record. The netlist, parasitics, timing views and GDS of the top
are new.

"""

GRADE = """\
{grade} grade
{underline}

This set is release {release}, the {grade} grade of Gordes-HOS at lower power, a drop-in for {replaces}.
Its clocks are ``core_clk`` at {core} ps, ``lane_rclk0`` to ``lane_rclk3`` at {lane} ps and ``reg_clk`` at {reg} ps. It
has release 1.1's ports, pins and outline, and the same function cycle for cycle. Both levels were laid out again
from the current sources with the grade's constraints, inside release 1.0's outlines, so every file here is new, the
constraints included. ``lef_check.txt`` holds ``hos_top.lef`` to release 1.1's abstract, which is release 1.0's
file: the same size and the same pins, each with the same shapes on the same layers.

The SPEF files of this set are extracted again from each level's routed DEF by OpenROAD, the extractor of the
sign-off tools, with the kit's extraction rules, so their wire capacitance is what sign-off reads of the same layout.
The timing views were written from the same extraction. The constraints' budgets were placed on this set's SPEF.

Register banks of both levels are clock gated by ICGx1 cells with ``scan_en`` on their test enable, and each SRAM's
clock is gated by its access enable. The gates are inside the block and change nothing at its pins.

{corner}"""

COMMON = """\
Parasitics
----------

ASAP7 has one set of extraction rules, so there is one SPEF per level and it serves the slow, typical and fast
corners alike. Read it once for each corner. For a flat analysis, read ``hos_top.spef`` on the top and
``hos_lane.spef`` on each partition instance (``read_spef -path u_lane0`` and so on).

Constraints
-----------

The constraints source no other file. The flow's own constraints place the port budgets at the clock tree's mean
arrival through a helper of the sign-off tools. Here that is resolved once on the routed layout, with SS, TT and FF
loaded together, and each such budget counts from the ``-reference_pin`` register that lies nearest the mean. The
lane inputs and the lane chains' scan ports count from their clock's port instead. Times are in ps and capacitances
in fF, the units of the ASAP7 Liberty files. A driving cell names its cell alone, so each file can be read with any
one corner's libraries. The timing views of both levels were written from the functional constraints without the
port drivers and with ``scan_en`` left free.

``sdc_check.txt`` shows every file read back in sta on this folder's netlist, Liberty and SPEF with the kit's cell
and SRAM Liberty, one corner at a time. The constraints held then equal those written, command for command, and the
worst setup and hold slack of every path group equals the flow's within 0.1 ps. The project's flat timing check
reads this folder too, and first compares every file that it reads with the manifest.

Estimates
---------

The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram7_128x64``. Their Liberty is typical only and is used at
every corner, so the constraints derate their cell delays by 10% instead of 5%, and their power is an estimate of
2.5 mW each. Their Liberty, LEF and models belong to the kit and are not copied here.
"""


CORNER = """\
The chip places its PLL over the south-west corner of ``hos_top``, the square from ({x0}, {y0}) to ({x1}, {y1}) um,
and the routed layout has no cell, pin, wire or via there. The chip must keep every net but the PLL's own off M1 to
M7 in that square. The abstract leaves the square free. Its obstructions cover the die less the square, and an
``OVERLAP`` layer in its ``OBS`` gives the same outline as the block's footprint. ``lef_check.txt`` checks both. The
ASAP7 technology LEF defines no ``OVERLAP`` layer, so OpenROAD drops the footprint with a warning (ODB-0176) and
keeps the obstructions, and a placer that reads the abstract that way takes the whole ``SIZE`` rectangle as the
block's. ``abstract_read.txt`` shows the abstract read both ways. The footprint is the last layer of the ``OBS``
because OpenROAD also drops every obstruction that follows an unknown layer.

"""


def readme(args):
    title = TITLE if not args.grade else f"{TITLE}, {GRADES[args.grade]['name']} grade"
    text = f"{title}\n{'=' * len(title)}\n\n" + INTRO.format(target=target(args), commit=commit()) + FILES
    if args.grade:
        grade = GRADES[args.grade]["name"]
        release = GRADES[args.grade]["release"]
        replaces = GRADES[args.grade]["replaces"]
        core, lane, reg = GRADES[args.grade]["clocks"]
        text += GRADE_FILES.format(period=args.period) + FILES_END
        box = grade_setting(args.grade, "views_lef_cutout")
        corner = CORNER.format(x0=box[0], y0=box[1], x1=box[2], y1=box[3]) if box else ""
        text += GRADE.format(grade=grade, underline="-" * len(f"{grade} grade"), corner=corner, release=release,
                             replaces=replaces, core=core, lane=lane, reg=reg)
    else:
        text += RELEASE_FILES + FILES_END + RELEASE
    print(text + COMMON, end="")
    return 0


def manifest(args):
    rows = []
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if name == "manifest.txt" or not os.path.isfile(path):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        rows.append(f"{digest.hexdigest()}  {os.path.getsize(path):>10}  {name}")
    print(f"# Hand-off set: SHA-256, size in bytes and name of each file. Written by {target(args)} (flow/handoff.py).")
    print("\n".join(rows))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", choices=sorted(GRADES), help="a grade's set rather than release 1.1's")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("stress-files")
    command.add_argument("design")
    command.add_argument("platform")
    command.set_defaults(run=stress_files)
    command = commands.add_parser("stress")
    command.add_argument("logs", nargs="+")
    command.set_defaults(run=stress)
    command = commands.add_parser("gray")
    command.add_argument("logs", nargs="+")
    command.set_defaults(run=gray)
    command = commands.add_parser("clocks")
    command.add_argument("log")
    command.set_defaults(run=clocks)
    command = commands.add_parser("lef")
    command.add_argument("reference")
    command.add_argument("lef")
    command.set_defaults(run=lef)
    command = commands.add_parser("sdc")
    command.add_argument("work")
    command.set_defaults(run=sdc)
    command = commands.add_parser("readme")
    command.add_argument("--period", default="1", help="core_clk period of the stress runs in ns")
    command.set_defaults(run=readme)
    command = commands.add_parser("manifest")
    command.add_argument("folder")
    command.set_defaults(run=manifest)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
