#!/usr/bin/env python3
"""Layout picture of an ECO: start cells grey, the patch's cells red, spare cells blue."""
import argparse
import re
import struct
import sys
import zlib

import numpy

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def components(path):
    cells = {}
    units = 1000
    die = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = PLACED.match(line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if die is None or not cells:
        sys.exit("picture: no die or no cells in %s" % path)
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--um-per-pixel", type=float, required=True)
    parser.add_argument("--mark", type=int, default=2, help="half width of a new cell's mark, pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, start = components(args.start)
    die, final = components(args.final)
    width = int(die[0] / args.um_per_pixel) + 1
    height = int(die[1] / args.um_per_pixel) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def spot(x, y):
        return min(height - 1, int((die[1] - y) / args.um_per_pixel)), min(width - 1, int(x / args.um_per_pixel))

    physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
    for name, (master, x, y) in final.items():
        if name in start and not physical.match(master):
            row, column = spot(x, y)
            image[row, column] = (190, 190, 190)
    counts = {"patch": 0, "spare": 0, "other": 0}
    for name, (master, x, y) in final.items():
        if name in start or physical.match(master):
            continue
        plain = name.replace("\\", "")
        kind = "spare" if plain.startswith("spare_") else "patch" if (plain.startswith("eco_") or
                                                                      plain.startswith("u_")) else "other"
        counts[kind] += 1
        colour = {"patch": (220, 0, 0), "spare": (0, 70, 220), "other": (0, 150, 0)}[kind]
        row, column = spot(x, y)
        image[max(0, row - args.mark):row + args.mark + 1, max(0, column - args.mark):column + args.mark + 1] = colour
    write_png(args.out, image)
    print("picture: %d x %d pixels, %d patch cells (red), %d spare cells (blue), %d repair cells (green)" %
          (width, height, counts["patch"], counts["spare"], counts["other"]))


if __name__ == "__main__":
    main()
