#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from eco_netlist import Netlist, read_pins  # noqa: E402

REGIONAL_GATES = {
    "u_read_gate.u_icg": "read",
    "u_write_gate.u_icg": "write",
    "u_mover_gate.u_icg": "mover",
    "u_stage_gate.u_icg": "staging",
    "u_mem_read_gate.u_icg": "mem read",
    "u_mem_write_gate.u_icg": "mem write",
}

# registers that never take an inferred gate, whatever their clock
NAMED_RULES = [
    ("synchronizer stage", ["*sync_stage*", "*.u_*sync.*"]),
    ("reset synchronizer", ["*reset_stage*", "u_reset_ctrl.*", "u_apb_reset_sync.*"]),
    ("Gray pointer", ["*gray*"]),
    ("hub input register", ["u_hub.in_*"]),
    ("credit counter", ["*credit*"]),
    ("wake logic or regional enable", ["u_wake.*"]),
    ("APB register", ["u_apb.*", "u_cfg_cdc.*"]),
]

SLACK_LIMIT_PS = 100.0
GATED = re.compile(r"behind the clock gate (\S+)")
INFERRED = re.compile(r"^clockgate\$")
CLOCK_INPUTS = {"noc_clk", "mem_clk", "apb_clk", "scan_clk"}


def word_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def glob_escape(name):
    return re.sub(r"([\[\]*?])", r"\\\1", name)


def read_registers(path):
    registers = []
    with open(path) as record:
        for line in record:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise SystemExit("gate_rules: unreadable line in %s: %r" % (path, line))
            source, fate, instance, _, _, detail = fields[:6]
            match = GATED.search(detail)
            gate = match.group(1) if match and INFERRED.match(match.group(1)) else None
            registers.append((source, fate, instance, gate))
    if not registers:
        raise SystemExit("gate_rules: no registers in %s" % path)
    return registers


def read_slack(path):
    slack = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise SystemExit("gate_rules: unreadable line in %s: %r" % (path, line))
            slack[fields[0]] = float(fields[2])
    if not slack:
        raise SystemExit("gate_rules: no slack in %s" % path)
    return slack


def clock_source(netlist, gate):
    """the regional gate or other cell that drives a gate's clock, through buffers"""
    net = netlist.connections[gate].get("CLK")
    for _ in range(64):
        if net is None:
            return None
        if net in netlist.inputs:
            return net
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        cell, _ = driver
        if re.match(r"^(BUF|INV)", netlist.cells[cell]) and cell not in REGIONAL_GATES:
            net = netlist.connections[cell].get("A")
            continue
        return cell
    return None


def enable_ports(netlist, gate):
    """input ports that reach a gate's enable through logic alone"""
    found = set()
    seen = set()
    pending = [netlist.connections[gate].get("ENA")]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs:
            if net.split("[")[0] not in CLOCK_INPUTS:
                found.add(net)
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        cell, _ = driver
        if not netlist.is_gate(cell):
            continue
        for pin, source in netlist.connections[cell].items():
            if pin not in ("Y", "YN", "CON", "SN", "QN", "Q", "GCLK"):
                pending.append(source)
    return found


def rules(arguments):
    netlist = Netlist(arguments.netlist, read_pins(arguments.lef))
    registers = read_registers(arguments.registers)
    slack = read_slack(arguments.slack)

    banks = collections.defaultdict(list)
    for source, fate, _, gate in registers:
        if gate:
            banks[gate].append(source)
    for gate in banks:
        if gate not in netlist.cells or not netlist.cells[gate].startswith("ICG"):
            raise SystemExit("gate_rules: %s of the register record is no clock gate of the netlist" % gate)

    approved = {}
    refused = []
    for gate in sorted(banks, key=lambda name: (unit_of(banks[name][0]), name)):
        sources = banks[gate]
        words = sorted({word_of(source) for source in sources})
        reasons = []
        driver = clock_source(netlist, gate)
        if driver not in REGIONAL_GATES:
            reasons.append("clock from %s, outside the six gated regions" % driver)
        for reason, patterns in NAMED_RULES:
            hit = [word for word in words if any(fnmatch.fnmatchcase(word, pattern) for pattern in patterns)]
            if hit:
                reasons.append("%s (%s)" % (reason, hit[0]))
        ports = enable_ports(netlist, gate)
        if ports:
            reasons.append("enable from input port %s" % sorted(ports)[0])
        known = [slack[word] for word in words if word in slack]
        missing = [word for word in words if word not in slack]
        if missing:
            reasons.append("no release 1.0 slack for %s" % missing[0])
        elif min(known) < SLACK_LIMIT_PS:
            reasons.append("release 1.0 setup slack %.1f ps" % min(known))
        if reasons:
            refused.append((gate, words, len(sources), reasons))
        else:
            approved[gate] = (words, len(sources), REGIONAL_GATES[driver])

    allowed = {word for words, _, _ in approved.values() for word in words}
    except_words = sorted({word_of(source) for source, fate, _, _ in registers if fate == "kept"} - allowed)
    with open(arguments.out, "w") as out:
        out.write("# generated by flow/base2/gate_rules.py from %s; registers that keep their multiplexer\n"
                  % arguments.registers)
        for word in except_words:
            out.write(glob_escape(word) + "\n")

    with open(arguments.report, "w") as report:
        report.write("# generated by flow/base2/gate_rules.py from %s\n" % arguments.registers)
        report.write("banks with free gating: %d gates, %d bits\n" % (len(banks), sum(len(v) for v in banks.values())))
        report.write("banks kept: %d gates, %d bits\n" % (len(approved), sum(v[1] for v in approved.values())))
        report.write("banks left out: %d gates, %d bits\n\n" % (len(refused), sum(r[2] for r in refused)))
        by_reason = collections.Counter()
        for _, _, bits, reasons in refused:
            by_reason[re.sub(r" \(.*|[-0-9.]+ ps| [a-z_]+\[?\d*\]?$", "", reasons[0]).strip()] += bits
        report.write("bits left out by first reason\n")
        for reason, bits in by_reason.most_common():
            report.write("  %-55s %6d\n" % (reason, bits))
        report.write("\nbanks left out\n")
        for gate, words, bits, reasons in refused:
            report.write("  %-16s %4d bits  %-48s %s\n" % (gate, bits, words[0] + ("" if len(words) == 1 else " +%d" % (len(words) - 1)),
                                                         "; ".join(reasons)))
    print("gate rules: %d of %d free gates kept (%d bits), %d left out; %d register words keep their multiplexer"
          % (len(approved), len(banks), sum(v[1] for v in approved.values()), len(refused), len(except_words)))


def summary(arguments):
    netlist = Netlist(arguments.netlist, read_pins(arguments.lef))
    registers = read_registers(arguments.registers)
    banks = collections.defaultdict(list)
    for source, fate, _, gate in registers:
        if gate:
            banks[gate].append(source)
    flops = sum(1 for _, fate, _, _ in registers if fate == "kept")
    gated = sum(len(v) for v in banks.values())
    units = collections.defaultdict(list)
    for gate, sources in banks.items():
        driver = clock_source(netlist, gate)
        if driver not in REGIONAL_GATES:
            raise SystemExit("gate_rules: %s is clocked from %s, outside the six gated regions" % (gate, driver))
        units[(REGIONAL_GATES[driver], unit_of(sources[0]))].append(len(sources))
    with open(arguments.report, "w") as report:
        report.write("# generated by flow/base2/gate_rules.py from %s\n" % arguments.registers)
        report.write("%-10s %-24s %6s %6s %s\n" % ("region", "unit", "gates", "bits", "bank sizes"))
        for (region, unit), sizes in sorted(units.items()):
            sizes.sort(reverse=True)
            histogram = collections.Counter(sizes)
            text = ", ".join("%dx%d" % (count, size) for size, count in sorted(histogram.items(), reverse=True))
            report.write("%-10s %-24s %6d %6d %s\n" % (region, unit, len(sizes), sum(sizes), text))
        report.write("\n%d inferred gates for %d of %d flops (%.1f%%)\n" % (len(banks), gated, flops, 100.0 * gated / flops))
    print("gate summary: %d inferred gates for %d of %d flops (%.1f%%)" % (len(banks), gated, flops, 100.0 * gated / flops))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["rules", "summary"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slack")
    parser.add_argument("--out")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    for path in [arguments.netlist, arguments.registers] + arguments.lef + ([arguments.slack] if arguments.slack else []):
        if not os.path.isfile(path):
            raise SystemExit("gate_rules: %s cannot be read" % path)
    if arguments.mode == "rules":
        if not arguments.slack or not arguments.out:
            raise SystemExit("gate_rules: rules needs --slack and --out")
        rules(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
