#!/usr/bin/env python3
"""Holds the lane's final DEF to the specification's SLVT share and to the
utilization bound of the floorplan note."""

import argparse
import glob
import os
import re
import sys

SLVT_SHARE_MAX = 0.28
UTILIZATION_MAX = 0.72
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cell_sizes(platform):
    sizes = {}
    for lef in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")):
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.platform)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # ROWS
    row_area = 0.0
    for count, step in re.findall(r"^ROW \S+ \S+ \S+ \S+ \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        row_area += int(count) * int(step) / units * 0.27
    if row_area == 0:
        sys.exit("lane cells: no rows in the DEF")

    # CELLS
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = slvt = 0
    area = 0.0
    unknown = set()
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cells += 1
        area += sizes[master]
        slvt += master.endswith("_ASAP7_75t_SL")
    if unknown:
        sys.exit(f"lane cells: no size for {sorted(unknown)[:5]}")

    share = slvt / cells if cells else 1.0
    utilization = area / row_area
    faults = 0
    for name, value, limit in (("slvt_share", share, SLVT_SHARE_MAX), ("utilization", utilization, UTILIZATION_MAX)):
        verdict = "PASS" if value <= limit else "FAIL"
        faults += verdict == "FAIL"
        print(f"{verdict} {name} {value:.3f} (at most {limit})")
    print(f"cells {cells}, SLVT {slvt}, cell area {area:.1f} um2 in {row_area:.1f} um2 of rows")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
