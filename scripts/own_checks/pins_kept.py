#!/usr/bin/env python3
"""Every signal port of a level where an earlier layout's DEF places it: same layer, same shape."""
import argparse
import re

from verdict import CheckError, finish, refuse

NAME = "PINS KEPT"
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])")


def signal_pins(path):
    """{port: (layer, orientation, shapes placed)} of every port that is not a supply"""
    try:
        content = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", content, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no PINS section")
    entries = [entry for entry in match.group(2).split(";\n") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise CheckError(f"{path}: {len(entries)} pins where the header counts {match.group(1)}")
    pins = {}
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise CheckError(f"{path}: pin entry not understood: {entry.strip()[:60]}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        shapes = SHAPE.findall(entry)
        place = PLACE.search(entry)
        if not shapes or not place:
            raise CheckError(f"{path}: port {name.group(1)} has no placed shape")
        x, y, orientation = place.groups()
        pins[name.group(1)] = (orientation, sorted((layer, int(x1) + int(x), int(y1) + int(y), int(x2) + int(x),
                                                    int(y2) + int(y)) for layer, x1, y1, x2, y2 in shapes))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("earlier", help="DEF of the layout whose ports are kept")
    parser.add_argument("later", help="DEF of the later layout")
    args = parser.parse_args()
    try:
        earlier = signal_pins(args.earlier)
        later = signal_pins(args.later)
    except CheckError as error:
        refuse(NAME, args.level, str(error))
    failures = []
    missing = sorted(set(earlier) - set(later))
    added = sorted(set(later) - set(earlier))
    moved = sorted(name for name in set(earlier) & set(later) if earlier[name] != later[name])
    if missing:
        failures.append(f"{len(missing)} ports missing ({', '.join(missing[:3])})")
    if added:
        failures.append(f"{len(added)} ports added ({', '.join(added[:3])})")
    if moved:
        failures.append(f"{len(moved)} ports moved or reshaped ({', '.join(moved[:3])})")
    finish(NAME, args.level, failures, [f"{len(later)} signal ports, {len(earlier) - len(missing) - len(moved)} "
                                        f"as {args.earlier} places them"])


if __name__ == "__main__":
    main()
