#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a DEF."""

import argparse
import sys

from layout import Unreadable, read_def, read_views

SLVT_LIMIT = 0.28

# Flavour suffixes of the ASAP7 masters
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}

# Physical-only cells: taps and endcaps, fill and decap (CLASS CORE SPACER)
LEFT_OUT = ("CORE WELLTAP", "ENDCAP", "CORE SPACER")


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--tile-lef", help="abstract LEF of pme_tile, for a top DEF")
    parser.add_argument("--rvt-floor", type=float, metavar="SHARE",
                        help="least RVT share, such as 0.32 after the leakage ECO")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        macros, _ = read_views(design, *([arguments.tile_lef] if arguments.tile_lef else []))
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1

    counts = {name: 0 for name in FLAVOURS.values()}
    physical = blocks = 0
    unknown = []
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if macro.kind.startswith("BLOCK"):
            blocks += 1
        elif macro.kind.startswith(LEFT_OUT):
            physical += 1
        elif flavour(macro.name) is None:
            unknown.append(f"{name} ({macro.name})")
        else:
            counts[flavour(macro.name)] += 1

    cells = sum(counts.values())
    print(f"{design.name} in {arguments.def_file}: {cells} standard cells counted, "
          f"{physical} taps, endcaps, fill and decap and {blocks} macros left out")
    if unknown:
        print(f"FAIL flavours: {len(unknown)} standard cells of no known flavour, such as {unknown[0]}")
        return 1
    if cells == 0:
        print("FAIL flavours: no standard cell to count")
        return 1
    for name, count in counts.items():
        print(f"{name} {count} cells, {100 * count / cells:.1f}%")
    share = counts["SLVT"] / cells
    passed = share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'} slvt: {100 * share:.1f}% of cells, limit {100 * SLVT_LIMIT:.0f}%")
    if arguments.rvt_floor is not None:
        share = counts["RVT"] / cells
        floor_met = share >= arguments.rvt_floor
        print(f"{'PASS' if floor_met else 'FAIL'} rvt: {100 * share:.1f}% of cells, "
              f"floor {100 * arguments.rvt_floor:.0f}%")
        passed = passed and floor_met
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
