#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--facts", required=True, nargs="+", help="facts of hold_causes.tcl, the functional mode first")
parser.add_argument("--tree-def", help="DEF of the clock tree stage, to tell its buffers from later ones")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
parser.add_argument("--margin", type=float, default=10.0, help="hold margin between registers, ps")
parser.add_argument("--same-group", type=float, default=5.0, help="skew below which two leaf groups count as one, ps")
parser.add_argument("--ocv", type=float, default=0.05, help="derate of early and late clock paths")
parser.add_argument("--skew-limit", type=float, default=80.0, help="clock skew limit per domain, ps")
parser.add_argument("--bank", type=int, default=8, help="smallest bank behind an inferred gate")
parser.add_argument("--enable-slack", type=float, default=100.0, help="least setup slack of a gated enable, ps")
parser.add_argument("--setup-guard", type=float, default=20.0, help="setup slack kept at macro inputs, ps")
parser.add_argument("--pins", help="table of macro input pins to write")
args = parser.parse_args()


def fail(text):
    print(f"FAIL hold_causes: {text}")
    sys.exit(1)


def number(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        return None
    return value


# facts
FIELDS = {"database": 4, "window": 2, "buffer": 5, "string": 5, "end": 4, "nopath": 3, "path": 17, "register": 9, "dpath": 17,
          "macro_clock": 6, "macro_input": 4, "macro_output": 4, "clock_span": 5}


class Facts:
    def __init__(self, path):
        self.path = path
        self.database = None
        self.buffers = {}
        self.strings = {}
        self.ends = {}
        self.paths = {}
        self.registers = {}
        self.dpaths = {}
        self.extra = []
        self.window = None
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        complete = False
        with open(path) as source:
            for count, line in enumerate(source, 1):
                where = f"{path}:{count}"
                line = line.rstrip("\n")
                if line == "end of facts":
                    complete = True
                    continue
                fields = line.split("\t")
                kind = fields[0]
                if complete or kind not in FIELDS or len(fields) != FIELDS[kind]:
                    fail(f"{where}: cannot parse '{line[:80]}'")
                if kind == "database":
                    self.database = fields[1:]
                elif kind == "buffer":
                    self.buffers[fields[1]] = (fields[2], fields[3], fields[4])
                elif kind == "string":
                    self.strings[fields[1]] = {"family": fields[2], "count": int(fields[3]), "leaves": fields[4]}
                elif kind == "end":
                    self.ends.setdefault(fields[1], []).append((fields[2], fields[3]))
                elif kind == "nopath":
                    self.paths.setdefault(fields[1], {})[fields[2]] = None
                elif kind == "path":
                    self.paths.setdefault(fields[1], {})[fields[2]] = self.path_row(fields[3:], where)
                elif kind == "window":
                    self.window = number(fields[1], where)
                elif kind == "register":
                    self.registers[fields[1]] = {
                        "region": fields[2], "cell": fields[3], "master": fields[4], "enable": fields[5],
                        "users": int(fields[6]), "enable_slack": number(fields[7], where), "from_port": fields[8] == "1"}
                elif kind == "dpath":
                    self.dpaths.setdefault(fields[1], {})[fields[2]] = self.path_row(fields[3:], where)
                else:
                    numbers = {"macro_clock": [4], "macro_input": [3], "macro_output": [3], "clock_span": [2, 3, 4]}[kind]
                    for index in numbers:
                        if number(fields[index], where) is None:
                            fail(f"{where}: '{fields[index]}' is not a number")
                    self.extra.append((kind, fields[1:]))
        if self.database is None:
            fail(f"{path} has no database line")
        if not complete:
            fail(f"{path} ends before 'end of facts'")
        if not self.buffers:
            fail(f"{path} lists no hold buffer")
        members = {}
        for name, (master, family, string) in self.buffers.items():
            if string not in self.strings:
                fail(f"{path}: buffer {name} belongs to no string")
            members[string] = members.get(string, 0) + 1
        for string, entry in self.strings.items():
            if members.get(string, 0) != entry["count"]:
                fail(f"{path}: string {string} has {entry['count']} buffers in its row and {members.get(string, 0)} by buffer rows")

    @staticmethod
    def path_row(fields, where):
        names = ["slack", "runs", "own", "clk_skew", "required", "margin", "capture", "launch", "start_arrival"]
        row = {name: number(value, where) for name, value in zip(names, fields[:9])}
        row.update(start=fields[9], end=fields[10], launch_leaf=fields[11], capture_leaf=fields[12],
                   cell_delay=number(fields[13], where))
        if row["slack"] is None:
            fail(f"{where}: a path without slack")
        return row


modes = [Facts(path) for path in args.facts]
main = modes[0]
for other in modes[1:]:
    if set(other.buffers) != set(main.buffers):
        fail(f"{other.path} and {main.path} list different hold buffers")

# stage of each buffer: the clock tree stage, the repair at global routing, the ECO rounds
tree_names = None
if args.tree_def:
    if not os.path.isfile(args.tree_def):
        fail(f"{args.tree_def} is missing")
    tree_names = set()
    inside = False
    with open(args.tree_def) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(hold[0-9]+)\s", line)
                if found:
                    tree_names.add(found.group(1))
    if not tree_names:
        fail(f"{args.tree_def} holds no hold<N> buffer")


def stage(name):
    if main.buffers[name][1] == "eco":
        return "eco"
    if tree_names is None:
        return "repair"
    return "tree" if name in tree_names else "route"


# clock terms of a hold check, in ps
# The timer gives clk_skew = source latency - capture - pessimism - uncertainty
# and the required time as capture + hold time + uncertainty - pessimism. The
# source latency is the launching register's early clock arrival, and 0 for a
# port, whose launch is the arrival at the port (its least input delay is 0,
# counted from the reference register's clock).
def clock_terms(row):
    port = "/" not in row["start"]
    if row["capture"] is None or (row["launch"] is None and not port):
        return None
    skew_term = -row["clk_skew"] - row["capture"]
    required_term = row["required"] - row["capture"] - row["margin"]
    source = row["launch"] if row["launch"] is not None else 0.0
    launch = row["launch"] if row["launch"] is not None else row["start_arrival"]
    pessimism = (skew_term + source - required_term) / 2.0
    return {"launch": launch, "pessimism": pessimism, "skew": row["capture"] - pessimism - launch,
            "uncertainty": (skew_term + source + required_term) / 2.0, "port": port}


uncertainties = []
for facts in modes:
    for corners in facts.paths.values():
        for row in corners.values():
            if row and row["launch"] is not None and row["capture"] is not None:
                terms = clock_terms(row)
                uncertainties.append(terms["uncertainty"])
if not uncertainties:
    fail("no hold path launched by a register, so the clock terms cannot be checked")
uncertainty = statistics.median(uncertainties)
off = [value for value in uncertainties if abs(value - uncertainty) > 0.5]
if len(off) > len(uncertainties) // 100:
    fail(f"the clock terms do not resolve: {len(off)} of {len(uncertainties)} paths give another hold uncertainty than {uncertainty:.1f} ps")


# each string: the mode and corner where it is worst without its hold buffers
def judge(string):
    best = None
    for facts in modes:
        for corner, row in facts.paths.get(string, {}).items():
            if not row:
                continue
            bare = row["slack"] - row["runs"]
            if best is None or bare < best["bare"]:
                terms = clock_terms(row)
                best = {"mode": facts.database[1], "corner": corner, "row": row, "bare": bare,
                        "skew": terms["skew"] if terms else 0.0, "terms": terms}
    return best


# macros, their clock pins, setup slack at their inputs, hold slack at their
# outputs, and the registers' span of late clock arrival per clock (SS)
macro_clock = {}
macro_setup = {}
macro_hold = {}
clock_span = {}
macros = set()
for kind, values in main.extra:
    if kind == "macro_clock":
        macro_clock[values[4]] = {"macro": values[0], "pin": values[1], "clocks": values[2].split(","), "arrival": float(values[3])}
        macros.add(values[0])
    elif kind == "macro_input":
        macro_setup[values[0]] = min(float(values[2]), macro_setup.get(values[0], float(values[2])))
        macros.add(values[0])
    elif kind == "macro_output":
        macro_hold[values[0]] = min(float(values[2]), macro_hold.get(values[0], float(values[2])))
        macros.add(values[0])
    elif kind == "clock_span":
        clock_span[values[0]] = (int(values[1]), float(values[2]), float(values[3]))


def at_macro(pin):
    return pin.rsplit("/", 1)[0] in macros


# classes, each string in exactly one
CLASSES = ["after routing", "macro input", "leaf group skew", "short path", "10 ps margin", "no timed path"]
strings = {}
for string, entry in main.strings.items():
    ends = main.ends.get(string, [])
    found = judge(string)
    members = [name for name, value in main.buffers.items() if value[2] == string]
    targets = sorted(pin for kind, pin in ends if kind == "macro")
    if found and not targets and at_macro(found["row"]["end"]):
        targets = [found["row"]["end"]]
    if found is None:
        cause = "no timed path"
    elif targets:
        cause = "macro input"
    elif found["bare"] >= 0.0:
        cause = "10 ps margin"
    elif found["bare"] + found["skew"] >= args.margin:
        cause = "leaf group skew"
    else:
        cause = "short path"
    strings[string] = {"class": "after routing" if entry["family"] == "eco" else cause, "cause": cause,
                       "members": members, "ends": ends, "found": found, "macro_pin": targets[0] if targets else None,
                       "port": bool(found and "/" not in found["row"]["start"])}
    if len(targets) > 1:
        print(f"string {string} reaches {len(targets)} macro pins; its buffers are counted at {targets[0]}")

total = len(main.buffers)
seen = {}
for string, entry in strings.items():
    for name in entry["members"]:
        if name in seen:
            fail(f"buffer {name} is in strings {seen[name]} and {string}")
        seen[name] = string
if len(seen) != total:
    fail(f"the strings hold {len(seen)} buffers, the database {total}")

database, mode, parasitics = main.database
stage_names = ["tree", "route", "eco"] if tree_names is not None else ["repair", "eco"]
print(f"hold buffers of {database}: {total} in {len(strings)} strings")
print(f"modes {', '.join(facts.database[1] for facts in modes)}; corners SS and FF; parasitics {parasitics}")
print(f"S0 is the hold slack of the worst path through a string with every hold buffer on that path taken out, "
      f"at the mode and corner where it is least")
print(f"rule, in order: an ECO name is 'after routing'; a string that reaches a macro pin, or whose worst path ends at one, "
      f"is 'macro input'; S0 >= 0 is '10 ps margin'; S0 + skew >= {args.margin:.0f} ps is 'leaf group skew'; the rest is 'short path'")
print(f"skew is the capture clock arrival less the launch arrival and the pessimism removed; a port launches at its "
      f"arrival; hold uncertainty {uncertainty:.1f} ps")
print()
print(f"{'class':<16} {'buffers':>8} {'strings':>8} {'endpoints':>10} {'from ports':>11} "
      + " ".join(f"{name:>6}" for name in stage_names))
rows = {}
for name in CLASSES:
    members = [entry for entry in strings.values() if entry["class"] == name]
    ends = set()
    for entry in members:
        ends.update(pin for kind, pin in entry["ends"])
    by_stage = {}
    for entry in members:
        for buffer in entry["members"]:
            by_stage[stage(buffer)] = by_stage.get(stage(buffer), 0) + 1
    rows[name] = {"buffers": sum(len(entry["members"]) for entry in members), "strings": len(members), "ends": ends,
                  "ports": sum(len(entry["members"]) for entry in members if entry["port"]), "stages": by_stage}
    if name == "no timed path" and not members:
        continue
    row = rows[name]
    print(f"{name:<16} {row['buffers']:>8} {row['strings']:>8} {len(row['ends']):>10} {row['ports']:>11} "
          + " ".join(f"{row['stages'].get(stage_name, 0):>6}" for stage_name in stage_names))
counted = sum(row["buffers"] for row in rows.values())
if counted != total:
    fail(f"the classes hold {counted} buffers, the database {total}")
stage_totals = {}
for name in main.buffers:
    stage_totals[stage(name)] = stage_totals.get(stage(name), 0) + 1
all_ends = set().union(*(row["ends"] for row in rows.values()))
print(f"{'total':<16} {total:>8} {len(strings):>8} {len(all_ends):>10} {sum(row['ports'] for row in rows.values()):>11} "
      + " ".join(f"{stage_totals.get(stage_name, 0):>6}" for stage_name in stage_names))

print()
short = [entry for entry in strings.values() if entry["cause"] == "short path" and not entry["port"]]
same_group = sum(1 for entry in short if entry["found"]["row"]["launch_leaf"] == entry["found"]["row"]["capture_leaf"]
                 or abs(entry["found"]["skew"]) <= args.same_group)
print(f"short paths between registers within one leaf group (one leaf net, or skew within {args.same_group:.0f} ps): "
      f"{same_group} of {len(short)} strings")
unneeded = [entry for entry in strings.values() if entry["found"] and entry["found"]["bare"] >= args.margin]
print(f"strings that meet {args.margin:.0f} ps without their buffers on these parasitics: {len(unneeded)}, "
      f"{sum(len(entry['members']) for entry in unneeded)} buffers")
by_corner = {}
for entry in strings.values():
    if entry["found"]:
        key = (entry["found"]["mode"], entry["found"]["corner"])
        by_corner[key] = by_corner.get(key, 0) + len(entry["members"])
print("buffers by the mode and corner that bind their string: "
      + ", ".join(f"{mode} {corner.upper()} {count}" for (mode, corner), count in sorted(by_corner.items())))
eco_causes = {}
for entry in strings.values():
    if entry["class"] == "after routing":
        eco_causes[entry["cause"]] = eco_causes.get(entry["cause"], 0) + len(entry["members"])
if eco_causes:
    print("'after routing' buffers by the cause that the same rule gives them: "
          + ", ".join(f"{name} {eco_causes[name]}" for name in CLASSES if name in eco_causes))


# delay of a kit cell from its Liberty table, mean of rise and fall
def liberty_delay(corner, cell, slew, load):
    path = os.path.join(args.platform, "lib", "NLDM", f"asap7sc7p5t_INVBUF_RVT_{corner.upper()}_nldm_220122.lib.gz")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with gzip.open(path, "rt") as source:
        text = source.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{cell} is not in {path}")
    block = text[start:text.find("\n  cell (", start + 1)]
    delays = []
    for table in ("cell_rise", "cell_fall"):
        found = re.search(table + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                          r"\s*values\s*\((.*?)\);", block, re.S)
        if not found:
            fail(f"no {table} table of {cell} in {path}")
        slews = [float(value) for value in found.group(1).split(",")]
        loads = [float(value) for value in found.group(2).split(",")]
        values = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", found.group(3))]

        def between(axis, value):
            for i in range(len(axis) - 1):
                if value <= axis[i + 1]:
                    return i, (value - axis[i]) / (axis[i + 1] - axis[i])
            return len(axis) - 2, 1.0

        i, u = between(slews, slew)
        j, v = between(loads, load)
        low = values[i][j] * (1 - v) + values[i][j + 1] * v
        high = values[i + 1][j] * (1 - v) + values[i + 1][j + 1] * v
        delays.append(low * (1 - u) + high * u)
    return sum(delays) / 2.0


def need(bare, delay):
    if bare >= args.margin:
        return 0
    return math.ceil((args.margin - bare) / delay - 1e-9)


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    return (f"least {values[0]:.1f}, median {statistics.median(values):.1f}, "
            f"90% {values[int(0.9 * (len(values) - 1))]:.1f}, most {values[-1]:.1f}")


# delay of one hold buffer on its path, per corner
per_buffer = {}
for corner in ("ss", "ff"):
    values = []
    for string, entry in strings.items():
        row = entry["found"]["row"] if entry["found"] and entry["found"]["corner"] == corner else None
        if row and row["own"]:
            values.append(row["own"] / len(entry["members"]))
    per_buffer[corner] = statistics.median(values) if values else None
if per_buffer["ff"] is None:
    fail("no string lies on its own worst path at FF")
if per_buffer["ss"] is None:
    per_buffer["ss"] = per_buffer["ff"]


def buffer_delay(entry):
    found = entry["found"]
    if found["row"]["own"] and found["row"]["own"] > 0:
        return found["row"]["own"] / len(entry["members"])
    return per_buffer[found["corner"]]


# macro inputs: one row per pin, with the string that is worst there
macro_pins = {}
for string, entry in sorted(strings.items()):
    pin = entry["macro_pin"]
    if pin is None or entry["found"] is None:
        continue
    row = macro_pins.setdefault(pin, {"strings": 0, "buffers": 0, "worst": None})
    row["strings"] += 1
    row["buffers"] += len(entry["members"])
    if row["worst"] is None or entry["found"]["bare"] < row["worst"]["found"]["bare"]:
        row["worst"] = entry
cells = ["BUFx2_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]
cell_delay = {corner: {cell: liberty_delay(corner, cell, 10.0, 1.44) for cell in cells} for corner in ("ss", "ff")}
largest = {corner: max(cell_delay[corner].values()) for corner in cell_delay}
print()
print(f"macro inputs: {len(macro_pins)} pins, {sum(row['strings'] for row in macro_pins.values())} strings, "
      f"{sum(row['buffers'] for row in macro_pins.values())} buffers of both families")
print(f"  deficit to {args.margin:.0f} ps without buffers (ps): "
      + spread([args.margin - row["worst"]["found"]["bare"] for row in macro_pins.values()]))
print(f"  macro clock later than the launch (ps): " + spread([row["worst"]["found"]["skew"] for row in macro_pins.values()]))
print(f"  buffers per pin: " + spread([float(row["buffers"]) for row in macro_pins.values()]))
print("  kit delay cells at 10 ps slew into 1.44 fF (ps, SS / FF): " + ", ".join(
    f"{cell.split('_')[0]} {cell_delay['ss'][cell]:.1f} / {cell_delay['ff'][cell]:.1f}" for cell in cells))
if args.pins:
    with open(args.pins, "w") as sink:
        sink.write("# generated by scripts/hold_causes.py from " + " ".join(args.facts) + "\n")
        sink.write("pin\tstrings\tbuffers\tmode\tcorner\tS0 (ps)\tdeficit (ps)\tskew (ps)\n")
        for pin, row in sorted(macro_pins.items()):
            found = row["worst"]["found"]
            sink.write(f"{pin}\t{row['strings']}\t{row['buffers']}\t{found['mode']}\t{found['corner']}\t"
                       f"{found['bare']:.1f}\t{args.margin - found['bare']:.1f}\t{found['skew']:.1f}\n")

# what each fix leaves
# Tree balance leaves a path between leaf groups only the skew that the OCV
# derate makes on the clock paths below their common point. A macro input takes
# one delay cell, or as few as its deficit needs. An earlier macro clock first
# takes the deficit off, as far as the skew limit (SS, against the registers of
# its clock), the setup slack at its inputs and the hold slack at its outputs
# allow. Strings that meet the margin without buffers on these parasitics are
# kept as the repair on estimated wires made them.
def ocv_floor(found):
    terms = found["terms"]
    if not terms:
        return 0.0
    common = terms["pessimism"] / (2 * args.ocv)
    below = max(0.0, found["row"]["capture"] / (1 + args.ocv) - common)
    return 2 * args.ocv * below


after = {}
for string, entry in strings.items():
    found = entry["found"]
    count = len(entry["members"])
    kept = count
    if found and entry["macro_pin"] is None and found["bare"] < args.margin:
        bare = found["bare"] + max(0.0, found["skew"] - ocv_floor(found))
        kept = min(count, need(bare, buffer_delay(entry)))
    after[string] = {"balance": kept, "cell": count, "clock": count}

# a change of clock delay at SS counts at FF by the ratio of the macros' clock arrivals
ratios = []
for string, entry in strings.items():
    corners = main.paths.get(string, {})
    if entry["macro_pin"] and corners.get("ss") and corners.get("ff") and corners["ss"]["capture"] and corners["ff"]["capture"]:
        ratios.append(corners["ff"]["capture"] / corners["ss"]["capture"])
ratio = statistics.median(ratios) if ratios else 1.0
scale = {"ss": 1.0, "ff": ratio}

by_leaf = {}
for pin, row in macro_pins.items():
    by_leaf.setdefault(row["worst"]["found"]["row"]["capture_leaf"], []).append(row)
shifts = {}
for leaf, rows_of_leaf in sorted(by_leaf.items()):
    if leaf not in macro_clock:
        print(f"  {len(rows_of_leaf)} macro pins are captured on {leaf}, which reaches no macro clock pin; no earlier clock is counted")
        continue
    clock = macro_clock[leaf]
    span = clock_span.get(clock["clocks"][0])
    if span is None:
        fail(f"no register span of the clock of {clock['pin']}")
    wanted = max((args.margin - row["worst"]["found"]["bare"]) / scale[row["worst"]["found"]["corner"]] for row in rows_of_leaf)
    bounds = {"skew limit": clock["arrival"] - (span[2] - args.skew_limit),
              "setup": macro_setup.get(clock["macro"], 0.0) - args.setup_guard,
              "output hold": (macro_hold.get(clock["macro"], args.margin) - args.margin) / ratio}
    shift = max(0.0, min([wanted] + list(bounds.values())))
    binding = "deficit" if shift >= wanted else min(bounds, key=bounds.get)
    shifts[leaf] = {"shift": shift, "wanted": wanted, "binding": binding, "pin": clock["pin"], "bounds": bounds}

for pin, row in macro_pins.items():
    found = row["worst"]["found"]
    corner = found["corner"]
    deficit = args.margin - found["bare"]
    one_cell = 0 if deficit <= 0 else math.ceil(deficit / largest[corner] - 1e-9)
    shift = shifts[found["row"]["capture_leaf"]]["shift"] if found["row"]["capture_leaf"] in shifts else 0.0
    later = deficit - shift * scale[corner]
    clock_cell = 0 if later <= 0 else math.ceil(later / largest[corner] - 1e-9)
    for string, entry in strings.items():
        if entry["macro_pin"] == pin and entry["found"]:
            after[string]["cell"] = one_cell if entry is row["worst"] else 0
            after[string]["clock"] = clock_cell if entry is row["worst"] else 0
for string, entry in strings.items():
    if entry["macro_pin"] is None:
        after[string]["cell"] = len(entry["members"])
        after[string]["clock"] = after[string]["balance"]

print(f"  a clock delay change at SS counts {ratio:.2f} times at FF; earlier macro clock at SS (ps):")
print(f"  {'macro clock pin':<44} {'wanted':>7} {'skew':>7} {'setup':>7} {'hold':>7} {'earlier':>8}  bound")
for leaf, entry in shifts.items():
    bounds = entry["bounds"]
    print(f"  {entry['pin']:<44} {entry['wanted']:>7.1f} {bounds['skew limit']:>7.1f} {bounds['setup']:>7.1f} "
          f"{bounds['output hold']:>7.1f} {entry['shift']:>8.1f}  {entry['binding']}")

# registers behind an inferred gate in the second release
regional = {"read", "write", "mover", "staging", "mem read", "mem write"}
excluded = re.compile(r"sync_stage|reset_stage|_gray|\.u_ptr\.")
gated = set()
feedback = set()
dropped = {"no feedback cell": 0, "outside the gated regions": 0, "synchronizer or pointer": 0,
           f"bank under {args.bank}": 0, "enable from a port": 0, f"enable setup under {args.enable_slack:.0f} ps": 0}
for name, register in main.registers.items():
    if register["cell"] != "-":
        feedback.add(name)
    if register["cell"] == "-":
        dropped["no feedback cell"] += 1
    elif register["region"] not in regional:
        dropped["outside the gated regions"] += 1
    elif excluded.search(name):
        dropped["synchronizer or pointer"] += 1
    elif register["users"] < args.bank:
        dropped[f"bank under {args.bank}"] += 1
    elif register["from_port"]:
        dropped["enable from a port"] += 1
    elif register["enable_slack"] is None or register["enable_slack"] < args.enable_slack:
        dropped[f"enable setup under {args.enable_slack:.0f} ps"] += 1
    else:
        gated.add(name)
if not main.registers or main.window is None:
    fail(f"{main.path} lists no register with an enable, or not the window of its D path search")
print()
print(f"registers with an enable: {len(main.registers)}; behind an inferred gate by the plan's rules: {len(gated)}; left out: "
      + ", ".join(f"{reason} {count}" for reason, count in dropped.items()))


def mux_loss(names):
    delays = {"ss": [], "ff": []}
    more = 0
    pins = 0
    for name in names:
        worst = 0
        for corner, row in main.dpaths.get(name, {}).items():
            if row["cell_delay"] is None:
                continue
            delays[corner].append(row["cell_delay"])
            worst = max(worst, need(row["slack"] - row["cell_delay"], per_buffer[corner]) - need(row["slack"], per_buffer[corner]))
        more += worst
        pins += worst > 0
    return delays, more, pins


feeding = {}
for entry in strings.values():
    if any(kind == "D" and pin.rsplit("/", 1)[0] in gated for kind, pin in entry["ends"]):
        feeding[entry["class"]] = feeding.get(entry["class"], 0) + len(entry["members"])
print(f"hold buffers ahead of their D pins: {sum(feeding.values())}"
      + (" (" + ", ".join(f"{name} {count}" for name, count in feeding.items()) + ")" if feeding else ""))
delays, extra, fallen = mux_loss(gated)
if not delays["ff"]:
    fail("no hold path into the D pin of a gated register passes its feedback cell at FF")
print(f"feedback cell on the worst data path into D (ps): FF median {statistics.median(delays['ff']):.1f} "
      f"({len(delays['ff'])} paths)" + (f", SS median {statistics.median(delays['ss']):.1f} ({len(delays['ss'])} paths)" if delays["ss"] else "")
      + f"; paths with more than {main.window:.0f} ps of hold slack are not searched")
print(f"without the feedback cell {fallen} D pins fall under {args.margin:.0f} ps and take {extra} more hold buffers")
upper_delays, upper_extra, upper_fallen = mux_loss(feedback)
print(f"were every register with a feedback cell gated ({len(feedback)}): {upper_fallen} D pins, {upper_extra} more hold buffers")

# the estimate by class
print()
print(f"{'class':<16} {'now':>7} {'tree balance':>13} {'delay cell':>11} {'macro clock':>12} {'left':>7}")
sums = {"now": 0, "balance": 0, "cell": 0, "clock": 0, "left": 0}
for name in CLASSES:
    members = [string for string, entry in strings.items() if entry["class"] == name]
    if name == "no timed path" and not members:
        continue
    now = sum(len(strings[string]["members"]) for string in members)
    balance = sum(len(strings[string]["members"]) - after[string]["balance"] for string in members)
    cell = sum(len(strings[string]["members"]) - after[string]["cell"] for string in members
               if strings[string]["macro_pin"])
    clock = sum(after[string]["cell"] - after[string]["clock"] for string in members if strings[string]["macro_pin"])
    left = sum(after[string]["clock"] for string in members)
    for key, value in (("now", now), ("balance", balance), ("cell", cell), ("clock", clock), ("left", left)):
        sums[key] += value
    print(f"{name:<16} {now:>7} {-balance:>13} {-cell:>11} {-clock:>12} {left:>7}")
print(f"{'total':<16} {sums['now']:>7} {-sums['balance']:>13} {-sums['cell']:>11} {-sums['clock']:>12} {sums['left']:>7}")
kept = sum(len(entry["members"]) for entry in unneeded if entry["macro_pin"] is None)
print(f"left after the three fixes: {sums['left']}, of which {kept} meet {args.margin:.0f} ps without buffers on these parasitics; "
      f"with the removed feedback cells {sums['left'] + extra}")
print(f"PASS hold_causes: {total} hold buffers of {database} in {len(strings)} strings, every one in exactly one class")
