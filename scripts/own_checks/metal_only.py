#!/usr/bin/env python3
"""A metal-only change from one routed DEF to the next: the same cells in the same places, no wire or via
changed on the held layers, and the standing wiring of every net that only gained pins kept."""
import argparse
import re

from verdict import CheckError, finish, refuse

NAME = "METAL ONLY"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b",
                       re.S)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def section(content, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", content, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    entries = [entry for entry in match.group(2).split(";\n") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise CheckError(f"{path}: {len(entries)} entries in {name} where the header counts {match.group(1)}")
    return entries


def via_layers(content, lef_paths):
    """{via name: set of its layers}, from the DEF's VIAS and the technology LEF."""
    vias = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", content, re.M | re.S)
    for entry in (match.group(1).split(";\n") if match else []):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        layers = set(re.findall(r"\+\s+RECT\s+(\S+)", entry))
        layers |= set(re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)[0]) if "+ LAYERS" in entry else set()
        vias[name.group(1)] = layers
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
            vias.setdefault(name, set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)))
    return vias


def route_shapes(text, vias):
    """Shapes of one routed piece: (layers, 'wire', width, x1, y1, x2, y2) for each segment, (layers, 'via',
    name, x, y) for each via and (layers, 'rect', ...) for each patch; * repeats the coordinate before."""
    tokens = re.findall(r"\(\s*[^()]*\)|\S+", text)
    if not tokens:
        return set()
    layer = tokens[0]
    width = ""
    shapes = set()
    previous = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            if previous is None:
                point = (int(values[0]), int(values[1]))
            else:
                point = (previous[0] if values[0] == "*" else int(values[0]),
                         previous[1] if values[1] == "*" else int(values[1]))
            if previous is not None and point != previous:
                ends = sorted([previous, point])
                shapes.add((frozenset([layer]), "wire", width, *ends[0], *ends[1]))
            previous = point
        elif token == "RECT" and index + 1 < len(tokens):
            shapes.add((frozenset([layer]), "rect", tokens[index + 1], *(previous or (0, 0))))
            index += 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 1
        elif token in vias:
            shapes.add((frozenset(vias[token]) | {layer}, "via", token, *previous))
        elif re.match(r"^\d+$", token) and previous is None:
            width = token
        index += 1
    return shapes


def covered(shape, others):
    """A wire segment of the start drawn again, whole or in pieces, on its layer and line."""
    if shape in others:
        return True
    if shape[1] != "wire":
        return False
    layers, _, width, x1, y1, x2, y2 = shape
    horizontal = y1 == y2
    pieces = sorted((other[3], other[5]) if horizontal else (other[4], other[6]) for other in others
                    if other[1] == "wire" and other[0] == layers and other[2] == width
                    and ((other[4] == other[6] == y1) if horizontal else (other[3] == other[5] == x1)))
    reach = x1 if horizontal else y1
    end = x2 if horizontal else y2
    for low, high in pieces:
        if low > reach:
            return False
        reach = max(reach, high)
        if reach >= end:
            return True
    return reach >= end


def read(path, lef_paths):
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    cells = {}
    for entry in section(content, "COMPONENTS", path):
        match = COMPONENT.match(entry)
        if not match:
            raise CheckError(f"{path}: component not understood: {' '.join(entry.split())[:120]}")
        name, master, status, x, y, orient = match.groups()
        cells[name] = (master, status, int(x), int(y), orient)
    vias = via_layers(content, lef_paths)
    wiring = {}
    for kind in ("NETS", "SPECIALNETS"):
        for entry in section(content, kind, path):
            name = re.match(r"\s*-\s+(\S+)", entry).group(1)
            shapes = set()
            for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", entry)[1:]:
                words = re.split(r"\s\+\s", " ".join(piece.replace(";", "").split()))[0]
                shapes |= route_shapes(words, vias)
            wiring[(kind, name)] = shapes
    return cells, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--held", nargs="+", required=True, help="layers that must not change")
    parser.add_argument("--nets", help="the ECO's list of nets: 'rerouted NAME' or 'branched NAME' a line")
    args = parser.parse_args()

    cells_before, wiring_before = read(args.before, args.lef)
    cells_after, wiring_after = read(args.after, args.lef)
    held = set(args.held)
    findings = []

    moved = [name for name in cells_before if cells_after.get(name) != cells_before[name]]
    added = [name for name in cells_after if name not in cells_before]
    if moved or added:
        findings.append(f"{len(moved)} cells moved, changed or removed and {len(added)} added "
                        f"(first {(moved + added)[0]})")

    touched_layers = set()
    held_changes = []
    changed_nets = 0
    for key in sorted(set(wiring_before) | set(wiring_after)):
        before = wiring_before.get(key, set())
        after = wiring_after.get(key, set())
        if before == after:
            continue
        changed_nets += 1
        for shape in before ^ after:
            touched_layers |= shape[0]
            if shape[0] & held:
                held_changes.append(f"{key[1]}: {shape[1]} on {'/'.join(sorted(shape[0]))} at {shape[3:]}")
    if held_changes:
        findings.append(f"{len(held_changes)} wires or vias changed on the held layers, first {held_changes[0]}")

    branched = 0
    redrawn = 0
    if args.nets:
        with open(args.nets) as text:
            for line in text:
                kind, name = line.split()
                if kind != "branched" or ("NETS", name) not in wiring_before:
                    continue
                branched += 1
                after = wiring_after.get(("NETS", name), set())
                lost = [shape for shape in wiring_before[("NETS", name)] if not covered(shape, after)]
                if lost:
                    redrawn += 1
                    findings.append(f"standing net {name} lost {len(lost)} of its wires, though it only gained pins")

    summary = (f"{len(cells_after)} cells in place; {changed_nets} nets rewired on "
               f"{', '.join(sorted(touched_layers)) or 'no layer'}; held {', '.join(sorted(held))}"
               + (f"; {branched - redrawn} of {branched} standing nets that only gained pins kept all their wiring"
                  if args.nets else ""))
    finish(NAME, args.level, findings, [summary])


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        refuse(NAME, "", str(error))
