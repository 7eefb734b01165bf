#!/usr/bin/env python3
"""Verdicts of the clock tree sessions of one level: slew at every tree pin, and insertion delay and skew."""
import argparse
import os

from verdict import CheckError, finish, number, read_session, refuse

NAMES = {"slew": "CLOCK SLEW", "latency": "CLOCK LATENCY"}


def read_reports(arguments):
    reports = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.folder, f"{arguments.level}.{mode}.{corner}.rpt")
            entries = read_session(path, "clock_tree")
            if entries["header"][0] != [arguments.level, mode, corner]:
                raise CheckError(f"{path}: report of {' '.join(entries['header'][0])}")
            if number(entries, "tree_pins", path) < 1 or "slew" not in entries:
                raise CheckError(f"{path}: no clock tree pin was found")
            reports.append((mode, corner, path, entries))
    return reports


def judge_slew(arguments, reports):
    failures, figures = [], []
    for mode, corner, path, entries in reports:
        slews = []
        for words in entries["slew"]:
            try:
                slews.append((float(words[0]), words[1], words[2]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}: slew line not understood: {' '.join(words)}")
        worst, pin, cell = max(slews)
        pins = int(number(entries, "tree_pins", path))
        over = int(number(entries, "over_limit", path))
        counted = entries["over_limit"][0][1:2]
        if counted != [f"{arguments.limit:g}"]:
            raise CheckError(f"{path}: pins were counted against {' '.join(counted) or 'no limit'}, not {arguments.limit:g} ps")
        figures.append(f"{mode} {corner} worst {worst:.1f} ps of {arguments.limit:.0f} at {pin} ({cell}), {pins} pins")
        if over or worst > arguments.limit:
            failures.append(f"{over} pins over {arguments.limit:.0f} ps in {mode} at {corner}, worst {worst:.1f} ps at {pin}")
    return failures, figures


def judge_latency(arguments, reports):
    figures = []
    for mode, corner, path, entries in reports:
        if "latency" not in entries:
            raise CheckError(f"{path}: no latency line")
        for words in entries["latency"]:
            try:
                clock, early, late, skew = words[0], float(words[1]), float(words[2]), float(words[3])
            except (IndexError, ValueError):
                raise CheckError(f"{path}: latency line not understood: {' '.join(words)}")
            figures.append(f"{clock} {mode} {corner} insertion {early:.1f} to {late:.1f} ps, skew {skew:.1f} ps")
    return [], figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figure", choices=sorted(NAMES))
    parser.add_argument("level")
    parser.add_argument("folder", help="folder of the LEVEL.MODE.CORNER.rpt session reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=80.0, help="clock slew limit, ps")
    arguments = parser.parse_args()

    name = NAMES[arguments.figure]
    try:
        reports = read_reports(arguments)
        judge = judge_slew if arguments.figure == "slew" else judge_latency
        failures, figures = judge(arguments, reports)
    except CheckError as error:
        refuse(name, arguments.level, str(error))
    finish(name, arguments.level, failures, figures)


if __name__ == "__main__":
    main()
