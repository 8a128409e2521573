#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py: abstract's pins against the level's pin order file
# ----------------------------------------------------------------------------

import os
import re
import sys

SIDES = ("north", "east", "south", "west")

misses = 0


def miss(text):
    global misses
    misses += 1
    if misses <= 20:
        print(f"MISS {text}")


def cannot_run(text):
    print(f"lef_pins: {text}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"{path} cannot be read: {error}")


# ============================================================================
# Abstract
# ============================================================================

def read_lef(path):
    """Units, size {width, height} in microns and signal pins
    {name: [(layer, x0, y0, x1, y1)]} in microns from the macro's origin"""
    text = read_text(path)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)", text, re.M)
    if not units or len(macros) != 1 or not size:
        cannot_run(f"{path} holds no single macro with its units and size")

    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if "POLYGON" in body:
            cannot_run(f"pin {name} has a polygon, which this check does not read")
        boxes = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if "LAYER" in words[:-1]:
                layer = words[words.index("LAYER") + 1]
            elif "RECT" in words and len(words) >= 5:
                x0, y0, x1, y1 = (float(word) for word in words[-4:])
                boxes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        pins[name] = boxes
    return int(units.group(1)), (float(size.group(1)), float(size.group(2))), pins


# ============================================================================
# Pin order file
# ============================================================================

def read_pin_order(path):
    """Units, die box in units and pins {name: [(layer, x0, y0, x1, y1, side,
    order)]} in units, as written"""
    units = None
    die = None
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "units" and len(words) == 2 and words[1].isdigit():
            units = int(words[1])
            continue
        try:
            if units and words[0] == "die" and len(words) == 5:
                die = tuple(round(float(word) * units) for word in words[1:])
                continue
            name, side, order, layer, x, y, width, height = words
            x, y, width, height = (float(value) for value in (x, y, width, height))
            order = int(order)
        except ValueError:
            cannot_run(f"{path} line {number} cannot be read: {line}")
        if not units or side not in SIDES:
            cannot_run(f"{path} line {number} cannot be read: {line}")
        pins.setdefault(name, []).append((
            layer, round((x - width / 2) * units), round((y - height / 2) * units),
            round((x + width / 2) * units), round((y + height / 2) * units), side, order))
    if not units or not die:
        cannot_run(f"{path} has no units or die line")
    return units, die, pins


def side_of(die, box):
    dx0, dy0, dx1, dy1 = die
    _, x0, y0, x1, y1 = box
    if x0 <= dx0:
        return "west"
    if x1 >= dx1:
        return "east"
    if y0 <= dy0:
        return "south"
    if y1 >= dy1:
        return "north"
    return "inside"


# ============================================================================
# Comparison
# ============================================================================

lef_path = os.environ.get("CHECK_LEF", "")
pins_path = os.environ.get("CHECK_PINS", "")
if not lef_path or not pins_path:
    cannot_run("CHECK_LEF and CHECK_PINS must be set")

_, (width, height), lef_um = read_lef(lef_path)
units, die, written = read_pin_order(pins_path)
print(f"lef_pins: {lef_path} against {pins_path}")

# The abstract's origin is the die's lower left corner
dx0, dy0, dx1, dy1 = die
if round(width * units) != dx1 - dx0 or round(height * units) != dy1 - dy0:
    miss(f"abstract of {width} x {height} um, die of the pin order file "
         f"{(dx1 - dx0) / units} x {(dy1 - dy0) / units} um")

lef_pins = {name: sorted((layer, round(x0 * units) + dx0, round(y0 * units) + dy0,
                          round(x1 * units) + dx0, round(y1 * units) + dy0)
                         for layer, x0, y0, x1, y1 in boxes)
            for name, boxes in lef_um.items()}

for name in sorted(set(lef_pins) - set(written)):
    miss(f"pin {name} only in the abstract")
for name in sorted(set(written) - set(lef_pins)):
    miss(f"pin {name} only in the pin order file")

# Side and order of every shape of the abstract, counted as the pin order
# file counts them
rows = {side: [] for side in SIDES + ("inside",)}
for name, boxes in lef_pins.items():
    for box in boxes:
        rows[side_of(die, box)].append((name, box))
placed = {}
for side in SIDES:
    along = 1 if side in ("north", "south") else 2
    ordered = sorted(rows[side], key=lambda row: (row[1][along] + row[1][along + 2], row[0]))
    for order, (name, box) in enumerate(ordered, start=1):
        placed.setdefault(name, []).append(box + (side, order))
for name, box in rows["inside"]:
    miss(f"pin {name} does not touch the die edge in the abstract")

compared = 0
moved = 0
for name in sorted(set(lef_pins) & set(written)):
    compared += 1
    shapes = sorted(placed.get(name, []))
    expected = sorted(written[name])
    if shapes == expected:
        continue
    moved += 1
    if len(shapes) != len(expected):
        miss(f"pin {name} has {len(shapes)} shapes in the abstract and {len(expected)} in the pin order file")
        continue
    for shape, row in zip(shapes, expected):
        if shape != row:
            layer, x0, y0, x1, y1, side, order = shape
            miss(f"pin {name} lies on {layer} at ({(x0 + x1) / 2 / units:.3f}, {(y0 + y1) / 2 / units:.3f}) um, "
                 f"{side} {order}, in the abstract, and on {row[0]} at "
                 f"({(row[1] + row[3]) / 2 / units:.3f}, {(row[2] + row[4]) / 2 / units:.3f}) um, "
                 f"{row[5]} {row[6]}, in the pin order file")
            break

if misses > 20:
    print(f"MISS {misses - 20} more")
counts = ", ".join(f"{len(rows[side])} {side}" for side in SIDES)
print(f"{len(lef_pins)} pins in the abstract ({counts}), {len(written)} in the pin order file")
print(f"FIGURE lef_pins_compared {compared}")
print(f"FIGURE lef_pins_moved {moved}")
print(f"FIGURE lef_pin_misses {misses}")
sys.exit(1 if misses else 0)
