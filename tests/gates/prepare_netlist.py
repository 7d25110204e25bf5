#!/usr/bin/env python3

import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)\s+(\\\S+|[\w$]+)\s*\([^;]*\)\s*;[ \t]*\n", re.M)
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path + ".new", "w") as out:
        out.write(text)
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="netlist and cell models for a gate-level run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="the kit's folder of RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="sources that define the other modules")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        netlist = text.read()
    os.makedirs(args.out, exist_ok=True)

    # taps, fill and decap have no function and no model of every threshold
    physical = len(PHYSICAL.findall(netlist))
    netlist = PHYSICAL.sub("", netlist)
    write_if_changed(os.path.join(args.out, "netlist.v"), netlist)

    defined = set(MODULE.findall(netlist))
    for path in args.models:
        with open(path) as text:
            defined.update(MODULE.findall(text.read()))
    masters = set(name for name, _ in INSTANCE.findall(netlist)) - KEYWORDS - defined

    kit_text = {}
    for name in KIT_FILES:
        path = os.path.join(args.kit, name)
        if not os.path.exists(path):
            sys.exit(f"prepare_netlist: no cell models {path}")
        with open(path) as text:
            kit_text[path] = text.read()
    kit_cells = set()
    for text in kit_text.values():
        kit_cells.update(MODULE.findall(text))

    # The kit models RVT cells only. LVT and SLVT cells have the same function and pins,
    # so their models are the RVT models under the other names.
    thresholds = set()
    missing = []
    for master in sorted(masters):
        match = CELL.match(master)
        if not match or f"{match.group(1)}_ASAP7_75t_R" not in kit_cells:
            missing.append(master)
        elif match.group(2) != "R":
            thresholds.add(match.group(2))
    if missing:
        sys.exit("prepare_netlist: no cell model for " + ", ".join(missing))

    models = list(kit_text)
    for threshold in sorted(thresholds):
        copy = os.path.join(args.out, f"cells_{threshold}.v")
        text = "".join(kit_text.values())
        write_if_changed(copy, re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{threshold}", text))
        models.append(copy)
    write_if_changed(os.path.join(args.out, "models.f"), "".join(path + "\n" for path in models))

    print(f"prepare_netlist: {len(masters)} cell types, {physical} tap, fill and decap instances left out, "
          f"models of {', '.join(['R'] + sorted(thresholds))}")


if __name__ == "__main__":
    main()
