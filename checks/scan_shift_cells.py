#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_cells.py: kit cell models for netlist simulation
# ----------------------------------------------------------------------------

import gzip
import os
import re
import subprocess
import sys

SRAM_MODEL = "sim/fakeram7_128x64.sv"

# Liberty describes the clock gate by a state table, which the reader skips
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

"""

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", read_text(path), re.M)


def instantiated_types(netlists):
    types = set()
    defined = set()
    for path in netlists:
        text = read_text(path)
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", text, re.M))
        types.update(name for name, _ in INSTANCE.findall(text) if name not in KEYWORDS)
    return types - defined


def run_yosys(script, log):
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    return status == 0


# ============================================================================
# Models
# ============================================================================

def write_models(libs, netlists, out):
    """Writes the cell models a set of netlists needs. Returns the model files
    to compile with the netlists, or None with the reason printed."""
    os.makedirs(out, exist_ok=True)
    cell_libs = [lib for lib in libs if "fakeram" not in os.path.basename(lib)]
    known = set()
    for lib in cell_libs:
        known.update(liberty_cells(lib))

    needed = instantiated_types(netlists)
    gates = sorted(name for name in needed if name.startswith("ICG"))
    physical = sorted(name for name in needed if PHYSICAL_ONLY.match(name))
    missing = sorted(needed - known - set(physical) - {"fakeram7_128x64"})
    if missing:
        print(f"scan_shift_cells: no model for {' '.join(missing[:10])}")
        return None

    cells = os.path.join(out, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in cell_libs)
    if not run_yosys(script + f"write_verilog -noattr {cells}", os.path.join(out, "cells.log")):
        print(f"scan_shift_cells: the Liberty reader failed, see {out}/cells.log")
        return None

    # Clock gates and cells with no logic
    extra = os.path.join(out, "cells_extra.v")
    with open(extra, "w") as handle:
        for name in gates:
            handle.write(CLOCK_GATE.format(name=name))
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n\n")

    return [cells, extra, SRAM_MODEL]


if __name__ == "__main__":
    if len(sys.argv) < 3:
        print("usage: scan_shift_cells.py OUT NETLIST... (CHECK_LIBS names the Liberty files)")
        sys.exit(2)
    files = write_models(os.environ.get("CHECK_LIBS", "").split(), sys.argv[2:], sys.argv[1])
    if files is None:
        sys.exit(2)
    print("\n".join(files))
