#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

LIMIT_PERCENT = 15.0
ANNOTATED_PERCENT = 95.0
PERIOD_NS = 0.888
RUNS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("load_start_ns", "load_end_ns")}
CORNERS = {"slow": "SS", "typical": "TT"}

# activity of the netlist inside the bench, from a wrapper so that the bench stays as it is
HARNESS = """`timescale 1ns/1ps
module activity_top;
  {bench} bench ();

  real start_ns;
  real end_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_end_ns=%f", end_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
"""

POWER = """suppress_message STA 1212
set platform {platform}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {{R L SL}} {{
  read_lef $platform/lef/asap7sc7p5t_28_${{vt}}_1x_220121a.lef
}}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {{R L SL}} {{
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${{vt}}VT_{corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${{vt}}VT_{corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${{vt}}VT_{corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${{vt}}VT_{corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${{vt}}VT_{corner}_nldm_220123.lib
}}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
{design}
read_sdc {sdc}
set_propagated_clock [all_clocks]
{parasitics}
foreach {{run file}} {{{activity}}} {{
  read_saif -scope dut $file
  puts "ACTIVITY $run"
  report_activity_annotation
  puts "POWER $run"
  report_power -digits 6
}}
"""

ROUTED = """set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "PARASITICS extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
}
"""


def fail(text):
    print(f"FAIL idle_power: {text}")
    sys.exit(1)


def figures(log):
    found = {}
    with open(log) as text:
        for line in text:
            match = re.match(r"FIGURE (\w+) ([-0-9.eE+]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def clip_saif(path, start_ns):
    """Keeps the netlist's part of a SAIF file and the time inside its window.

    Verilator counts T0 from time zero although it traces from the window's start, and writes
    the bench's packages as further top instances, which the power reader refuses.
    """
    with open(path) as text:
        saif = text.read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)", saif)
    duration = re.search(r"\(DURATION\s+(\d+)\)", saif)
    top = re.search(r"^\s*\(INSTANCE dut\s*$", saif, re.M)
    if not scale or not duration or not top:
        raise gate_sim.SimulationError(f"{path} has no TIMESCALE, DURATION or instance dut")
    depth = 0
    for index in range(top.start(), len(saif)):
        if saif[index] == "(":
            depth += 1
        elif saif[index] == ")":
            depth -= 1
            if depth == 0:
                break
    if depth != 0:
        raise gate_sim.SimulationError(f"{path} ends inside instance dut")
    body = saif[top.start():index + 1]

    unit_ps = int(scale.group(1)) * (1000 if scale.group(2) == "ns" else 1)
    start = round(start_ns * 1000 / unit_ps)
    length = int(duration.group(1)) - start
    if length <= 0:
        raise gate_sim.SimulationError(f"{path} ends before its window starts")

    def shift(match):
        low = int(match.group(1)) - start
        if low < 0:
            raise gate_sim.SimulationError(f"{path} has a net low before its window started")
        return f"(T0 {low})"

    header = saif[:saif.index("(INSTANCE")]
    header = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {length})", header, count=1)
    with open(path, "w") as out:
        out.write(header + re.sub(r"\(T0 (\d+)\)", shift, body) + "\n)\n")


def passed(log):
    with open(log) as text:
        lines = text.read()
    return "BENCH PASS" in lines and "BENCH FAIL" not in lines


def power_rows(text, run):
    """Group totals of report_power for one run, in watts."""
    section = text.split(f"POWER {run}\n", 1)
    if len(section) != 2:
        raise gate_sim.SimulationError(f"no power report for {run}")
    rows = {}
    for line in section[1].splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[fields[0]] = float(fields[4])
        if fields[:1] == ["Total"]:
            break
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(rows)
    if missing:
        raise gate_sim.SimulationError(f"power report for {run} lacks {', '.join(sorted(missing))}")
    return rows


def annotation(text, run):
    """Share of the pins whose activity came from the run's activity file."""
    section = text.split(f"ACTIVITY {run}\n", 1)[1].split(f"POWER {run}\n", 1)[0]
    annotated = unannotated = 0
    for line in section.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            if fields[0] == "saif":
                annotated += int(fields[1])
            else:
                unannotated += int(fields[1])
    if annotated + unannotated == 0:
        raise gate_sim.SimulationError(f"no activity annotation report for {run}")
    return 100.0 * annotated / (annotated + unannotated)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", default="", help="layout of the netlist, for its parasitics")
    parser.add_argument("--sdc", default="constraints/mgw_func.sdc")
    parser.add_argument("--design", default="design.json", help="names the testbench's files and top")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--folder", required=True)
    parser.add_argument("--cells", required=True, help="folder of the cell models")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--cell-power-limit", type=float, default=0.0,
                        help="most standard-cell power under full load at SS, in mW (0: no bound)")
    options = parser.parse_args()

    for path in [options.netlist, options.sdc, options.design] + ([options.def_file] if options.def_file else []):
        if not os.path.isfile(path):
            fail(f"{path} cannot be read")
    os.makedirs(options.folder, exist_ok=True)
    try:
        with open(options.design) as text:
            bench = json.load(text)["bench"]
        bench_top = bench["top"]
        bench_files = bench["files"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{options.design} names no testbench: {error}")

    try:
        # netlist under the bench
        harness = gate_sim.write_if_changed(os.path.join(options.folder, "activity_top.sv"),
                                            HARNESS.replace("{bench}", bench_top))
        cells = gate_sim.cell_models(options.platform, options.cells)
        support = gate_sim.support_models(options.netlist, cells, options.folder)
        binary = os.path.abspath(gate_sim.verilate(
            [options.netlist, cells, support, *bench_files, harness], "activity_top", options.folder,
            options=["--trace-saif", "--trace-underscore"], threads=options.threads))

        # each run twice: once for its window, then for the activity inside it
        windows = {}
        verdicts = {}
        for run, (start_name, end_name) in RUNS.items():
            log = os.path.join(options.folder, f"{run}.log")
            gate_sim.run([binary, f"+test={run}", f"+period_ns={PERIOD_NS}"], log, timeout=3600)
            found = figures(log)
            if start_name not in found or end_name not in found:
                fail(f"the {run} run printed no {start_name} and {end_name}, see {log}")
            windows[run] = (found[start_name], found[end_name])
            verdicts[run] = passed(log)
            saif = os.path.abspath(os.path.join(options.folder, f"{run}.saif"))
            if os.path.exists(saif):
                os.remove(saif)
            dump_log = os.path.join(options.folder, f"{run}_activity.log")
            gate_sim.run([binary, f"+test={run}", f"+period_ns={PERIOD_NS}", f"+dump_start_ns={windows[run][0]}",
                          f"+dump_end_ns={windows[run][1]}", f"+dump_file={saif}"], dump_log, timeout=3600)
            if figures(dump_log).get(start_name) != windows[run][0]:
                fail(f"the {run} run started its window at another time the second time, see {dump_log}")
            if not os.path.exists(saif) or os.path.getsize(saif) == 0:
                fail(f"no activity written for {run}, see {dump_log}")
            clip_saif(saif, windows[run][0])

        # power at both corners
        if options.def_file:
            design = f"read_def {options.def_file}"
            parasitics = f"set spef {os.path.join(options.folder, 'extracted.spef')}\n" + ROUTED
        else:
            design = f"read_verilog {options.netlist}\nlink_design mgw"
            parasitics = 'puts "PARASITICS none, pin capacitance only"'
        activity = " ".join(f"{run} {os.path.join(options.folder, run + '.saif')}" for run in RUNS)
        reports = {}
        for role, corner in CORNERS.items():
            script = os.path.join(options.folder, f"power_{corner}.tcl")
            with open(script, "w") as out:
                out.write(POWER.format(platform=options.platform, corner=corner, design=design, sdc=options.sdc,
                                       parasitics=parasitics, activity=activity))
            log = os.path.join(options.folder, f"power_{corner}.log")
            status = gate_sim.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(options.threads), script],
                                  log, timeout=3600)
            with open(log) as text:
                reports[role] = text.read()
            if status != 0:
                fail(f"the power analysis at {corner} ended with status {status}, see {log}")
    except gate_sim.SimulationError as error:
        fail(str(error))

    # standard cells alone
    try:
        parasitics = re.search(r"^PARASITICS (.*)$", reports["slow"], re.M).group(1)
        print(f"idle power of {options.netlist}, parasitics {parasitics}; macros excluded")
        print(f"{'run':<9} {'window ns':>19} {'corner':>7} {'annotated':>9} {'sequential':>11} {'combinational':>13} "
              f"{'clock':>9} {'cells mW':>9} {'macros mW':>9}")
        ratios = {}
        full_load = {}
        for role, corner in CORNERS.items():
            cells_mw = {}
            for run in RUNS:
                rows = power_rows(reports[role], run)
                share = annotation(reports[role], run)
                if share < ANNOTATED_PERCENT:
                    fail(f"only {share:.1f}% of the pins took activity from the {run} run at {corner}")
                cells_mw[run] = 1000.0 * (rows["Total"] - rows["Macro"] - rows.get("Pad", 0.0))
                start, end = windows[run]
                print(f"{run:<9} {start:>9.1f}-{end:<9.1f} {corner:>7} {share:>8.1f}% {1000 * rows['Sequential']:>11.4f} "
                      f"{1000 * rows['Combinational']:>13.4f} {1000 * rows['Clock']:>9.4f} {cells_mw[run]:>9.4f} "
                      f"{1000 * rows['Macro']:>9.4f}")
            if cells_mw["workload"] <= 0:
                fail(f"no standard-cell power under full load at {corner}")
            ratios[role] = 100.0 * cells_mw["idle"] / cells_mw["workload"]
            full_load[role] = cells_mw["workload"]
            print(f"idle over full load at {corner}: {ratios[role]:.2f}%")
    except (gate_sim.SimulationError, AttributeError, IndexError) as error:
        fail(f"a power report could not be read: {error}")

    text = f"idle over full load is {ratios['slow']:.2f}% at SS ({ratios['typical']:.2f}% at TT), limit {LIMIT_PERCENT:.0f}%"
    if ratios["slow"] > LIMIT_PERCENT:
        fail(text)
    if options.cell_power_limit > 0:
        text += f"; full load {full_load['slow']:.2f} mW at SS, limit {options.cell_power_limit:.2f} mW"
        if full_load["slow"] > options.cell_power_limit:
            fail(text)
    for run, ok in verdicts.items():
        if not ok:
            fail(f"idle over full load is {ratios['slow']:.2f}% at SS, but the {run} run did not pass on the netlist")
    print(f"PASS idle_power: {text}")


if __name__ == "__main__":
    main()
