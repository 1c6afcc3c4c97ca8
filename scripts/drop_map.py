#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import os
import re
import struct
import sys
import zlib

NETS = ("VDD", "VSS")
EMPTY = (40, 40, 40)
OUTLINE = (255, 255, 255)


def die_and_blocks(def_path, lefs):
    """Read the die and the outlines of the macros and hardened blocks from a DEF."""
    with open(def_path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sizes = {}
    for lef in lefs:
        with open(lef) as stream:
            abstract = stream.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", abstract, re.S | re.M):
            sizes[name] = (float(width), float(height))
    blocks = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", section):
        if master in sizes:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((name.replace("\\", ""), int(x) / units, int(y) / units, width, height))
    return die, blocks


def colour(fraction):
    """Map 0..1 to blue, cyan, green, yellow, red."""
    stops = [(0, 0, 160), (0, 190, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[index], stops[index + 1]))


def write_png(path, width, height, pixels):
    """Write rows of RGB tuples as an 8-bit PNG."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw each pin's static drop from sign-off's NET.voltage.csv, "
                                                 "VDD above VSS, worst pin per pixel; a macro is filled with "
                                                 "its own worst pin.")
    parser.add_argument("ir", help="sign-off's ir folder, holding VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for the die and macro outlines")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V (default 0.7)")
    parser.add_argument("--full-scale", type=float, default=6.0, help="drop in percent drawn red (default 6)")
    parser.add_argument("--pixel", type=float, default=1.0, help="um a pixel (default 1)")
    parser.add_argument("--window", type=float, nargs=2, metavar=("X0", "X1"), help="draw only x from X0 to X1 um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, blocks = die_and_blocks(args.def_path, args.lef)
    left_edge, right_edge = args.window or (die[0], die[2])
    width = int((right_edge - left_edge) / args.pixel) + 1
    height = int(die[3] / args.pixel) + 1
    gap = 4
    pixels = [[EMPTY] * width for _ in range(2 * height + gap)]

    def place(x, y):
        column = int((x - left_edge) / args.pixel)
        line = height - 1 - int(y / args.pixel)
        return min(max(line, 0), height - 1), column

    for panel, net in enumerate(NETS):
        path = os.path.join(args.ir, f"{net}.voltage.csv")
        if not os.path.exists(path):
            sys.exit(f"drop_map: {path} is missing")
        offset = panel * (height + gap)

        # Find each pixel's and each instance's worst pin
        worst = {}
        by_instance = {}
        top = 0.0
        with open(path) as stream:
            for row in csv.DictReader(stream):
                voltage = float(row["Voltage"])
                drop = args.supply - voltage if net == "VDD" else voltage
                key = place(float(row["X location"]), float(row["Y location"]))
                if 0 <= key[1] < width:
                    worst[key] = max(worst.get(key, drop), drop)
                name = row["Instance"].replace("\\", "")
                by_instance[name] = max(by_instance.get(name, drop), drop)
                top = max(top, drop)
        for (line, column), drop in worst.items():
            pixels[offset + line][column] = colour(100 * drop / args.supply / args.full_scale)

        # Fill each macro with its worst pin, then outline it
        for name, x, y, block_width, block_height in blocks:
            upper, left = place(x, y + block_height)
            bottom, right = place(x + block_width, y)
            left, right = max(left, 0), min(right, width - 1)
            if left > right:
                continue
            fill = colour(100 * by_instance[name] / args.supply / args.full_scale) \
                if by_instance.get(name, 0) > 0 else None
            for line in range(upper, bottom + 1):
                for column in range(left, right + 1):
                    edge = line in (upper, bottom) or column in (left, right)
                    if edge:
                        pixels[offset + line][column] = OUTLINE
                    elif fill:
                        pixels[offset + line][column] = fill
        print(f"drop_map: {net} worst {1000 * top:.1f} mV, {100 * top / args.supply:.2f}% of {args.supply} V")

    write_png(args.out, width, 2 * height + gap, pixels)
    print(f"drop_map: {args.out}, {width} x {2 * height + gap} pixels, red at {args.full_scale}%")


if __name__ == "__main__":
    main()
