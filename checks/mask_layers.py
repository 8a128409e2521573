#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_layers.py: metal and via layers changed between two layouts
# ----------------------------------------------------------------------------

import re
import sys
from collections import Counter

LAYER = re.compile(r"^(M\d+|V\d+|Pad)$")


def fail(text):
    print(f"MISS {text}")
    sys.exit(1)


# ============================================================================
# Via layers
# ============================================================================

def lef_vias(path):
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].add(words[1])
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return vias


def def_vias(text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = set(word for word in words if LAYER.match(word))
        if not layers:
            fail(f"via {words[1]} names no layer")
        vias[words[1]] = layers
    return vias


# ============================================================================
# Wiring by net
# ============================================================================

def wiring(text, section_name):
    section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.M | re.S)
    if not section:
        fail(f"no {section_name} section")
    nets = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        segments = Counter()
        current = None
        body = words[2:]
        for index, word in enumerate(body):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                if current:
                    segments[" ".join(current)] += 1
                current = []
            elif current is not None:
                # A shape or mask keeps the segment going, any other
                # property of the net ends it
                if word == "+":
                    following = body[index + 1] if index + 1 < len(body) else ""
                    if following not in ("SHAPE", "MASK"):
                        if current:
                            segments[" ".join(current)] += 1
                        current = None
                    continue
                current.append(word)
        if current:
            segments[" ".join(current)] += 1
        nets[words[1]] = segments
    return nets


def segment_layers(segment, vias):
    words = segment.split()
    layers = set()
    if words and LAYER.match(words[0]):
        layers.add(words[0])
    for word in words[1:]:
        if word in vias:
            layers |= vias[word]
        elif re.match(r"^[A-Za-z]", word) and word not in ("RECT", "SHAPE", "MASK", "VIRTUAL",
                                                             "STRIPE", "RING", "FOLLOWPIN",
                                                             "COREWIRE", "BLOCKWIRE", "IOWIRE",
                                                             "PADRING", "BLOCKRING", "FILLWIRE",
                                                             "DRCFILL", "TAPER", "STYLE") \
                and not LAYER.match(word):
            fail(f"unknown via or word {word} in '{segment}'")
    if not layers:
        fail(f"no layer in '{segment}'")
    return layers


# ============================================================================
# Comparison
# ============================================================================

# M1, V1, M2, V2 and so on, bottom up
def layer_order(name):
    number = re.sub(r"\D", "", name)
    return (int(number) if number else 99, name.startswith("V"))


def main():
    if len(sys.argv) < 4:
        fail("usage: mask_layers.py BEFORE.def AFTER.def TECH.lef [HELD,LAYERS]")
    before_text = open(sys.argv[1]).read()
    after_text = open(sys.argv[2]).read()
    held = set(sys.argv[4].split(",")) if len(sys.argv) > 4 and sys.argv[4] else set()
    vias = lef_vias(sys.argv[3])
    vias.update(def_vias(before_text))
    vias.update(def_vias(after_text))

    changed = Counter()
    nets_changed = 0
    for section_name in ("NETS", "SPECIALNETS"):
        before = wiring(before_text, section_name)
        after = wiring(after_text, section_name)
        for name in sorted(set(before) | set(after)):
            old = before.get(name, Counter())
            new = after.get(name, Counter())
            if old == new:
                continue
            nets_changed += 1
            for segment in (old - new) + (new - old):
                for layer in segment_layers(segment, vias):
                    changed[layer] += 1

    layers = sorted(changed, key=layer_order)
    for layer in layers:
        print(f"layer {layer}: {changed[layer]} shapes changed")
    print(f"FIGURE mask_nets_changed {nets_changed}")
    print(f"FIGURE masks_changed {len(changed)}")
    print(f"FIGURE mask_layers {' '.join(layers)}")
    broken = sorted(held & set(changed))
    if broken:
        fail(f"held layers changed: {' '.join(broken)}")
    print("pass: no held layer changed")


main()
