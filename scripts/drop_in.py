#!/usr/bin/env python3

import argparse
import re
import sys


def verdict(ok, text):
    print("%s drop_in: %s" % ("PASS" if ok else "FAIL", text))
    sys.exit(0 if ok else 1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        verdict(False, "%s cannot be read: %s" % (path, error))
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not die or not pins or not components:
        verdict(False, "%s has no DIEAREA, PINS or COMPONENTS section" % path)
    macros = {}
    for line in components.group(1).splitlines():
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[2].startswith(("fakeram", "fakeregfile")):
            macros[words[1]] = " ".join(words[2:])
    # A pin's status only tells a placer whether it may move the pin, and the net
    # behind it is the netlist's; its name, direction, layer, shape and place are compared.
    pin_text = re.sub(r"\+ (PLACED|FIXED) \(", "+ PLACED (", pins.group(1))
    pin_text = re.sub(r" \+ NET \S+", "", pin_text)
    pin_list = [block.strip() for block in re.split(r"\n(?=    - )", pin_text) if block.strip()]
    return die.group(0), pin_list, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--utilization-below", type=float, default=54.0)
    arguments = parser.parse_args()

    die, pins, macros = read_def(arguments.reference)
    design_die, design_pins, design_macros = read_def(arguments.design)
    problems = []
    if design_die != die:
        problems.append("outline %s, release 1.0 %s" % (design_die, die))
    if len(design_pins) != len(pins):
        problems.append("%d pins, release 1.0 %d" % (len(design_pins), len(pins)))
    moved = [new.split()[1] for old, new in zip(pins, design_pins) if old != new]
    if moved:
        problems.append("%d pins differ in name, order, layer or shape, such as %s" % (len(moved), moved[0]))
    if not macros:
        problems.append("no macro in %s" % arguments.reference)
    for name, place in sorted(macros.items()):
        if design_macros.get(name) != place:
            problems.append("macro %s at %s, release 1.0 %s" % (name, design_macros.get(name), place))

    try:
        log = open(arguments.floorplan_log).read()
    except OSError as error:
        verdict(False, "%s cannot be read: %s" % (arguments.floorplan_log, error))
    found = re.findall(r"^floorplan: starting utilization ([0-9.]+)%", log, re.M)
    if len(found) != 1:
        verdict(False, "%s gives no starting utilization" % arguments.floorplan_log)
    utilization = float(found[0])
    if utilization >= arguments.utilization_below:
        problems.append("starting utilization %.1f%%, not below %.1f%%" % (utilization, arguments.utilization_below))

    if problems:
        verdict(False, "; ".join(problems))
    verdict(True, "outline, %d pins in order with their shapes (supply pins included) and %d macro places "
                  "equal release 1.0's; starting utilization %.1f%%" % (len(pins), len(macros), utilization))


if __name__ == "__main__":
    main()
