#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py: pin order file of a layout from its DEF
# ----------------------------------------------------------------------------

import os
import re
import sys
import textwrap

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# Sides in file order, each counted along its edge: west to east on the
# north and south, south to north on the east and west
SIDES = ("north", "east", "south", "west")


def fail(text):
    print(f"pin_order: {text}")
    sys.exit(2)


# ============================================================================
# DEF pins
# ============================================================================


def read_def(path):
    """Units, die box and signal pins {name: [(layer, x0, y0, x1, y1)]}."""
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    try:
        channel = open(path)
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    with channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"{path} has no rectangular die area")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                read_pin(statement, pins)
                statement = []
    if units is None or die is None or not in_pins:
        fail(f"{path} lacks its units, die area or pins")
    return units, die, pins


def read_pin(words, pins):
    if words[0] != "-" or "SPECIAL" in words:
        return
    name = words[1]
    boxes = []
    waiting = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            ax, ay, bx, by = (int(words[at]) for at in (start + 1, start + 2, start + 5, start + 6))
            waiting.append((layer, ax, ay, bx, by))
            index = start + 8
        elif word in ("PLACED", "FIXED", "COVER"):
            px, py, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            turn = ORIENTATIONS[orient]
            for layer, ax, ay, bx, by in waiting:
                ax, ay = turn(ax, ay)
                bx, by = turn(bx, by)
                boxes.append((layer, px + min(ax, bx), py + min(ay, by),
                              px + max(ax, bx), py + max(ay, by)))
            waiting = []
            index += 6
        else:
            index += 1
    if not boxes or waiting:
        fail(f"pin {name} is not placed")
    pins[name] = sorted(boxes)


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
    return None


# ============================================================================
# Pin order
# ============================================================================


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py LAYOUT.def OUT.txt")
    def_path, out_path = sys.argv[1:]
    units, die, pins = read_def(def_path)

    rows = {side: [] for side in SIDES}
    for name, boxes in pins.items():
        for box in boxes:
            side = side_of(die, box)
            if side is None:
                fail(f"pin {name} does not touch the die edge")
            rows[side].append((name, box))

    # Half a unit is the finest a centre can fall on
    decimals = len(str(units)) - 1
    if any((box[1] + box[3]) % 2 or (box[2] + box[4]) % 2
           for boxes in pins.values() for box in boxes):
        decimals += 1

    def microns(value):
        return f"{value / units:.{decimals}f}"

    table = []
    for side in SIDES:
        along = 1 if side in ("north", "south") else 2
        ordered = sorted(rows[side], key=lambda row: (row[1][along] + row[1][along + 2], row[0]))
        for order, (name, (layer, x0, y0, x1, y1)) in enumerate(ordered, start=1):
            table.append((name, side, str(order), layer, microns((x0 + x1) / 2),
                          microns((y0 + y1) / 2), microns(x1 - x0), microns(y1 - y0)))

    head = ("# pin", "side", "order", "layer", "x", "y", "width", "height")
    widths = [max(len(row[column]) for row in table + [head]) for column in range(len(head))]

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    name = out_path.rsplit("/", 1)[-1]
    rule = "# " + "-" * 76
    notes = textwrap.wrap(
        f"Generated by flow/pin_order.py from {def_path}. Do not edit. Every signal "
        "pin is listed once a shape, with the centre and size of the shape in um. "
        "Order counts the centres along each side from 1, west to east on the north "
        "and south sides and south to north on the east and west sides, with pins of "
        "one centre by name. Supply pins are left out.",
        width=74, break_long_words=False, break_on_hyphens=False)
    text = [
        rule,
        f"# {name}: pin order of the final layout",
        rule,
        "",
        *("# " + note for note in notes),
        "",
        f"units {units}",
        "die   " + " ".join(microns(value) for value in die),
        "",
        line(head),
    ]
    text += [line(row) for row in table]
    with open(out_path + ".part", "w") as channel:
        channel.write("\n".join(text) + "\n")
    os.replace(out_path + ".part", out_path)
    counts = ", ".join(f"{len(rows[side])} {side}" for side in SIDES)
    print(f"pin_order: {out_path} written, {len(table)} shapes ({counts})")


if __name__ == "__main__":
    main()
