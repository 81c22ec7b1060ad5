#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py : supply bump sources of the top from its DEF
# ----------------------------------------------------------------------------

import argparse
import difflib
import re
import sys

BEGIN_MARKER = "# begin generated bumps"
END_MARKER = "# end generated bumps"

# ============================================================================
# Bump map
# ============================================================================

# Bump centres in um on a square grid, the first bump of each rail at its
# offset from the die origin
BUMP_PITCH = 50.0
BUMP_OFFSETS = {"VDD": (12.5, 12.5), "VSS": (37.5, 37.5)}
PAD_SIZE = 16.0
POINT_COUNT = 5
POINT_PITCH = 4.0
STRAP_LAYER = "M9"
ENTRIES_PER_LINE = 4

# ============================================================================
# DEF
# ============================================================================

units_pattern = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
die_pattern = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
net_pattern = re.compile(r"^\s*-\s+(\S+)")
wire_pattern = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def read_def(path):
    units = None
    die = None
    straps = {rail: [] for rail in BUMP_OFFSETS}
    net = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                found = units_pattern.match(line)
                if found:
                    units = int(found.group(1))
                found = die_pattern.match(line)
                if found:
                    die = [int(value) for value in found.groups()]
                continue
            found = net_pattern.match(line)
            if found:
                net = found.group(1)
                continue
            found = wire_pattern.search(line)
            if not found or net not in straps or found.group(1) != STRAP_LAYER:
                continue
            layer, width, x1, y1, x2, y2 = found.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                sys.exit(f"bump_sources: {net} has a {layer} strap that is not vertical at ({x1} {y1})")
            straps[net].append((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2))))
    if units is None or die is None:
        sys.exit(f"bump_sources: {path} gives no UNITS or DIEAREA")
    for rail, found in straps.items():
        if not found:
            sys.exit(f"bump_sources: {path} has no {STRAP_LAYER} strap of {rail}")
    return units, die, straps

# ============================================================================
# Sources
# ============================================================================


def grid(start, low, high):
    position = low + start
    while position <= high:
        yield position
        position += BUMP_PITCH


# A bump counts when its centre lies on the die. It feeds every strap of its
# rail whose centre line runs under the pad, at points spaced along the strap
# and centred on the bump.
def sources(units, die, straps, rail):
    x_low, y_low, x_high, y_high = (value / units for value in die)
    x_offset, y_offset = BUMP_OFFSETS[rail]
    half = PAD_SIZE / 2
    steps = [POINT_PITCH * (index - (POINT_COUNT - 1) / 2) for index in range(POINT_COUNT)]
    points = []
    for bump_x in grid(x_offset, x_low, x_high):
        for bump_y in grid(y_offset, y_low, y_high):
            for strap_x, strap_low, strap_high in sorted(straps[rail]):
                x = strap_x / units
                if abs(x - bump_x) > half:
                    continue
                for step in steps:
                    y = bump_y + step
                    if strap_low / units <= y <= strap_high / units:
                        points.append((round(x, 4), round(y, 4)))
    return points


def block(units, die, straps):
    lines = ["[power]"]
    for rail in BUMP_OFFSETS:
        points = sources(units, die, straps, rail)
        if not points:
            sys.exit(f"bump_sources: no bump of {rail} lies over a strap")
        entries = [f'["{STRAP_LAYER}", {x!r}, {y!r}]' for x, y in points]
        lines.append(f"sources.{rail} = [")
        for first in range(0, len(entries), ENTRIES_PER_LINE):
            lines.append("  " + ", ".join(entries[first:first + ENTRIES_PER_LINE]) + ",")
        lines.append("]")
    return lines

# ============================================================================
# Configuration
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Write the top's bump sources into its sign-off configuration.")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF of the top")
    parser.add_argument("--toml", required=True, help="sign-off configuration to rewrite")
    parser.add_argument("--out", help="write the result here instead of over --toml")
    parser.add_argument("--check", action="store_true", help="compare the result with --toml and print a CHECK line")
    arguments = parser.parse_args()

    with open(arguments.toml) as text:
        lines = text.read().splitlines()
    if lines.count(BEGIN_MARKER) != 1 or lines.count(END_MARKER) != 1:
        sys.exit(f"bump_sources: {arguments.toml} needs one '{BEGIN_MARKER}' and one '{END_MARKER}' line")
    begin = lines.index(BEGIN_MARKER)
    end = lines.index(END_MARKER)
    if end < begin:
        sys.exit(f"bump_sources: '{END_MARKER}' comes before '{BEGIN_MARKER}' in {arguments.toml}")

    units, die, straps = read_def(arguments.def_file)
    generated = [
        BEGIN_MARKER,
        "# Generated by make bumps (scripts/bump_sources.py) from the top's",
        "# floorplan DEF. Edit the script, not these lines.",
    ] + block(units, die, straps)
    result = lines[:begin] + generated + lines[end:]

    with open(arguments.out or arguments.toml, "w") as text:
        text.write("\n".join(result) + "\n")
    if not arguments.check:
        return

    # Check mode
    changed = [line for line in difflib.unified_diff(lines, result, lineterm="", n=0)
               if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    print(f"  die {die[2] - die[0]} x {die[3] - die[1]} DEF units, {arguments.def_file}")
    for rail in BUMP_OFFSETS:
        print(f"  {rail} sources {len(sources(units, die, straps, rail))}")
    for line in changed[:8]:
        print(f"  {line[:100]}")
    if changed:
        print(f"  {arguments.toml} differs from make bumps in {len(changed)} lines")
    print(f"CHECK bumps {'FAIL' if changed else 'PASS'} {len(changed)} 0")
    sys.exit(1 if changed else 0)


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        sys.exit(f"bump_sources: {error}")
