#!/usr/bin/env python3
"""Bump feed points for the IR analysis: one point on an M9 strap of each
supply every 40 um along x and y, VDD and VSS bumps offset by half a pitch in
y. Reads the final DEF's special nets and prints the [power] sources lines of
the sign-off configuration."""

import argparse
import re
import sys

PITCH_UM = 40.0


def m9_straps(def_path):
    straps = {}
    net = None
    units = None
    with open(def_path) as handle:
        in_special = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net:
                x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                if x0 != x1:
                    sys.exit(f"{def_path}: M9 strap of {net} is not vertical")
                straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    if units is None:
        sys.exit(f"{def_path}: no UNITS line")
    return {net: [(x / units, low / units, high / units) for x, low, high in segments] for net, segments in straps.items()}, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    straps, _ = m9_straps(arguments.def_file)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"{arguments.def_file}: no M9 straps on {net}")
    lines = []
    for index, net in enumerate(("VDD", "VSS")):
        points = []
        last_x = None
        for x, low, high in sorted(straps[net]):
            if last_x is not None and x - last_x < PITCH_UM - 1e-6:
                continue
            last_x = x
            y = low + PITCH_UM / 2 + index * PITCH_UM / 2
            while y <= high:
                points.append(f'["M9", {x:.3f}, {y:.3f}]')
                y += PITCH_UM
        if not points:
            sys.exit(f"{arguments.def_file}: no feed point on {net}")
        lines.append(f"sources.{net} = [{', '.join(points)}]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
