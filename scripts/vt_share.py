#!/usr/bin/env python3
"""Share of SLVT cells in a synthesized or routed netlist, or a DEF; fails above the given percentage.

usage: vt_share.py NETLIST LIMIT [--level NAME] [--blocks MASTER ...]

With --blocks, an instance of any other master that the file does not define as a module fails the check.
"""
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own_checks"))
from spares import SPARE_OUTPUTS, UNUSED_RULE, is_spare, read_nets, settle, unused_netlist_spares  # noqa: E402
from verdict import CheckError  # noqa: E402

NAME = "VT SHARE"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
DEF_INSTANCE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(subject, message):
    print(f"{NAME} FAIL {subject}: {message}")
    sys.exit(1)


def unused_spares(path, is_def, spares):
    with open(path) as text:
        content = text.read()
    if not is_def:
        return set().union(*unused_netlist_spares(content).values())
    loads = {name: set() for name in spares}
    for connections in read_nets(content, path).values():
        for driver in {instance for instance, pin in connections if instance in spares and pin in SPARE_OUTPUTS}:
            loads[driver] |= {f"port {pin}" if instance == "PIN" else instance
                              for instance, pin in connections if instance != driver}
    return settle(loads)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("limit", type=float, help="highest SLVT share of the cells, percent")
    parser.add_argument("--level", help="name in the verdict; default the file")
    parser.add_argument("--blocks", nargs="*", help="macros and partitions, which are not counted")
    arguments = parser.parse_args()
    subject = arguments.level or arguments.netlist

    flavour = Counter()
    spare_flavour = {}
    blocks = Counter()
    modules = set()
    unknown = {}
    is_def = arguments.netlist.endswith(".def")
    in_components = False
    try:
        with open(arguments.netlist) as netlist:
            for number, line in enumerate(netlist, 1):
                if is_def:
                    if line.startswith("COMPONENTS"):
                        in_components = True
                    elif line.startswith("END COMPONENTS"):
                        in_components = False
                    match = DEF_INSTANCE.match(line) if in_components else None
                else:
                    match = VERILOG_INSTANCE.match(line)
                    if match and match.group(1) == "module":
                        modules.add(match.group(2))
                    if match and match.group(1) in KEYWORDS:
                        match = None
                if not match:
                    continue
                master, instance = match.groups() if not is_def else match.groups()[::-1]
                cell = CELL.match(master)
                if cell:
                    if not cell.group(1).startswith(PHYSICAL):
                        flavour[cell.group(2)] += 1
                        if is_spare(instance):
                            spare_flavour[instance] = cell.group(2)
                elif master in (arguments.blocks or []):
                    blocks[master] += 1
                else:
                    unknown.setdefault(master, number)
    except OSError as error:
        fail(subject, f"{arguments.netlist}: {error.strerror}")
    unknown = {master: number for master, number in unknown.items() if master not in modules}
    if arguments.blocks is not None and unknown:
        master, number = min(unknown.items(), key=lambda item: item[1])
        fail(subject, f"{arguments.netlist}:{number}: {master} is neither a standard cell nor a listed block")

    # Unused spares count neither as SLVT nor in the total
    unused = set()
    if spare_flavour:
        try:
            unused = unused_spares(arguments.netlist, is_def, spare_flavour)
        except (OSError, CheckError) as error:
            fail(subject, str(error))
        unused &= spare_flavour.keys()
        for name in unused:
            flavour[spare_flavour[name]] -= 1
    total = sum(flavour.values())
    if total == 0:
        fail(subject, f"{arguments.netlist}: no standard cells found")
    share = 100.0 * flavour["SL"] / total
    figures = f"SLVT {flavour['SL']} of {total} cells ({share:.1f}%, limit {arguments.limit:.0f}%), LVT {flavour['L']}, RVT {flavour['R']}"
    if unused:
        figures += f", {len(unused)} unused spare cells left out ({UNUSED_RULE})"
    if blocks:
        figures += ", blocks " + ", ".join(f"{count} {master}" for master, count in sorted(blocks.items()))
    if share > arguments.limit:
        fail(subject, f"SLVT share {share:.1f}% is over {arguments.limit:.0f}% ({figures})")
    print(f"{NAME} PASS {subject}: {figures}")


if __name__ == "__main__":
    main()
