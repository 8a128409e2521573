#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py: sign-off power by level, unit and group
# ----------------------------------------------------------------------------

"""usage: power_breakdown.py BANK_RUN [TOP_RUN ...]"""

import csv
import json
import os
import re
import sys
from collections import defaultdict

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "workload_ns"]
GROUPS = ["sequential", "combinational", "clock", "macro"]
PARTS = ["internal", "switching", "leakage"]
TOLERANCE = 0.001

# Must match power.macro_mw in the sign-off limits
ALLOWANCE_MW = {"fakeram7_128x64": 2.0, "fakeram_256x64": 2.0}

CLOCK_PINS = {"CLK", "clk"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E",
              "SE", "SI", "ENA", "CLK", "clk", "ce_in", "we_in", "addr_in", "wd_in"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# ============================================================================
# Units
# ============================================================================

# Unit by instance name, first match wins
LEVEL_UNITS = {
    "kunzite_moc": [
        ("fill", r"u_fill/"),
        ("lookup", r"u_lookup/"),
        ("select", r"u_select/"),
        ("CSR", r"u_csr/"),
        ("clock and reset", r"u_clock_reset/"),
    ],
    "moc_bank": [
        ("SRAM interface", r"(u_slot\d+/|lk\d_|w2_)"),
        ("unpack and output", r"(op_data|op_valid)"),
    ],
}
SHARED_UNITS = [
    ("repair and port buffers", r"(eco_)?(rebuffer|hold|input|output|load_slew)_?\d"),
    ("spares", r"spare_"),
    ("scan", r"scan_(lockup_|\w*_gate)"),
]
CLOCK_UNIT = "clock network"
PHYSICAL_UNIT = "physical cells"
OTHER_UNIT = "other logic"

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}", flush=True)


def stop():
    if misses:
        sys.exit(1)


# ============================================================================
# Reading a sign-off run
# ============================================================================

def need(path):
    if not os.path.isfile(path):
        miss(f"missing file {path}")
        return False
    return True


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except ValueError:
        miss(f"{path}: not readable")
        return None
    figures = report.get("figures", {})
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            miss(f"{path}: figure {name} missing")
    for key in ("name", "top"):
        if not isinstance(report.get(key), str):
            miss(f"{path}: no {key}")
            return None
    return report["name"], report["top"], figures


def read_instances(path):
    rows = {}
    with open(path, newline="") as file:
        table = csv.reader(file, delimiter="\t")
        header = next(table, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            miss(f"{path}: unexpected header {header}")
            return rows
        for number, fields in enumerate(table, start=2):
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except (ValueError, IndexError):
                miss(f"{path}:{number}: unreadable row")
                continue
            if len(fields) != 6:
                miss(f"{path}:{number}: {len(fields)} fields")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                miss(f"{path}:{number}: parts of {name} do not add up to its total")
            rows[name] = {"cell": cell, "internal": internal, "switching": switching,
                          "leakage": leakage, "total": total}
    return rows


def read_groups(path):
    groups = defaultdict(set)
    finished = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                groups[words[2]].add(words[1])
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        miss(f"{path}: log ends early")
    return groups


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        miss(f"{path}: no module {top}")
        return {}, {}
    body = module.group(1)
    ports = {"input": set(), "output": set()}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        ports[direction].update(name.strip() for name in names.split(","))
    cells = {}
    for cell, name, pins in re.findall(r"^[ \t]*(\S+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*$",
                                      body, re.M | re.S):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = []
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            for net in nets.strip("{}").split(","):
                net = unescape(net.strip())
                if net:
                    connections.append((pin, net))
        cells[unescape(name)] = (cell, connections)
    return cells, ports


def read_run(folder):
    paths = {
        "report": os.path.join(folder, "report.json"),
        "instances": os.path.join(folder, "power", "instances.tsv"),
        "groups": os.path.join(folder, "power", "clocks.log"),
        "netlist": os.path.join(folder, "layout", "final.v"),
    }
    if not all([need(path) for path in paths.values()]):
        return None
    report = read_report(paths["report"])
    if not report:
        return None
    name, top, figures = report
    run = {"folder": folder, "name": name, "top": top, "figures": figures}
    run["rows"] = read_instances(paths["instances"])
    run["groups"] = read_groups(paths["groups"])
    run["cells"], run["ports"] = read_netlist(paths["netlist"], top)
    return run


# ============================================================================
# Connectivity
# ============================================================================

def connectivity(run, pin_names):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, connections) in run["cells"].items():
        outputs = pin_names.get(cell, (OUTPUT_PINS, INPUT_PINS))[0]
        for pin, net in connections:
            if pin in outputs:
                if net in drivers:
                    miss(f"{run['name']}: net {net} has two drivers")
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Every pin must be known, so that no driver is taken for a load
    for name, (cell, connections) in run["cells"].items():
        outputs, inputs = pin_names.get(cell, (OUTPUT_PINS, INPUT_PINS))
        for pin, _ in connections:
            if pin not in outputs and pin not in inputs:
                miss(f"{run['name']}: pin {pin} of {cell} is not known")
                return
    run["drivers"] = drivers
    run["loads"] = loads


def pins_of(run, name, outputs):
    cell, connections = run["cells"][name]
    known = run["pin_names"].get(cell, (OUTPUT_PINS, INPUT_PINS))[0]
    return [(pin, net) for pin, net in connections if (pin in known) == outputs]


def is_register(run, name):
    return any(pin in ("Q", "QN", "GCLK") for pin, _ in run["cells"][name][1])


# A cell is in the clock network when it is not a register and every load of
# every output is a clock pin, or an input of a buffer, inverter or mux that is
# itself in the network. Clock gates join through their gated output alone, so
# their enable logic stays with its unit.
def clock_network(run):
    members = set()
    candidates = [name for name in run["cells"]
                  if run["cells"][name][0] not in run["pin_names"]
                  and not any(pin == "Q" or pin == "QN" for pin, _ in run["cells"][name][1])]

    def clock_only(net):
        sinks = run["loads"].get(net, [])
        if not sinks or net in run["ports"]["output"]:
            return False
        for sink, pin in sinks:
            if pin in CLOCK_PINS:
                continue
            if sink in members and not is_register(run, sink):
                continue
            return False
        return True

    changed = True
    while changed:
        changed = False
        for name in candidates:
            if name in members:
                continue
            nets = [net for _, net in pins_of(run, name, True)]
            if nets and all(clock_only(net) for net in nets):
                members.add(name)
                changed = True
    return members


# ============================================================================
# Unit of each instance
# ============================================================================

def name_unit(top, name):
    for unit, pattern in LEVEL_UNITS.get(top, []) + SHARED_UNITS:
        if re.match(pattern, name):
            return unit
    return None


# Flat logic goes to the unit whose registers, macros or named cells its
# outputs reach, each load weighed equally, through other flat cells and repair
# buffers. Logic that reaches only ports or partitions goes to the unit that
# drives it.
def trace_units(run, names):
    top = run["top"]
    repair = SHARED_UNITS[0][0]
    memo = {True: {}, False: {}}

    def endpoint(name):
        unit = name_unit(top, name)
        if name not in run["cells"] or run["cells"][name][0] in run["pin_names"]:
            return None
        if unit is None or unit == repair:
            return "through"
        return unit

    def weights(name, forward):
        if name in memo[forward]:
            return memo[forward][name]
        memo[forward][name] = {}
        total = defaultdict(float)
        count = 0
        for _, net in pins_of(run, name, forward):
            if forward:
                neighbours = [sink for sink, _ in run["loads"].get(net, [])]
            else:
                neighbours = [run["drivers"][net]] if net in run["drivers"] else []
            for neighbour in neighbours:
                kind = endpoint(neighbour)
                if kind is None:
                    continue
                count += 1
                if kind == "through":
                    for unit, weight in weights(neighbour, forward).items():
                        total[unit] += weight
                else:
                    total[kind] += 1.0
        result = {unit: weight / count for unit, weight in total.items()} if count else {}
        memo[forward][name] = result
        return result

    sys.setrecursionlimit(100000)
    traced = {}
    for name in names:
        result = weights(name, True) or weights(name, False)
        traced[name] = max(sorted(result), key=result.get) if result else OTHER_UNIT
    return traced


def assign_units(run):
    top = run["top"]
    clock = clock_network(run)
    units = {}
    flat = []
    for name, row in run["rows"].items():
        if PHYSICAL.match(row["cell"]):
            units[name] = PHYSICAL_UNIT
        elif row["cell"] in run["pin_names"]:
            units[name] = None
        elif row["cell"] in ALLOWANCE_MW:
            units[name] = name_unit(top, name) or OTHER_UNIT
        elif name in clock:
            units[name] = CLOCK_UNIT
        else:
            unit = name_unit(top, name)
            if unit is None:
                flat.append(name)
            units[name] = unit
    units.update(trace_units(run, [name for name in flat if name in run["cells"]]))
    for name in flat:
        units.setdefault(name, OTHER_UNIT)
    run["units"] = units

    # Netlist rule against the sign-off's clock group
    signed = {name for name, kinds in run["groups"].items() if "clock" in kinds}
    run["clock_only_netlist"] = sorted(clock - signed)
    run["clock_only_signoff"] = sorted(signed - clock)


def group_of(run, name):
    if run["rows"][name]["cell"] in ALLOWANCE_MW:
        return "macro"
    kinds = run["groups"].get(name, set())
    if "clock" in kinds:
        return "clock"
    if "sequential" in kinds:
        return "sequential"
    return "combinational"


# ============================================================================
# Sums and checks
# ============================================================================

def close(value, reference, scale):
    return abs(value - reference) <= TOLERANCE * scale


def summarize(run):
    rows = run["rows"]
    figures = run["figures"]
    label = run["name"]

    netlist = {name for name, (cell, _) in run["cells"].items() if not PHYSICAL.match(cell)}
    table = {name for name, row in rows.items() if not PHYSICAL.match(row["cell"])}
    if netlist - table:
        miss(f"{label}: {len(netlist - table)} netlist instances missing from the power table")
    if table - netlist:
        miss(f"{label}: {len(table - netlist)} power table instances not in the netlist")

    units = defaultdict(lambda: defaultdict(float))
    groups = defaultdict(float)
    parts = defaultdict(float)
    allowance = 0.0
    srams = 0
    for name, row in rows.items():
        unit = run["units"].get(name)
        if unit is None:
            if row["total"] != 0.0:
                miss(f"{label}: partition {name} carries {row['total']:.3f} mW in the power table")
            continue
        group = group_of(run, name)
        extra = ALLOWANCE_MW.get(row["cell"], 0.0)
        allowance += extra
        srams += row["cell"] in ALLOWANCE_MW
        entry = units[unit]
        entry["cells"] += 1
        entry[group] += row["total"]
        entry["allowance"] += extra
        entry["liberty"] += row["total"]
        for part in PARTS:
            entry[part] += row[part]
            parts[part] += row[part]
        groups[group] += row["total"]
        groups["macro"] += extra

    listed = sum(row["total"] for row in rows.values())
    liberty = sum(entry["liberty"] for entry in units.values())
    power = figures.get("power_mw", 0.0)
    if not close(liberty, listed, listed):
        miss(f"{label}: units add up to {liberty:.4f} mW, the power table to {listed:.4f} mW")
    if not close(listed + allowance, power, power):
        miss(f"{label}: power table {listed:.4f} mW and {srams} SRAM allowances of "
             f"{allowance:.1f} mW give {listed + allowance:.4f} mW, the report {power:.4f} mW")
    for part in PARTS:
        reference = figures.get(f"{part}_power_mw", 0.0)
        if not close(parts[part], reference, power):
            miss(f"{label}: {part} power {parts[part]:.4f} mW, the report {reference:.4f} mW")
    for group in GROUPS:
        reference = figures.get(f"{group}_power_mw", 0.0)
        if not close(groups[group], reference, power):
            miss(f"{label}: {group} group {groups[group]:.4f} mW, the report {reference:.4f} mW")

    run["unit_sums"] = units
    run["group_sums"] = groups
    run["part_sums"] = parts
    run["allowance"] = allowance
    run["srams"] = srams


# A whole run of a top adds each bank copy at the bank's own power to its
# total and to its macro group, while its other parts and groups stay the
# top's own. The copies are taken off both before the top's own part is
# summed. A run that left the
# banks out has nothing to take off.
def own_part(top, bank):
    copies = sum(1 for row in top["rows"].values() if row["cell"] == bank["top"])
    listed = sum(row["total"] for row in top["rows"].values())
    allowance = sum(ALLOWANCE_MW.get(row["cell"], 0.0) for row in top["rows"].values())
    power = top["figures"].get("power_mw", 0.0)
    inside = copies * bank["figures"].get("power_mw", 0.0)
    if close(listed + allowance, power, power):
        return
    if not close(listed + allowance + inside, power, power):
        miss(f"{top['name']}: the report's {power:.4f} mW is neither the top's own "
             f"{listed + allowance:.4f} mW nor that with {copies} bank copies")
        return
    top["figures"]["power_mw"] = power - inside
    top["figures"]["macro_power_mw"] = top["figures"].get("macro_power_mw", 0.0) - inside


# ============================================================================
# Contributors
# ============================================================================

def stem(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name))


def contributors(run, copies, where):
    items = defaultdict(lambda: [0.0, 0])

    def add(label, value):
        entry = items[f"{label} ({where})"]
        entry[0] += value * copies
        entry[1] += copies

    for name, row in run["rows"].items():
        unit = run["units"].get(name)
        if unit in (None, PHYSICAL_UNIT):
            continue
        cell = row["cell"]
        if cell in ALLOWANCE_MW:
            macro = re.sub(r"\d+", "N", name)
            add(f"{macro} clock pins", row["internal"])
            add(f"{macro} outputs", row["switching"])
            add(f"{macro} leakage", row["leakage"])
            add(f"{macro} allowance", ALLOWANCE_MW[cell])
        elif unit == CLOCK_UNIT:
            add("clock gates" if is_register(run, name) else "clock tree buffers", row["total"])
        elif unit == SHARED_UNITS[0][0]:
            add(re.sub(r"_?\d.*$", "", name) + "* buffers", row["total"])
        elif group_of(run, name) == "sequential" and unit not in ("spares", "scan"):
            add(f"{stem(name)} registers", row["total"])
        else:
            add(f"{unit} logic", row["total"])
    return items


# ============================================================================
# Tables
# ============================================================================

def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column)
              for column in zip(headers, *[row for row in rows if row])]
    rule = "  ".join("=" * width for width in widths)

    # Text columns to the left, figures to the right
    numeric = [all(re.fullmatch(r"[-+0-9.]*", str(row[index])) for row in rows if row)
               for index in range(len(headers))]

    def line(cells):
        text = [str(cell).rjust(width) if numeric[index] else str(cell).ljust(width)
                for index, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    lines = [rule, line(headers), rule]
    for row in rows:
        lines.append(rule.replace("=", "-") if row is None else line(row))
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def heading(text, mark):
    print(text)
    print(mark * len(text))
    print()


def level_values(run, copies):
    return [run["part_sums"][part] * copies for part in PARTS] + [run["allowance"] * copies] + \
        [run["group_sums"][group] * copies for group in GROUPS] + [run["figures"]["power_mw"] * copies]


def unit_table(run, copies, whole, bank=None, bank_copies=0):
    order = [unit for unit, _ in LEVEL_UNITS.get(run["top"], [])] + \
        [CLOCK_UNIT] + [unit for unit, _ in SHARED_UNITS] + [OTHER_UNIT, PHYSICAL_UNIT]
    rows = []
    level = run["figures"]["power_mw"]
    for unit in order:
        if unit not in run["unit_sums"]:
            continue
        entry = run["unit_sums"][unit]
        total = entry["liberty"] + entry["allowance"]
        rows.append([unit, int(entry["cells"])] + [mw(entry[group]) for group in GROUPS] +
                    [mw(entry["allowance"]), mw(total), f"{100 * total / level:.1f}",
                     f"{100 * total * copies / whole:.1f}"])
    rows.append(None)
    rows.append(["level total", sum(int(entry["cells"]) for entry in run["unit_sums"].values())] +
                [mw(run["group_sums"][group] - (run["allowance"] if group == "macro" else 0.0))
                 for group in GROUPS] +
                [mw(run["allowance"]), mw(level), "100.0", f"{100 * level * copies / whole:.1f}"])
    if bank:
        inside = bank["figures"]["power_mw"] * bank_copies
        rows.append([f"{bank['top']}, {bank_copies} copies", bank_copies] +
                     [mw((bank["group_sums"][group] - (bank["allowance"] if group == "macro" else 0.0))
                         * bank_copies) for group in GROUPS] +
                     [mw(bank["allowance"] * bank_copies), mw(inside), "", f"{100 * inside / whole:.1f}"])
        rows.append(None)
        rows.append(["whole design", ""] +
                    [mw(run["group_sums"][group] + bank["group_sums"][group] * bank_copies -
                        (run["allowance"] + bank["allowance"] * bank_copies if group == "macro" else 0.0))
                     for group in GROUPS] +
                    [mw(run["allowance"] + bank["allowance"] * bank_copies), mw(whole), "", "100.0"])
    return rows


def report(bank, top):
    copies = sum(1 for row in top["rows"].values() if row["cell"] == bank["top"]) if top else 1
    whole = (top["figures"]["power_mw"] if top else 0.0) + copies * bank["figures"]["power_mw"]
    title = f"Power of {top['name']} with {copies} x {bank['name']}" if top else f"Power of {bank['name']}"
    heading(title, "=")
    runs = [bank] + ([top] if top else [])
    print("Runs: " + ", ".join(f"{run['folder']} ({run['name']}, workload "
                               f"{run['figures']['workload_ns']:.1f} ns)" for run in runs) + ".")
    print("Figures are in mW. The allowance is the constant that sign-off adds to each SRAM, "
          "and it is counted in the macro group.")
    print()

    # By level and group
    heading("By level and group", "-")
    print("Internal, switching, leakage and allowance add up to the total, as do the four "
          "groups of the sign-off report.")
    print()
    headers = ["Level"] + [part.capitalize() for part in PARTS] + ["Allowance"] + \
        [group.capitalize() for group in GROUPS] + ["Total"]
    levels = [(f"{bank['top']}, one copy", level_values(bank, 1))]
    if top:
        inside = level_values(bank, copies)
        own = level_values(top, 1)
        levels += [(f"{bank['top']}, {copies} copies", inside), (f"{top['top']}, own part", own),
                   None, (f"{top['top']}, whole", [a + b for a, b in zip(inside, own)])]
    rows = [[label] + [mw(value) for value in values] if values else None
            for label, values in (level or (None, None) for level in levels)]
    print(rst_table(headers, rows))
    print()

    # SRAMs
    print("The SRAMs are split into their Liberty part and the allowance.")
    print()
    rows = []
    for run, count_copies in ((bank, copies), (top, 1)):
        if not run:
            continue
        kinds = defaultdict(lambda: defaultdict(float))
        for name, row in run["rows"].items():
            if row["cell"] in ALLOWANCE_MW:
                kind = kinds[f"{run['top']} {re.sub(r'[0-9]+', 'N', name)}"]
                kind["count"] += count_copies
                for part in PARTS + ["total"]:
                    kind[part] += row[part] * count_copies
                kind["allowance"] += ALLOWANCE_MW[row["cell"]] * count_copies
        for kind, sums in sorted(kinds.items()):
            rows.append([kind, int(sums["count"])] + [mw(sums[part]) for part in PARTS] +
                        [mw(sums["total"]), mw(sums["allowance"]),
                         mw(sums["total"] + sums["allowance"]),
                         f"{100 * (sums['total'] + sums['allowance']) / whole:.1f}"])
    print(rst_table(["SRAMs", "Count"] + [part.capitalize() for part in PARTS] +
                    ["Liberty", "Allowance", "Total", "% whole"], rows))
    print()

    # By unit
    heading("By unit", "-")
    headers = ["Unit", "Cells"] + [group.capitalize() for group in GROUPS] + \
        ["Allowance", "Total", "% level", "% whole"]
    print(f"The units of one {bank['top']} are given below. The last column is the share of the "
          f"whole design{f' with all {copies} copies' if top else ''}.")
    print()
    print(rst_table(headers, unit_table(bank, copies, whole)))
    print()
    if top:
        print(f"The units of {top['top']} are given below, with the {bank['top']} copies "
              f"counted at their own run's power.")
        print()
        print(rst_table(headers, unit_table(top, 1, whole, bank, copies)))
        print()

    # Largest contributors
    heading("Largest contributors", "-")
    print(f"The ten largest items of the whole design, as a share of its {whole:.3f} mW.")
    print()
    items = contributors(bank, copies, f"{bank['top']} x{copies}" if top else bank["top"])
    if top:
        items.update(contributors(top, 1, top["top"]))
    ranked = sorted(items.items(), key=lambda item: -item[1][0])[:10]
    rows = [[index + 1, key, count, mw(value), f"{100 * value / whole:.1f}"]
            for index, (key, (value, count)) in enumerate(ranked)]
    print(rst_table(["Rank", "Item", "Cells", "mW", "% whole"], rows))
    print()

    # Clock network rule against the sign-off group
    heading("Clock network", "-")
    for run in runs:
        extra = run["clock_only_netlist"]
        missing = run["clock_only_signoff"]
        cells = sum(1 for unit in run["units"].values() if unit == CLOCK_UNIT)
        power = sum(run["rows"][name]["total"] for name in extra + missing)
        print(f"The clock network of {run['name']} holds {cells} cells. Of these, {len(extra)} are "
              f"outside the sign-off clock group ({', '.join(extra) or 'none'}), and {len(missing)} "
              f"cells of that group are outside the network ({', '.join(missing) or 'none'}). "
              f"The cells in one set alone draw {power * 1e3:.2f} uW.")
        print()


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    runs = [read_run(folder.rstrip("/")) for folder in sys.argv[1:]]
    if None in runs:
        stop()

    tops = {run["top"] for run in runs}
    partitions = [run for run in runs
                  if any(row["cell"] == run["top"] for other in runs for row in other["rows"].values())]
    if len(partitions) > 1 or (len(runs) > 1 and not partitions):
        miss("give exactly one partition run and the tops that hold it")
        stop()
    bank = partitions[0] if partitions else runs[0]
    pin_names = {bank["top"]: (bank["ports"]["output"], bank["ports"]["input"])} if len(tops) > 1 else {}
    for run in runs:
        run["pin_names"] = pin_names
        before = len(misses)
        connectivity(run, pin_names)
        if len(misses) > before:
            stop()
        assign_units(run)
        if run is not bank:
            own_part(run, bank)
        summarize(run)
    stop()

    tops = [run for run in runs if run is not bank]
    for index, top in enumerate(tops or [None]):
        if index:
            print()
        report(bank, top)


main()
