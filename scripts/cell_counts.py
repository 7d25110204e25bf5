#!/usr/bin/env python3

import argparse
import collections
import re
import sys

KINDS = [
    ("spare cells", re.compile(r"^spare_")),
    ("clock tree buffers", re.compile(r"^clkbuf_")),
    ("hold buffers", re.compile(r"^hold\d+$|_hold_\d+_\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew)\d+$")),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def verdict(ok, text):
    print("%s cell_counts: %s" % ("PASS" if ok else "FAIL", text))
    sys.exit(0 if ok else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-hold", type=int, required=True)
    arguments = parser.parse_args()
    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        verdict(False, "%s cannot be read: %s" % (arguments.def_file, error))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        verdict(False, "%s has no COMPONENTS section" % arguments.def_file)

    counts = collections.Counter()
    seen = 0
    for line in section.group(2).splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        seen += 1
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master.startswith(("fakeram", "fakeregfile")):
            counts["macros"] += 1
            continue
        if PHYSICAL.match(master):
            counts["taps, fill and decap"] += 1
            continue
        kind = next((label for label, pattern in KINDS if pattern.search(name)), "logic and flops")
        counts[kind] += 1
    if seen != int(section.group(1)):
        verdict(False, "%d of %s components read" % (seen, section.group(1)))

    placed = sum(count for kind, count in counts.items() if kind not in ("macros", "taps, fill and decap", "spare cells"))
    for kind in ["logic and flops"] + [label for label, _ in KINDS] + ["taps, fill and decap", "macros"]:
        print("%-22s %8d" % (kind, counts[kind]))
    print("%-22s %8d" % ("placed standard cells", placed))
    problems = []
    if placed > arguments.max_cells:
        problems.append("%d placed standard cells, limit %d" % (placed, arguments.max_cells))
    if counts["hold buffers"] > arguments.max_hold:
        problems.append("%d hold buffers, limit %d" % (counts["hold buffers"], arguments.max_hold))
    text = "%d placed standard cells (limit %d), %d hold buffers (limit %d); taps, fill, decap and %d spares excluded" % (
        placed, arguments.max_cells, counts["hold buffers"], arguments.max_hold, counts["spare cells"])
    verdict(not problems, "; ".join(problems) if problems else text)


if __name__ == "__main__":
    main()
