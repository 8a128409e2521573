#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# feed_sources.py: supply feed points of the top for sign-off
# ----------------------------------------------------------------------------
"""Rewrites the [power] sources of a top's sign-off configuration.

Usage: feed_sources.py CONFIG WIDTH HEIGHT
"""

import re
import sys

# Feed array
PITCH = 50.0
EDGE_X = 45.0
EDGE_Y = 20.0
OFFSET = 2.5

# M9 straps under the feeds
M9_FIRST = 5.0
M9_PITCH = 6.25
M9_PAIR = 3.125

# Each pad contacts 16 um of its strap, given as points 2 um apart
PAD_POINTS = [-7, -5, -3, -1, 1, 3, 5, 7]


def strap(x):
    """Nearest VDD strap to x."""
    return M9_FIRST + round((x - M9_FIRST) / M9_PITCH) * M9_PITCH


def sites(width, height):
    xs = []
    x = EDGE_X
    while x + OFFSET <= width:
        xs.append(x)
        x += PITCH
    ys = []
    y = EDGE_Y
    while y + PAD_POINTS[0] < height:
        ys.append(y)
        y += PITCH
    return xs, ys


def points(width, height):
    xs, ys = sites(width, height)
    vdd, vss = [], []
    for x in xs:
        vdd_x = strap(x - OFFSET)
        vss_x = vdd_x + M9_PAIR
        for y in ys:
            for step in PAD_POINTS:
                if 0 < y + step < height:
                    vdd.append((vdd_x, y + step))
                    vss.append((vss_x, y + step))
    return vdd, vss


def block(name, entries):
    rows = []
    for x in sorted({x for x, _ in entries}):
        line = [f'["M9", {x:g}, {y:g}]' for xx, y in entries if xx == x]
        for start in range(0, len(line), 8):
            rows.append("  " + ", ".join(line[start:start + 8]) + ",")
    return f"sources.{name} = [\n" + "\n".join(rows) + "\n]\n"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    config, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    vdd, vss = points(width, height)
    if not vdd:
        sys.exit("no feed lies inside the die")
    text = open(config).read()
    pattern = re.compile(r"sources\.VDD = \[\n.*?\n\]\nsources\.VSS = \[\n.*?\n\]\n", re.S)
    if not pattern.search(text):
        sys.exit(f"{config}: no sources block")
    text = pattern.sub(lambda _: block("VDD", vdd) + block("VSS", vss), text, count=1)
    open(config, "w").write(text)
    xs, ys = sites(width, height)
    print(f"{config}: {len(xs)} x {len(ys)} pads of each net, {len(vdd)} points each")


if __name__ == "__main__":
    main()
