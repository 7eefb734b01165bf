#!/usr/bin/env python3
"""Share of the standard-cell area that hold repair added, on a routed level."""
import argparse
import re
from collections import Counter

from spares import SPARE_NAME, UNUSED_RULE, unused_spares
from utilization import PHYSICAL, read_def, read_lef
from verdict import CheckError, finish, refuse

NAME = "HOLD SHARE"
# repair_timing -hold names each buffer or delay cell that it inserts holdN.
HOLD_CELL = re.compile(r"(?:^|[./])hold\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="highest share of the cell area, percent")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        core, components, blockages = read_def(arguments.def_file)
        area = 0.0
        hold_area = 0.0
        hold_masters = Counter()
        unused = unused_spares(arguments.def_file, components, arguments.lef)
        used_delays = 0
        for name, master, x, y, orient in components:
            if master not in masters:
                raise CheckError(f"no LEF size for {master} ({name})")
            width, height, block = masters[master]
            if block or master.startswith(PHYSICAL + ("TAPCELL",)) or name in unused:
                continue
            area += width * height
            # A spare delay cell that a metal-only ECO has wired in is taken for hold repair, whatever it fixes.
            spare = SPARE_NAME.match(name)
            spare_delay = spare is not None and spare.group(2) == "delay"
            used_delays += spare_delay
            if HOLD_CELL.search(name.replace("\\", "")) or spare_delay:
                hold_area += width * height
                hold_masters[master] += 1
        if area == 0:
            raise CheckError(f"{arguments.def_file}: no standard cells")
    except (CheckError, OSError) as error:
        refuse(NAME, arguments.level, str(error))

    share = 100.0 * hold_area / area
    kinds = ", ".join(f"{count} {master}" for master, count in hold_masters.most_common(4)) or "none"
    figures = [f"{share:.2f}% of the cell area (limit {arguments.limit:.0f}%)",
               f"{sum(hold_masters.values())} hold cells of {hold_area:.1f} um2 in {area:.0f} um2 ({kinds})"]
    if unused:
        figures.append(f"{len(unused)} unused spare cells left out of both areas ({UNUSED_RULE})")
    if used_delays:
        figures.append(f"{used_delays} used spare delay cells counted as hold cells")
    failures = [f"{share:.2f}% is over {arguments.limit:.0f}%"] if share > arguments.limit else []
    finish(NAME, arguments.level, failures, figures)


if __name__ == "__main__":
    main()
