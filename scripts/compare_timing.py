#!/usr/bin/env python3
"""Flow timing against sign-off's timing of the same layout."""

import argparse
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("ss", "tt", "ff")
CHECKS = {"max": "setup", "min": "hold"}


def read_flow(path):
    """Endpoint slacks in ps by check, as the flow's endpoint dump writes them."""
    slacks = {"setup": {}, "hold": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in slacks:
                raise SystemExit(f"{path}:{number}: unparsed line")
            check, slack, pin, _ = fields
            slacks[check].setdefault(pin, float(slack))
    if not slacks["setup"] or not slacks["hold"]:
        raise SystemExit(f"{path}: no endpoints of one check")
    return slacks


def read_signoff(path):
    """Endpoint slacks in ps by check from sign-off's facts file."""
    slacks = {"setup": {}, "hold": {}}
    ended = False
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in CHECKS:
                raise SystemExit(f"{path}: unparsed slack line: {line.strip()}")
            pin = fields[5]
            check = CHECKS[fields[1]]
            value = float(fields[4]) * 1000.0
            if pin not in slacks[check] or value < slacks[check][pin]:
                slacks[check][pin] = value
    if not ended:
        raise SystemExit(f"{path}: sign-off's facts end early")
    if not slacks["setup"] or not slacks["hold"]:
        raise SystemExit(f"{path}: no endpoints of one check")
    return slacks


def compare(flow, signoff, count):
    """Figures for sign-off's worst endpoints against the flow's slack at the same pins."""
    worst = sorted(signoff, key=signoff.get)[:count]
    flow_worst = set(sorted(flow, key=flow.get)[:count])
    missing = [pin for pin in worst if pin not in flow]
    differences = [flow[pin] - signoff[pin] for pin in worst if pin in flow]
    if not differences:
        raise SystemExit("no endpoint of sign-off's worst list is in the flow's timing")
    return {
        "signoff_worst": signoff[worst[0]],
        "flow_worst": min(flow.values()),
        "mean_difference": statistics.mean(differences),
        "largest_difference": max(differences, key=abs),
        "within_5ps": sum(abs(value) <= 5.0 for value in differences),
        "shared": len(flow_worst.intersection(worst)),
        "missing": len(missing),
        "compared": len(worst),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--flow", help="folder of the flow's endpoint dumps (default build/LEVEL/endpoints)")
    parser.add_argument("--signoff", help="sign-off's timing folder (default build/signoff/LEVEL/timing)")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints of each check compared")
    parser.add_argument("--label", default="flow", help="name of the flow's timing in the table")
    parser.add_argument("--out", help="file that gets the table as reStructuredText")
    args = parser.parse_args()

    flow_dir = Path(args.flow or f"build/{args.level}/endpoints")
    signoff_dir = Path(args.signoff or f"build/signoff/{args.level}/timing")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flow_file = flow_dir / f"{mode}_{corner}.tsv"
            signoff_file = signoff_dir / mode / corner.upper() / "sta.tsv"
            for path in (flow_file, signoff_file):
                if not path.is_file():
                    raise SystemExit(f"{path} is missing")
            print(f"comparing {args.level} {mode} {corner.upper()}", flush=True)
            flow = read_flow(flow_file)
            signoff = read_signoff(signoff_file)
            for check in ("setup", "hold"):
                figures = compare(flow[check], signoff[check], args.count)
                rows.append((mode, corner.upper(), check, figures))

    header = ("mode", "corner", "check", "sign-off worst", f"{args.label} worst", "mean difference",
              "largest difference", "within 5 ps", "in both worst lists")
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - " + "\n     - ".join(header),
    ]
    for mode, corner, check, figures in rows:
        cells = (
            mode, corner, check,
            f"{figures['signoff_worst']:+.1f} ps",
            f"{figures['flow_worst']:+.1f} ps",
            f"{figures['mean_difference']:+.1f} ps",
            f"{figures['largest_difference']:+.1f} ps",
            f"{figures['within_5ps']} of {figures['compared'] - figures['missing']}",
            f"{figures['shared']} of {figures['compared']}",
        )
        lines.append("   * - " + "\n     - ".join(cells))
        print(f"  {mode:8s} {corner} {check:5s} sign-off {figures['signoff_worst']:+8.1f} "
              f"{args.label} {figures['flow_worst']:+8.1f} mean {figures['mean_difference']:+6.1f} "
              f"largest {figures['largest_difference']:+6.1f} within 5 ps {figures['within_5ps']}", flush=True)
    table = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(table)
        print(f"table in {args.out}")
    largest = max(abs(figures["largest_difference"]) for *_, figures in rows)
    print(f"largest difference over the worst {args.count} endpoints: {largest:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
