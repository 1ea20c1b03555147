#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py : global-route overflow drawn over the macros
# ----------------------------------------------------------------------------

import re
import struct
import sys
import zlib
from collections import Counter

MACRO_SIZE = (683.1, 416.54)
PIXEL_UM = 6.9


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for match in re.finditer(r"- \S+ sky130_sram_\S+ .*?\+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)", text):
        x, y = float(match.group(1)) / units, float(match.group(2)) / units
        macros.append((x, y, x + MACRO_SIZE[0], y + MACRO_SIZE[1]))
    return die, macros


def read_report(path):
    """Tracks over the router's adjusted capacity in each pixel.

    Each marker of the report takes four lines. Its congestion field is the
    number of tracks over the adjusted capacity, which is what the stage logs
    count; usage less capacity reads the raw capacity and can be negative.
    A marker that does not parse stops the script.
    """
    overflow = Counter()
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"congestion map: FAIL, {error}")
    lines = text.rstrip("\n").split("\n") if text.strip() else []
    if len(lines) % 4:
        sys.exit(f"congestion map: FAIL, {path} has {len(lines)} lines, not four for each marker")
    for first in range(0, len(lines), 4):
        kind, sources, comment, box = lines[first:first + 4]
        congestion = re.fullmatch(r"\tcomment: capacity:\d+ usage:\d+ congestion:([1-9]\d*)", comment)
        corners = re.fullmatch(r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+", box)
        if (not re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", kind)
                or not sources.startswith("\tsrcs:") or not congestion or not corners):
            sys.exit(f"congestion map: FAIL, {path}: the marker at line {first + 1} cannot be read")
        x0, y0 = float(corners.group(1)), float(corners.group(2))
        overflow[(int(x0 / PIXEL_UM), int(y0 / PIXEL_UM))] += int(congestion.group(1))
    return overflow


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(def_path, report_path, png_path):
    die, macros = read_def(def_path)
    overflow = read_report(report_path)
    width, height = int(die[2] / PIXEL_UM) + 1, int(die[3] / PIXEL_UM) + 1
    pixels = bytearray([24] * (width * height * 3))

    for x0, y0, x1, y1 in macros:
        for gy in range(int(y0 / PIXEL_UM), int(y1 / PIXEL_UM)):
            for gx in range(int(x0 / PIXEL_UM), int(x1 / PIXEL_UM)):
                offset = ((height - 1 - gy) * width + gx) * 3
                pixels[offset:offset + 3] = bytes([90, 90, 120])

    worst = max(overflow.values(), default=1)
    for (gx, gy), value in overflow.items():
        if 0 <= gx < width and 0 <= gy < height:
            level = min(255, 96 + int(159 * value / worst))
            offset = ((height - 1 - gy) * width + gx) * 3
            pixels[offset:offset + 3] = bytes([level, level // 4, 0])

    write_png(png_path, width, height, pixels)
    print(f"congestion map: {sum(overflow.values())} overflow in {len(overflow)} gcells, "
          f"worst {worst}, written {png_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py DEF REPORT PNG")
    main(*sys.argv[1:])
