#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

CHAINS = 16
MARGIN = 64

HARNESS = """`timescale 1ns/1ps
module scan_shift_top;
  localparam int CYCLES = {cycles};
  logic [{top}:0] pattern [CYCLES];
  logic [{top}:0] observed [CYCLES];
  logic scan_clk;
  logic [{top}:0] scan_in;
  wire [{top}:0] scan_out;

  mgw dut (
{connections}
  );

  initial begin
    $readmemh("pattern.hex", pattern);
    scan_clk = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      observed[cycle] = scan_out;
    end
    $writememh("observed.hex", observed);
    $finish;
  end
endmodule
"""

# shift mode: scan_clk through the root muxes, every gate forced on, resets released
FIXED = {
    "scan_clk": "scan_clk",
    "scan_in": "scan_in",
    "scan_out": "scan_out",
    "scan_mode": "1'b1",
    "scan_en": "1'b1",
    "noc_rst_n": "1'b1",
    "mem_rst_n": "1'b1",
    "apb_rst_n": "1'b1",
}


def fail(text):
    print(f"FAIL scan_shift: {text}")
    sys.exit(1)


def ports(netlist, top):
    with open(netlist) as text:
        source = text.read()
    start = re.search(rf"^\s*module\s+{top}\b", source, re.M)
    if not start:
        raise gate_sim.SimulationError(f"no module {top} in {netlist}")
    body = source[start.end():source.find("endmodule", start.end())]
    found = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = int(high) - int(low) + 1 if high else 1
        for name in names.split(","):
            found[name.strip()] = (direction, width)
    return found, body


def chain_length(pattern, observed, cycles):
    """Delay and polarity at which scan_out repeats scan_in, checked over every cycle after the delay."""
    for length in range(1, cycles - MARGIN + 1):
        span = cycles - length + 1
        shifted = (pattern & ((1 << span) - 1)) << (length - 1)
        seen = observed >> (length - 1) << (length - 1)
        window = ((1 << span) - 1) << (length - 1)
        if seen == shifted:
            return length, "true"
        if seen == (shifted ^ window):
            return length, "inverted"
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--folder", required=True)
    parser.add_argument("--cells", required=True, help="folder of the cell models")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    if not os.path.isfile(options.netlist):
        fail(f"{options.netlist} cannot be read")
    os.makedirs(options.folder, exist_ok=True)

    try:
        declared, body = ports(options.netlist, "mgw")
        for name in ("scan_in", "scan_out"):
            if declared.get(name, (None, 0))[1] != CHAINS:
                fail(f"{name} is not {CHAINS} bits wide in {options.netlist}")
        flops = len(re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s", body, re.M))
        if flops == 0:
            fail(f"{options.netlist} holds no scan flop")

        # pattern and harness
        cycles = flops + MARGIN
        generator = random.Random(options.seed)
        pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
        with open(os.path.join(options.folder, "pattern.hex"), "w") as out:
            out.write("".join(f"{word:04x}\n" for word in pattern))
        connections = []
        for name, (direction, width) in declared.items():
            if name in FIXED:
                connections.append(f"    .{name}({FIXED[name]})")
            elif direction == "input":
                connections.append(f"    .{name}({width}'d0)")
            else:
                connections.append(f"    .{name}()")
        harness = gate_sim.write_if_changed(
            os.path.join(options.folder, "scan_shift_top.sv"),
            HARNESS.format(cycles=cycles, top=CHAINS - 1, connections=",\n".join(connections)))

        # simulation
        cells = gate_sim.cell_models(options.platform, options.cells)
        support = gate_sim.support_models(options.netlist, cells, options.folder)
        macros = sorted(glob.glob("tb/models/*.sv"))
        binary = gate_sim.verilate([options.netlist, cells, support, *macros, harness], "scan_shift_top", options.folder)
        log = os.path.join(options.folder, "shift.log")
        observed_file = os.path.join(options.folder, "observed.hex")
        if os.path.exists(observed_file):
            os.remove(observed_file)
        status = gate_sim.run([os.path.abspath(binary), f"+verilator+seed+{options.seed}", "+verilator+rand+reset+2"],
                              log, cwd=options.folder, timeout=3600)
        if status != 0 or not os.path.exists(observed_file):
            fail(f"the shift simulation ended with status {status}, see {log}")
        with open(observed_file) as text:
            observed = [int(line, 16) for line in text.read().split() if not line.startswith("//")]
        if len(observed) != cycles:
            fail(f"{len(observed)} of {cycles} cycles observed")
    except gate_sim.SimulationError as error:
        fail(str(error))

    # chains
    print(f"scan shift of {options.netlist}: {CHAINS} chains, {flops} scan flops, {cycles} shift cycles")
    print(f"{'chain':>5} {'length':>7} {'scan_out':>9}")
    total = 0
    broken = []
    for chain in range(CHAINS):
        sent = sum(((word >> chain) & 1) << cycle for cycle, word in enumerate(pattern))
        seen = sum(((word >> chain) & 1) << cycle for cycle, word in enumerate(observed))
        length, polarity = chain_length(sent, seen, cycles)
        if length is None:
            print(f"{chain:>5} {'-':>7} {'no match':>9}")
            broken.append(chain)
            continue
        print(f"{chain:>5} {length:>7} {polarity:>9}")
        total += length

    if broken:
        chains = ("chain " if len(broken) == 1 else "chains ") + ", ".join(map(str, broken))
        fail(f"the pattern does not reach scan_out on {chains}")
    if total != flops:
        fail(f"the chains hold {total} flops, the netlist {flops}")
    print(f"PASS scan_shift: every chain carries the pattern, {total} flops in {CHAINS} chains")


if __name__ == "__main__":
    main()
