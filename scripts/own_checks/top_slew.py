#!/usr/bin/env python3
"""Verdict of the top slew sessions: slew at the top's data pins and partition inputs against the data limit."""
import argparse
import os

from verdict import CheckError, finish, number, read_session, refuse

NAME = "TOP SLEW"


def read_report(path, arguments, mode, corner):
    entries = read_session(path, "top_slew")
    if entries["header"][0] != [arguments.level, mode, corner]:
        raise CheckError(f"{path}: report of {' '.join(entries['header'][0])}")
    pins = int(number(entries, "data_pins", path))
    if pins < 1 or "slew" not in entries:
        raise CheckError(f"{path}: no data pin was read")
    blocks = int(number(entries, "blocks", path))
    if arguments.blocks is not None and blocks != arguments.blocks:
        raise CheckError(f"{path}: {blocks} partitions found, not {arguments.blocks}")
    counted = entries["over_limit"][0][1:2] if "over_limit" in entries else []
    if counted != [f"{arguments.limit:g}"]:
        raise CheckError(f"{path}: pins were counted against {' '.join(counted) or 'no limit'}, not {arguments.limit:g} ps")
    slews = []
    for words in entries["slew"]:
        try:
            slews.append((float(words[0]), words[1], words[2], words[3]))
        except (IndexError, ValueError):
            raise CheckError(f"{path}: slew line not understood: {' '.join(words)}")
    return {
        "pins": pins,
        "inputs": int(number(entries, "block_inputs", path)),
        "over": int(number(entries, "over_limit", path)),
        "worst": max(slews),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", help="folder of the LEVEL.MODE.CORNER.rpt session reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="data slew limit, ps")
    parser.add_argument("--judged", nargs="+", required=True, help="corners held to the limit; others are reported")
    parser.add_argument("--blocks", type=int, help="partitions that the top must hold")
    arguments = parser.parse_args()

    unread = sorted(set(arguments.judged) - set(arguments.corners))
    if unread:
        refuse(NAME, arguments.level, f"no session at the judged corner {', '.join(unread)}")
    failures, figures = [], []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.folder, f"{arguments.level}.{mode}.{corner}.rpt")
            try:
                found = read_report(path, arguments, mode, corner)
            except CheckError as error:
                refuse(NAME, arguments.level, str(error))
            slew, pin, cell, net = found["worst"]
            judged = corner in arguments.judged
            figures.append(f"{mode} {corner}{'' if judged else ' (reported only)'} worst {slew:.1f} ps at {pin} ({cell}) "
                           f"on {net}, {found['over']} over {arguments.limit:g} ps of {found['pins']} pins "
                           f"with {found['inputs']} partition inputs")
            if judged and (found["over"] or slew > arguments.limit):
                failures.append(f"{found['over']} pins over {arguments.limit:g} ps in {mode} at {corner}, "
                                f"worst {slew:.1f} ps at {pin} ({cell}) on {net}")
    finish(NAME, arguments.level, failures, figures)


if __name__ == "__main__":
    main()
