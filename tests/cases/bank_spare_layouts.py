#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bank_spare_layouts.py: small bank spare layouts for the floorplan check
# ----------------------------------------------------------------------------

"""usage: bank_spare_layouts.py OUT"""

import os
import sys

# The good layout meets tests/cases/bank_spare_settings.tcl. Each other
# variant breaks one rule of it.
VARIANTS = {
    "good":   "every rule met",
    "short":  "the last unpack column without its north cluster",
    "far":    "a register at the west end of the north band, far from every cluster",
    "untied": "an unused spare AND2 with one input off the tie net",
    "stray":  "a column cluster placed in the north band",
}

UNITS = 1000
SITE = 54
ROW_HEIGHT = 270
SRAM = "fakeram7_128x64"
SRAM_SIZE = (16720, 21600)

# The outline of the bank in x, with a core 54 um deep, so that the SRAMs
# alone take 52% of it
DIE = (102924, 54540)
CORE_TOP = 54000

# Four pairs along the south edge, each facing east into its column
PAIR_X = [0, 25704, 51462, 77166]
ROW_Y = [0, 21672]
ORIENT = ["FN", "S"]
SRAM_TOP = ROW_Y[1] + SRAM_SIZE[1]

# Cells of a cluster and their offsets from its point
MIX = [
    ("flop", "SDFHx2_ASAP7_75t_R", ("CLK", "D", "SE", "SI"), 0, 270),
    ("and2_0", "AND2x2_ASAP7_75t_R", ("A", "B"), 1512, 0),
    ("and2_1", "AND2x2_ASAP7_75t_R", ("A", "B"), 1512, 270),
    ("inv", "INVx2_ASAP7_75t_R", ("A",), -432, 0),
]


def cluster_points():
    """Two clusters in each column, one beside each SRAM row, and four in
    the north band, as the flow's grid places them."""
    points = []
    for index, x0 in enumerate(PAIR_X):
        x1 = PAIR_X[index + 1] if index + 1 < len(PAIR_X) else DIE[0]
        x = (x0 + SRAM_SIZE[0] + x1) // 2
        for row in (0.25, 0.75):
            points.append((f"spare_column_{len(points):02d}", x, round(row * SRAM_TOP)))
    for index, fraction in enumerate((0.125, 0.375, 0.625, 0.875)):
        points.append((f"spare_north_{index:02d}", round(fraction * DIE[0]),
                       (SRAM_TOP + CORE_TOP) // 2))
    return points


def layout(variant):
    components = []
    nets = {}

    def connect(net, inst, pin):
        nets.setdefault(net, []).append(f"( {inst} {pin} )")

    def place(name, master, x, y, status="PLACED", orient="N"):
        components.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")

    for column, x in enumerate(PAIR_X):
        for row, y in enumerate(ROW_Y):
            place(f"u_slot{2 * column + row}/u_ram", SRAM, x, y, "FIXED", ORIENT[row])

    # Clusters, inputs on the tie net and outputs open
    points = cluster_points()
    for cluster, x, y in points:
        if variant == "short" and cluster == "spare_column_07":
            continue
        if variant == "stray" and cluster == "spare_column_06":
            y = (SRAM_TOP + CORE_TOP) // 2
        tie_net = f"{cluster}_low"
        place(f"{cluster}_tie", "TIELOx1_ASAP7_75t_R", x, y)
        connect(tie_net, f"{cluster}_tie", "L")
        for role, master, inputs, dx, dy in MIX:
            name = f"{cluster}_{role}"
            place(name, master, x + dx, y + dy)
            for pin in inputs:
                loose = variant == "untied" and name == "spare_column_06_and2_1" and pin == "B"
                connect("loose" if loose else tie_net, name, pin)

    # One chain flop beside each cluster but the last column's and the east
    # half of the band's, which the variants take
    for chain, (cluster, x, y) in enumerate(points[:6] + points[8:10]):
        flop = f"u_chain{chain}_flop"
        place(flop, "SDFHx1_ASAP7_75t_R", x - 2160, y + 540)
        connect("clk", flop, "CLK")
        connect("scan_en", flop, "SE")
        connect(f"scan_in[{chain}]", flop, "SI")
        connect(f"scan_out[{chain}]", flop, "QN")

    if variant == "far":
        place("u_far_flop", "DFFHQNx1_ASAP7_75t_R", 540, CORE_TOP - 540)
        connect("clk", "u_far_flop", "CLK")

    # Ports on the north edge
    ports = ["clk", "scan_en"] + [f"scan_in[{chain}]" for chain in range(8)] \
        + [f"scan_out[{chain}]" for chain in range(8)]
    pins = []
    for index, port in enumerate(ports):
        direction = "OUTPUT" if port.startswith("scan_out") else "INPUT"
        x = 5000 + 5000 * index
        pins.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT\n"
                    f"        + LAYER M5 ( -12 -150 ) ( 12 150 )\n"
                    f"        + PLACED ( {x} {DIE[1] - 150} ) N ;")
        nets.setdefault(port, []).insert(0, f"( PIN {port} )")

    # The core is the rows' extent: one row east of the last pair's
    # keep-out on the south edge, and one across the top
    east_row_x = -(-(PAIR_X[-1] + SRAM_SIZE[0] + 1080) // SITE) * SITE
    lines = [
        f"# Written by tests/cases/bank_spare_layouts.py, {variant}: {VARIANTS[variant]}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN moc_bank ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
        f"ROW ROW_0 asap7sc7p5t {east_row_x} 0 N DO {(DIE[0] - east_row_x) // SITE} BY 1 STEP {SITE} 0 ;",
        f"ROW ROW_1 asap7sc7p5t 0 {CORE_TOP - ROW_HEIGHT} FS DO {DIE[0] // SITE} BY 1 STEP {SITE} 0 ;",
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
        with open(os.path.join(out, f"bank_spare_{variant}.def"), "w") as handle:
            handle.write(layout(variant))
