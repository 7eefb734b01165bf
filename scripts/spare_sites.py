#!/usr/bin/env python3
"""Places of the spare groups of a level, from its routed DEF.

Sites are chosen in a sweep from west to east until every standing cell has a site within REACH um
(Manhattan distance), and then again over the control logic alone with the shorter CONTROL reach, which
puts the groups closer together there.
"""
import argparse
import re
import sys

import numpy

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b", re.S)


def fail(message):
    print(f"SPARE SITES FAIL: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as text:
            for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(),
                                                  re.M | re.S):
                sizes[name] = (float(width), float(height))
    return sizes


def read_cells(path, sizes, blocks):
    with open(path) as text:
        content = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", content, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    cells = []
    for entry in section.group(2).split(";\n"):
        if not entry.strip():
            continue
        match = COMPONENT.match(entry)
        if not match:
            fail(f"{path}: component not placed or not understood: {' '.join(entry.split())[:120]}")
        name, master, x, y, orient = match.groups()
        if master.startswith(PHYSICAL) or master in blocks or name.startswith("spare_"):
            continue
        if master not in sizes:
            fail(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, int(x) / scale + width / 2, int(y) / scale + height / 2))
    return cells


def diamond_sums(grid, reach):
    """For every pixel, the sum of grid over the pixels within reach in Manhattan distance."""
    rows, columns = grid.shape
    padded = numpy.zeros((rows + 2 * reach, columns + 2 * reach + 1))
    padded[reach:reach + rows, reach + 1:reach + 1 + columns] = grid
    running = numpy.cumsum(padded, axis=1)
    total = numpy.zeros(grid.shape)
    for step in range(-reach, reach + 1):
        half = reach - abs(step)
        band = running[reach + step:reach + step + rows]
        total += band[:, reach + half + 1:reach + half + 1 + columns] - band[:, reach - half:reach - half + columns]
    return total


def greedy(spots, targets, sites, reach, pixel):
    """Sites added from west to east: each reaches the westmost target cell that no site reaches yet, and
    of the places that do, it takes the one that reaches the most such cells, until every one is reached. A site is the centre of a raster pixel that holds a standing cell, so that it lies in the rows,
    and counts only the cells whose pixels lie a pixel short of its reach, which it surely reaches."""
    sites = list(sites)
    origin = spots.min(axis=0)
    index = numpy.floor((targets - origin) / pixel).astype(int)
    every = numpy.floor((spots - origin) / pixel).astype(int)
    shape = tuple(every.max(axis=0)[::-1] + 1)
    in_rows = numpy.zeros(shape, dtype=bool)
    in_rows[every[:, 1], every[:, 0]] = True
    steps = int(reach // pixel) - 1
    while True:
        if sites:
            placed = numpy.array(sites)
            distance = numpy.min(numpy.abs(targets[:, None, 0] - placed[None, :, 0])
                                 + numpy.abs(targets[:, None, 1] - placed[None, :, 1]), axis=1)
            open_cells = distance > reach
        else:
            open_cells = numpy.ones(len(targets), dtype=bool)
        if not open_cells.any():
            return sites
        grid = numpy.zeros(shape)
        numpy.add.at(grid, (index[open_cells, 1], index[open_cells, 0]), 1)
        gain = diamond_sums(grid, steps)
        gain[~in_rows] = -1
        anchor = index[numpy.flatnonzero(open_cells)[numpy.lexsort((targets[open_cells, 1], targets[open_cells, 0]))[0]]]
        rows, columns = numpy.indices(shape)
        gain[numpy.abs(rows - anchor[1]) + numpy.abs(columns - anchor[0]) > steps] = -1
        row, column = numpy.unravel_index(int(numpy.argmax(gain)), shape)
        if gain[row, column] <= 0:
            raise RuntimeError("no pixel in the rows reaches an unreached cell")
        sites.append(tuple(origin + (numpy.array([column, row]) + 0.5) * pixel))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--reach", type=float, required=True, help="lattice reach over the whole level, um")
    parser.add_argument("--control", nargs="*", default=[], help="regular expressions of the control registers")
    parser.add_argument("--control-reach", type=float, help="lattice reach over the control logic, um")
    parser.add_argument("--pixel", type=float, default=1.0, help="raster of the search, um")
    parser.add_argument("--group-cells", type=int, default=13)
    parser.add_argument("--most-pct", type=float, required=True, help="cap on spare cells, percent of standing cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_cells(args.def_file, sizes, set(args.blocks))
    if not cells:
        fail(f"{args.def_file}: no standing cells")
    spots = numpy.array([(x, y) for _, x, y in cells])
    box = (spots[:, 0].min(), spots[:, 1].min(), spots[:, 0].max(), spots[:, 1].max())

    control = numpy.zeros(len(cells), dtype=bool)
    if args.control:
        pattern = re.compile("|".join(f"(?:{expression})" for expression in args.control))
        control = numpy.array([bool(pattern.match(name)) for name, _, _ in cells])
        if not control.any():
            fail("no cell matches the control patterns")

    base = greedy(spots, spots, [], args.reach, args.pixel)
    unique = {(round(x, 3), round(y, 3)): "base" for x, y in base}
    if control.any():
        extra = greedy(spots, spots[control], base, args.control_reach, args.pixel)[len(base):]
        for x, y in extra:
            unique.setdefault((round(x, 3), round(y, 3)), "control")

    count = len(unique)
    share = 100.0 * count * args.group_cells / len(cells)
    kinds = {kind: list(unique.values()).count(kind) for kind in ("base", "control")}
    with open(args.out, "w") as out:
        out.write(f"# spare group sites of {args.level}: written by scripts/spare_sites.py from {args.def_file}\n")
        for number, ((x, y), kind) in enumerate(sorted(unique.items(), key=lambda item: (item[0][1], item[0][0]))):
            out.write(f"{number} {x:.3f} {y:.3f} {kind}\n")
    summary = (f"{count} groups ({kinds['base']} over the level, {kinds['control']} more over the control logic), "
               f"{count * args.group_cells} cells, {share:.2f}% of {len(cells)} standing cells")
    if share > args.most_pct:
        fail(f"{args.level}: {summary}, over {args.most_pct}%")
    print(f"SPARE SITES PASS {args.level}: {summary}")


if __name__ == "__main__":
    main()
