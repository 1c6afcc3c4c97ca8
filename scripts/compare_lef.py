#!/usr/bin/env python3
# Abstract comparison: outline, pins, their order and shapes

import argparse
import re
import sys

MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
SHAPE = re.compile(r"(LAYER\s+\S+\s*;|RECT\s+[^;]+;|POLYGON\s+[^;]+;)")


def read_abstract(path, macro):
    """Return the macro's size and its pins in order, with direction, use and shapes."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"compare_lef: can't read {path}: {error}")
    for found in MACRO.finditer(text):
        if found.group(1) != macro:
            continue
        body = found.group(2)
        size = re.search(r"^\s*SIZE\s+(.+?)\s*;", body, re.M)
        if size is None:
            sys.exit(f"compare_lef: {path} gives {macro} no SIZE")
        pins = []
        for pin in PIN.finditer(body):
            direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin.group(2))
            use = re.search(r"USE\s+(\S+)\s*;", pin.group(2))
            shapes = tuple(" ".join(shape.split()) for shape in SHAPE.findall(pin.group(2)))
            if not shapes:
                sys.exit(f"compare_lef: pin {pin.group(1)} of {path} has no shape")
            pins.append((pin.group(1), direction and direction.group(1), use and use.group(1), shapes))
        if not pins:
            sys.exit(f"compare_lef: {path} gives {macro} no pins")
        return " ".join(size.group(1).split()), pins
    sys.exit(f"compare_lef: {path} has no macro {macro}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="abstract of the released level")
    parser.add_argument("new", help="abstract of the new layout")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    print(f"compare_lef: {args.macro} in {args.released} against {args.new}")
    released_size, released = read_abstract(args.released, args.macro)
    new_size, new = read_abstract(args.new, args.macro)
    failed = 0

    # Compare the outline, the pins in order, then each pin's shapes
    if released_size != new_size:
        print(f"FAIL  outline: {released_size} released, {new_size} now")
        failed += 1
    else:
        print(f"PASS  outline: {new_size}")
    released_names = [pin[0] for pin in released]
    new_names = [pin[0] for pin in new]
    if released_names != new_names:
        missing = sorted(set(released_names) - set(new_names))
        added = sorted(set(new_names) - set(released_names))
        print(f"FAIL  pin order: {len(released_names)} pins released, {len(new_names)} now, "
              f"{len(missing)} gone, {len(added)} new")
        failed += 1
    else:
        print(f"PASS  pin order: {len(new_names)} pins in the released order")
    moved = [old[0] for old, now in zip(released, new) if old[0] == now[0] and old != now]
    if moved:
        print(f"FAIL  pin shapes: {len(moved)} pins differ in direction, use or shape, first {moved[0]}")
        failed += 1
    else:
        print("PASS  pin shapes: every pin's direction, use, layers and rectangles as released")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
