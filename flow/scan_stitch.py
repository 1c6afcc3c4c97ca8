# Scan chains stitched by location

import argparse
import json
import re
import sys

import odb

from design_data import load_settings
from layout_db import load, plain_name, save

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def slabs(flops, count):
    """Cut the flops west to east into slabs of equal count, each one chain."""
    ordered = sorted(flops, key=lambda inst: centre(inst))
    size, extra = divmod(len(ordered), count)
    cuts = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        cuts.append(ordered[start:end])
        start = end
    return cuts


def route(slab):
    """Go north through the slab's west half and back south through its east half."""
    by_x = sorted(slab, key=lambda inst: centre(inst)[0])
    half = len(by_x) // 2
    west = sorted(by_x[:half], key=lambda inst: (centre(inst)[1], centre(inst)[0]))
    east = sorted(by_x[half:], key=lambda inst: (-centre(inst)[1], centre(inst)[0]))
    return west + east


def port_net(block, name):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"scan_stitch: no port {name}")
    return term


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    scan = load_settings(args.settings)["scan"]
    db, block = load(args.lef, args.def_in)
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    if any(not inst.isPlaced() for inst in flops):
        sys.exit("scan_stitch: the flops must be placed first")
    count = sum(1 for term in block.getBTerms()
                if re.fullmatch(re.escape(scan["inputs"]) + r"\\?\[\d+\\?\]", term.getName()))
    if count == 0:
        sys.exit(f"scan_stitch: no {scan['inputs']} ports")
    longest = -(-len(flops) // count)
    if longest > scan["max_length"]:
        sys.exit(f"scan_stitch: {len(flops)} flops need chains of {longest}, "
                 f"over {scan['max_length']}")

    not_last = [re.compile(pattern) for pattern in scan.get("not_last", [])]
    chains = []
    for index, slab in enumerate(slabs(flops, count)):
        order = route(slab)

        # Keep a synchronizer's first stage from ending the chain
        if len(order) > 1 and any(p.search(plain_name(order[-1].getName())) for p in not_last):
            order[-1], order[-2] = order[-2], order[-1]

        # Feed the first flop from the chain's input port
        scan_in = port_net(block, f"{scan['inputs']}[{index}]")
        order[0].findITerm("SI").connect(scan_in.getNet())

        # Link each flop's output to the next one's scan input
        for previous, flop in zip(order, order[1:]):
            net = previous.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet.create(block, f"scan_{index}_{plain_name(previous.getName())}")
                previous.findITerm("QN").connect(net)
            flop.findITerm("SI").connect(net)

        # Drive the chain's output port from the last flop, in place of its tie cell
        scan_out = port_net(block, f"{scan['outputs']}[{index}]")
        old = scan_out.getNet()
        for iterm in list(old.getITerms()):
            inst = iterm.getInst()
            iterm.disconnect()
            if inst.getMaster().getName().startswith("TIE") and all(
                    term.getNet() is None or term.getSigType() in ("POWER", "GROUND")
                    for term in inst.getITerms()):
                odb.dbInst.destroy(inst)
        last = order[-1].findITerm("QN")
        if last.getNet() is None:
            last.connect(old)
        else:
            scan_out.disconnect()
            if not old.getITerms() and not old.getBTerms():
                odb.dbNet.destroy(old)
            scan_out.connect(last.getNet())

        chains.append({
            "name": f"chain_{index}",
            "input": f"{scan['inputs']}[{index}]",
            "output": f"{scan['outputs']}[{index}]",
            "length": len(order),
            "phase": scan["clock"],
            "inverted": len(order) % 2 == 1,
            "flops": [plain_name(inst.getName()) for inst in order],
        })

    save(block, args.out)
    with open(args.chains, "w") as stream:
        json.dump({
            "design": block.getName(),
            "phase": scan["clock"],
            "enable": scan["enable"],
            "note": "Each scan flop passes its scan input on to QN inverted, so a chain "
                    "of odd length gives the complement of the bit that entered it.",
            "chains": chains,
        }, stream, indent=1)
        stream.write("\n")
    lengths = [chain["length"] for chain in chains]
    print(f"scan_stitch: {len(flops)} flops in {len(chains)} chains of "
          f"{min(lengths)} to {max(lengths)} on {scan['clock']}")


if __name__ == "__main__":
    main()
