#!/usr/bin/env python3
"""Utilization of a routed level: standard cells and taps over the core less macros, halos and blockages."""
import argparse
import re

from spares import UNUSED_RULE, unused_spares
from verdict import CheckError, finish, refuse

NAME = "UTILIZATION"
PHYSICAL = ("FILLER", "DECAP")


def read_lef(paths):
    """{master: (width, height, is_block)} of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        name, size, block = None, None, False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) >= 2:
                    name, size, block = words[1], None, False
                elif name and words[:1] == ["CLASS"]:
                    block = words[1:2] == ["BLOCK"]
                elif name and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{path}: SIZE of {name} not understood: {line.strip()}")
                    size = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    if size is None:
                        raise CheckError(f"{path}: {name} has no SIZE")
                    masters[name] = (*size, block)
                    name = None
    return masters


def read_def(path):
    with open(path) as text:
        content = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    scale = 1.0 / int(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", content, re.M):
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not match:
            raise CheckError(f"{path}: ROW line not understood: {line}")
        rows.append(tuple(int(value) for value in match.groups()))
    if not rows:
        raise CheckError(f"{path}: no ROW lines")

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", content, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b",
                         entry, re.S)
        if not match:
            raise CheckError(f"{path}: component not understood or not placed: {' '.join(entry.split())[:100]}")
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) * scale, int(y) * scale, orient))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS gives {section.group(1)}, {len(components)} were read")

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", content, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if re.search(r"-\s+PLACEMENT\b", entry) and not re.search(r"\+\s+(PARTIAL|SOFT)\b", entry):
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append(tuple(int(value) * scale for value in rect))

    core = (min(row[0] for row in rows) * scale, min(row[1] for row in rows) * scale,
            max(row[0] + row[2] * row[4] for row in rows) * scale, max(row[1] + row[3] * max(row[5], 1) for row in rows) * scale)
    return core, components, blockages


def union_area(boxes):
    """Area covered by axis-parallel boxes (x0, y0, x1, y1), overlaps counted once."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(box, core):
    clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def read_halo(path):
    with open(path) as script:
        match = re.search(r"^set macro_halo ([0-9.]+)\s*$", script.read(), re.M)
    if not match:
        raise CheckError(f"{path}: no 'set macro_halo' line")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros-script", required=True, help="the level's macro placement script, which sets macro_halo")
    parser.add_argument("--target", type=float, required=True, help="utilization to reach, percent")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        halo = read_halo(arguments.macros_script)
        core, components, blockages = read_def(arguments.def_file)
        cells = 0.0
        count = 0
        spare_area = 0.0
        macros = []
        unused = unused_spares(arguments.def_file, components, arguments.lef)
        for name, master, x, y, orient in components:
            if master not in masters:
                raise CheckError(f"no LEF size for {master} ({name})")
            width, height, block = masters[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if block:
                macros.append((x - halo, y - halo, x + width + halo, y + height + halo))
            elif not master.startswith(PHYSICAL):
                cells += width * height
                count += 1
                if name in unused:
                    spare_area += width * height
    except (CheckError, OSError) as error:
        refuse(NAME, arguments.level, str(error))

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_boxes = [box for box in (clip(box, core) for box in macros) if box]
    blockage_boxes = [box for box in (clip(box, core) for box in blockages) if box]
    under_macros = union_area(macro_boxes)
    taken = union_area(macro_boxes + blockage_boxes)
    free = core_area - taken
    if free <= 0:
        refuse(NAME, arguments.level, f"no free area: core {core_area:.0f} um2, {taken:.0f} um2 under macros and blockages")
    utilization = 100.0 * (cells - spare_area) / free
    figures = [f"{utilization:.1f}% against the target of {arguments.target:.0f}%",
               f"{count - len(unused)} cells and taps, {cells - spare_area:.0f} um2 over {free:.0f} um2 free",
               f"core {core_area:.0f} um2 less {under_macros:.0f} under {len(macros)} macros with {halo} um halos "
               f"and {taken - under_macros:.0f} more under {len(blockages)} placement blockages"]
    # The floor is judged without the unused spares, which the D0 ECO put into free sites.
    if unused:
        figures[0] += (f", judged without the {len(unused)} unused spare cells ({UNUSED_RULE}), "
                       f"{100.0 * cells / free:.1f}% with their {spare_area:.0f} um2")
    failures = []
    if round(utilization, 1) < arguments.target:
        failures.append(f"{utilization:.1f}% is under the target of {arguments.target:.0f}%" +
                        (" without the spares" if unused else ""))
    finish(NAME, arguments.level, failures, figures)


if __name__ == "__main__":
    main()
