#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_breakdown.py: failing setup endpoints grouped by unit and stage
# ----------------------------------------------------------------------------
"""Groups the lines that runs/timing_paths.tcl writes for one or more levels
by unit and pipeline stage, and prints an reStructuredText table: endpoints
failing, WNS and TNS of each group, and for the worst path of each group its
logic depth, cell and wire delay, the launch clock's network delay less the
capture clock's (skew), and where its start and end sit.

    timing_breakdown.py LEVEL=FILE.tsv [LEVEL=FILE.tsv ...]

Every endpoint must fall into a group of the table below; one that does not
stops the script with a miss, as does a line that cannot be read.
"""

import re
import sys

# (group, unit, stage, start pattern, end pattern): the first entry whose two
# patterns match an endpoint's start and end names it. Stages are those of the
# Specification's pipeline tables.
GROUPS = [
    ("fusedis", "fill", "pair match, g+1 (FUSE_DIS in)",
     r"^u_csr/fuse_dis_q", r"^u_fill/(choice_|carry)"),
    ("compact", "fill", "compaction into the line, g+2",
     r"^u_fill/(choice_start|build_open)", r"^u_fill/(wr_line|discard_owed|build_body)"),
    ("cancel", "fill, lookup", "invalidate into the fill and W2 cancels",
     r"^u_lookup/icinv_", r"^u_(fill|lookup)/"),
    ("counter", "csr", "event counters, core domain",
     r"^u_csr/(count|wr_req|aw_word|discards)", r"^u_csr/(count|discards)"),
    ("axiread", "csr", "AXI read data and snapshot",
     r"^u_csr/(ar_word|rd_ack|rd_req)", r"^u_csr/(rd_data|r_data|snapshot)"),
    ("hit", "lookup", "LK2 tag compare into the hit, LK2",
     r"^u_lookup/lk2_", r"^u_lookup/hit_"),
    ("rdmatch", "lookup to banks", "tag compare into rd_match, LK2",
     r"^u_lookup/u_tag\d/u_ram", r"^u_bank\d/rd_match$"),
    ("rename", "select", "rn_ready into the output clock gate, rename edge",
     r"^rn_ready$", r"^u_select/"),
    ("bankce", "bank", "rd_match into the slot SRAM chip enables, LK2",
     r"^rd_match$", r"^u_slot\d/u_ram/"),
]


def fail(text):
    print(f"MISS timing_breakdown.py: {text}")
    sys.exit(1)


def group_of(start, end):
    for name, unit, stage, start_pattern, end_pattern in GROUPS:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name, unit, stage
    return None


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["endpoint", "startpoint", "slack_ps"]:
            fail(f"{path} is not a timing_paths.tcl table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields")
            rows.append(dict(zip(header, fields)))
    return rows


def main(arguments):
    if not arguments:
        raise SystemExit(__doc__)
    table = []
    for argument in arguments:
        if "=" not in argument:
            fail(f"{argument} is not LEVEL=FILE")
        level, path = argument.split("=", 1)
        groups = {}
        for row in read(path):
            found = group_of(row["startpoint"], row["endpoint"])
            if found is None:
                fail(f"{level}: no group for {row['startpoint']} -> {row['endpoint']}")
            entry = groups.setdefault(found, [])
            entry.append(row)
        for (name, unit, stage), rows in sorted(
                groups.items(), key=lambda item: min(float(r["slack_ps"]) for r in item[1])):
            worst = min(rows, key=lambda r: float(r["slack_ps"]))
            tns = sum(float(r["slack_ps"]) for r in rows)
            distance = abs(float(worst["start_x"]) - float(worst["end_x"])) + \
                abs(float(worst["start_y"]) - float(worst["end_y"]))
            table.append([
                level, unit, stage, str(len(rows)), worst["slack_ps"], f"{tns:.1f}",
                f"{worst['depth']} ({worst['cells']})",
                f"{worst['cell_ps']} / {worst['wire_ps']}",
                worst["skew_ps"],
                f"({float(worst['start_x']):.0f}, {float(worst['start_y']):.0f}) to "
                f"({float(worst['end_x']):.0f}, {float(worst['end_y']):.0f}), {distance:.0f} um",
            ])
        if not groups:
            table.append([level, "none", "no failing endpoint", "0", "", "", "", "", "", ""])
    header = ["Level", "Unit", "Stage", "Failing", "WNS (ps)", "TNS (ps)",
              "Depth (cells)", "Cell / wire (ps)", "Skew (ps)", "Worst path, start to end (um)"]
    widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
