#!/usr/bin/env python3
"""Splices the routed nets of the metal-only change into the start layout's DEF.

The routing session held every other net near the change as special wiring, so
its DEF differs from the start in those nets. The spliced DEF is the start DEF
with the change's nets, and only those, taken from the session."""

import argparse
import re
import sys


def split_def(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    order = []
    pattern = re.compile(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|NONDEFAULTRULES|REGIONS|GROUPS) ", re.M)
    position = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        name = match.group(1)
        end = text.index("END " + name + "\n", match.start()) + len("END " + name + "\n")
        order.append(("gap", text[position:match.start()]))
        order.append((name, text[match.start():end]))
        sections[name] = text[match.start():end]
        position = end
    order.append(("gap", text[position:]))
    return order, sections


def net_entries(section):
    lines = section.splitlines(keepends=True)
    entries = []
    current = None
    for line in lines[1:-1]:
        if line.lstrip().startswith("- "):
            current = [line.split()[1], line]
            entries.append(current)
        elif current is None:
            raise SystemExit(f"splice: unexpected line in NETS: {line.strip()}")
        else:
            current[1] += line
    return entries


def special_names(section):
    return {line.split()[1] for line in section.splitlines() if line.lstrip().startswith("- ")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True, help="names of the change's nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_order, start = split_def(args.start)
    routed_order, routed = split_def(args.routed)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in start or name not in routed:
            raise SystemExit(f"splice: no {name} section")
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
        if start.get(name) != routed.get(name):
            raise SystemExit(f"splice: the session changed the {name} section")
    start_gaps = [text for name, text in start_order if name == "gap"]
    routed_gaps = [text for name, text in routed_order if name == "gap"]
    if start_gaps != routed_gaps:
        raise SystemExit("splice: the session changed the header, rows or tracks")

    changed = set()
    with open(args.changed) as handle:
        for line in handle:
            if line.strip():
                changed.add(line.split()[0].strip("{}"))

    start_nets = net_entries(start["NETS"])
    routed_nets = dict(net_entries(routed["NETS"]))
    held = special_names(routed["SPECIALNETS"]) - special_names(start["SPECIALNETS"])
    start_names = {name for name, _ in start_nets}

    moved = []
    merged = []
    taken = 0
    for name, entry in start_nets:
        if name in changed:
            if name not in routed_nets:
                raise SystemExit(f"splice: changed net {name} is not routed in the session")
            merged.append(routed_nets[name])
            taken += 1
            continue
        if name in held:
            pass
        elif name in routed_nets:
            if routed_nets[name] != entry:
                moved.append(name)
        else:
            raise SystemExit(f"splice: net {name} is missing from the session")
        merged.append(entry)
    new = [name for name in routed_nets if name not in start_names]
    for name in new:
        if name not in changed:
            raise SystemExit(f"splice: new net {name} is not one of the change's")
        merged.append(routed_nets[name])
    if moved:
        raise SystemExit(f"splice: the router moved {len(moved)} nets outside the change: {' '.join(moved[:20])}")
    missing = changed - {name for name, _ in start_nets} - set(new)
    if missing:
        raise SystemExit(f"splice: changed nets not found: {' '.join(sorted(missing))}")

    # vias that the session's routing uses join the start's list
    vias = start.get("VIAS", "")
    if routed.get("VIAS", "") != vias:
        start_vias = set(re.findall(r"^\s*- (\S+)", vias, re.M))
        routed_vias = set(re.findall(r"^\s*- (\S+)", routed.get("VIAS", ""), re.M))
        if not start_vias <= routed_vias:
            raise SystemExit("splice: the session lost vias of the start")
        vias = routed["VIAS"]

    # The flow's database has the supply pins after the netlist's ports (the power grid
    # adds them), and the abstract lists pins in the database's order, while the DEF
    # writer puts them first. The spliced DEF lists them last, so that the database read
    # from it has the start's order and the abstract stays release 2.0.1's.
    pin_lines = start["PINS"].splitlines(keepends=True)
    pins = net_entries(start["PINS"])
    supply = [entry for _, entry in pins if "+ SPECIAL" in entry.splitlines()[0]]
    if len(supply) != 2:
        raise SystemExit(f"splice: {len(supply)} supply pins in PINS, 2 expected")
    pins_text = pin_lines[0] + "".join(entry for _, entry in pins if entry not in supply) + "".join(supply) \
        + pin_lines[-1]

    count_line = start["NETS"].splitlines(keepends=True)[0]
    nets = re.sub(r"\d+", str(len(merged)), count_line, count=1) + "".join(merged) + "END NETS\n"
    with open(args.out, "w") as out:
        for name, text in start_order:
            if name == "NETS":
                out.write(nets)
            elif name == "VIAS":
                out.write(vias)
            elif name == "PINS":
                out.write(pins_text)
            else:
                out.write(text)
    print(f"splice: {taken} nets of the start routed anew, {len(new)} new nets, {len(held)} nets held in the session")


if __name__ == "__main__":
    sys.exit(main())
