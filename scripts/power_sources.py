#!/usr/bin/env python3
"""Print the [power] feed points of the sign-off configuration from a final DEF.

The chip's bumps lie on a 50 um grid for each rail, VDD at x = 25 + 50i and VSS at x = 50 + 50i,
both at y = 25 + 50j from the block's lower-left corner (specification, Power). Each bump feeds the
block at one point: on the rail's M9 strap nearest the bump, at the bump's height.
"""
import re
import sys

PITCH = 50.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 25.0)}


def main(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    net = None
    for line in special.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        shape = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if shape:
            x1, y1, x2, y2 = (int(v) / units for v in shape.groups())
            if x1 != x2:
                sys.exit(f"power_sources: M9 strap of {net} is not vertical: {line.strip()}")
            straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    for rail in FIRST:
        if not straps.get(rail):
            sys.exit(f"power_sources: no M9 straps on {rail} in {def_path}")

    print("# Feed points under the chip's bumps, written by scripts/power_sources.py from the final DEF")
    for rail, (first_x, first_y) in FIRST.items():
        points = []
        y = first_y
        while y < die[3]:
            x = first_x
            while x < die[2]:
                strap = min(straps[rail], key=lambda s: abs(s[0] - x))
                height = min(max(y, strap[1]), strap[2])
                points.append(f'["M9", {strap[0]:.3f}, {height:.3f}]')
                x += PITCH
            y += PITCH
        print(f"sources.{rail} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py FINAL.def")
    main(sys.argv[1])
