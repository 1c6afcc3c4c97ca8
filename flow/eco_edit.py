# Functional ECO on the routed top: patch cells, new registers, clock leaves and scan links

import argparse
import json
import re
import sys

import odb

from layout_db import load, plain_name, save

SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
LEAF_BUFFER = "BUFx6f_ASAP7_75t_SL"
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")

# Registers that release 1.2 adds, with the register whose clock leaf's parent
# each one's new leaf hangs on, so that it takes its own domain's tree
NEW_REGISTERS = {
    "u_csr.irq_status[7]$_DFF_P_": "u_csr.irq_status[6]",
    "u_csr.irq_enable[7]$_DFF_P_": "u_csr.irq_status[6]",
    "u_csr_core.cause_held[7]$_DFF_P_": "u_csr_core.cause_held[6]",
    "u_csr_core.cause_previous[7]$_DFF_P_": "u_csr_core.cause_held[6]",
    "u_complete.waiting$_DFF_P_": "u_csr_core.cause_held[6]",
    "u_complete.complete_valid$_DFFE_PP_": "u_csr_core.cause_held[6]",
}
for bit in range(12):
    NEW_REGISTERS[f"u_complete.complete_occasion[{bit}]$_DFFE_PP_"] = "u_csr_core.cause_held[6]"


def tap(port, index):
    """Name what a patch port bit joins: ('port', name), ('qn' | 'd', register) or ('new', register)."""
    suffix = "" if index is None else f"[{index}]"
    fixed = {
        "p_test_mode": ("port", "test_mode"),
        "p_rst_n": ("port", "rst_n"),
        "p_cfg_rst_n": ("port", "cfg_rst_n"),
        "qn_core_reset_stage2": ("qn", "u_core_reset_sync.stage2"),
        "qn_config_reset_stage2": ("qn", "u_config_reset_sync.stage2"),
        "qn_csr_aw_held": ("qn", "u_csr.aw_held"),
        "qn_csr_w_held": ("qn", "u_csr.w_held"),
        "qn_csr_ar_held": ("qn", "u_csr.ar_held"),
        "qn_csr_w_data_7": ("qn", "u_csr.w_data[7]"),
        "qn_csr_w_strobe_0": ("qn", "u_csr.w_strobe[0]"),
        "qn_csr_bvalid": ("qn", "u_csr.s_axil_bvalid"),
        "qn_csr_rvalid": ("qn", "u_csr.s_axil_rvalid"),
        "qn_csr_irq_status_7": ("qn", "u_csr.irq_status[7]"),
        "qn_csr_irq_enable_7": ("qn", "u_csr.irq_enable[7]"),
        "d_csr_request": ("d", "u_csr.request"),
        "d_csr_bvalid": ("d", "u_csr.s_axil_bvalid"),
        "d_csr_rvalid": ("d", "u_csr.s_axil_rvalid"),
        "d_csr_irq": ("d", "u_csr.irq"),
        "dn_csr_request": ("D", "u_csr.request"),
        "dn_csr_bvalid": ("D", "u_csr.s_axil_bvalid"),
        "dn_csr_rvalid": ("D", "u_csr.s_axil_rvalid"),
        "dn_csr_irq": ("D", "u_csr.irq"),
        "dn_csr_irq_status_7": ("D", "u_csr.irq_status[7]"),
        "dn_csr_irq_enable_7": ("D", "u_csr.irq_enable[7]"),
        "qn_csr_request": ("qn", "u_csr.request"),
        "qn_core_ack": ("qn", "u_csr_core.ack"),
        "qn_ready": ("qn", "u_memory_clear.ready"),
        "qn_csr_op_write": ("qn", "u_csr.op_write"),
        "d_core_resp_data_16": ("d", "u_csr_core.resp_data[16]"),
        "d_core_resp_error": ("d", "u_csr_core.resp_error"),
        "dn_core_resp_data_16": ("D", "u_csr_core.resp_data[16]"),
        "dn_core_resp_error": ("D", "u_csr_core.resp_error"),
        "d_assigner_started": ("d", "u_assigner.started"),
        "qn_report_pending": ("qn", "u_assigner.report_pending"),
        "qn_m_rpt_tvalid": ("qn", "u_report.m_rpt_tvalid"),
        "qn_profile_busy": ("qn", "u_profile.busy"),
        "qn_waiting": ("qn", "u_complete.waiting"),
        "qn_complete_valid": ("qn", "u_complete.complete_valid"),
        "qn_cause_held_7": ("qn", "u_csr_core.cause_held[7]"),
        "qn_cause_previous_7": ("qn", "u_csr_core.cause_previous[7]"),
        "dn_waiting": ("D", "u_complete.waiting"),
        "dn_complete_valid": ("D", "u_complete.complete_valid"),
        "dn_cause_held_7": ("D", "u_csr_core.cause_held[7]"),
        "dn_cause_previous_7": ("D", "u_csr_core.cause_previous[7]"),
    }
    if port in fixed and index is None:
        return fixed[port]
    buses = {
        "qn_csr_state": ("qn", "u_csr.state"),
        "qn_csr_aw_address": ("qn", "u_csr.aw_address"),
        "qn_csr_ar_address": ("qn", "u_csr.ar_address"),
        "qn_csr_bresp": ("qn", "u_csr.s_axil_bresp"),
        "qn_csr_rresp": ("qn", "u_csr.s_axil_rresp"),
        "qn_csr_rdata": ("qn", "u_csr.s_axil_rdata"),
        "d_csr_state": ("d", "u_csr.state"),
        "d_csr_bresp": ("d", "u_csr.s_axil_bresp"),
        "d_csr_rresp": ("d", "u_csr.s_axil_rresp"),
        "d_csr_rdata": ("d", "u_csr.s_axil_rdata"),
        "dn_csr_state": ("D", "u_csr.state"),
        "dn_csr_bresp": ("D", "u_csr.s_axil_bresp"),
        "dn_csr_rresp": ("D", "u_csr.s_axil_rresp"),
        "dn_csr_rdata": ("D", "u_csr.s_axil_rdata"),
        "qn_core_state": ("qn", "u_csr_core.state"),
        "qn_csr_op_address": ("qn", "u_csr.op_address"),
        "d_core_resp_data_low": ("d", "u_csr_core.resp_data"),
        "dn_core_resp_data_low": ("D", "u_csr_core.resp_data"),
        "qn_start_occasion": ("qn", "u_assigner.start_occasion"),
        "qn_report_count": ("qn", "u_report.count"),
        "qn_complete_occasion": ("qn", "u_complete.complete_occasion"),
        "dn_complete_occasion": ("D", "u_complete.complete_occasion"),
    }
    if port == "qn_lane_state" and index is not None:
        return ("qn", f"u_assigner.lane_state[{index // 3}][{index % 3}]")
    if port in buses and index is not None:
        kind, register = buses[port]
        return (kind, register + suffix)
    sys.exit(f"eco_edit: patch port {port}{suffix} joins nothing")


def read_patch(path):
    """Return the patch's cells as (master, name, {pin: net}) and its ports' directions."""
    with open(path) as stream:
        text = stream.read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("eco_edit: the patch netlist has an assign, which the splice does not handle")
    directions = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M):
        directions[name] = direction
    body = text.split(");", 1)[1]
    cells = []
    for master, name, pins in CELL.findall(body):
        if master in {"module", "input", "output", "wire"}:
            continue
        cells.append((master, name.lstrip("\\"), dict(PIN.findall(pins))))
    return cells, directions


def escaped(name):
    """Name an instance as the database does, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def find_register(block, name):
    """Find a register by its RTL name, whatever the suffix synthesis gave it."""
    for suffix in ("", "$_DFF_P_", "$_DFFE_PP_"):
        inst = block.findInst(escaped(name + suffix))
        if inst is not None:
            return inst
    sys.exit(f"eco_edit: no register {name}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


class Sites:
    """Sites of each row, free where only fill covers them."""

    def __init__(self, block, fill_masters):
        self.block = block
        self.rows = {}
        for row in block.getRows():
            origin = row.getOrigin()
            self.rows[origin[1]] = row
        self.site_width = next(iter(self.rows.values())).getSite().getWidth()
        self.fill = {}
        self.hard = {}
        for inst in block.getInsts():
            if not inst.isPlaced() or inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            row_y = box.yMin()
            if row_y not in self.rows:
                continue
            first = (box.xMin() - self.rows[row_y].getOrigin()[0]) // self.site_width
            count = (box.xMax() - box.xMin()) // self.site_width
            target = self.fill if inst.getMaster().getName() in fill_masters else self.hard
            target.setdefault(row_y, []).append((first, first + count, inst))
        self.state = {}
        self.removed = []

    def row_state(self, row_y):
        if row_y not in self.state:
            row = self.rows[row_y]
            state = bytearray(row.getSiteCount())
            for first, last, inst in self.fill.get(row_y, []):
                state[first:last] = b"\x01" * (last - first)
            for first, last, inst in self.hard.get(row_y, []):
                state[first:last] = b"\x02" * (last - first)
            self.state[row_y] = state
        return self.state[row_y]

    def place(self, inst, target, reach):
        """Put the instance on the nearest sites that fill alone covers, taking that fill out."""
        width = inst.getMaster().getWidth() // self.site_width
        height = inst.getMaster().getHeight()
        best = None
        for row_y, row in self.rows.items():
            if abs(row_y + height / 2 - target[1]) > reach:
                continue
            state = self.row_state(row_y)
            x0 = row.getOrigin()[0]
            centre_site = int((target[0] - x0) / self.site_width - width / 2)
            span = int(reach / self.site_width)
            low = max(0, centre_site - span)
            high = min(len(state) - width, centre_site + span)
            run = 0
            for site in range(low, high + width):
                run = run + 1 if state[site] in (1, 3) else 0
                if run >= width:
                    start = site - width + 1
                    cost = abs(start - centre_site) * self.site_width + abs(row_y + height / 2 - target[1])
                    if best is None or cost < best[0]:
                        best = (cost, row_y, start)
        if best is None:
            sys.exit(f"eco_edit: no free sites for {inst.getName()} within {reach} of {target}")
        cost, row_y, start = best
        row = self.rows[row_y]
        state = self.row_state(row_y)
        inst.setOrient(row.getOrient())
        inst.setLocation(row.getOrigin()[0] + start * self.site_width, row_y)
        inst.setPlacementStatus("PLACED")
        state[start:start + width] = b"\x02" * width
        kept = []
        for first, last, fill in self.fill.get(row_y, []):
            if first < start + width and start < last:
                for site in range(first, last):
                    if state[site] == 1:
                        state[site] = 3
                self.removed.append(fill.getName())
                odb.dbInst_destroy(fill)
            else:
                kept.append((first, last, fill))
        self.fill[row_y] = kept
        return cost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains", required=True, help="the start layout's chain definitions")
    parser.add_argument("--fill", nargs="+", required=True, help="fill and decoupling masters")
    parser.add_argument("--reach", type=float, default=15.0, help="search distance for free sites, um")
    parser.add_argument("--chain-growth", type=int, default=10,
                        help="new flops at most in one chain, which keeps the chains within 5% of each other")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    db, block = load(args.lef, args.def_in)
    units = block.getDbUnitsPerMicron()
    cells, directions = read_patch(args.patch)
    report = {"patch_cells": 0, "registers": [], "rewired": [], "taps": [], "leaf_buffers": [],
              "scan_links": [], "fill_removed": []}

    # Create the new registers as scan flops
    scan_master = db.findMaster(SCAN_FLOP)
    new_registers = {}
    for name in NEW_REGISTERS:
        if block.findInst(escaped(name)) is not None:
            sys.exit(f"eco_edit: {name} is already in the layout")
        flop = odb.dbInst_create(block, scan_master, escaped(name))
        net = odb.dbNet_create(block, f"eco_qn_{len(new_registers)}")
        flop.findITerm("QN").connect(net)
        new_registers[plain_name(name).split("$")[0]] = flop
        report["registers"].append(name)
    print(f"eco_edit: {len(new_registers)} registers created")

    def register(name):
        return new_registers.get(name) or find_register(block, name)

    def pin_net(inst, pin):
        iterm = inst.findITerm(pin)
        net = iterm.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"eco_{pin.lower()}_{len(report['taps'])}")
            iterm.connect(net)
        return net

    # Nets of the patch ports: taps on release 1.1 nets, and new D nets
    port_nets = {}
    touched = set()

    # A changed register's new next state enters ahead of the hold cells on
    # its D pin, so that they delay the patch's paths as they did the old ones
    # and the patch adds no delay after them
    def d_entry(flop):
        iterm = flop.findITerm("D")
        while True:
            net = iterm.getNet()
            driver = net.getFirstOutput() if net is not None else None
            if driver is None or len(list(net.getITerms())) != 2:
                return iterm
            cell = driver.getInst()
            if not (cell.getName().startswith("hold") and cell.getMaster().getName().startswith(("HB", "BUF"))):
                return iterm
            iterm = cell.findITerm("A")

    rewired = set()
    for master_name, name, pins in cells:
        for net_name in pins.values():
            net_name = net_name.lstrip("\\").strip()
            found = BIT.match(net_name)
            port, index = (found.group(1), int(found.group(2))) if found else (net_name, None)
            if directions.get(port) == "output":
                kind, register_name = tap(port, index)
                rewired.add(register_name)

    def port_bit_net(bit_name):
        if bit_name in port_nets:
            return port_nets[bit_name]
        found = BIT.match(bit_name)
        port, index = (found.group(1), int(found.group(2))) if found else (bit_name, None)
        kind, name = tap(port, index)
        if kind == "port":
            # Take an input port after its buffer, since sign-off wants a buffer
            # between every port and its logic
            net = block.findBTerm(name).getNet()
            buffers = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                       and iterm.getInst().getMaster().getName().startswith("BUF")]
            if not buffers:
                sys.exit(f"eco_edit: port {name} has no buffer to take it after")
            net = buffers[0].getInst().findITerm("Y").getNet()
        elif kind == "qn":
            net = pin_net(register(name), "QN")
        elif kind == "d":
            flop = register(name)
            net = (d_entry(flop) if name in rewired else flop.findITerm("D")).getNet()
            if net is None:
                sys.exit(f"eco_edit: {name} has no D net")
        else:
            flop = register(name)
            net = odb.dbNet_create(block, f"eco_d_{len(report['rewired'])}")
            iterm = d_entry(flop)
            old = iterm.getNet()
            if old is not None:
                iterm.disconnect()
            iterm.connect(net)
            report["rewired"].append(f"{flop.getName()} at {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        if kind in ("port", "qn", "d"):
            report["taps"].append(f"{bit_name} {net.getName()}")
            touched.add(net.getName())
        port_nets[bit_name] = net
        return net

    # Take the release nets at the patch's inputs before any D pin is rewired
    for master_name, name, pins in cells:
        for net_name in pins.values():
            net_name = net_name.lstrip("\\").strip()
            found = BIT.match(net_name)
            port = found.group(1) if found else net_name
            if directions.get(port) == "input":
                port_bit_net(net_name)

    # Splice the patch cells, its internal nets renamed
    internal = {}
    for master_name, name, pins in cells:
        master = db.findMaster(master_name)
        if master is None:
            sys.exit(f"eco_edit: no master {master_name}")
        inst = odb.dbInst_create(block, master, f"eco_patch_{name.strip('_')}")
        for pin, net_name in pins.items():
            net_name = net_name.lstrip("\\").strip()
            if not net_name:
                continue
            port = BIT.match(net_name).group(1) if BIT.match(net_name) else net_name
            if port in directions:
                net = port_bit_net(net_name)
            else:
                if net_name not in internal:
                    internal[net_name] = odb.dbNet_create(block, f"eco_patch_net_{net_name.strip('_')}")
                net = internal[net_name]
            inst.findITerm(pin).connect(net)
        report["patch_cells"] += 1
    print(f"eco_edit: {report['patch_cells']} patch cells spliced, {len(report['rewired'])} D pins rewired, "
          f"{len(report['taps'])} taps on release nets")

    # Every new register must now have its D pin driven
    for name, flop in new_registers.items():
        if flop.findITerm("D").getNet() is None:
            sys.exit(f"eco_edit: new register {name} has no D")

    # Place every new cell near what it joins: patch cells first, by rounds of
    # averaging their neighbours, then the registers and their leaf buffers
    placed = {}
    fixed_positions = {}
    new_insts = [inst for inst in block.getInsts() if inst.getName().startswith("eco_patch_")] + list(new_registers.values())
    new_set = {inst.getName() for inst in new_insts}
    position = {}
    for inst in new_insts:
        neighbours = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getName() not in new_set and other_inst.isPlaced():
                    neighbours.append(centre(other_inst))
        if neighbours:
            fixed_positions[inst.getName()] = neighbours
    for inst in new_insts:
        near = fixed_positions.get(inst.getName())
        position[inst.getName()] = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near)) if near else None
    for _ in range(40):
        for inst in new_insts:
            points = list(fixed_positions.get(inst.getName(), []))
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                for other in net.getITerms():
                    name = other.getInst().getName()
                    if name in new_set and name != inst.getName() and position.get(name) is not None:
                        points.append(position[name])
            if points:
                position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    unplaced = [name for name, point in position.items() if point is None]
    if unplaced:
        sys.exit(f"eco_edit: no position for {unplaced[:5]}")

    # Take the start layout's fill out only under the new cells
    fill_masters = set(args.fill)
    sites = Sites(block, fill_masters)
    reach = args.reach * units
    order = sorted(new_insts, key=lambda inst: -inst.getMaster().getWidth())
    distance = 0.0
    for inst in order:
        distance = max(distance, sites.place(inst, position[inst.getName()], reach) / units)
    print(f"eco_edit: {len(order)} cells placed, farthest {distance:.1f} um from its target")

    # Give the new registers leaf buffers of their own on their domain's tree
    leaves = {}
    for name, beside in NEW_REGISTERS.items():
        leaves.setdefault(beside, []).append(new_registers[plain_name(name).split("$")[0]])
    buffer_master = db.findMaster(LEAF_BUFFER)
    for index, (beside, flops) in enumerate(sorted(leaves.items())):
        leaf_net = find_register(block, beside).findITerm("CLK").getNet()
        driver = leaf_net.getFirstOutput()
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            sys.exit(f"eco_edit: the clock leaf of {beside} is not driven by a buffer")
        parent = driver.getInst().findITerm("A").getNet()
        buffer = odb.dbInst_create(block, buffer_master, f"eco_clock_leaf_{index}")
        buffer.findITerm("A").connect(parent)
        net = odb.dbNet_create(block, f"eco_clknet_leaf_{index}")
        net.setSigType("CLOCK")
        buffer.findITerm("Y").connect(net)
        for flop in flops:
            flop.findITerm("CLK").connect(net)
        # Stand beside the existing leaf's buffer, so that the parent net
        # gains a pin and next to no wire, and its other leaves keep their delay
        sites.place(buffer, centre(driver.getInst()), reach)
        touched.add(parent.getName())
        report["leaf_buffers"].append({"buffer": buffer.getName(), "parent": parent.getName(),
                                       "beside": beside, "flops": len(flops)})
    print(f"eco_edit: {len(leaves)} leaf buffers on the parents of existing leaves")

    # Link each new register into a chain that has room, between the two
    # neighbouring flops nearest to it, so that both new links stay short
    with open(args.chains) as stream:
        chains = json.load(stream)["chains"]
    def owners():
        return {flop: (number, place) for number, chain in enumerate(chains)
                for place, flop in enumerate(chain["flops"])}

    owner = owners()
    added = [0] * len(chains)
    limit = args.chain_growth
    for name in sorted(new_registers):
        flop = new_registers[name]
        here = centre(flop)
        best = None
        for candidate, (number, place) in owner.items():
            chain = chains[number]
            if added[number] >= limit or place + 1 >= len(chain["flops"]) or "reset_sync" in candidate:
                continue
            point = centre(block.findInst(escaped(candidate)))
            after = centre(block.findInst(escaped(chain["flops"][place + 1])))
            cost = (abs(point[0] - here[0]) + abs(point[1] - here[1])
                    + abs(after[0] - here[0]) + abs(after[1] - here[1]))
            if best is None or cost < best[0]:
                best = (cost, candidate, number, place)
        cost, before_name, number, place = best
        chain = chains[number]
        if place + 1 < len(chain["flops"]):
            after_iterm = block.findInst(escaped(chain["flops"][place + 1])).findITerm("SI")
        else:
            after_iterm = None
        if after_iterm is None:
            sys.exit(f"eco_edit: inserting at the end of {chain['name']} is not handled")
        link = after_iterm.getNet()
        after_iterm.disconnect()
        after_iterm.connect(flop.findITerm("QN").getNet())
        flop.findITerm("SI").connect(link)
        enable = block.findInst(escaped(before_name)).findITerm("SE").getNet()
        flop.findITerm("SE").connect(enable)
        touched.add(link.getName())
        touched.add(enable.getName())
        chain["flops"].insert(place + 1, plain_name(flop.getName()))
        owner = owners()
        added[number] += 1
        report["scan_links"].append({"flop": flop.getName(), "chain": chain["name"], "after": before_name,
                                     "links_um": round(cost / units, 1)})
    print(f"eco_edit: new registers linked into chains, {max(added)} at most in one chain")

    report["fill_removed"] = sorted(sites.removed)
    report["touched_nets"] = sorted(touched)
    save(block, args.out)
    with open(args.report, "w") as stream:
        json.dump(report, stream, indent=1)
    stem = args.report.rsplit(".", 1)[0]
    with open(stem + ".nets", "w") as stream:
        stream.write("".join(f"{name}\n" for name in report["touched_nets"]))
    with open(stem + ".cells", "w") as stream:
        stream.write("".join(f"{inst.getName()}\n" for inst in block.getInsts()
                             if inst.getName().startswith("eco_") or inst in new_registers.values()))
    print(f"eco_edit: {len(sites.removed)} fill cells taken out, {len(touched)} release nets touched; "
          f"written {args.out}")


if __name__ == "__main__":
    main()
