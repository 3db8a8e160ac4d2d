#!/usr/bin/env python3
"""Cuts a box out of a block's LEF abstract, once the routed DEF shows that nothing of the block lies in it."""

import argparse
from decimal import Decimal
import os
import re
import sys

# DEF orientation as a map of a shape's offset from the placement point
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
TURNED = {"W", "E", "FW", "FE"}

# DEF sections that hold no shape of the block
PLAIN_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "SLOTS", "PINPROPERTIES",
                  "COMPONENTMASKSHIFT", "STYLES"}
PLAIN_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY",
                    "HISTORY", "NAMESCASESENSITIVE"}


class Unreadable(Exception):
    pass


def number(text):
    return format(text.normalize(), "f") if isinstance(text, Decimal) else str(text)


def lef_tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r'"[^"]*"', '""', text)
    return text.replace(";", " ; ").split()


# LEF inputs

def read_tech(path):
    """Default wire width of each layer and the shapes of each fixed via, in microns."""
    tokens = lef_tokens(path)
    widths, vias = {}, {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "SPACING", "UNITS", "PROPERTYDEFINITIONS",
                    "NONDEFAULTRULE"):
            name = tokens[index + 1] if word not in ("SPACING", "UNITS", "PROPERTYDEFINITIONS") else word
            end = index + 1
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            body = tokens[index + 2:end]
            if word == "LAYER" and body[:2] == ["TYPE", "ROUTING"]:
                for position, item in enumerate(body):
                    if item == "WIDTH" and body[position - 1] == ";":
                        widths[name] = Decimal(body[position + 1])
                        break
            elif word == "VIA":
                vias[name] = via_shapes(body)
            index = end + 2
        else:
            index += 1
    return widths, vias


def via_shapes(body):
    shapes = []
    layer = None
    position = 0
    while position < len(body):
        if body[position] == "LAYER":
            layer = body[position + 1]
        elif body[position] == "RECT":
            values = body[position + 1:body.index(";", position)]
            if values[0] == "MASK":
                values = values[2:]
            shapes.append((layer,) + tuple(Decimal(value) for value in values[:4]))
        position += 1
    return shapes


def read_sizes(paths):
    """Width and height of every macro in the cell, SRAM and partition LEF files, in microns."""
    sizes = {}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            if tokens[index] == "PROPERTYDEFINITIONS":
                index = tokens.index("PROPERTYDEFINITIONS", index + 1) + 1
            elif tokens[index] == "MACRO":
                name = tokens[index + 1]
                end = index + 2
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    if tokens[end] == "SIZE" and name not in sizes:
                        sizes[name] = (Decimal(tokens[end + 1]), Decimal(tokens[end + 3]))
                    end += 1
                index = end + 2
            else:
                index += 1
    return sizes


# DEF layout

class Layout:
    def __init__(self, tech_widths, tech_vias, sizes, box_microns):
        self.tech_widths = tech_widths
        self.tech_vias = tech_vias
        self.sizes = sizes
        self.box_microns = box_microns
        self.design = "?"
        self.dbu = None
        self.die = None
        self.box = None
        self.vias = {}
        self.rule_widths = {}
        self.widths = {}
        self.counts = {"cells": 0, "pins": 0, "pin shapes": 0, "special wiring": 0, "wiring": 0, "fill": 0}
        self.found = []
        self.blockages = []

    # Shapes in database units

    def units(self, value):
        return int(round(Decimal(value) * self.dbu))

    def inside(self, x0, y0, x1, y1):
        bx0, by0, bx1, by1 = self.box
        return x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0

    def shape(self, kind, name, layer, rect):
        x0, y0, x1, y1 = rect
        rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if self.inside(*rect):
            self.found.append((kind, name, layer, rect))

    def via(self, kind, name, via, x, y, orient="N"):
        if via in self.vias:
            shapes = self.vias[via]
        elif via in self.tech_vias:
            shapes = [(layer,) + tuple(self.units(value) for value in values)
                      for layer, *values in self.tech_vias[via]]
        else:
            raise Unreadable(f"via {via} of {name} is defined neither in the DEF nor in the technology LEF")
        turn = ORIENTS[orient]
        for layer, x0, y0, x1, y1 in shapes:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            self.shape(kind, name, layer, (x + ax, y + ay, x + bx, y + by))
        return [shape[0] for shape in shapes]

    def wire_width(self, layer):
        """The widest that a regular wire on the layer can be: its default width or any rule's."""
        if layer not in self.widths:
            widths = [self.units(self.tech_widths[layer])] if layer in self.tech_widths else []
            widths += self.rule_widths.get(layer, [])
            if not widths:
                raise Unreadable(f"no wire width for layer {layer}")
            self.widths[layer] = max(widths)
        return self.widths[layer]

    # Sections

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"(?m)^\s*#[^\n]*", "", text)
        section = None
        for chunk in text.split(";"):
            words = chunk.split()
            while words and words[0] == "END":
                section = None
                words = words[2:]
            if not words:
                continue
            if section is None:
                head = words[0]
                if head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                            "FILLS") or head in PLAIN_SECTIONS:
                    section = head
                elif head == "DESIGN":
                    self.design = words[1]
                elif head == "UNITS":
                    self.dbu = int(words[3])
                elif head == "DIEAREA":
                    points = self.points(words[1:])
                    xs, ys = [point[0] for point in points], [point[1] for point in points]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                    self.box = tuple(self.units(value) for value in self.box_microns)
                    if any(Decimal(value) * self.dbu != unit for value, unit in zip(self.box_microns, self.box)):
                        raise Unreadable("the box is off the DEF's database grid")
                    x0, y0, x1, y1 = self.box
                    if not (self.die[0] <= x0 < x1 <= self.die[2] and self.die[1] <= y0 < y1 <= self.die[3]):
                        raise Unreadable("the box does not lie on the DEF's die")
                elif head not in PLAIN_STATEMENTS:
                    raise Unreadable(f"unknown DEF statement {head}")
                continue
            if section in PLAIN_SECTIONS:
                continue
            if words[0] != "-":
                raise Unreadable(f"unexpected text in {section}: {' '.join(words[:6])}")
            if self.box is None and section not in ("VIAS", "NONDEFAULTRULES"):
                raise Unreadable("no UNITS or DIEAREA ahead of the shapes")
            if section == "VIAS":
                self.read_via(words)
            elif section == "NONDEFAULTRULES":
                self.read_rule(words)
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words)
            elif section == "BLOCKAGES":
                self.blockages.append(" ".join(words[1:]))
            elif section in ("SPECIALNETS", "NETS"):
                self.read_net(words, section == "SPECIALNETS")
            elif section == "FILLS":
                self.read_fill(words)
        if self.die is None:
            raise Unreadable("no DIEAREA")

    def points(self, words):
        points, last = [], (None, None)
        index = 0
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            x, y = words[index + 1:index + 3]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(last)
            index = close + 1
        return points

    def read_via(self, words):
        name = words[1]
        statement = " ".join(words[2:])
        rects = []
        for match in re.finditer(r"\+ (?:RECT|POLYGON) (\S+)(?: \+ MASK \d+)?((?: \( -?\d+ -?\d+ \))+)", statement):
            xs = [int(value) for value in match.group(2).split() if value not in "()"][0::2]
            ys = [int(value) for value in match.group(2).split() if value not in "()"][1::2]
            rects.append((match.group(1), min(xs), min(ys), max(xs), max(ys)))
        fields = {}
        for option in statement.split("+"):
            items = option.split()
            if items:
                fields[items[0]] = items[1:]
        if "VIARULE" in fields:
            cut_x, cut_y = map(int, fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = map(int, fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
            rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
            offsets = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
            # Odd totals round outwards, so that a via can only grow
            half_x = (columns * cut_x + (columns - 1) * space_x + 1) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y + 1) // 2
            shapes = [(cut, -half_x, -half_y, half_x, half_y, 0, 0),
                      (bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y,
                       offsets[0], offsets[1]),
                      (top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y, offsets[2], offsets[3])]
            rects = [(layer, x0 + origin_x + dx, y0 + origin_y + dy, x1 + origin_x + dx, y1 + origin_y + dy)
                     for layer, x0, y0, x1, y1, dx, dy in shapes]
        if not rects:
            raise Unreadable(f"via {name} has no shapes that this script reads")
        self.vias[name] = rects

    def read_rule(self, words):
        for index, word in enumerate(words):
            if word == "LAYER" and "WIDTH" in words[index:index + 4]:
                width = words[words.index("WIDTH", index) + 1]
                self.rule_widths.setdefault(words[index + 1], []).append(int(width))

    def read_component(self, words):
        name, master = words[1], words[2]
        self.counts["cells"] += 1
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
                break
        else:
            raise Unreadable(f"cell {name} ({master}) is not placed")
        if master not in self.sizes:
            raise Unreadable(f"no LEF size for {master} of cell {name}")
        width, height = (self.units(value) for value in self.sizes[master])
        if orient in TURNED:
            width, height = height, width
        self.shape("cell", f"{name} ({master})", "-", (x, y, x + width, y + height))

    def read_pin(self, words):
        name = words[1]
        self.counts["pins"] += 1
        pending = []
        for option in " ".join(words[2:]).split(" + "):
            items = option.replace("+", " ").split()
            if not items:
                continue
            if items[0] == "LAYER":
                points = self.points(items[items.index("("):])
                pending.append(("rect", items[1], points))
            elif items[0] == "POLYGON":
                pending.append(("rect", items[1], self.points(items[items.index("("):])))
            elif items[0] == "VIA":
                pending.append(("via", items[1], self.points(items[items.index("("):])))
            elif items[0] in ("PLACED", "FIXED", "COVER"):
                x, y = int(items[2]), int(items[3])
                turn = ORIENTS[items[5]]
                for kind, layer, points in pending:
                    self.counts["pin shapes"] += 1
                    moved = [turn(*point) for point in points]
                    if kind == "via":
                        self.via("pin", name, layer, x + moved[0][0], y + moved[0][1])
                        continue
                    xs, ys = [point[0] for point in moved], [point[1] for point in moved]
                    self.shape("pin", name, layer, (x + min(xs), y + min(ys), x + max(xs), y + max(ys)))
                pending = []
        if pending:
            raise Unreadable(f"pin {name} has shapes but no placement")

    def read_fill(self, words):
        self.counts["fill"] += 1
        if words[1] == "VIA":
            for x, y in self.points(words[words.index("("):]):
                self.via("fill", words[2], words[2], x, y)
            return
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] in ("RECT", "POLYGON"):
                start = index + 1
                end = start
                while end < len(words) and words[end] == "(":
                    end = words.index(")", end) + 1
                points = self.points(words[start:end])
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                self.shape("fill", layer, layer, (min(xs), min(ys), max(xs), max(ys)))
                index = end
            else:
                index += 1

    def read_net(self, words, special):
        name = words[1]
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_wiring(name, words, index + 2, special)
            elif key == "SHIELD" and special:
                index = self.read_wiring(name, words, index + 3, special)
            elif key in ("RECT", "POLYGON") and special:
                layer = words[index + 2]
                end = index + 3
                while end < len(words) and words[end] == "(":
                    end = words.index(")", end) + 1
                points = self.points(words[index + 3:end])
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                self.counts["special wiring"] += 1
                self.shape("special net", name, layer, (min(xs), min(ys), max(xs), max(ys)))
                index = end
            elif key == "VIA" and special:
                via = words[index + 2]
                orient = words[index + 3] if words[index + 3] in ORIENTS else "N"
                start = index + 3 + (orient == words[index + 3])
                end = start
                while end < len(words) and words[end] == "(":
                    end = words.index(")", end) + 1
                for x, y in self.points(words[start:end]):
                    self.counts["special wiring"] += 1
                    self.via("special net", name, via, x, y, orient)
                index = end
            elif key in ("SUBNET", "VPIN"):
                raise Unreadable(f"net {name} has a {key}, which this script does not read")
            else:
                index += 2

    def read_wiring(self, name, words, index, special):
        kind = "special net" if special else "net"
        layer = words[index]
        index += 1
        if special:
            width = int(words[index])
            index += 1
        else:
            width = self.wire_width(layer)
        last = None
        virtual = False
        while index < len(words):
            word = words[index]
            if word == "NEW":
                layer = words[index + 1]
                index += 2
                if special:
                    width = int(words[index])
                    index += 1
                else:
                    width = self.wire_width(layer)
                last = None
            elif word == "+":
                if special and words[index + 1] in ("SHAPE", "MASK"):
                    index += 3
                elif words[index + 1] == "STYLE":
                    raise Unreadable(f"net {name} uses a wire style, which this script does not read")
                else:
                    break
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                half = width // 2 + width % 2
                # Special wires end flush unless the point gives an extension, as OpenROAD writes its stripes and
                # pins; regular wires reach at least half their width past each point
                if special:
                    along = extension or 0
                else:
                    along = max(half, extension or 0)
                if last is not None and not virtual:
                    self.counts["special wiring" if special else "wiring"] += 1
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    if y0 == y1 and x0 != x1:
                        reach_x, reach_y = along, half
                    elif x0 == x1 and y0 != y1:
                        reach_x, reach_y = half, along
                    else:
                        reach_x = reach_y = max(along, half)
                    self.shape(kind, name, layer, (x0 - reach_x, y0 - reach_y, x1 + reach_x, y1 + reach_y))
                last = (x, y)
                virtual = False
                index = close + 1
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "RECT":
                close = words.index(")", index)
                dx0, dy0, dx1, dy1 = map(int, words[index + 2:close])
                self.counts["special wiring" if special else "wiring"] += 1
                self.shape(kind, name, layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index = close + 1
            elif word == "MASK" or word == "TAPERRULE":
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "STYLE":
                raise Unreadable(f"net {name} uses a wire style, which this script does not read")
            else:
                if last is None:
                    raise Unreadable(f"net {name}: via {word} without a point")
                orient = "N"
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < len(words) and words[index] == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        self.counts["special wiring" if special else "wiring"] += 1
                        layers = self.via(kind, name, word, last[0] + column * step_x, last[1] + row * step_y, orient)
                routing = [item for item in layers if item != layer and item in self.tech_widths]
                if routing and not special:
                    layer = routing[-1]
        return index


# Abstract

def subtract(rect, box):
    """The parts of rect outside box, as rectangles."""
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    if not (x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0):
        return [rect]
    parts = []
    if y0 < by0:
        parts.append((x0, y0, x1, by0))
    if y1 > by1:
        parts.append((x0, by1, x1, y1))
    low, high = max(y0, by0), min(y1, by1)
    if x0 < bx0:
        parts.append((x0, low, bx0, high))
    if x1 > bx1:
        parts.append((bx1, low, x1, high))
    return parts


def cut_abstract(text, box, die_size=None):
    """The abstract with every obstruction cut around box and the footprint, the die less box, added as OVERLAP
    shapes. The box is in the die's coordinates, in microns, and the die must measure die_size where given."""
    macro = re.search(r"(?m)^MACRO (\S+)\n(.*?)^END \1\b", text, flags=re.S)
    if not macro or re.search(r"(?m)^MACRO ", text[macro.end():]):
        raise Unreadable("the abstract must hold exactly one macro")
    body = macro.group(2)
    size = re.search(r"(?m)^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    origin = re.search(r"(?m)^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    if not size:
        raise Unreadable("the macro has no SIZE")
    if die_size and tuple(map(Decimal, size.groups())) != tuple(die_size):
        raise Unreadable(f"SIZE {size.group(1)} BY {size.group(2)} is not the DEF's die, "
                         f"{' by '.join(map(number, die_size))}")
    shift_x, shift_y = (Decimal(value) for value in origin.groups()) if origin else (Decimal(0), Decimal(0))
    die = (-shift_x, -shift_y, Decimal(size.group(1)) - shift_x, Decimal(size.group(2)) - shift_y)
    box = tuple(Decimal(value) - shift for value, shift in zip(box, (shift_x, shift_y, shift_x, shift_y)))
    if not (die[0] <= box[0] < box[2] <= die[2] and die[1] <= box[1] < box[3] <= die[3]):
        raise Unreadable(f"the box {' '.join(map(number, box))} does not lie on the die")

    obs = re.search(r"(?m)^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", body, flags=re.S)
    statements = [item.split() for item in obs.group(2).split(";")] if obs else []
    layers = []
    for words in statements:
        if not words:
            continue
        if words[0] == "LAYER":
            if words[1] == "OVERLAP":
                raise Unreadable("the abstract has an OVERLAP footprint already")
            layers.append((" ".join(words[1:]), []))
        elif words[0] == "RECT" and layers:
            mask = " ".join(words[1:3]) + " " if words[1] == "MASK" else ""
            rect = tuple(Decimal(value) for value in words[len(mask.split()) + 1:])
            layers[-1][1].extend((mask, part) for part in subtract(rect, box))
        else:
            raise Unreadable(f"obstruction statement '{' '.join(words)}' cannot be cut")

    lines = ["  OBS"]
    for layer, rects in layers:
        if rects:
            lines.append(f"    LAYER {layer} ;")
            lines += [f"     RECT  {mask}{' '.join(map(number, rect))} ;" for mask, rect in rects]
    # The footprint goes last: OpenROAD drops every obstruction that follows a layer missing from the technology
    # LEF, and the ASAP7 technology LEF has no OVERLAP layer
    lines.append("    LAYER OVERLAP ;")
    lines += [f"     RECT  {' '.join(map(number, rect))} ;" for rect in subtract(die, box)]
    lines.append("  END")
    block = "\n".join(lines) + "\n"

    if obs:
        new_body = body[:obs.start()] + block + body[obs.end():]
    else:
        new_body = body + block
    start = macro.start(2)
    return text[:start] + new_body + text[macro.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files of the cells, SRAMs and partitions")
    parser.add_argument("--cutout", nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="box in um")
    parser.add_argument("abstract", help="LEF abstract, rewritten in place")
    args = parser.parse_args()

    box = tuple(Decimal(value) for value in args.cutout)
    label = " ".join(map(number, box))
    layout = None
    try:
        widths, vias = read_tech(args.tech_lef)
        layout = Layout(widths, vias, read_sizes(args.lefs), box)
        layout.read(args.layout)
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"abstract_cutout {layout.design if layout else '?'}: FAIL (cannot read the layout: {error})")
        return 1

    name = layout.design
    counts = ", ".join(f"{value} {key}" for key, value in layout.counts.items())
    print(f"abstract_cutout {name}: box {label} um, {args.layout} read: {counts}")
    for blockage in layout.blockages:
        print(f"  DEF blockage {blockage}")
    if not layout.counts["cells"] or not layout.counts["wiring"]:
        print(f"abstract_cutout {name}: FAIL (the DEF holds no cells or no routing)")
        return 1
    if layout.found:
        print(f"  {'kind':12} {'layer':6} {'box (um)':40} name")
        for kind, item, layer, rect in layout.found[:60]:
            corners = " ".join(number(Decimal(value) / layout.dbu) for value in rect)
            print(f"  {kind:12} {layer:6} {corners:40} {item}")
        if len(layout.found) > 60:
            print(f"  and {len(layout.found) - 60} more")
        kinds = {}
        for kind, *_ in layout.found:
            kinds[kind] = kinds.get(kind, 0) + 1
        summary = ", ".join(f"{count} {kind} shapes" for kind, count in kinds.items())
        print(f"abstract_cutout {name}: FAIL ({summary} in the box; the abstract is left uncut)")
        return 1

    try:
        with open(args.abstract) as stream:
            die_size = [Decimal(layout.die[2] - layout.die[0]) / layout.dbu,
                         Decimal(layout.die[3] - layout.die[1]) / layout.dbu]
            text = cut_abstract(stream.read(), box, die_size)
    except (OSError, ValueError, ArithmeticError, Unreadable) as error:
        print(f"abstract_cutout {name}: FAIL (cannot cut {args.abstract}: {error})")
        return 1
    with open(args.abstract + ".new", "w") as stream:
        stream.write(text)
    os.replace(args.abstract + ".new", args.abstract)
    print(f"abstract_cutout {name}: PASS (nothing of the block in the box; {args.abstract} cut around it, with an "
          "OVERLAP footprint)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
