# Scan order along the shift clock tree

import argparse
import itertools
import json
import math
import re
import statistics
import sys

from design_data import load_settings

# Candidate orders that a subtree hands up to its parent
KEEP = 4
# Children ordered by trying every permutation up to this many
EXHAUSTIVE = 6
# Cost of a link's wire in ps an um, to break ties towards short links
WIRE_COST = 0.02
# Room on either side of a chain's nominal cut, in flops
CUT_ROOM = 6
# Every chain of both levels lies within this share of the longest
BALANCE = 0.05


def read_table(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"scan_order: {path}:{number} has {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


class Tree:
    """The shift clock tree as parent links between drivers, with early and late arrivals."""

    def __init__(self, flops, nodes):
        self.parent = {}
        self.early = {}
        self.late = {}
        for row in nodes:
            self.parent[row["node"]] = row["parent"] or None
            self.early[row["node"]] = float(row["early_ps"])
            self.late[row["node"]] = float(row["late_ps"])
        self.flop_leaf = {}
        self.flop_early = {}
        self.flop_late = {}
        self.position = {}
        for row in flops:
            name = row["flop"]
            if row["leaf"] not in self.parent:
                sys.exit(f"scan_order: flop {name} hangs on {row['leaf']}, which the tree lacks")
            self.flop_leaf[name] = row["leaf"]
            self.flop_early[name] = float(row["early_ps"])
            self.flop_late[name] = float(row["late_ps"])
            self.position[name] = (float(row["x"]), float(row["y"]))
        self.depth = {}
        for node in self.parent:
            self.depth[node] = len(self.path(node))

    def path(self, node):
        nodes = []
        while node is not None:
            nodes.append(node)
            node = self.parent[node]
            if len(nodes) > 10000:
                sys.exit("scan_order: the tree has a loop")
        return nodes

    def common(self, first, second):
        """Deepest node on both flops' clock paths."""
        ancestors = set(self.path(self.flop_leaf[first]))
        for node in self.path(self.flop_leaf[second]):
            if node in ancestors:
                return node
        return None

    def credit(self, node):
        return 0.0 if node is None else self.late[node] - self.early[node]


class Model:
    """Hold slack of a link at FF from its two clock arrivals and the credit of their common node."""

    def __init__(self, tree, base, target, step):
        self.tree = tree
        self.base = base
        self.target = target
        self.step = step

    def slack(self, launch, capture, node=None):
        if node is None:
            node = self.tree.common(launch, capture)
        return (self.tree.flop_early[launch] - self.tree.flop_late[capture] + self.tree.credit(node)
                + self.base)

    def cells(self, slack):
        """Hold cells that a link of this slack is expected to take."""
        if slack >= self.target:
            return 0
        return math.ceil((self.target - slack) / self.step)

    def cost(self, launch, capture, node=None):
        slack = self.slack(launch, capture, node)
        missing = max(0.0, self.target - slack)
        (x1, y1), (x2, y2) = self.tree.position[launch], self.tree.position[capture]
        return self.cells(slack) * self.step + missing + WIRE_COST * (abs(x1 - x2) + abs(y1 - y2))


class Candidate:
    __slots__ = ("cost", "first", "last", "flops")

    def __init__(self, cost, first, last, flops):
        self.cost = cost
        self.first = first
        self.last = last
        self.flops = flops


def short_path(tree, flops):
    """Order one leaf's flops by nearest neighbour from its westmost flop."""
    left = sorted(flops, key=lambda name: tree.position[name])
    path = [left.pop(0)]
    while left:
        x, y = tree.position[path[-1]]
        index = min(range(len(left)),
                    key=lambda i: abs(tree.position[left[i]][0] - x) + abs(tree.position[left[i]][1] - y))
        path.append(left.pop(index))
    return path


def keep_best(candidates):
    """Keep the cheapest candidates with distinct ends."""
    best = {}
    for candidate in candidates:
        key = (candidate.first, candidate.last)
        if key not in best or candidate.cost < best[key].cost:
            best[key] = candidate
    return sorted(best.values(), key=lambda c: c.cost)[:KEEP]


def chain_candidates(model, node, items):
    """Join the items of one node in this order, choosing each item's candidate."""
    states = [Candidate(c.cost, c.first, c.last, [c]) for c in items[0]]
    for item in items[1:]:
        joined = []
        for state in states:
            for candidate in item:
                cost = state.cost + model.cost(state.last, candidate.first, node) + candidate.cost
                joined.append(Candidate(cost, state.first, candidate.last, state.flops + [candidate]))
        states = keep_best(joined)
    return states


def mean_arrival(tree, candidates):
    flops = candidates[0].flops
    return statistics.fmean(tree.flop_late[name] for name in flops)


def solve(model, tree, node, children, groups):
    """Candidate orders of the node's subtree, visited depth-first."""
    items = []
    if node in groups:
        path = short_path(tree, groups[node])
        forward = sum(model.cost(a, b, node) for a, b in zip(path, path[1:]))
        backward = sum(model.cost(a, b, node) for a, b in zip(path[::-1], path[::-1][1:]))
        items.append([Candidate(forward, path[0], path[-1], path),
                      Candidate(backward, path[-1], path[0], path[::-1])])
    for child in children.get(node, []):
        items.append(solve(model, tree, child, children, groups))
    if len(items) == 1:
        return items[0]

    # Try every order of a few items; order many by arrival, latest first, and improve by swaps
    if len(items) <= EXHAUSTIVE:
        results = []
        for order in itertools.permutations(items):
            results.extend(chain_candidates(model, node, list(order)))
        best = keep_best(results)
    else:
        order = sorted(items, key=lambda c: -mean_arrival(tree, c))
        best = chain_candidates(model, node, order)
        improved = True
        while improved:
            improved = False
            for index in range(len(order) - 1):
                trial = order[:index] + [order[index + 1], order[index]] + order[index + 2:]
                result = chain_candidates(model, node, trial)
                if result[0].cost < best[0].cost - 1e-9:
                    order, best, improved = trial, result, True
    return [Candidate(c.cost, c.first, c.last, flatten(c.flops)) for c in best]


def flatten(parts):
    flops = []
    for part in parts:
        flops.extend(part.flops if isinstance(part, Candidate) else [part])
    return flops


def depth_first(model, tree, flops):
    """The cheapest depth-first order of a set of flops."""
    groups = {}
    for name in flops:
        groups.setdefault(tree.flop_leaf[name], []).append(name)
    children = {}
    roots = set()
    seen = set()
    for leaf in groups:
        for node in tree.path(leaf):
            if node in seen:
                break
            seen.add(node)
            parent = tree.parent[node]
            if parent is None:
                roots.add(node)
            else:
                children.setdefault(parent, []).append(node)
    for node in children:
        children[node].sort()
    if len(roots) != 1:
        # Several roots: join them under a virtual root with no credit
        children[None] = sorted(roots)
        order = flatten_virtual(model, tree, children, groups)
    else:
        order = solve(model, tree, roots.pop(), children, groups)[0].flops
    if sorted(order) != sorted(flops):
        sys.exit("scan_order: the order lost or repeated flops")
    return order


def flatten_virtual(model, tree, children, groups):
    items = [solve(model, tree, root, children, groups) for root in children[None]]
    best = []
    for order in itertools.permutations(items):
        best.extend(chain_candidates(model, None, list(order)))
    return flatten(keep_best(best)[0].flops)


def region_test(plan, where):
    """Test of a flop's place for one region of the settings. The blocks are the
    level's hardened blocks, and their middle line parts the strips south and north
    of them, so that a flop in a channel between blocks counts to the strip nearer to it."""
    if where == "anywhere":
        return lambda x, y: True
    blocks = plan["blocks"]
    if not blocks:
        sys.exit(f"scan_order: region '{where}' needs blocks in the plan")
    west = min(block["x"] for block in blocks)
    bottom = min(block["y"] for block in blocks)
    top = max(block["y"] + block["height"] for block in blocks)
    middle = (bottom + top) / 2
    tests = {
        "west of the blocks": lambda x, y: x < west,
        "east of the blocks' west edge": lambda x, y: x >= west,
        "south of the blocks' middle": lambda x, y: y < middle,
        "north of the blocks' middle": lambda x, y: y >= middle,
    }
    if where not in tests:
        sys.exit(f"scan_order: unknown region '{where}'")
    return tests[where]


def region_of(tests, position):
    """The first region whose test the flop's place passes."""
    for name, test in tests:
        if test(*position):
            return name
    sys.exit(f"scan_order: a flop at {position} lies in no region")


def chain_sizes(order_settings, counts, total, chains, longest):
    """Lengths of each region's chains, and of the remainder chain where the settings have one."""
    sizes = {}
    if not order_settings["remainder_chains"]:
        for region in order_settings["regions"]:
            size, extra = divmod(counts[region["name"]], region["chains"])
            if size + (extra > 0) > longest:
                sys.exit(f"scan_order: {counts[region['name']]} flops of {region['name']} do not fit "
                         f"{region['chains']} chains of {longest}")
            sizes[region["name"]] = [size + 1] * extra + [size] * (region["chains"] - extra)
        return sizes, 0
    target = round(total / chains)
    for region in order_settings["regions"]:
        name, count = region["name"], region["chains"]
        sizes[name] = [min(target, counts[name] // count)] * count
    rest = total - sum(sum(s) for s in sizes.values())
    # Lengthen region chains while the remainder chain is too long
    while rest > longest:
        grown = False
        for region in order_settings["regions"]:
            name, count = region["name"], region["chains"]
            for index in range(count):
                if rest > longest and sizes[name][index] < longest and sum(sizes[name]) < counts[name]:
                    sizes[name][index] += 1
                    rest -= 1
                    grown = True
        if not grown:
            sys.exit(f"scan_order: {total} flops do not fit {chains} chains of {longest}")
    return sizes, rest


def cut(model, order, sizes, shortest, longest):
    """Cut a region's order into chains near their sizes, at the links that cost most,
    keeping every chain and the rest of the region within the shortest and longest chain."""
    chains = []
    start = 0
    for index, size in enumerate(sizes):
        if index == len(sizes) - 1:
            chains.append(order[start:])
            break
        nominal = start + size
        after = len(sizes) - index - 1
        first = max(start + 1, nominal - CUT_ROOM, start + shortest, len(order) - after * longest)
        last = min(len(order) - 1, nominal + CUT_ROOM, start + longest, len(order) - after * shortest)
        if first > last:
            sys.exit(f"scan_order: no cut for chain {index + 1} of {len(sizes)} keeps the chains "
                     f"within {shortest} to {longest} flops")
        best = nominal
        worst = -1.0
        for end in range(first, last + 1):
            cost = model.cost(order[end - 1], order[end])
            if cost > worst:
                best, worst = end, cost
        chains.append(order[start:best])
        start = best
    return chains


def link_kind(tree, launch, capture):
    first, second = tree.flop_leaf[launch], tree.flop_leaf[capture]
    if first == second:
        return "leaf"
    if tree.parent.get(first) == tree.parent.get(second):
        return "sibling"
    return "higher"


def summary(model, tree, chains):
    kinds = {}
    for chain in chains:
        for launch, capture in zip(chain, chain[1:]):
            kind = link_kind(tree, launch, capture)
            slack = model.slack(launch, capture)
            entry = kinds.setdefault(kind, {"links": 0, "short": 0, "cells": 0})
            entry["links"] += 1
            entry["short"] += slack < model.target
            entry["cells"] += model.cells(slack)
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True, help="flops with their leaf, place and clock arrivals")
    parser.add_argument("--nodes", required=True, help="tree drivers with their parent and arrivals")
    parser.add_argument("--links", required=True, help="the links as stitched now, with their hold slack")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair in ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    scan = load_settings(args.settings)["scan"]
    with open(args.plan) as stream:
        plan = json.load(stream)
    flops = read_table(args.flops)
    tree = Tree(flops, read_table(args.nodes))
    links = read_table(args.links)
    print(f"scan_order: {len(tree.flop_leaf)} flops on {len(set(tree.flop_leaf.values()))} leaves, "
          f"{len(tree.parent)} tree nodes")

    # Fit the data path's share of a link's slack on the links within one leaf
    shares = []
    for row in links:
        if row["launch"] in tree.flop_leaf and row["capture"] in tree.flop_leaf and row["slack_ps"] != "-":
            if tree.flop_leaf[row["launch"]] == tree.flop_leaf[row["capture"]]:
                bare = Model(tree, 0.0, 0.0, 1.0).slack(row["launch"], row["capture"])
                shares.append(float(row["slack_ps"]) - bare)
    if len(shares) < 20:
        sys.exit(f"scan_order: only {len(shares)} links within one leaf to fit the data path on")
    shares.sort()
    base = shares[len(shares) // 10]
    print(f"scan_order: data path share of a link {base:.1f} ps (tenth percentile of {len(shares)} links "
          f"within a leaf, median {statistics.median(shares):.1f} ps)")

    # One cell's worth of delay, and the slack that needs none
    model = Model(tree, base, args.margin + 0.5, 12.0)

    # Judge the links as stitched now
    old_chains = {}
    measured_short = 0
    for row in links:
        if row["slack_ps"] != "-" and float(row["slack_ps"]) < args.margin:
            measured_short += 1
        old_chains.setdefault(row["chain"], []).append(row)
    predicted_error = []
    for row in links:
        if row["launch"] in tree.flop_leaf and row["capture"] in tree.flop_leaf and row["slack_ps"] != "-":
            predicted_error.append(model.slack(row["launch"], row["capture"]) - float(row["slack_ps"]))
    outliers = sorted((model.slack(row["launch"], row["capture"]) - float(row["slack_ps"]), row["launch"], row["capture"])
                      for row in links if row["launch"] in tree.flop_leaf and row["slack_ps"] != "-")
    for error, launch, capture in outliers[:3] + outliers[-3:]:
        print(f"scan_order: model minus measured {error:+.1f} ps from {launch} to {capture}")
    print(f"scan_order: as stitched now, {measured_short} of {len(links)} links under {args.margin:g} ps; "
          f"model minus measured {statistics.fmean(predicted_error):+.1f} ps on average, "
          f"{min(predicted_error):+.1f} to {max(predicted_error):+.1f} ps")
    before = []
    for chain in sorted(old_chains):
        rows = old_chains[chain]
        before.append([row["capture"] for row in rows])
    before_kinds = summary(model, tree, before)

    # Share the flops out by region, any remainders to the last chain from where the regions meet
    order_settings = scan["order"]
    if order_settings["remainder_chains"] not in (0, 1):
        sys.exit("scan_order: the settings may plan one remainder chain at most")
    names = sorted(tree.flop_leaf)
    chains_total = len({row["chain"] for row in links})
    planned = sum(region["chains"] for region in order_settings["regions"]) + order_settings["remainder_chains"]
    if planned != chains_total:
        sys.exit(f"scan_order: the settings plan {planned} chains, the layout has {chains_total}")
    tests = [(region["name"], region_test(plan, region["where"])) for region in order_settings["regions"]]
    regions = {name: [] for name, _ in tests}
    for name in names:
        regions[region_of(tests, tree.position[name])].append(name)
    counts = {region: len(members) for region, members in regions.items()}
    longest = order_settings.get("longest", scan["max_length"])
    if longest > scan["max_length"]:
        sys.exit(f"scan_order: chains of {longest} flops planned, over {scan['max_length']}")
    sizes, rest = chain_sizes(order_settings, counts, len(names), chains_total, longest)
    remainder = []
    for region in order_settings["regions"]:
        name = region["name"]
        spare = counts[name] - sum(sizes[name])
        if spare == 0:
            continue
        # A region gives the flops nearest the edge that the settings name
        if region["spares_from"] == "east":
            ranked = sorted(regions[name], key=lambda flop: -tree.position[flop][0])
        else:
            ranked = sorted(regions[name], key=lambda flop: tree.position[flop][0])
        remainder.extend(ranked[:spare])
        regions[name] = ranked[spare:]
    text = ", ".join(f"{name} {counts[name]} flops in {len(sizes[name])} chains of "
                     f"{min(sizes[name])} to {max(sizes[name])}" for name, _ in tests)
    if order_settings["remainder_chains"]:
        junction = min(block["x"] for block in plan["blocks"])
        text += f", {len(remainder)} remainders from beside x = {junction:.1f} um in the last chain"
    print("scan_order: " + text)

    # Order each region depth-first along the tree, then cut it into its chains
    # No chain of either level is longer than the settings' longest, and every chain
    # lies within the balance of it.
    shortest = math.ceil((1 - BALANCE) * longest)
    chains = []
    not_last = [re.compile(pattern) for pattern in scan.get("not_last", [])]
    for name, _ in tests:
        order = depth_first(model, tree, regions[name])
        chains.extend(cut(model, order, sizes[name], shortest, longest))
        print(f"scan_order: {name} ordered")
    if order_settings["remainder_chains"]:
        chains.append(depth_first(model, tree, remainder))

    # Keep a synchronizer's first stage from ending a chain
    for chain in chains:
        if len(chain) > 1 and any(p.search(chain[-1]) for p in not_last):
            chain[-1], chain[-2] = chain[-2], chain[-1]
        if any(p.search(chain[-1]) for p in not_last):
            sys.exit(f"scan_order: a chain still ends on {chain[-1]}")

    lengths = [len(chain) for chain in chains]
    if sorted(sum(chains, [])) != names:
        sys.exit("scan_order: the chains lost or repeated flops")
    if max(lengths) > longest:
        sys.exit(f"scan_order: a chain of {max(lengths)} flops, over {longest}")
    if min(lengths) < shortest:
        sys.exit(f"scan_order: a chain of {min(lengths)} flops, under {shortest}")
    after_kinds = summary(model, tree, chains)
    for label, kinds in (("as stitched now", before_kinds), ("along the tree", after_kinds)):
        parts = [f"{kind} {entry['links']} links, {entry['short']} short, {entry['cells']} cells"
                 for kind, entry in sorted(kinds.items())]
        print(f"scan_order: predicted {label}: " + "; ".join(parts))

    # Write the order, one flop a line with its chain
    with open(args.out, "w") as stream:
        stream.write("chain\tflop\n")
        for index, chain in enumerate(chains):
            for name in chain:
                stream.write(f"{index}\t{name}\n")
    with open(args.report, "w") as stream:
        json.dump({"base_ps": base, "target_ps": model.target, "lengths": lengths, "regions": counts,
                   "remainder": len(remainder), "before": before_kinds, "after": after_kinds}, stream, indent=1)
        stream.write("\n")
    print(f"scan_order: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops in {args.out}")


if __name__ == "__main__":
    main()
