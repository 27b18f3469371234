#!/usr/bin/env python3
"""Picture of a level's spare cells and the registers that they serve"""

import argparse
import re
import struct
import sys
import zlib

SPARE_COLOUR = (255, 60, 60)
REGISTER_COLOUR = (70, 110, 170)
MACRO_COLOUR = (90, 90, 90)
OUTLINE_COLOUR = (220, 220, 220)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    with open(args.def_file) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

    # Read the macros, registers and spares
    macros, registers, spares = [], [], []
    for entry in section.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"spares picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if name.startswith(args.prefix):
            spares.append(box)
        elif re.match(r"^(SDF|DFF)", master):
            registers.append(box)
        elif width > 10 and height > 10:
            macros.append(box)
    if not spares:
        sys.exit(f"spares picture: no cell named {args.prefix}* in {args.def_file}")

    # Draw them, north up
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(args.width * height * 3)

    def fill(box, colour, grow=0):
        left = max(0, int((box[0] - die[0]) * scale) - grow)
        right = min(args.width - 1, int((box[2] - die[0]) * scale) + grow)
        top = max(0, int((die[3] - box[3]) * scale) - grow)
        bottom = min(height - 1, int((die[3] - box[1]) * scale) + grow)
        for row in range(top, bottom + 1):
            start = (row * args.width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    for box in macros:
        fill(box, MACRO_COLOUR)
    for box in registers:
        fill(box, REGISTER_COLOUR)
    for box in spares:
        fill(box, SPARE_COLOUR, grow=2)
    for row in (0, height - 1):
        pixels[row * args.width * 3:(row + 1) * args.width * 3] = bytes(OUTLINE_COLOUR) * args.width
    write_png(args.output, args.width, height, pixels)
    print(f"spares picture: {len(spares)} spare cells, {len(registers)} registers, {len(macros)} macros, "
          f"{args.width} x {height} pixels, written to {args.output}")


if __name__ == "__main__":
    main()
