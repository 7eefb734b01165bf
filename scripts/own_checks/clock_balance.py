#!/usr/bin/env python3
"""Verdict of the clock balance between levels: spread of their mean register clock arrivals in flat timing."""
import argparse
import os

from verdict import CheckError, finish, read_session, refuse

NAME = "CLOCK BALANCE"


def read_means(path, arguments, mode, corner):
    entries = read_session(path, "flat_timing")
    if entries["header"][0] != [arguments.top, mode, corner]:
        raise CheckError(f"{path}: report of {' '.join(entries['header'][0])}")
    means = {}
    for words in entries.get("arrival", []):
        try:
            clock, level, registers = words[0], words[1], int(words[2])
            mean = float(words[3]) if registers else None
        except (IndexError, ValueError):
            raise CheckError(f"{path}: arrival line not understood: {' '.join(words)}")
        if clock == arguments.clock:
            means[level] = (registers, mean)
    if not means:
        raise CheckError(f"{path}: no arrival of {arguments.clock}")
    missing = [level for level in arguments.levels if not means.get(level, (0, None))[0]]
    if missing:
        raise CheckError(f"{path}: no register of {', '.join(missing)} on {arguments.clock}")
    return {level: means[level] for level in arguments.levels}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("folder", help="folder of the MODE.CORNER.rpt flat timing reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--levels", nargs="+", required=True, help="top and each partition instance")
    parser.add_argument("--limit", type=float, required=True, help="spread of the levels' mean arrivals, ps")
    arguments = parser.parse_args()

    failures, figures = [], []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.folder, f"{mode}.{corner}.rpt")
            try:
                means = read_means(path, arguments, mode, corner)
            except CheckError as error:
                refuse(NAME, arguments.top, str(error))
            early = min(means, key=lambda level: means[level][1])
            late = max(means, key=lambda level: means[level][1])
            spread = means[late][1] - means[early][1]
            listed = ", ".join(f"{level} {mean:.1f} ({registers})" for level, (registers, mean) in means.items())
            figures.append(f"{arguments.clock} {mode} {corner} mean arrival in ps (registers) {listed}, spread {spread:.1f} ps")
            if spread > arguments.limit:
                failures.append(f"{arguments.clock} spread {spread:.1f} ps over {arguments.limit:g} ps in {mode} at {corner}, "
                                f"{late} at {means[late][1]:.1f} ps and {early} at {means[early][1]:.1f} ps")
    finish(NAME, arguments.top, failures, figures)


if __name__ == "__main__":
    main()
