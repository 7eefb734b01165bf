#!/usr/bin/env python3
"""Spare cell groups of a routed level: reach, completeness, ties, share and keep-outs."""
import argparse
import re
from collections import defaultdict

import numpy

from spares import KINDS, SPARE_NAME, TIES, def_loads, group_name, is_spare, pin_nets, read_nets, read_pins, settle
from utilization import PHYSICAL, read_lef
from verdict import CheckError, finish, refuse

NAME = "SPARE REACH"
TAP = "TAPCELL"
SHOWN = 3
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b",
                       re.S)
HALO = re.compile(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_layout(path):
    """Components with their halos, placement blockages and nets of a DEF, in microns."""
    with open(path) as text:
        content = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    scale = 1.0 / int(units.group(1))

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", content, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise CheckError(f"{path}: component not understood or not placed: {' '.join(entry.split())[:100]}")
        name, master, x, y, orient = match.groups()
        halo = HALO.search(entry)
        halo = tuple(int(value) * scale for value in halo.groups()) if halo else None
        components.append((name, master, int(x) * scale, int(y) * scale, orient, halo))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS gives {section.group(1)}, {len(components)} were read")

    # Every placement blockage, soft and partial ones included
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", content, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if re.search(r"-\s+PLACEMENT\b", entry):
                blockages += [tuple(int(value) * scale for value in rect) for rect in RECT.findall(entry)]

    spares = [name for name, *_ in components if is_spare(name)]
    nets = read_nets(content, path) if spares else {}
    return components, blockages, nets


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def shown(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def nearest_groups(cells, groups):
    """Distance from each cell centre to its nearest group, where a group's distance is that of its farthest cell.

    With u = x + y and v = x - y, the Manhattan distance is max(|du|, |dv|), so a group's farthest cell
    follows from the extremes of u and v over its cells.
    """
    points = numpy.array(cells)
    u, v = points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]
    extremes = numpy.array(groups)
    best = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 4096):
        part = slice(start, start + 4096)
        reach = numpy.maximum.reduce([u[part, None] - extremes[None, :, 0], extremes[None, :, 1] - u[part, None],
                                      v[part, None] - extremes[None, :, 2], extremes[None, :, 3] - v[part, None]])
        which[part] = reach.argmin(axis=1)
        best[part] = reach[numpy.arange(reach.shape[0]), which[part]]
    return best, which


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="farthest group, um between cell centres")
    parser.add_argument("--halo", type=float, required=True,
                        help="keep-out round macros and blocks, um, where the DEF gives no HALO")
    parser.add_argument("--min-pct", type=float, default=0.0, help="fewest spare cells, percent of standing cells")
    parser.add_argument("--max-pct", type=float, required=True, help="most spare cells, percent of standing cells")
    parser.add_argument("--unused", action="store_true", help="every spare output must be open")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        directions = read_pins(arguments.lef)
        components, blockages, nets = read_layout(arguments.def_file)
    except (CheckError, OSError) as error:
        refuse(NAME, arguments.level, str(error))

    # Sort the components
    failures = []
    standing, spares, keep_outs = [], {}, []
    try:
        for name, master, x, y, orient, halo in components:
            if master not in masters:
                raise CheckError(f"no LEF size for {master} ({name})")
            width, height, block = masters[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
            if block:
                left, bottom, right, top = halo if halo else (arguments.halo,) * 4
                keep_outs.append((name, (x - left, y - bottom, x + width + right, y + height + top)))
            elif is_spare(name):
                spares[name] = (master, box)
            elif not master.startswith(PHYSICAL + (TAP,)):
                standing.append((name, x + width / 2, y + height / 2))
    except CheckError as error:
        refuse(NAME, arguments.level, str(error))
    if not standing:
        refuse(NAME, arguments.level, f"{arguments.def_file}: no standard cells")
    if not spares:
        refuse(NAME, arguments.level, f"no spare cells among {len(standing)} standing cells")

    # Groups by name
    groups = defaultdict(dict)
    misnamed, wrong_master = [], []
    for name, (master, box) in spares.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(1) != f"{int(match.group(1)):03d}" or \
                match.group(2) not in {**KINDS, **TIES}:
            misnamed.append(name)
            continue
        kind = match.group(2)
        expected = KINDS[kind] if kind in KINDS else TIES[kind][0]
        if master != expected:
            wrong_master.append(f"{name} is {master}")
        groups[int(match.group(1))][kind] = name
    if misnamed:
        failures.append(f"{len(misnamed)} spare cells not named spare_gNNN_KIND ({shown(misnamed)})")
    if wrong_master:
        failures.append(f"{len(wrong_master)} spare cells of the wrong master ({shown(wrong_master)})")
    incomplete = []
    for number, members in sorted(groups.items()):
        missing = [kind for kind in KINDS if kind not in members]
        if not set(members) & set(TIES):
            missing.append("tie cell")
        if missing:
            incomplete.append(f"{group_name(number)} lacks {' '.join(missing)}")
    if incomplete:
        failures.append(f"{len(incomplete)} groups incomplete ({shown(incomplete)})")

    # Ties and outputs
    try:
        unused = settle(def_loads({name: master for name, (master, box) in spares.items()}, nets, directions))
    except CheckError as error:
        refuse(NAME, arguments.level, str(error))
    connected = pin_nets(nets, spares)
    used, untied, undriven, leaking = [], [], set(), []
    for number, members in sorted(groups.items()):
        group = group_name(number)
        tie_nets = {f"{group}_{side}": f"{group}_{kind}" for kind, (_, side) in TIES.items()}
        for kind, name in members.items():
            if kind in TIES:
                continue
            if name not in unused:
                used.append(name)
                continue
            for pin, direction in sorted(directions[spares[name][0]].items()):
                if direction != "INPUT":
                    continue
                net = connected.get(name, {}).get(pin)
                if net not in tie_nets:
                    untied.append(f"{name}/{pin} on {net or 'no net'}")
                elif (tie_nets[net], "L" if net.endswith("_lo") else "H") not in nets[net]:
                    undriven.add(f"{net} not driven by {tie_nets[net]}")
        if arguments.unused:
            for net in tie_nets:
                strangers = [f"{instance}/{pin}" for instance, pin in nets.get(net, [])
                             if instance not in members.values()]
                if strangers:
                    leaking.append(f"{net} reaches {strangers[0]}")
    if untied:
        failures.append(f"{len(untied)} spare inputs off their group's tie net ({shown(untied)})")
    if undriven:
        failures.append(f"{len(undriven)} tie nets without their tie cell ({shown(undriven)})")
    if arguments.unused and used:
        failures.append(f"{len(used)} spare cells drive nets ({shown(used)})")
    if leaking:
        failures.append(f"{len(leaking)} tie nets reach other cells ({shown(leaking)})")

    # Keep-outs
    inside = []
    for name, (master, box) in spares.items():
        for owner, keep_out in keep_outs:
            if overlaps(box, keep_out):
                inside.append(f"{name} in the halo of {owner}")
        for blockage in blockages:
            if overlaps(box, blockage):
                inside.append(f"{name} in the blockage at ({blockage[0]:g}, {blockage[1]:g})")
    if inside:
        failures.append(f"{len(inside)} spare cells inside halos or placement blockages ({shown(inside)})")

    # Share
    share = 100.0 * len(spares) / len(standing)
    if share < arguments.min_pct:
        failures.append(f"spare share {share:.2f}% under {arguments.min_pct:g}%")
    if share > arguments.max_pct:
        failures.append(f"spare share {share:.2f}% over {arguments.max_pct:g}%")

    # Reach
    numbers = sorted(groups)
    extremes = []
    for number in numbers:
        centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                   for box in (spares[name][1] for name in groups[number].values())]
        sums = [x + y for x, y in centres]
        differences = [x - y for x, y in centres]
        extremes.append((min(sums), max(sums), min(differences), max(differences)))
    reach, which = nearest_groups([(x, y) for _, x, y in standing], extremes)
    worst = int(reach.argmax())
    beyond = int((reach > arguments.reach).sum())
    if beyond:
        failures.append(f"{beyond} cells without a group within {arguments.reach:g} um, worst "
                        f"{standing[worst][0]} at {reach[worst]:.1f} um from {group_name(numbers[which[worst]])}")

    figures = [f"{len(groups)} groups, {len(spares)} spare cells" + (f" ({len(used)} driving nets)" if used else ""),
               f"{share:.2f}% of {len(standing)} standing cells (standard cells less fill, taps and spares; "
               f"limits {arguments.min_pct:g}% to {arguments.max_pct:g}%)",
               f"reach worst {reach[worst]:.1f} um at {standing[worst][0]}, mean {reach.mean():.1f} um "
               f"(limit {arguments.reach:g} um, centre to centre, strict: a group counts only when every one "
               f"of its cells is within reach)"]
    finish(NAME, arguments.level, failures, figures)


if __name__ == "__main__":
    main()
