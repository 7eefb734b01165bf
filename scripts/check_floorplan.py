#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py LEVEL DEF CHAINS [--settings flow/LEVEL/settings.tcl] [--lef FILE ...] [--global-placement]
"""
import argparse
import re
import sys

# Targets of the plan, per level. A partition's clock and test pins face along the strip (west or east),
# towards the top's own short edges, whichever of its edges is shorter.
TARGETS = {
    "qr_slice": {
        "utilization": 54.0,
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "chains": {"core_clk": "all"},
        "sides": {
            r"feed_valid|feed_data\[\d+\]|feed_free|core_rst_n": "north",
            r"ret_req|ret_grant|ret_valid|ret_data\[\d+\]": "south",
            r"core_clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]": "west/east",
        },
        "macros": {"fakeregfile_128x64": 4},
    },
    "vector_partition": {
        "utilization": 52.0,
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "chains": {"core_clk": "all"},
        "sides": {
            r"csi_.*|grp_.*|cfg_.*|job_.*|feed_req|feed_grant.*|core_rst_n": "north",
            r"feed_valid\[\d+\]|feed_data\[\d+\]": "north",
            r"ret_.*|wgt_.*": "south",
            r"core_clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]": "west/east",
        },
        "macros": {"fakeram_256x128": 9, "fakeram7_64x256": 2},
    },
    "bfw_top": {
        "utilization": None,
        "top_layer": "M7",
        "supply_pin_layer": "M9",
        "chains": {"core_clk": 2, "fh_clk": 2},
        "sides": {
            r"csi_.*|grp_.*|core_rst_n|fh_rst_n": "north",
            r"wgt_.*": "south",
            r"core_clk|fh_clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]": "short",
        },
        "macros": {"qr_slice": 4, "vector_partition": 1},
        "row": ["u_slice0", "u_slice1", "u_vector", "u_slice2", "u_slice3"],
        "mirrored": ["u_slice0", "u_slice1"],
        "channel": (4.0, 12.0),
        "halo": 0.5,
    },
}
CHAIN_LIMIT = 1600
HALO = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_lef_sizes(paths):
    sizes, pin_edges = {}, {}
    for path in paths:
        name = None
        pins = []
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pins = words[1], []
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["RECT"] and len(words) >= 5:
                    pins.append(float(words[1]))
                elif name and words[:2] == ["END", name]:
                    pin_edges[name] = pins
                    name = None
    return sizes, pin_edges


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "special_layers": set()}
    section = None
    with open(path) as text:
        content = text.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    units = design["units"]
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = tuple(int(value) / units for value in box.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        x, y, count, rows, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, count * step_x / units if count > 1 else 0.054, rows))
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S)
    for entry in block.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1).replace("\\", "")] = (match.group(2), "UNPLACED", 0, 0, "N")
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.M | re.S)
    for entry in block.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        special = "+ SPECIAL" in entry
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        position = (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None
        design["pins"][name.group(1).replace("\\", "")] = (layers, position, special)
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", content, re.M | re.S)
    if block:
        for entry in block.group(1).split(";"):
            if "PLACEMENT" in entry and "PARTIAL" not in entry and "SOFT" not in entry:
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    design["blockages"].append(tuple(int(value) / units for value in rect))
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", content, re.M | re.S)
    if block:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)", block.group(1)))
    return design


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["chain"]:
                chains.append({"scan_in": words[2], "scan_out": words[3], "clock": words[4], "length": int(words[5]), "flops": []})
            elif words and not line.startswith("#"):
                chains[-1]["flops"].append(words[0].replace("\\", ""))
    return chains


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("chains")
    parser.add_argument("--settings")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legal yet, so keep-outs and channels are judged after detailed placement")
    arguments = parser.parse_args()
    target = TARGETS[arguments.level]
    failures = []
    sizes, pin_edges = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings) if arguments.settings else {}
    die = design["die"]
    short_sides = ("west", "east") if die[2] - die[0] >= die[3] - die[1] else ("north", "south")

    # Routing layers
    top_layer = settings.get("routing_layers", "").split("-")[-1]
    if top_layer != target["top_layer"]:
        failures.append(f"routing layers {settings.get('routing_layers')} do not end on {target['top_layer']}")

    # Pins: side, layer, supply pins
    def side_of(position):
        x, y = position
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get)

    for name, (layers, position, special) in sorted(design["pins"].items()):
        if special:
            if target["supply_pin_layer"] not in layers:
                failures.append(f"supply pin {name} has no shape on {target['supply_pin_layer']}")
            continue
        if position is None:
            failures.append(f"pin {name} is not placed")
            continue
        if any(LAYERS.index(layer) > LAYERS.index(target["top_layer"]) for layer in layers):
            failures.append(f"pin {name} on {layers} above {target['top_layer']}")
        side = side_of(position)
        for pattern, wanted in target["sides"].items():
            if re.fullmatch(pattern, name):
                allowed = short_sides if wanted == "short" else tuple(wanted.split("/"))
                if side not in allowed:
                    failures.append(f"pin {name} on the {side} edge, wanted {'/'.join(allowed)}")
                break
        else:
            failures.append(f"pin {name} has no side in the plan")

    # Supply layers
    for layer in design["special_layers"]:
        if LAYERS.index(layer) > LAYERS.index(target["supply_pin_layer"]):
            failures.append(f"supply wiring on {layer}, above {target['supply_pin_layer']}")

    # Macros: count, orientation, edge, keep-outs
    components = design["components"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] + 0.27 * row[3] for row in rows))
    macros = {}
    for name, (master, status, x, y, orient) in components.items():
        if master in target["macros"]:
            width, height = sizes.get(master, (0, 0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (master, status, (x, y, x + width, y + height), orient)
    for master, count in target["macros"].items():
        found = sum(1 for value in macros.values() if value[0] == master)
        if found != count:
            failures.append(f"{found} instances of {master}, wanted {count}")
    for name, (master, status, box, orient) in sorted(macros.items()):
        if status not in ("FIXED", "FIRM", "COVER"):
            failures.append(f"macro {name} is {status}")
        if master.startswith("fake"):
            if orient not in ("N", "FN", "S", "FS"):
                failures.append(f"SRAM {name} is turned ({orient}); it must stand upright")
            # Pins lie on the LEF's west edge: FN puts them east.
            pin_east = orient in ("FN", "S")
            pin_x = box[2] if pin_east else box[0]
            room = (core[2] - pin_x) if pin_east else (pin_x - core[0])
            if room < 5.0:
                failures.append(f"SRAM {name} faces its pins to the core edge ({room:.1f} um)")
            flush = min(abs(box[0] - core[0]), abs(box[2] - core[2]), abs(box[1] - core[1]), abs(box[3] - core[3]))
            backed = any(other != name and abs((macros[other][2][0] if pin_east else macros[other][2][2]) - (box[0] if pin_east else box[2])) < 0.01
                         for other in macros)
            if flush > 0.3 and not backed:
                failures.append(f"SRAM {name} is neither flush with a core edge nor backed by another SRAM")
        halo = target.get("halo", HALO)
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for cell, (cell_master, _, x, y, _) in components.items():
            if arguments.global_placement:
                break
            if cell in macros or cell_master.startswith(PHYSICAL):
                continue
            width, height = sizes.get(cell_master, (0.054, 0.27))
            if overlap(keep_out, (x, y, x + width, y + height)):
                failures.append(f"cell {cell} lies in the keep-out of {name}")
                break

    # Narrow channels beside macros carry no logic
    for x, y, length, count in rows:
        if length >= 14.0 or arguments.global_placement:
            continue
        beside = any(abs(box[2] + HALO - x) < 1.2 or abs(box[0] - HALO - (x + length)) < 1.2 for _, _, box, _ in macros.values())
        if not beside:
            continue
        for cell, (cell_master, _, cx, cy, _) in components.items():
            if cell_master.startswith(PHYSICAL) or cell in macros:
                continue
            if x <= cx < x + length and abs(cy - y) < 0.01:
                failures.append(f"cell {cell} sits in a channel of {length:.1f} um")
                break

    # Order of the partitions in the top
    if "row" in target:
        placed = [name for name in target["row"] if name in macros]
        if len(placed) == len(target["row"]):
            order = sorted(placed, key=lambda name: macros[name][2][0])
            if order != target["row"]:
                failures.append(f"partitions west to east {order}, wanted {target['row']}")
            for name in target["mirrored"]:
                if macros[name][3] not in ("FN", "S"):
                    failures.append(f"{name} is not mirrored ({macros[name][3]})")
            low, high = target["channel"]
            for west, east in zip(order, order[1:]):
                gap = macros[east][2][0] - macros[west][2][2]
                if not low <= gap <= high:
                    failures.append(f"channel between {west} and {east} is {gap:.1f} um, wanted {low:.0f} to {high:.0f}")

    # Utilization over the free area (rows less hard blockages)
    if target["utilization"]:
        free = sum(length * 0.27 * count for _, _, length, count in rows)
        for box in design["blockages"]:
            for x, y, length, count in rows:
                row_box = (x, y, x + length, y + 0.27 * count)
                if overlap(box, row_box):
                    free -= (min(box[2], row_box[2]) - max(box[0], row_box[0])) * (min(box[3], row_box[3]) - max(box[1], row_box[1]))
        used = 0.0
        for cell, (cell_master, _, _, _, _) in components.items():
            if cell in macros or cell_master.startswith(("FILLER", "DECAP")):
                continue
            if cell_master not in sizes:
                failures.append(f"no size for {cell_master}")
                break
            width, height = sizes[cell_master]
            used += width * height
        utilization = 100.0 * used / free
        print(f"utilization {utilization:.1f}% ({used:.0f} of {free:.0f} um2)")
        if utilization > target["utilization"]:
            failures.append(f"utilization {utilization:.1f}% over {target['utilization']:.0f}%")

    # Scan chains
    chains = read_chains(arguments.chains)
    scan_flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
    chained = set()
    scan_ports = sum(1 for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name))
    for clock, count in target["chains"].items():
        count = scan_ports if count == "all" else count
        found = [chain for chain in chains if chain["clock"] == clock]
        if len(found) != count:
            failures.append(f"{len(found)} chains on {clock}, wanted {count}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            failures.append(f"chain {chain['scan_in']} lists {len(chain['flops'])} flops for {chain['length']}")
        if chain["length"] > CHAIN_LIMIT:
            failures.append(f"chain {chain['scan_in']} has {chain['length']} flops, over {CHAIN_LIMIT}")
        for flop in chain["flops"]:
            if flop not in scan_flops:
                failures.append(f"chain {chain['scan_in']} holds {flop}, which is no scan flop")
                break
        chained.update(chain["flops"])
    missing = scan_flops - chained
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    print(f"{len(chains)} chains, {len(chained)} flops, longest {max((chain['length'] for chain in chains), default=0)}")

    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print(f"{arguments.level}: floorplan and scan targets met")


if __name__ == "__main__":
    main()
