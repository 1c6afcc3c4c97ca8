# Picture of the cells that an ECO added

import argparse
import struct
import sys
import zlib

from layout_db import load

BACKGROUND = (20, 20, 20)
RELEASED = (110, 110, 110)
MACRO = (60, 90, 60)
ADDED = (235, 50, 40)


def write_png(path, width, height, pixels):
    """Write rows of RGB bytes as a PNG."""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--cells", required=True, help="names of the added cells, one a line")
    parser.add_argument("--fill", nargs="+", default=[], help="fill and decoupling masters, left out")
    parser.add_argument("--margin", type=float, default=20.0, help="um around the added cells")
    parser.add_argument("--pixel", type=float, default=0.2, help="um a pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db, block = load(args.lef, args.def_in)
    units = block.getDbUnitsPerMicron()
    with open(args.cells) as stream:
        names = {line.strip() for line in stream if line.strip()}
    added = [block.findInst(name) for name in names]
    added = [inst for inst in added if inst is not None]
    if not added:
        sys.exit("eco_picture: none of the added cells is in the layout")

    # Frame the added cells
    margin = args.margin * units
    x0 = min(inst.getBBox().xMin() for inst in added) - margin
    y0 = min(inst.getBBox().yMin() for inst in added) - margin
    x1 = max(inst.getBBox().xMax() for inst in added) + margin
    y1 = max(inst.getBBox().yMax() for inst in added) + margin
    scale = args.pixel * units
    width = int((x1 - x0) / scale) + 1
    height = int((y1 - y0) / scale) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    # Paint released cells and macros, then the added cells over them
    def paint(box, colour, outline):
        left = max(0, int((box.xMin() - x0) / scale))
        right = min(width - 1, int((box.xMax() - x0) / scale))
        bottom = max(0, int((box.yMin() - y0) / scale))
        top = min(height - 1, int((box.yMax() - y0) / scale))
        for y in range(bottom, top + 1):
            row = pixels[height - 1 - y]
            for x in range(left, right + 1):
                if not outline or x in (left, right) or y in (bottom, top):
                    row[3 * x:3 * x + 3] = bytes(colour)

    fill = set(args.fill)
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() < x0 or box.xMin() > x1 or box.yMax() < y0 or box.yMin() > y1:
            continue
        if inst.getMaster().getName() in fill or inst.getName() in names:
            continue
        paint(box, MACRO if inst.getMaster().isBlock() else RELEASED, inst.getMaster().isBlock())
    for inst in added:
        paint(inst.getBBox(), ADDED, False)
    write_png(args.out, width, height, pixels)
    print(f"eco_picture: {len(added)} added cells in red, over {width} x {height} pixels of "
          f"{args.pixel} um, written to {args.out}")


if __name__ == "__main__":
    main()
