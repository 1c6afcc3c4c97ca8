# Scan chain definitions for hand-off

import argparse
import json
import re
import sys

ENGINES = 4


def read_chains(path):
    with open(path) as stream:
        return json.load(stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's chains traced in its final netlist")
    parser.add_argument("--engine", required=True, help="the engine's chains traced in its final netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    top = read_chains(args.top)
    engine = read_chains(args.engine)

    # Collect the top's chains, then each engine's under its own phase and ports
    rows = []
    for chain in top["chains"]:
        rows.append((f"top_{chain['name']}", chain["phase"], chain["input"], chain["output"], chain["length"],
                     chain["inverted"], chain["flops"]))
    for index in range(ENGINES):
        for chain in engine["chains"]:
            bit = re.fullmatch(r"scan_in\[(\d+)\]", chain["input"])
            out_bit = re.fullmatch(r"scan_out\[(\d+)\]", chain["output"])
            if not bit or not out_bit:
                sys.exit(f"chains: unexpected engine ports {chain['input']}, {chain['output']}")
            flops = [f"u_engine{index}/{flop}" for flop in chain["flops"]]
            rows.append((f"engine{index}_{chain['name']}", f"shift_clk_p{index}", f"scan_in_e{index}[{bit[1]}]",
                         f"scan_out_e{index}[{out_bit[1]}]", chain["length"], chain["inverted"], flops))

    # Stop on a chain whose record disagrees with itself
    for name, phase, scan_in, scan_out, length, inverted, flops in rows:
        if len(flops) != length:
            sys.exit(f"chains: {name} lists {len(flops)} flops for a length of {length}")

    # Write the chains, one block each, flops in shift order
    lengths = [row[4] for row in rows]
    with open(args.out, "w") as stream:
        stream.write("# Scan chains of pilica_prs, written by flow/chains.py from the chains traced in the final netlists\n")
        stream.write(f"# scan enable {top['enable']} high, test_mode high; {len(rows)} chains of "
                     f"{min(lengths)} to {max(lengths)} flops\n")
        stream.write(f"# {top['note']}\n")
        for name, phase, scan_in, scan_out, length, inverted, flops in rows:
            stream.write(f"\nchain {name} phase {phase} in {scan_in} out {scan_out} length {length}"
                         f"{' inverting' if inverted else ''}\n")
            for flop in flops:
                stream.write(f"  {flop}\n")
    print(f"chains: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops in {args.out}")


if __name__ == "__main__":
    main()
