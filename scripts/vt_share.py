#!/usr/bin/env python3
"""Share of SLVT cells in a synthesized or routed netlist, or a DEF; fails above the given percentage.

usage: vt_share.py NETLIST LIMIT [--level NAME] [--blocks MASTER ...]

With --blocks, an instance of any other master that the file does not define as a module fails the check.
"""
import argparse
import re
import sys
from collections import Counter

NAME = "VT SHARE"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
DEF_INSTANCE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(subject, message):
    print(f"{NAME} FAIL {subject}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("limit", type=float, help="highest SLVT share of the cells, percent")
    parser.add_argument("--level", help="name in the verdict; default the file")
    parser.add_argument("--blocks", nargs="*", help="macros and partitions, which are not counted")
    arguments = parser.parse_args()
    subject = arguments.level or arguments.netlist

    flavour = Counter()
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
                master = match.group(1) if not is_def else match.group(2)
                cell = CELL.match(master)
                if cell:
                    if not cell.group(1).startswith(PHYSICAL):
                        flavour[cell.group(2)] += 1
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
    total = sum(flavour.values())
    if total == 0:
        fail(subject, f"{arguments.netlist}: no standard cells found")
    share = 100.0 * flavour["SL"] / total
    figures = f"SLVT {flavour['SL']} of {total} cells ({share:.1f}%, limit {arguments.limit:.0f}%), LVT {flavour['L']}, RVT {flavour['R']}"
    if blocks:
        figures += ", blocks " + ", ".join(f"{count} {master}" for master, count in sorted(blocks.items()))
    if share > arguments.limit:
        fail(subject, f"SLVT share {share:.1f}% is over {arguments.limit:.0f}% ({figures})")
    print(f"{NAME} PASS {subject}: {figures}")


if __name__ == "__main__":
    main()
