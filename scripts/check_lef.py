#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py : block abstract against its routed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

GRID = 0.0005


class Unparsed(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro["name"] is not None:
                    raise Unparsed(f"{path}:{number}: a second MACRO {words[1]}")
                macro["name"] = words[1]
            elif keyword == "SIZE" and section is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
                layer = None
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word not in (";", "MASK")]
                if len(values) != 4:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                rect = tuple(float(value) for value in values)
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(rect)
                else:
                    raise Unparsed(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword in ("POLYGON", "PATH", "VIA"):
                raise Unparsed(f"{path}:{number}: {keyword} shapes are not read")
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
                section = None
            elif keyword == "END" and section == "obs":
                section = None
    if macro["name"] is None or macro["size"] is None:
        raise Unparsed(f"{path}: no MACRO with a SIZE")
    return macro


# ============================================================================
# DEF
# ============================================================================

def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    corners = {
        "N":  [(x1, y1), (x2, y2)],
        "S":  [(-x1, -y1), (-x2, -y2)],
        "E":  [(y1, -x1), (y2, -x2)],
        "W":  [(-y1, x1), (-y2, x2)],
        "FN": [(-x1, y1), (-x2, y2)],
        "FS": [(x1, -y1), (x2, -y2)],
        "FE": [(y1, x1), (y2, x2)],
        "FW": [(-y1, -x1), (-y2, -x2)],
    }[orientation]
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def read_def(path):
    design = {"die": None, "pins": {}}
    units = None
    with open(path) as channel:
        statement = ""
        in_pins = False
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(points) != 4:
                        raise Unparsed(f"{path}:{number}: the die is not a rectangle")
                    design["die"] = tuple(points)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                read_def_pin(statement, design["pins"], path)
                statement = ""
    if units is None or design["die"] is None:
        raise Unparsed(f"{path}: no UNITS or DIEAREA")
    if not design["pins"]:
        raise Unparsed(f"{path}: no PINS section")
    scale = 1.0 / units
    design["die"] = tuple(value * scale for value in design["die"])
    for pin in design["pins"].values():
        pin["shapes"] = [(layer, tuple(value * scale for value in rect)) for layer, rect in pin["shapes"]]
    return design


def read_def_pin(statement, pins, path):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-":
        raise Unparsed(f"{path}: pin statement {statement[:60]}")
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token == "NET":
            index += 2
        elif token == "SPECIAL":
            index += 1
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif token == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif token == "PORT":
            if shapes:
                ports.append((shapes, None))
            shapes = []
            index += 1
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = [tokens[index + 1], tokens[index + 2], tokens[index + 5], tokens[index + 6]]
            shapes.append((layer, tuple(float(value) for value in numbers)))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = float(tokens[index + 2]), float(tokens[index + 3])
            orientation = tokens[index + 5]
            ports.append((shapes, (x, y, orientation)))
            shapes = []
            index += 6
        elif token == ";":
            index += 1
        else:
            raise Unparsed(f"{path}: pin {tokens[1]}: unparsed keyword {token}")
    for port_shapes, place in ports:
        if place is None:
            raise Unparsed(f"{path}: pin {tokens[1]} has a port without a place")
        x, y, orientation = place
        for layer, rect in port_shapes:
            x1, y1, x2, y2 = orient(rect, orientation)
            pin["shapes"].append((layer, (x1 + x, y1 + y, x2 + x, y2 + y)))
    pins[tokens[1]] = pin


# ============================================================================
# Geometry
# ============================================================================

def rounded(rect):
    return tuple(round(value / GRID) for value in rect)


def shape_set(shapes):
    return sorted((layer, rounded(rect)) for layer, rect in shapes)


# Area of the die that no rectangle covers, by compressed coordinates
def uncovered_area(die, rects):
    x1, y1, x2, y2 = die
    clipped = []
    for a, b, c, d in rects:
        a, b, c, d = max(a, x1), max(b, y1), min(c, x2), min(d, y2)
        if a < c and b < d:
            clipped.append((a, b, c, d))
    xs = sorted({x1, x2, *[r[0] for r in clipped], *[r[2] for r in clipped]})
    ys = sorted({y1, y2, *[r[1] for r in clipped], *[r[3] for r in clipped]})
    missing = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if not any(a <= cx <= c and b <= cy <= d for a, b, c, d in clipped):
                missing += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return missing


def describe(shapes):
    return " ".join(f"{layer}({rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g})" for layer, rect in shapes[:2]) \
        + (" ..." if len(shapes) > 2 else "")


# ============================================================================
# Check
# ============================================================================

def check(arguments):
    lef = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"  FAIL {text}")

    # Outline
    die = design["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"  macro {lef['name']}  SIZE {lef['size'][0]:g} x {lef['size'][1]:g}  die {die_size[0]:g} x {die_size[1]:g}")
    if rounded(lef["size"]) != rounded(die_size):
        fail(f"SIZE {lef['size'][0]:g} x {lef['size'][1]:g} differs from the die {die_size[0]:g} x {die_size[1]:g}")
    if rounded(die[:2]) != (0, 0):
        fail(f"the die starts at ({die[0]:g}, {die[1]:g}), the abstract at (0, 0)")

    # Signal pins
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    matched = 0
    for name in sorted(signal):
        pin = signal[name]
        if name not in lef_signal:
            fail(f"pin {name} of the DEF is missing from the abstract")
            continue
        other = lef_signal[name]
        if shape_set(pin["shapes"]) != shape_set(other["shapes"]):
            fail(f"pin {name}: DEF {describe(pin['shapes'])}, abstract {describe(other['shapes'])}")
            continue
        if pin["direction"] and other["direction"] and pin["direction"] != other["direction"]:
            fail(f"pin {name}: direction {pin['direction']} in the DEF, {other['direction']} in the abstract")
            continue
        matched += 1
    for name in sorted(set(lef_signal) - set(signal)):
        fail(f"pin {name} of the abstract is not in the DEF")
    layers = {}
    for pin in signal.values():
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    print(f"  signal pins {len(signal)} in the DEF, {matched} alike in the abstract, "
          + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))

    # Pins of the floorplan
    if arguments.floorplan:
        plan = read_def(arguments.floorplan)
        moved = [name for name in signal
                 if name in plan["pins"] and shape_set(plan["pins"][name]["shapes"]) != shape_set(signal[name]["shapes"])]
        absent = sorted(set(signal) - set(plan["pins"]))
        for name in sorted(moved)[:10]:
            fail(f"pin {name} moved after the floorplan: {describe(plan['pins'][name]['shapes'])} "
                 f"to {describe(signal[name]['shapes'])}")
        for name in absent[:10]:
            fail(f"pin {name} is not in the floorplan")
        print(f"  floorplan pins {len(signal) - len(moved) - len(absent)} of {len(signal)} in place")

    # Obstructions
    for layer in arguments.obs_layers.split():
        rects = lef["obs"].get(layer, [])
        if not rects:
            fail(f"no obstruction on {layer}")
            continue
        pins_here = [rect for pin in lef["pins"].values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        missing = uncovered_area(die, rects + pins_here)
        share = 100.0 * (1.0 - missing / (die_size[0] * die_size[1]))
        print(f"  obstruction {layer:<4} {len(rects):4d} rectangles, {share:7.3f}% of the die with the pins")
        if missing > GRID:
            fail(f"obstruction on {layer} leaves {missing:.3f} um2 of the die open")
    for layer in arguments.open_layers.split():
        if lef["obs"].get(layer):
            fail(f"obstruction on {layer}, which the level above routes over the block")
    above = sorted(set(lef["obs"]) - set(arguments.obs_layers.split()))
    if above:
        print(f"  obstruction also on {' '.join(above)}")

    # Supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] != use:
            fail(f"no {use} pin {net} in the abstract")
            continue
        counts = {}
        for layer, _ in pin["shapes"]:
            counts[layer] = counts.get(layer, 0) + 1
        print(f"  supply {net} " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(counts.items())))
        for layer in arguments.supply_layers.split():
            if layer not in counts:
                fail(f"supply pin {net} has no shape on {layer}")
        placed = design["pins"].get(net)
        if placed is not None and shape_set(placed["shapes"]) != shape_set(pin["shapes"]):
            fail(f"supply pin {net} differs from the DEF's")

    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract with its routed DEF.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", default="")
    parser.add_argument("--obs-layers", default="")
    parser.add_argument("--open-layers", default="")
    parser.add_argument("--supply-layers", default="")
    arguments = parser.parse_args()

    try:
        failures = check(arguments)
    except (OSError, Unparsed, ValueError, IndexError, KeyError) as error:
        print(f"  cannot run: {error}")
        print(f"CHECK {arguments.name} FAIL none 0")
        return 2
    verdict = "FAIL" if failures else "PASS"
    print(f"CHECK {arguments.name} {verdict} {len(failures)} 0")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
