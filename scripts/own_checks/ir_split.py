#!/usr/bin/env python3
"""Static IR drop of each level from its sign-off report, against that level's share of the 3% budget.

usage: ir_split.py REPORT_FOLDER LEVEL=LIMIT ... [--budget PERCENT]
"""
import argparse
import json
import os

from verdict import CheckError, finish, refuse

NAME = "IR SPLIT"


def read_drop(folder, level):
    path = os.path.join(folder, level, "report.json")
    try:
        with open(path) as text:
            report = json.load(text)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON ({error.msg}, line {error.lineno})")
    if report.get("name") != level:
        raise CheckError(f"{path}: report of {report.get('name')}, not {level}")
    if "ir" in report.get("not_run", []):
        raise CheckError(f"{path}: the ir check was not run")
    try:
        check = report["checks"]["ir"]
        drop = float(check["figures"]["ir_drop_pct"]["value"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path}: no ir_drop_pct figure of the ir check")
    return drop, check.get("status", "unknown")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder, holding LEVEL/report.json")
    parser.add_argument("limits", nargs="+", metavar="LEVEL=LIMIT", help="the top first, then each partition")
    parser.add_argument("--budget", type=float, default=3.0, help="drop allowed at a partition's cells, percent")
    arguments = parser.parse_args()

    try:
        limits = []
        for entry in arguments.limits:
            level, separator, limit = entry.partition("=")
            if not separator:
                raise CheckError(f"'{entry}' is no LEVEL=LIMIT")
            limits.append((level, float(limit)))
    except ValueError as error:
        refuse(NAME, "levels", f"limit not understood: {error}")
    except CheckError as error:
        refuse(NAME, "levels", str(error))
    subject = ", ".join(level for level, _ in limits)

    failures, figures, drops = [], [], {}
    for level, limit in limits:
        try:
            drop, status = read_drop(arguments.folder, level)
        except CheckError as error:
            refuse(NAME, subject, str(error))
        drops[level] = drop
        figures.append(f"{level} {drop:.2f}% of {limit:g}% (sign-off ir {status})")
        if drop > limit:
            failures.append(f"{level} drops {drop:.2f}%, over its share of {limit:g}%")

    # A partition's cells see the top's drop at its supply pins plus its own.
    top, partitions = limits[0][0], [level for level, _ in limits[1:]]
    if partitions:
        worst = max(partitions, key=lambda level: drops[level])
        total = drops[top] + drops[worst]
        figures.append(f"{top} with {worst} {total:.2f}% of {arguments.budget:g}%")
        if total > arguments.budget:
            failures.append(f"{top} with {worst} drops {total:.2f}%, over {arguments.budget:g}%")
    finish(NAME, subject, failures, figures)


if __name__ == "__main__":
    main()
