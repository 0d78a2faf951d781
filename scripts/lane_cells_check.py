#!/usr/bin/env python3
"""Holds the lane's final DEF to the specification's SLVT share and to the
utilization bound of the floorplan note. With the top's final DEF it also
gives the share of the top's own cells and of the whole design."""

import argparse
import glob
import os
import re
import sys

SLVT_SHARE_MAX = 0.28
UTILIZATION_MAX = 0.72
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("jam_lane", "fakeram_256x128")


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


def count_cells(text, sizes, label):
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = slvt = 0
    area = 0.0
    macros = {}
    unknown = set()
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        if PHYSICAL.match(master):
            continue
        if master in MACROS:
            macros[master] = macros.get(master, 0) + 1
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cells += 1
        area += sizes[master]
        slvt += master.endswith("_ASAP7_75t_SL")
    if unknown:
        sys.exit(f"{label} cells: no size for {sorted(unknown)[:5]}")
    return cells, slvt, area, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", help="the top's final DEF")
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

    # LANE
    cells, slvt, area, _ = count_cells(text, sizes, "lane")
    del text
    share = slvt / cells if cells else 1.0
    utilization = area / row_area
    figures = [("slvt_share", share, SLVT_SHARE_MAX), ("utilization", utilization, UTILIZATION_MAX)]
    notes = [f"cells {cells}, SLVT {slvt}, cell area {area:.1f} um2 in {row_area:.1f} um2 of rows"]

    # TOP AND WHOLE DESIGN
    # Every lane instance is counted as the lane's own final layout.
    if args.top:
        top_cells, top_slvt, top_area, macros = count_cells(open(args.top).read(), sizes, "top")
        lanes = macros.get("jam_lane", 0)
        if lanes == 0:
            sys.exit("top cells: no jam_lane instance in the top's DEF")
        design_cells = top_cells + lanes * cells
        design_slvt = top_slvt + lanes * slvt
        figures.append(("top_slvt_share", top_slvt / top_cells if top_cells else 1.0, SLVT_SHARE_MAX))
        figures.append(("design_slvt_share", design_slvt / design_cells, SLVT_SHARE_MAX))
        notes.append(f"top: cells {top_cells}, SLVT {top_slvt}, cell area {top_area:.1f} um2, "
                     f"{lanes} lanes and {macros.get('fakeram_256x128', 0)} banks apart")
        notes.append(f"design: cells {design_cells}, SLVT {design_slvt}, the top's own and {lanes} lanes")

    faults = 0
    for name, value, limit in figures:
        verdict = "PASS" if value <= limit else "FAIL"
        faults += verdict == "FAIL"
        print(f"{verdict} {name} {value:.3f} (at most {limit})")
    for note in notes:
        print(note)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
