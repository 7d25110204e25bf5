#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def find(netlist, pattern):
    found = []
    for match in INSTANCE.finditer(netlist):
        name = match.group(3).lstrip("\\")
        if re.fullmatch(pattern, name):
            found.append(match)
    return found


def main():
    parser = argparse.ArgumentParser(description="a netlist whose gate stays off while its domain is in reset")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", required=True, help="instance name of the clock gate")
    parser.add_argument("--reset", required=True, help="instance name of the domain's reset flop, without its suffix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        netlist = text.read()

    gates = find(netlist, re.escape(args.gate))
    resets = find(netlist, re.escape(args.reset) + r"(\$\S*)?")
    if len(gates) != 1 or len(resets) != 1:
        sys.exit(f"gates_unreset_bank: {len(gates)} instances named {args.gate} and {len(resets)} named {args.reset}")
    gate = gates[0]
    reset = resets[0]

    enable = re.search(r"\.ENA\(\s*(\\\S+\s|[^()\s]+)\s*\)", gate.group(4))
    inverse = re.search(r"\.QN\(\s*(\\\S+\s|[^()\s]+)\s*\)", reset.group(4))
    if not enable or not inverse:
        sys.exit(f"gates_unreset_bank: no ENA pin on {args.gate} or no QN pin on {args.reset}")

    # the gate's enable ANDed with the inverse of the synchronous reset (the flop's QN), so
    # that the gate gives no edge while its domain is in reset
    indent = gate.group(1).lstrip("\n")
    body = gate.group(4)
    body = body[:enable.start()] + ".ENA(gates_unreset_enable)" + body[enable.end():]
    edited = (f"\n{indent}wire gates_unreset_enable;\n"
              f"{indent}AND2x2_ASAP7_75t_R gates_unreset_and (.A({enable.group(1).strip()} ), "
              f".B({inverse.group(1).strip()} ), .Y(gates_unreset_enable));\n"
              f"{indent}{gate.group(2)} {gate.group(3)} ({body});")
    netlist = netlist[:gate.start()] + edited + netlist[gate.end():]

    with open(args.out, "w") as out:
        out.write(netlist)
    print(f"gates_unreset_bank: {args.gate} enabled by {enable.group(1).strip()} and not {args.reset}")


if __name__ == "__main__":
    main()
