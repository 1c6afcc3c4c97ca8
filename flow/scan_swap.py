# Scan flop swap

import argparse
import re
import sys

import odb

from design_data import load_settings
from layout_db import load, save

# Every flop takes the scan flop of its drive. Both keep only QN, so the
# stored value and the output's polarity stay as synthesized.
TWINS = [
    (re.compile(r"^DFFHQNx(\d)_ASAP7_75t_\w+$"), "SDFHx{}_ASAP7_75t_L"),
    (re.compile(r"^DFFLQNx(\d)_ASAP7_75t_\w+$"), "SDFLx{}_ASAP7_75t_L"),
]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_")
STORAGE = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
KEPT_PINS = ("D", "CLK", "QN", "VDD", "VSS")


def twin_of(db, master):
    for pattern, twin in TWINS:
        found = pattern.match(master.getName())
        if found:
            return db.findMaster(twin.format(found.group(1)))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--enable", required=True, help="scan enable port")
    args = parser.parse_args()

    db, block = load(args.lef, args.def_in)
    enable = block.findNet(args.enable)
    if enable is None:
        sys.exit(f"scan_swap: no net {args.enable}")

    # Leave the reset synchronizers' flops out of the chains
    # Test mode passes each reset around its synchronizer, so these flops hold
    # nothing that a chain must load or observe, and their asynchronous clear
    # has no scan twin in the library.
    unscanned = [re.compile(pattern) for pattern in load_settings(args.settings)["scan"].get("unscanned", [])]
    kept = []

    # Replace each flop by its twin under the same name, in the same group
    swapped = 0
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        if not master.isCore() or master.isEndCap():
            continue
        if SCAN_FLOP.match(master.getName()):
            continue
        if STORAGE.match(master.getName()) and any(p.search(inst.getName()) for p in unscanned):
            kept.append(inst.getName())
            continue
        twin = twin_of(db, master)
        if twin is None:
            if STORAGE.match(master.getName()):
                sys.exit(f"scan_swap: {inst.getName()} ({master.getName()}) has no scan twin")
            continue
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in KEPT_PINS if inst.findITerm(pin)}
        group = inst.getGroup()
        location = inst.getLocation()
        status = inst.getPlacementStatus()
        odb.dbInst.destroy(inst)

        flop = odb.dbInst.create(block, twin, name)
        for pin, net in nets.items():
            if net is not None:
                flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(enable)
        if group is not None:
            group.addInst(flop)
        if status != "NONE":
            flop.setLocation(*location)
            flop.setPlacementStatus(status)
        swapped += 1

    # Check that no plain flop is left
    plain = [inst.getName() for inst in block.getInsts()
             if STORAGE.match(inst.getMaster().getName()) and inst.getName() not in kept]
    if plain:
        sys.exit(f"scan_swap: {len(plain)} flops left without scan, such as {plain[0]}")
    save(block, args.out)
    print(f"scan_swap: {len(kept)} synchronizer flops kept out of scan: {', '.join(kept)}")
    print(f"scan_swap: {swapped} flops became scan flops, enable {args.enable}")


if __name__ == "__main__":
    main()
