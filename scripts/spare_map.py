#!/usr/bin/env python3
"""Picture of a level's spare groups: standing cells in grey by density, macros and partitions dark, and each
spare cell in red, from the routed DEF. Writes a PNG."""
import argparse
import re
import struct
import zlib

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def sizes_of(paths):
    sizes = {}
    for path in paths:
        with open(path) as text:
            for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                  text.read(), re.M | re.S):
                sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    content = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", content,
                                                     re.M).groups()]
    sizes = sizes_of(args.lef)
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    density = [[0.0] * width for _ in range(height)]
    colour = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", content, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])",
                             section, re.S):
        name, master, x, y, orient = match.groups()
        if master.startswith(PHYSICAL) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left, bottom = int(x) / units, int(y) / units
        columns = range(int(left * args.scale), min(width, int((left + w) * args.scale) + 1))
        lines = range(int(bottom * args.scale), min(height, int((bottom + h) * args.scale) + 1))
        if w * h > 50:
            for line in lines:
                for column in columns:
                    colour[(line, column)] = (60, 60, 90)
        elif name.startswith("spare_"):
            for line in range(max(0, lines[0] - 1), min(height, lines[-1] + 2)):
                for column in range(max(0, columns[0] - 1), min(width, columns[-1] + 2)):
                    colour[(line, column)] = (220, 30, 30)
        else:
            share = w * h * args.scale * args.scale / max(1, len(columns) * len(lines))
            for line in lines:
                for column in columns:
                    density[line][column] += share
    rows = []
    for line in range(height - 1, -1, -1):
        row = []
        for column in range(width):
            if (line, column) in colour:
                row += colour[(line, column)]
            else:
                level = 255 - int(min(1.0, density[line][column]) * 150)
                row += (level, level, level)
        rows.append(row)
    write_png(args.png, width, height, rows)


if __name__ == "__main__":
    main()
