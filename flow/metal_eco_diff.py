# Compares a metal-only change's DEF with its base: every section but the nets must be equal, nets outside the
# change's list must keep their connections and wires, and the layers whose shapes changed are listed.
# Usage: metal_eco_diff.py BASE.def PATCHED.def NETS.txt TECH.lef [more LEF files]

import re
import sys
from pathlib import Path


def sections(text):
    """Top-level DEF sections by keyword; NETS entries by net name."""
    parts = {}
    body = re.split(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|BLOCKAGES|GROUPS|REGIONS|FILLS)\s+\d+\s*;", text,
                    flags=re.M)
    parts["HEADER"] = body[0]
    for keyword, content in zip(body[1::2], body[2::2]):
        end = content.find(f"END {keyword}")
        if end < 0:
            sys.exit(f"metal_eco_diff: section {keyword} has no end")
        parts[keyword] = content[:end]
        parts.setdefault("TRAILER", "")
        parts["TRAILER"] += content[end + len(f"END {keyword}"):] if keyword == "NETS" else ""
    return parts


def nets(section):
    result = {}
    for entry in section.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            sys.exit(f"metal_eco_diff: unparsed net entry '{entry[:60]}'")
        name = entry.split()[1]
        result[name] = entry
    return result


def net_parts(entry):
    """Connections, and the routing statements, each with the layers it draws on."""
    head, _, routing = entry.partition("+ ROUTED")
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    statements = []
    for statement in re.split(r"\bNEW\b", routing) if routing else []:
        statement = " ".join(statement.split())
        if statement:
            statements.append(statement)
    return connections, statements


def via_layers(files):
    layers = {}
    for path in files:
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1", Path(path).read_text(), flags=re.M | re.S):
            layers[match.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)", match.group(0), flags=re.M)))
    return layers


def statement_layers(statement, vias, def_vias):
    tokens = statement.split()
    found = set()
    if tokens and not tokens[0].startswith("("):
        found.add(tokens[0])
    for token in tokens[1:]:
        if token in vias:
            found.update(vias[token])
        elif token in def_vias:
            found.update(def_vias[token])
    return found


def def_via_layers(section):
    layers = {}
    for entry in section.split(";"):
        entry = entry.strip()
        if entry.startswith("- "):
            name = entry.split()[1]
            layers[name] = sorted(set(re.findall(r"\+ (?:RECT|POLYGON)\s+(\S+)", entry)) |
                                  set(re.findall(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)[0]
                                      if "+ LAYERS" in entry else []))
    return layers


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__ if __doc__ else "usage: metal_eco_diff.py BASE.def PATCHED.def NETS.txt LEF...")
    base = sections(Path(sys.argv[1]).read_text())
    patched = sections(Path(sys.argv[2]).read_text())
    listed = set(Path(sys.argv[3]).read_text().split())
    vias = via_layers(sys.argv[4:])
    failures = []

    for keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "GROUPS", "REGIONS", "FILLS"):
        if base.get(keyword, "") != patched.get(keyword, ""):
            failures.append(f"section {keyword} differs")
    header_base = re.sub(r"^DESIGN .*$", "", base["HEADER"], flags=re.M)
    header_patched = re.sub(r"^DESIGN .*$", "", patched["HEADER"], flags=re.M)
    if header_base != header_patched:
        failures.append("header (units, die area, rows or tracks) differs")

    def_vias = def_via_layers(base.get("VIAS", "")) | def_via_layers(patched.get("VIAS", ""))
    base_nets = nets(base["NETS"])
    patched_nets = nets(patched["NETS"])
    layers = set()
    changed = []
    for name in sorted(set(base_nets) | set(patched_nets)):
        before = base_nets.get(name, "")
        after = patched_nets.get(name, "")
        if before == after:
            continue
        changed.append(name)
        if name not in listed:
            failures.append(f"net {name} changed but is not one of the change's nets")
        old_connections, old_statements = net_parts(before)
        new_connections, new_statements = net_parts(after)
        for statement in set(old_statements) ^ set(new_statements):
            layers |= statement_layers(statement, vias, def_vias)

    print(f"metal_eco_diff: {len(changed)} nets changed of {len(patched_nets)}; {len(listed)} listed by the change")
    for name in changed:
        print(f"  changed {name}")
    order = sorted(layers, key=lambda layer: (layer[0] != "M", int(re.sub(r"\D", "", layer) or 0)))
    print(f"layers touched: {' '.join(order) if order else 'none'}")
    for failure in failures:
        print(f"  {failure}")
    print(f"metal_eco_diff: {'PASS' if not failures else 'FAIL'}")
    sys.exit(1 if failures else 0)


main()
