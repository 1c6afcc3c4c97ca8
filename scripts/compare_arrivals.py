# Clock arrival at released sinks before and after an ECO

import argparse
import csv
import os
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")


def arrivals(path):
    """Return each register's or memory's arrival in ps, midway between its early and late arrival."""
    if not os.path.exists(path):
        sys.exit(f"compare_arrivals: FAIL {path} is missing")
    table = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            # Port rows of the measurement carry no arrival of their own
            if row.get("kind") == "port" and row.get("early_ps") == "-":
                continue
            try:
                table[(row["clock"], row["pin"])] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            except (KeyError, TypeError, ValueError):
                sys.exit(f"compare_arrivals: FAIL unreadable line in {path}: {row}")
    if not table:
        sys.exit(f"compare_arrivals: FAIL {path} lists no sink")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the clock tree measurement's folder of the start layout")
    parser.add_argument("--after", required=True, help="the same of the ECO layout")
    parser.add_argument("--moved", type=float, default=1.0, help="ps of shift that counts a sink as moved")
    parser.add_argument("--out", required=True, help="CSV of every moved sink")
    args = parser.parse_args()

    rows = []
    print(f"{'mode':8} {'corner':6} {'sinks':>6} {'added':>6} {'moved':>6} {'mean ps':>8} {'worst ps':>9}  worst sink")
    for mode in MODES:
        for corner in CORNERS:
            before = arrivals(os.path.join(args.before, f"{mode}_{corner}_arrivals.tsv"))
            after = arrivals(os.path.join(args.after, f"{mode}_{corner}_arrivals.tsv"))
            missing = [key for key in before if key not in after]
            if missing:
                sys.exit(f"compare_arrivals: FAIL {len(missing)} released sinks lost in {mode} {corner}, "
                         f"such as {missing[0][1]}")
            shifts = {key: after[key] - before[key] for key in before}
            moved = {key: shift for key, shift in shifts.items() if abs(shift) >= args.moved}
            worst = max(shifts, key=lambda key: abs(shifts[key]))
            mean = sum(shifts.values()) / len(shifts)
            print(f"{mode:8} {corner:6} {len(before):6} {len(after) - len(before):6} {len(moved):6} "
                  f"{mean:8.2f} {shifts[worst]:9.2f}  {worst[1]} ({worst[0]})")
            for (clock, pin), shift in sorted(moved.items(), key=lambda item: -abs(item[1])):
                rows.append({"mode": mode, "corner": corner, "clock": clock, "pin": pin,
                             "before_ps": f"{before[(clock, pin)]:.1f}", "after_ps": f"{after[(clock, pin)]:.1f}",
                             "shift_ps": f"{shift:.1f}"})
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, ["mode", "corner", "clock", "pin", "before_ps", "after_ps", "shift_ps"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"compare_arrivals: {len(rows)} moved sinks over every mode and corner, listed in {args.out}")


if __name__ == "__main__":
    main()
