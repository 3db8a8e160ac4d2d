# DEF steps of a metal-only change around the router.
#   hold OPEN.def NETS.txt TECH.lef OUT.def: every net outside the change's list keeps its connections, and its wires
#     become special wiring (rectangles and vias), which the router neither moves nor rips up.
#   splice OPEN.def ROUTED.def NETS.txt OUT.def: the change's nets take their wires from the router's DEF, every other
#     net and section stays as in OPEN.def.

import re
import sys
from pathlib import Path


def nets_span(text, keyword):
    start = re.search(rf"^{keyword}\s+\d+\s*;\s*$", text, flags=re.M)
    end = re.search(rf"^END {keyword}\s*$", text, flags=re.M)
    if not start or not end:
        sys.exit(f"metal_eco_def: no {keyword} section")
    return start, end


def entries(body):
    """Net entries of a NETS body, in order, as (name, text without the closing semicolon)."""
    result = []
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            sys.exit(f"metal_eco_def: unparsed net entry '{entry[:60]}'")
        result.append((entry.split()[1], entry))
    return result


def layer_widths(tech, units):
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", Path(tech).read_text(), flags=re.M | re.S):
        body = match.group(2)
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, flags=re.M)
            widths[match.group(1)] = round(float(width.group(1)) * units)
    return widths


def shapes(routing, widths):
    """Rectangles and vias of regular wiring, in absolute DEF units."""
    rects = []
    vias = []
    for statement in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\([^()]*\)|\S+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            sys.exit(f"metal_eco_def: wire on unknown layer '{layer}'")
        half = widths[layer] // 2
        last = None
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                pass
            elif token.startswith("("):
                values = token[1:-1].split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                points.append((x, y, extension))
                last = (x, y)
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1][1:-1].split())
                rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 1
            elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
                vias.append((layer, token, last[0], last[1]))
            else:
                sys.exit(f"metal_eco_def: unparsed routing token '{token}'")
            index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if x1 == x2:
                low, high = (y1, e1), (y2, e2)
                if y1 > y2:
                    low, high = high, low
                rects.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            elif y1 == y2:
                low, high = (x1, e1), (x2, e2)
                if x1 > x2:
                    low, high = high, low
                rects.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
            else:
                sys.exit(f"metal_eco_def: diagonal wire on {layer}")
    return rects, vias


def units_of(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M)
    if not match:
        sys.exit("metal_eco_def: no UNITS line")
    return int(match.group(1))


def hold(open_def, listed_file, tech, out):
    text = Path(open_def).read_text()
    listed = set(Path(listed_file).read_text().split())
    widths = layer_widths(tech, units_of(text))
    start, end = nets_span(text, "NETS")
    regular = []
    special = []
    for name, entry in entries(text[start.end():end.start()]):
        head, marker, routing = entry.partition("+ ROUTED")
        if name in listed or not marker:
            regular.append(entry)
            continue
        regular.append(head.rstrip())
        rects, vias = shapes(routing, widths)
        lines = [f"- {name}"]
        lines += [f"  + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
        lines += [f"  + ROUTED {layer} {widths[layer]} ( {x} {y} ) {via}" for layer, via, x, y in vias]
        special.append("\n".join(lines))
    sstart, send = nets_span(text, "SPECIALNETS")
    old_special = text[sstart.end():send.start()].strip()
    count = int(re.search(r"\d+", sstart.group(0)).group(0)) + len(special)
    body = (old_special + "\n" if old_special else "") + "".join(f"{entry} ;\n" for entry in special)
    result = (text[:sstart.start()] + f"SPECIALNETS {count} ;\n" + body + text[send.start():start.start()] +
              f"NETS {len(regular)} ;\n" + "".join(f"{entry} ;\n" for entry in regular) + text[end.start():])
    Path(out).write_text(result)
    print(f"metal_eco_def: {len(special)} nets held as special wiring, {len(regular) - len(special)} left to route")


def splice(open_def, routed_def, listed_file, out):
    text = Path(open_def).read_text()
    routed = Path(routed_def).read_text()
    listed = set(Path(listed_file).read_text().split())
    start, end = nets_span(text, "NETS")
    rstart, rend = nets_span(routed, "NETS")
    new = dict(entries(routed[rstart.end():rend.start()]))
    result = []
    for name, entry in entries(text[start.end():end.start()]):
        if name in listed:
            if name not in new or "+ ROUTED" not in new[name]:
                sys.exit(f"metal_eco_def: the router left net {name} without wires")
            entry = new[name]
        result.append(entry)
    Path(out).write_text(text[:start.end()] + "\n" + "".join(f"    {entry} ;\n" for entry in result) +
                         text[end.start():])
    print(f"metal_eco_def: {len(listed)} nets spliced from {routed_def}")


if len(sys.argv) == 6 and sys.argv[1] == "hold":
    hold(*sys.argv[2:])
elif len(sys.argv) == 6 and sys.argv[1] == "splice":
    splice(*sys.argv[2:])
else:
    sys.exit("usage: metal_eco_def.py hold OPEN.def NETS.txt TECH.lef OUT.def | splice OPEN.def ROUTED.def NETS.txt OUT.def")
