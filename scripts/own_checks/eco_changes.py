#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized and moved, from the placed DEFs before and after it."""
import argparse
import re

from spares import is_spare
from verdict import CheckError, finish, refuse

NAME = "ECO CHANGES"
FILL = ("FILLER", "DECAP")
TAP = "TAPCELL"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b",
                       re.S)


def read_components(path):
    """{name: (master, x, y, orient)} of every placed component but fill."""
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", content, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {}
    entries = [entry for entry in section.group(2).split(";\n") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise CheckError(f"{path}: {len(entries)} components where the header counts {section.group(1)}")
    for entry in entries:
        match = COMPONENT.match(entry)
        if not match:
            raise CheckError(f"{path}: component not placed or not understood: {' '.join(entry.split())}")
        name, master, status, x, y, orient = match.groups()
        if master.startswith(FILL):
            continue
        components[name] = (master, int(x), int(y), orient)
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("before", metavar="A0_DEF")
    parser.add_argument("after", metavar="B0_DEF")
    parser.add_argument("--blocks", nargs="*", default=[], help="macro and partition masters, not counted as cells")
    parser.add_argument("--added-limit", type=float, help="most cells added, percent of the cells before")
    parser.add_argument("--added-most", type=int, help="most cells added, as a count")
    parser.add_argument("--spare-limit", type=float, help="most spare_* cells added, percent of the cells before")
    parser.add_argument("--repair-limit", type=float, help="most other cells added, percent of the cells before")
    parser.add_argument("--moved-limit", type=float, required=True, help="most cells moved, percent of the cells before")
    arguments = parser.parse_args()

    try:
        before = read_components(arguments.before)
        after = read_components(arguments.after)
    except CheckError as error:
        refuse(NAME, arguments.level, str(error))
    if arguments.added_limit is None and arguments.repair_limit is None:
        refuse(NAME, arguments.level, "no cap on added cells (--added-limit or --repair-limit)")
    cells = sum(1 for master, *_ in before.values() if master not in arguments.blocks and not master.startswith(TAP))
    if cells == 0:
        refuse(NAME, arguments.level, f"{arguments.before}: no standard cells")

    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    kept = [name for name in before if name in after]
    resized = [name for name in kept if before[name][0] != after[name][0]]
    moved = [name for name in kept if before[name][1:] != after[name][1:]]
    frozen_moved = [name for name in moved if before[name][0] in arguments.blocks or before[name][0].startswith(TAP)]

    def share(names):
        return 100.0 * len(names) / cells

    spares = [name for name in added if is_spare(name)]
    repairs = [name for name in added if not is_spare(name)]
    if spares and arguments.spare_limit is None and arguments.added_limit is None:
        refuse(NAME, arguments.level, f"{len(spares)} spare cells added and no cap on them (--spare-limit)")

    added_limits = [f"limit {arguments.added_limit:g}%"] if arguments.added_limit is not None else []
    if arguments.added_most is not None:
        added_limits.append(f"{arguments.added_most} cells")
    added_figure = f"added {len(added)} ({share(added):.2f}%{', ' if added_limits else ''}{' and '.join(added_limits)})"
    if spares or arguments.spare_limit is not None or arguments.repair_limit is not None:
        spare_cap = f", limit {arguments.spare_limit:g}%" if arguments.spare_limit is not None else ""
        repair_cap = f", limit {arguments.repair_limit:g}%" if arguments.repair_limit is not None else ""
        added_figure += (f" of which {len(spares)} spare cells ({share(spares):.2f}%{spare_cap}) and "
                         f"{len(repairs)} others ({share(repairs):.2f}%{repair_cap})")
    figures = [f"{cells} cells before",
               added_figure,
               f"removed {len(removed)} ({share(removed):.2f}%)",
               f"resized {len(resized)} ({share(resized):.2f}%)",
               f"moved {len(moved)} ({share(moved):.2f}%, limit {arguments.moved_limit:g}%)"]
    if moved:
        figures.append("first moved " + ", ".join(sorted(moved)[:3]))
    failures = []
    if arguments.added_limit is not None and share(added) > arguments.added_limit:
        failures.append(f"{share(added):.2f}% of the cells added over {arguments.added_limit:g}%")
    if arguments.spare_limit is not None and share(spares) > arguments.spare_limit:
        failures.append(f"{share(spares):.2f}% of the cells added as spares over {arguments.spare_limit:g}%")
    if arguments.repair_limit is not None and share(repairs) > arguments.repair_limit:
        failures.append(f"{share(repairs):.2f}% of the cells added besides spares over {arguments.repair_limit:g}%")
    if arguments.added_most is not None and len(added) > arguments.added_most:
        failures.append(f"{len(added)} cells added over {arguments.added_most}")
    if share(moved) > arguments.moved_limit:
        failures.append(f"{share(moved):.2f}% of the cells moved over {arguments.moved_limit:g}%")
    if frozen_moved:
        failures.append(f"{len(frozen_moved)} macros or taps moved ({', '.join(sorted(frozen_moved)[:3])})")
    finish(NAME, arguments.level, failures, figures)


if __name__ == "__main__":
    main()
