#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: scan chains traced and shifted in simulation
# ----------------------------------------------------------------------------

import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_cells

top = os.environ.get("CHECK_TOP", "")
netlists = os.environ.get("CHECK_NETLISTS", "").split()
libs = os.environ.get("CHECK_LIBS", "").split()
out = os.environ.get("CHECK_OUT", "")
period_ps = int(os.environ.get("CHECK_PERIOD_PS", "10000"))
threads = os.environ.get("CHECK_THREADS", "2")

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")

misses = 0


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def miss(text):
    global misses
    misses += 1
    print(f"MISS {text}", flush=True)


def cannot_run(text):
    print(f"scan_shift: {text}", flush=True)
    sys.exit(2)


if not top or not netlists or not libs or not out:
    cannot_run("CHECK_TOP, CHECK_NETLISTS, CHECK_LIBS and CHECK_OUT must be set")
for path in netlists + libs:
    if not os.path.exists(path):
        cannot_run(f"{path} not found")
os.makedirs(out, exist_ok=True)

# ============================================================================
# Models and the netlist as read
# ============================================================================

models = scan_shift_cells.write_models(libs, netlists, os.path.join(out, "models"))
if models is None:
    cannot_run("no cell models")

netlist_json = os.path.join(out, "netlist.json")
script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
script += f"read_verilog -lib {models[1]}; "
script += "".join(f"read_verilog {path}; " for path in netlists)
script += f"hierarchy -top {top}; flatten; write_json {netlist_json}"
if not scan_shift_cells.run_yosys(script, os.path.join(out, "read.log")):
    cannot_run(f"the netlist could not be read, see {out}/read.log")

with open(netlist_json) as handle:
    design = json.load(handle)["modules"][top]

ports = design["ports"]
for name in ("clk", "scan_en", "scan_in", "scan_out"):
    if name not in ports:
        cannot_run(f"{top} has no port {name}")
chains = len(ports["scan_in"]["bits"])
if len(ports["scan_out"]["bits"]) != chains:
    cannot_run("scan_in and scan_out differ in width")

# ============================================================================
# Trace
# ============================================================================

# Bit number to (cell, pin) of its driver, or to the input port bit
drivers = {}
port_bits = {}
for name, port in ports.items():
    for index, bit in enumerate(port["bits"]):
        if port["direction"] == "input":
            drivers[bit] = ("port", name, index)
        port_bits.setdefault(name, []).append(bit)

cells = design["cells"]
for cell_name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if directions.get(pin) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = ("cell", cell_name, pin)


def kind(cell_type):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell_type)
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("SDF"):
        return "flop"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    if base.startswith("DFF"):
        return "register"
    if base.startswith("AND2"):
        return "and"
    return "other"


def pin_bit(cell_name, pin):
    return cells[cell_name]["connections"][pin][0]


def source_port(bit):
    """Input port bit reached backwards through buffers and inverters, with
    the inversion parity, or a text saying why not"""
    seen = set()
    inverted = 0
    while bit not in seen:
        seen.add(bit)
        if not isinstance(bit, int):
            return f"constant {bit}"
        driver = drivers.get(bit)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return (driver[1], driver[2], inverted)
        cell_type = cells[driver[1]]["type"]
        if kind(cell_type) == "inverter":
            inverted ^= 1
        elif kind(cell_type) != "buffer":
            return f"{cell_type} {driver[1]}"
        bit = pin_bit(driver[1], "A")
    return "a loop"


def trace(chain):
    """Flops from scan_in to scan_out, inversion parity, lockup latches and
    the first fault met (None when the chain is whole)"""
    flops = []
    inverted = 0
    latches = 0
    bit = port_bits["scan_out"][chain]
    seen = set()
    while True:
        if not isinstance(bit, int):
            return flops, inverted, latches, f"tied to {bit}"
        if bit in seen:
            return flops, inverted, latches, "loops"
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            return flops, inverted, latches, "is undriven"
        if driver[0] == "port":
            if driver[1:] != ("scan_in", chain):
                return flops, inverted, latches, f"starts at {driver[1]}[{driver[2]}]"
            break
        cell_name, pin = driver[1], driver[2]
        cell_kind = kind(cells[cell_name]["type"])
        if cell_kind == "buffer":
            bit = pin_bit(cell_name, "A")
        elif cell_kind == "inverter":
            inverted ^= 1
            bit = pin_bit(cell_name, "A")
        elif cell_kind == "flop":
            flops.append(cell_name)
            if pin == "QN":
                inverted ^= 1
            bit = pin_bit(cell_name, "SI")
        elif cell_kind == "latch":
            latches += 1
            bit = pin_bit(cell_name, "D")
        elif cell_kind == "and":
            # A gate that passes the chain only while scan_en is high
            inputs = [pin_bit(cell_name, "A"), pin_bit(cell_name, "B")]
            enables = [source_port(b) for b in inputs]
            gated = [i for i, e in enumerate(enables) if isinstance(e, tuple) and e[0] == "scan_en" and e[2] == 0]
            if len(gated) != 1:
                return flops, inverted, latches, f"passes through {cells[cell_name]['type']} {cell_name} not gated by scan_en"
            bit = inputs[1 - gated[0]]
        else:
            return flops, inverted, latches, f"passes through {cells[cell_name]['type']} {cell_name}"
    flops.reverse()
    return flops, inverted, latches, None


lengths = []
parities = []
chained = {}
for chain in range(chains):
    flops, inverted, latches, fault = trace(chain)
    chained.update((flop, (chain, index)) for index, flop in enumerate(flops))
    if fault:
        miss(f"chain {chain} {fault} after {len(flops)} flops from scan_out[{chain}]")
        lengths.append(None)
        parities.append(None)
        continue
    enables = [(flop, source_port(pin_bit(flop, "SE"))) for flop in flops]
    enables = [(flop, source) for flop, source in enables if source != ("scan_en", 0, 0)]
    if enables:
        flop, source = enables[0]
        if isinstance(source, tuple):
            source = f"{source[0]}[{source[1]}]" + (" inverted" if source[2] else "")
        miss(f"chain {chain}: SE of {len(enables)} flops not from scan_en, "
             f"first {flop} from {source}")
    lengths.append(len(flops))
    parities.append(inverted)
    figure(f"scan_chain{chain}_length", len(flops))
    figure(f"scan_chain{chain}_inverted", inverted)
    figure(f"scan_chain{chain}_lockup_latches", latches)
    if flops:
        print(f"chain {chain}: from {flops[0]} to {flops[-1]}")

# ============================================================================
# Spare flops
# ============================================================================

# A flop whose clock is tied low is an unused spare and on no chain. The
# spares are named spare_<region>_<NN>_<role>, inside a bank copy behind its
# instance path, with the cluster's tie cell as role tie, and an unused one
# has every input on that cell's output.
SPARE = re.compile(r"^((?:.*[./])?spare_[a-z_]+_[0-9]+)_([a-z0-9_]+)$")


def tie_driven(bit):
    if not isinstance(bit, int):
        return bit in ("0", "1")
    driver = drivers.get(bit)
    return driver is not None and driver[0] == "cell" and cells[driver[1]]["type"].startswith("TIE")


all_flops = sorted(name for name, cell in cells.items() if kind(cell["type"]) == "flop")
tied_clock = [name for name in all_flops
              if "CLK" in cells[name]["connections"] and tie_driven(pin_bit(name, "CLK"))]

cluster_ties = {}
for name, cell in cells.items():
    match = SPARE.match(name)
    if match and match.group(2) == "tie":
        outputs = [bits[0] for pin, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(pin) == "output"]
        cluster_ties[match.group(1)] = outputs[0] if outputs else None

unused_spares = []
used_spares = []
for name in all_flops:
    match = SPARE.match(name)
    if not match:
        continue
    tie = cluster_ties.get(match.group(1))
    directions = cells[name].get("port_directions", {})
    inputs = [bits[0] for pin, bits in cells[name]["connections"].items() if directions.get(pin) == "input"]
    if tie is not None and inputs and all(bit == tie for bit in inputs):
        unused_spares.append(name)
    else:
        used_spares.append(name)

figure("scan_spare_flops", len(tied_clock))
figure("scan_spare_flops_unused", len(unused_spares))
figure("scan_spare_flops_used", len(used_spares))
if len(tied_clock) != len(unused_spares):
    miss(f"{len(tied_clock)} flops have their clock tied low, {len(unused_spares)} spare flops are unused")
for name in sorted(set(tied_clock) - set(unused_spares))[:5]:
    miss(f"flop {name} has its clock tied low but is no unused spare")
for name in sorted(set(unused_spares) - set(tied_clock))[:5]:
    miss(f"unused spare flop {name} has no tied clock")
for name in used_spares:
    if name not in chained:
        miss(f"used spare flop {name} is on no chain")
    else:
        chain, index = chained[name]
        print(f"scan_shift: used spare flop {name} is flop {index + 1} of chain {chain}")

scan_flops = [name for name in all_flops if name not in tied_clock]
figure("scan_flops", len(scan_flops))
unchained = [name for name in scan_flops if name not in chained]
figure("scan_flops_unchained", len(unchained))
if unchained and all(length is not None for length in lengths):
    miss(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
plain = sorted(name for name, cell in cells.items() if kind(cell["type"]) == "register")
figure("registers_off_scan", len(plain))
if plain:
    miss(f"{len(plain)} registers are not scan flops, first {plain[0]}")

# ============================================================================
# Stimulus
# ============================================================================

# Alternating bits, a walking one, a walking zero and random bits, each
# longer than the longest chain, different in each chain so that crossed
# chains show
traced = [length for length in lengths if length is not None]
segment = max(traced + [len(scan_flops) // max(chains, 1)]) + 16
cycles = 5 * segment

stimulus = []
for chain in range(chains):
    generator = random.Random(chain + 1)
    bits = [(index + chain) % 2 for index in range(segment)]
    bits += [int(index == 3 + chain) for index in range(segment)]
    bits += [int(index != 5 + chain) for index in range(segment)]
    bits += [generator.randrange(2) for _ in range(2 * segment)]
    stimulus.append(bits)

stimulus_path = os.path.join(out, "stimulus.mem")
with open(stimulus_path, "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(chains))) + "\n")

# ============================================================================
# Device instance
# ============================================================================

# Test inputs high, the rest of the inputs low, outputs open
connections = []
for name, port in ports.items():
    width = len(port["bits"])
    if port["direction"] != "input":
        value = "scan_out" if name == "scan_out" else ""
    elif name in ("clk", "scan_in"):
        value = name
    elif name in ("scan_en", "test_mode"):
        value = f"{width}'b" + "1" * width
    else:
        value = f"{width}'b0"
    connections.append(f"    .{name} ({value})")

with open(os.path.join(out, "scan_shift_dut.svh"), "w") as handle:
    handle.write(f"  {top} u_dut (\n" + ",\n".join(connections) + "\n  );\n")

# ============================================================================
# Simulation
# ============================================================================

def run(command, log, response_path):
    """Runs a bench and returns its responses by chain"""
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        finished = "SCAN_SHIFT DONE" in handle.read()
    if status != 0 or not finished:
        cannot_run(f"the bench did not finish, see {log}")
    with open(response_path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles:
        cannot_run(f"{len(rows)} responses for {cycles} cycles in {response_path}")

    # Bit of chain k in a row written as {scan_out[N-1], ..., scan_out[0]}
    return [[row[chains - 1 - chain] for row in rows] for chain in range(chains)]


plusargs = [f"+stimulus={stimulus_path}", f"+cycles={cycles}", f"+period_ps={period_ps}"]

# Two states, registers start at random values
objects = os.path.join(out, "obj")
build = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
         "--x-initial", "unique", "-O1", "-j", threads, "--build-jobs", threads,
         "--top-module", "scan_shift_tb", f"-GCHAINS={chains}", "-I" + out,
         "--Mdir", objects] + models + netlists + [BENCH]
with open(os.path.join(out, "build.log"), "w") as handle:
    if subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
        cannot_run(f"the bench did not build, see {out}/build.log")

response_path = os.path.join(out, "response.mem")
responses = {"two_state": run(
    [os.path.join(objects, "Vscan_shift_tb"), "+verilator+seed+1", "+verilator+rand+reset+2",
     f"+response={response_path}"] + plusargs,
    os.path.join(out, "run.log"), response_path)}

# Four states from X, where the project's simulator is named
simulate = os.environ.get("SIMULATE", "").split()
if simulate:
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(models + netlists + [BENCH]) + "\n")
    response_path = os.path.join(out, "response_four_state.mem")
    responses["four_state"] = run(
        simulate + ["-f", files, "--top", "scan_shift_tb", "--timescale", "1ps/1ps",
                    "+incdir+" + out, f"-GCHAINS={chains}", f"+response={response_path}"] + plusargs,
        os.path.join(out, "run_four_state.log"), response_path)
else:
    print("scan_shift: four-state run not made, SIMULATE is not set")
figure("scan_four_state_runs", int(bool(simulate)))

# ============================================================================
# Verdict
# ============================================================================

def mismatches(response, chain, delay, parity, first=False):
    count = 0
    for cycle in range(delay, cycles):
        if response[chain][cycle] != str(stimulus[chain][cycle - delay] ^ parity):
            count += 1
            if first:
                break
    return count


# An unknown bit after the chain has filled counts as a mismatch
for engine, response in responses.items():
    suffix = "" if engine == "two_state" else "_" + engine
    for chain in range(chains):
        # Shift length seen at the pins, without the netlist's help
        seen = None
        for delay in range(1, cycles - 2 * segment):
            for parity in (0, 1):
                if mismatches(response, chain, delay, parity, first=True) == 0:
                    seen = (delay, parity)
                    break
            if seen:
                break
        figure(f"scan_chain{chain}_shift_cycles{suffix}", seen[0] if seen else -1)

        if lengths[chain] is None:
            continue
        wrong = mismatches(response, chain, lengths[chain], parities[chain])
        figure(f"scan_chain{chain}_mismatches{suffix}", wrong)
        if wrong:
            miss(f"chain {chain}, {engine.replace('_', ' ')}: {wrong} of {cycles - lengths[chain]} "
                 f"bits differ from the input delayed by {lengths[chain]} cycles"
                 + (" and inverted" if parities[chain] else "")
                 + (f", seen at {seen[0]} cycles" if seen else ", at no delay"))

if traced:
    figure("scan_longest", max(traced))
    figure("scan_shortest", min(traced))
figure("scan_cycles", cycles)
figure("scan_misses", misses)
sys.exit(1 if misses else 0)
