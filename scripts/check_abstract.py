#!/usr/bin/env python3
# Abstract against its layout

import argparse
import re
import sys

# Pin shape transforms of the DEF orientations, as (x, y) -> (x', y')
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Miss(Exception):
    pass


def read_lef(path):
    """The macro's name, size, pins {name: (direction, use, [(layer, box)])} and obstructions {layer: [box]}."""
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise Miss(f"{path} holds no macro")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Miss(f"{path}: {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL",
                              shapes(pin.group(2)))
    obstructions = {}
    found = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    for layer, box in shapes(found.group(1) if found else ""):
        obstructions.setdefault(layer, []).append(box)
    return name, (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(text):
    """(layer, box in um) of every RECT under a LAYER statement."""
    found = []
    layer = None
    for match in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text):
        if match.group(1):
            layer = match.group(1)
        elif layer:
            x0, y0, x1, y1 = (float(word) for word in match.groups()[1:])
            found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return found


def read_def(path):
    """Design name, die box, pins {name: (direction, use, [(layer, box)])}, stripes {net: [(layer, box)]} and routed layers, in um."""
    with open(path) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not design or not units or not die:
        raise Miss(f"{path} lacks DESIGN, UNITS or a rectangular DIEAREA")
    scale = float(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())
    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1) if section else "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        found = []
        port = []
        at = 0
        while at < len(words):
            word = words[at]
            if word == "LAYER":
                numbers = [int(value) for value in words[at + 2:at + 12] if re.fullmatch(r"-?\d+", value)][:4]
                port.append((words[at + 1], numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[at + 2]), int(words[at + 3])
                turn = ORIENTS[words[at + 5]]
                for layer, (x0, y0, x1, y1) in port:
                    a, b = turn(x0, y0), turn(x1, y1)
                    found.append((layer, (min(a[0], b[0]) / scale + x / scale, min(a[1], b[1]) / scale + y / scale,
                                          max(a[0], b[0]) / scale + x / scale, max(a[1], b[1]) / scale + y / scale)))
                port = []
            at += 1
        if port:
            raise Miss(f"{path}: pin {name} has shapes without a placement")
        pins[name] = (direction, use, found)
    stripes = {}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                net.group(2)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            if x0 == x1:
                strip = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                strip = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            stripes.setdefault(net.group(1), []).append((layer, tuple(value / scale for value in strip)))
    routed = set(re.findall(r"(?:\+\s+ROUTED|\+\s+FIXED|\bNEW)\s+(M\d+|V\d+)\b", text))
    return design.group(1), box, pins, stripes, routed


def side(box, die, tolerance):
    """The die edges that a box touches."""
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0 - die[0]) <= tolerance:
        edges.append("west")
    if abs(x1 - die[2]) <= tolerance:
        edges.append("east")
    if abs(y0 - die[1]) <= tolerance:
        edges.append("south")
    if abs(y1 - die[3]) <= tolerance:
        edges.append("north")
    return edges


def same(one, other, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(one, other))


def covers(outer, inner, tolerance):
    return outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance and \
        outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supplies", nargs="+", required=True, help="supply nets that must be pins")
    parser.add_argument("--supply-layer", required=True, help="layer on which the supply pins must cover the stripes")
    arguments = parser.parse_args()
    faults = []
    try:
        name, size, lef_pins, obstructions = read_lef(arguments.lef)
        design, die, def_pins, stripes, routed = read_def(arguments.def_file)
    except (Miss, OSError, ValueError, KeyError, IndexError) as miss:
        print(f"check_abstract: cannot read the inputs: {miss}")
        print("check_abstract: FAIL")
        sys.exit(1)
    tolerance = 0.0015
    print(f"check_abstract: {arguments.lef}: {name}, {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins, "
          f"obstructions on {', '.join(sorted(obstructions))}")
    print(f"check_abstract: {arguments.def_file}: {design}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"{len(def_pins)} pins, routing on {', '.join(sorted(routed))}")

    # Outline
    if name != design:
        faults.append(f"macro {name}, design {design}")
    if not same(size, (die[2] - die[0], die[3] - die[1]), tolerance):
        faults.append(f"size {size}, die {die}")

    # Signal pins: the same name, direction, layer and shape, on the same side
    sides = {}
    for pin, (direction, use, found) in sorted(def_pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        if pin not in lef_pins:
            faults.append(f"signal pin {pin} is missing")
            continue
        lef_direction, _, lef_shapes = lef_pins[pin]
        if lef_direction != direction:
            faults.append(f"{pin} is {lef_direction}, {direction} in the layout")
        moved = [(layer, (x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])) for layer, (x0, y0, x1, y1) in found]
        for layer, box in moved:
            if not any(layer == other and same(box, shape, tolerance) for other, shape in lef_shapes):
                faults.append(f"{pin}: no {layer} shape at {box}")
            for edge in side(box, (0, 0, size[0], size[1]), tolerance) or ["inside"]:
                sides.setdefault(f"{edge} {layer}", []).append(pin)
    extra = sorted(set(lef_pins) - set(def_pins))
    if extra:
        faults.append(f"pins not in the layout: {', '.join(extra[:5])}")
    for key, names in sorted(sides.items()):
        print(f"check_abstract: {len(names):4d} signal pins on {key}")
    if "inside" in " ".join(sides):
        faults.append("signal pins away from every edge")

    # Supply pins over every stripe of their net on the supply layer
    for net in arguments.supplies:
        if net not in lef_pins:
            faults.append(f"supply pin {net} is missing")
            continue
        _, use, lef_shapes = lef_pins[net]
        if use not in ("POWER", "GROUND"):
            faults.append(f"supply pin {net} has USE {use}")
        straps = [box for layer, box in stripes.get(net, []) if layer == arguments.supply_layer]
        if not straps:
            faults.append(f"{net} has no stripe on {arguments.supply_layer}")
        shown = [box for layer, box in lef_shapes if layer == arguments.supply_layer]
        moved = [(x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for x0, y0, x1, y1 in straps]
        bare = [box for box in moved if not any(covers(shape, box, tolerance) for shape in shown)]
        print(f"check_abstract: {net}: {len(shown)} {arguments.supply_layer} pin shapes over "
              f"{len(straps) - len(bare)} of {len(straps)} stripes")
        if bare:
            faults.append(f"{net}: {len(bare)} {arguments.supply_layer} stripes without a pin shape, such as {bare[0]}")

    # Obstructions over the whole outline on every routed layer
    for layer in sorted(layer for layer in routed if layer.startswith("M")):
        if not any(covers(box, (0, 0, size[0], size[1]), tolerance) for box in obstructions.get(layer, [])):
            faults.append(f"{layer} is routed but not obstructed over the outline")

    for fault in faults:
        print(f"check_abstract: missed {fault}")
    print("check_abstract: " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
