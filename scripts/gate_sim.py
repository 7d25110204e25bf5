import glob
import hashlib
import os
import re
import shutil
import subprocess

LIBRARY_GROUPS = [
    "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
    "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
    "AO_{vt}VT_TT_nldm_211120.lib.gz",
    "OA_{vt}VT_TT_nldm_211120.lib.gz",
    "SEQ_{vt}VT_TT_nldm_220123.lib",
]

# The clock gate is a latch in Liberty's statetable, which the model writer leaves out.
CLOCK_GATE = """module {name}(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


class SimulationError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError as error:
            raise SimulationError(f"{command[0]} not found: {error}")
        except subprocess.TimeoutExpired:
            raise SimulationError(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


def write_if_changed(path, text):
    """Leaves an equal file untouched, so that its time stamp does not force a new build."""
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return path
    with open(path, "w") as out:
        out.write(text)
    return path


def masters(netlist):
    with open(netlist) as text:
        found = set(match.group(1) for match in INSTANCE.finditer(text.read()))
    return found - {"module", "input", "output", "wire", "assign", "endmodule"}


def cell_models(platform, folder):
    """Functional models of every kit cell, written from the typical Liberty files."""
    os.makedirs(folder, exist_ok=True)
    models = os.path.join(folder, "cells.v")
    if os.path.exists(models):
        return models
    reads = []
    for vt in ("R", "L", "SL"):
        for group in LIBRARY_GROUPS:
            reads.append(f"read_liberty -ignore_miss_func {platform}/lib/NLDM/asap7sc7p5t_{group.format(vt=vt)}")
    script = "; ".join(reads + [f"write_verilog -noattr {models}.new"])
    if run(["yosys", "-q", "-p", script], os.path.join(folder, "cells.log")) != 0 or not os.path.exists(models + ".new"):
        raise SimulationError(f"cell models were not written, see {folder}/cells.log")
    os.replace(models + ".new", models)
    return models


def support_models(netlist, cells, folder):
    """Clock gate models, and empty modules for taps, fill and decap."""
    with open(cells) as text:
        modelled = set(re.findall(r"^module\s+(\w+)", text.read(), re.M))
    models = []
    missing = []
    for name in sorted(masters(netlist)):
        if name in modelled or not name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            continue
        if name.startswith("ICG"):
            models.append(CLOCK_GATE.format(name=name))
        elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
            models.append(f"module {name};\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        raise SimulationError("no model for " + ", ".join(missing))
    return write_if_changed(os.path.join(folder, "support.v"), "".join(models))


def input_key(command, sources):
    """Checksum of the simulator's version, its options and the content of every source."""
    digest = hashlib.sha256()
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    except FileNotFoundError as error:
        raise SimulationError(f"verilator not found: {error}")
    digest.update(version.encode())
    digest.update("\0".join(command).encode())
    for source in sources:
        digest.update(b"\0" + source.encode() + b"\0")
        with open(source, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()[:16]


def verilate(sources, top, folder, options=(), threads=2):
    """Builds a binary of the sources with top as its root; returns its path.

    A netlist becomes some 400 MB of C++, which compiles unoptimized in about ten minutes
    on two threads and still runs the bench's longest run in about a minute.
    """
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", top, *options, *sources]
    obj = os.path.join(folder, "obj-" + input_key(command, sources))
    binary = os.path.join(obj, "V" + top)
    complete = os.path.join(obj, "complete")
    if os.path.exists(complete) and os.access(binary, os.X_OK):
        return binary

    # A compile that was killed leaves precompiled headers and objects newer than their
    # sources, which make then takes as built, so any folder without its mark is removed.
    for old in glob.glob(os.path.join(folder, "obj*")):
        shutil.rmtree(old)
    log = os.path.join(folder, "verilate.log")
    if run(command[:-len(sources)] + ["-Mdir", obj] + list(sources), log) != 0:
        raise SimulationError(f"Verilator failed, see {log}")
    if not os.access(binary, os.X_OK):
        raise SimulationError(f"Verilator wrote no {binary}")
    with open(complete, "w") as out:
        out.write(" ".join(command) + "\n")
    return binary
