#!/usr/bin/env python3
"""Verdict of the flat timing sessions: no negative setup or hold slack in any mode at any corner."""
import argparse
import os
import re

from verdict import CheckError, finish, number, read_session, refuse

NAME = "FLAT TIMING"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("folder", help="folder of the MODE.CORNER.rpt session reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True, help="partition instances read with -path")
    arguments = parser.parse_args()

    failures, figures = [], []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.folder, f"{mode}.{corner}.rpt")
            try:
                entries = read_session(path, "flat_timing")
                if entries["header"][0] != [arguments.top, mode, corner]:
                    raise CheckError(f"{path}: report of {' '.join(entries['header'][0])}")
                read = {words[0] for words in entries.get("spef", [])}
                missing = {"top", *arguments.instances} - read
                if missing:
                    raise CheckError(f"{path}: no parasitics read for {', '.join(sorted(missing))}")
                slack = {key: number(entries, key, path) for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")}
                unannotated = 0
                for words in entries.get("annotation", []):
                    found = re.fullmatch(r"Found (\d+) unannotated drivers\.", " ".join(words))
                    if found:
                        unannotated = int(found.group(1))
                unread = int(number(entries, "unread_nets", path))
                if unread and "unread" not in entries:
                    raise CheckError(f"{path}: {unread} nets without parasitics, none listed")
            except CheckError as error:
                refuse(NAME, arguments.top, str(error))
            figures.append(f"{mode} {corner} setup WNS {slack['setup_wns_ps']:+.1f} ps TNS {slack['setup_tns_ps']:.1f} ps "
                           f"hold WNS {slack['hold_wns_ps']:+.1f} ps, {unannotated} drivers without parasitics, {unread} of them loaded")
            if unread:
                failures.append(f"{unread} loaded nets without parasitics in {mode} at {corner}, "
                                f"such as {' '.join(entries['unread'][0])}")
            if slack["setup_wns_ps"] < 0:
                failures.append(f"setup {slack['setup_wns_ps']:+.1f} ps in {mode} at {corner}")
            if slack["hold_wns_ps"] < 0:
                failures.append(f"hold {slack['hold_wns_ps']:+.1f} ps in {mode} at {corner}")
    finish(NAME, arguments.top, failures, figures)


if __name__ == "__main__":
    main()
