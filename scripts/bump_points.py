#!/usr/bin/env python3
"""Prints the supply feed points of jam_top for the sign-off configuration:
each bump of the chip's 50 um array as points on the M9 straps under its pad."""

import argparse
import re
import sys

PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 4.0
LAYER = "M9"


def read_straps(path):
    """Die size and the M9 straps of VDD and VSS (x centre, width) from a DEF."""
    dbu = 1000
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / dbu for value in numbers[:4]]
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif in_special and words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in straps and LAYER in words:
                match = re.search(rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and match.group(2) == match.group(4):
                    straps[net].append((int(match.group(2)) / dbu, int(match.group(1)) / dbu))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, straps


def bumps(die):
    """VDD on the 50 um grid from (25, 25), VSS on the same grid shifted by half a pitch."""
    x0, y0, x1, y1 = die
    half = PAD_UM / 2
    sites = {"VDD": [], "VSS": []}
    for net, offset in (("VDD", PITCH_UM / 2), ("VSS", PITCH_UM)):
        y = y0 + offset
        while y + half <= y1:
            x = x0 + offset
            while x + half <= x1:
                sites[net].append((x, y))
                x += PITCH_UM
            y += PITCH_UM
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a placed or routed DEF of jam_top")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file)
    half = PAD_UM / 2
    for net, sites in bumps(die).items():
        points = []
        for x, y in sites:
            under = [centre for centre, width in straps[net] if abs(centre - x) <= half - width / 2]
            if not under:
                sys.exit(f"no {LAYER} strap of {net} under the bump at ({x}, {y})")
            steps = int(PAD_UM / POINT_STEP_UM)
            for centre in under:
                for step in range(steps + 1):
                    points.append((centre, y - half + step * POINT_STEP_UM))
        body = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{body}]")
        print(f"# {net}: {len(sites)} bumps, {len(points)} points", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
