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

# Any other SRAM of the kit is modelled from its Liberty view, since the
# kit's SRAMs share one port list. The models with the clocking rule
# (sim/gated) are not taken: the rule is one of the functional mode, and
# they read scan_en at a design instance named dut, which this bench does
# not have.
SRAM_PORTS = {"rd_out", "addr_in", "we_in", "wd_in", "clk", "ce_in"}
SRAM_TEMPLATE = """module {name} (
  output reg [{data}:0] rd_out,
  input      [{address}:0] addr_in,
  input             we_in,
  input      [{data}:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [{data}:0] mem [0:{last}];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
"""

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


def sram_model(name, lib, out):
    """Writes the plain model of one SRAM from its Liberty view. Returns its
    path, or None with the reason printed."""
    text = read_text(lib)
    widths = dict(re.findall(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text))
    buses = dict(re.findall(r"bus\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bus_type\s*:\s*(\w+)", text))
    pins = set(re.findall(r"\bpin\s*\(\s*(\w+)\s*\)", text))
    if set(buses) | pins != SRAM_PORTS or any(bus_type not in widths for bus_type in buses.values()):
        print(f"scan_shift_cells: {lib} gives {name} ports other than {' '.join(sorted(SRAM_PORTS))}")
        return None
    data = int(widths[buses["rd_out"]])
    address = int(widths[buses["addr_in"]])
    path = os.path.join(out, f"{name}.v")
    with open(path, "w") as handle:
        handle.write(SRAM_TEMPLATE.format(name=name, data=data - 1, address=address - 1,
                                          last=(1 << address) - 1))
    return path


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
    sram_libs = {}
    for lib in libs:
        if "fakeram" in os.path.basename(lib):
            sram_libs.update((name, lib) for name in liberty_cells(lib))

    needed = instantiated_types(netlists)
    gates = sorted(name for name in needed if name.startswith("ICG"))
    physical = sorted(name for name in needed if PHYSICAL_ONLY.match(name))
    srams = sorted((needed & set(sram_libs)) - {"fakeram7_128x64"})
    missing = sorted(needed - known - set(physical) - set(srams) - {"fakeram7_128x64"})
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

    # SRAMs
    models = []
    for name in srams:
        model = sram_model(name, sram_libs[name], out)
        if model is None:
            return None
        models.append(model)
    if "fakeram7_128x64" in needed or not models:
        models.append(SRAM_MODEL)

    return [cells, extra] + models


if __name__ == "__main__":
    if len(sys.argv) < 3:
        print("usage: scan_shift_cells.py OUT NETLIST... (CHECK_LIBS names the Liberty files)")
        sys.exit(2)
    files = write_models(os.environ.get("CHECK_LIBS", "").split(), sys.argv[2:], sys.argv[1])
    if files is None:
        sys.exit(2)
    print("\n".join(files))
