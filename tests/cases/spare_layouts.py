#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_layouts.py: small spare layouts for the floorplan check
# ----------------------------------------------------------------------------

"""usage: spare_layouts.py OUT"""

import os
import sys

# The good layout meets tests/cases/spare_settings.tcl. Each other variant
# breaks one rule of it.
VARIANTS = {
    "good":   "every rule met",
    "untied": "an unused spare inverter with its input off the tie net",
    "short":  "the east region without its cluster",
    "far":    "a register at the south edge, far from every cluster",
    "chain":  "the used spare flop off its chain",
    "stuck":  "the used spare flop with its data input left on the tie net",
}

UNITS = 1000
DIE = (200000, 99900)
ROW_SITES = 3703
BANK = "fakeram7_128x64"

# Bank copies at the corners of the array, lower left corner and orientation
BANKS = [
    ("u_bank0", 40000, 10000, "N"),
    ("u_bank1", 40000, 60000, "FS"),
    ("u_bank2", 140000, 10000, "FN"),
    ("u_bank3", 140000, 60000, "S"),
]

# Clusters at their points; north_00 holds the spare flop that the ECO uses
CLUSTERS = [
    ("spare_west_00", 20000, 40000),
    ("spare_spine_00", 98000, 45000),
    ("spare_channel_west_00", 48000, 45000),
    ("spare_channel_east_00", 148000, 45000),
    ("spare_east_00", 178000, 40000),
    ("spare_north_00", 115000, 90000),
    ("spare_north_01", 95000, 90000),
]
USED_CLUSTER = "spare_north_00"

# Chain flops: two in each spine channel, one in each strip and one north
CHAIN_FLOPS = [
    (90000, 28000), (105000, 28000), (90000, 62000), (105000, 62000),
    (20000, 25000), (180000, 25000), (100000, 90000), (20000, 60000),
]


def layout(variant):
    components = []
    nets = {}

    def connect(net, inst, pin):
        nets.setdefault(net, []).append(f"( {inst} {pin} )")

    def place(name, master, x, y, orient="N"):
        components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")

    for name, x, y, orient in BANKS:
        components.append(f"    - {name} {BANK} + FIXED ( {x} {y} ) {orient} ;")

    # Spare clusters, inputs on the tie net and outputs open
    for cluster, x, y in CLUSTERS:
        if variant == "short" and cluster == "spare_east_00":
            continue
        tie_net = f"{cluster}_low"
        place(f"{cluster}_tie", "TIELOx1_ASAP7_75t_R", x, y)
        connect(tie_net, f"{cluster}_tie", "L")
        place(f"{cluster}_inv", "INVx2_ASAP7_75t_R", x + 1080, y)
        if variant == "untied" and cluster == "spare_west_00":
            connect("loose", f"{cluster}_inv", "A")
        else:
            connect(tie_net, f"{cluster}_inv", "A")
        place(f"{cluster}_flop", "SDFHx2_ASAP7_75t_R", x, y + 270)
        if cluster == USED_CLUSTER:
            continue
        for pin in ("CLK", "D", "SE", "SI"):
            connect(tie_net, f"{cluster}_flop", pin)

    # Chains: scan_in, flop, scan_out. The used spare flop stands first in
    # chain 6, or off the chains with its own input and output.
    for chain, (x, y) in enumerate(CHAIN_FLOPS):
        flop = f"u_chain{chain}_flop"
        place(flop, "SDFHx1_ASAP7_75t_R", x, y)
        connect("clk", flop, "CLK")
        connect("scan_en", flop, "SE")
        connect(f"scan_out[{chain}]", flop, "QN")
        if chain == 6 and variant != "chain":
            connect(f"scan_in[{chain}]", f"{USED_CLUSTER}_flop", "SI")
            connect("fuse_q", f"{USED_CLUSTER}_flop", "QN")
            connect("fuse_q", flop, "SI")
        else:
            connect(f"scan_in[{chain}]", flop, "SI")
    used = f"{USED_CLUSTER}_flop"
    connect("clk", used, "CLK")
    connect("scan_en", used, "SE")
    if variant == "stuck":
        connect(f"{USED_CLUSTER}_low", used, "D")
    else:
        connect("fuse_d", used, "D")
    if variant == "chain":
        connect("fuse_in", used, "SI")
        connect("fuse_out", used, "QN")

    # A register beside the die's south edge, far from every cluster
    if variant == "far":
        components.append("    - u_far_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 1000 ) N ;")
        connect("clk", "u_far_flop", "CLK")
        connect("fuse_d", "u_far_flop", "D")

    # Ports on the north edge
    ports = ["clk", "scan_en", "fuse_d"] + [f"scan_in[{chain}]" for chain in range(8)] \
        + [f"scan_out[{chain}]" for chain in range(8)]
    if variant == "chain":
        ports += ["fuse_in", "fuse_out"]
    pins = []
    for index, port in enumerate(ports):
        direction = "OUTPUT" if port.startswith(("scan_out", "fuse_out")) else "INPUT"
        x = 5000 + 5000 * index
        pins.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT\n"
                    f"        + LAYER M5 ( -12 -150 ) ( 12 150 )\n"
                    f"        + PLACED ( {x} {DIE[1] - 150} ) N ;")
        nets.setdefault(port, []).insert(0, f"( PIN {port} )")

    lines = [
        f"# Written by tests/cases/spare_layouts.py, {variant}: {VARIANTS[variant]}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN kunzite_moc ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
        f"ROW ROW_0 asap7sc7p5t 0 0 N DO {ROW_SITES} BY 1 STEP 54 0 ;",
        f"ROW ROW_1 asap7sc7p5t 0 {DIE[1] - 270} FS DO {ROW_SITES} BY 1 STEP 54 0 ;",
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        f"PINS {len(pins)} ;",
        *pins,
        "END PINS",
        f"NETS {len(nets)} ;",
        *[f"    - {net} {' '.join(terms)} + USE SIGNAL ;" for net, terms in nets.items()],
        "END NETS",
        "END DESIGN",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for variant in VARIANTS:
        with open(os.path.join(out, f"spare_{variant}.def"), "w") as handle:
            handle.write(layout(variant))
