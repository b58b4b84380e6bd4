#!/usr/bin/env python3
"""Utilization of pme_tile, and channels and aspect of pme_top, from a DEF."""

import argparse
import sys

from layout import TILE_LEF, Unreadable, read_def, read_views

UTILIZATION_TARGET = 0.54
UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMITS = (8.0, 10.0)
ASPECT_LIMITS = (1.7, 1.9)
TILES = 12

# Orientations that turn a macro by 90 degrees
TURNED = {"E", "W", "FE", "FW"}


def box(design, macros, name):
    component = design.components[name]
    if component["location"] is None:
        raise Unreadable(f"{name} is not placed")
    width, height = (round(size * design.units) for size in macros[component["master"]].size)
    if component["orientation"] in TURNED:
        width, height = height, width
    x, y = component["location"]
    return x, y, x + width, y + height


def core_box(design, sites):
    if not design.rows:
        raise Unreadable("the DEF has no rows")
    boxes = []
    for row in design.rows:
        if row["site"] not in sites:
            raise Unreadable(f"no LEF for site {row['site']}")
        width, height = (round(size * design.units) for size in sites[row["site"]])
        x, y = row["origin"]
        columns, lines = row["count"]
        step_x, step_y = row["step"]
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    return boxes


def utilization(design, macros, sites):
    # Standard-cell area over core area. Every placed standard cell counts,
    # taps and ties among them; fill and decap do not. The core is the area
    # of the rows, less any macro over them.
    rows = core_box(design, sites)
    unit = design.units ** 2
    core = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rows) / unit
    areas = {"taps": 0.0, "ties": 0.0, "logic": 0.0}
    blocked = 0.0
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if macro.kind.startswith("BLOCK"):
            x1, y1, x2, y2 = box(design, macros, name)
            for r1, s1, r2, s2 in rows:
                blocked += max(0, min(x2, r2) - max(x1, r1)) * max(0, min(y2, s2) - max(y1, s1)) / unit
        elif macro.kind.startswith("CORE WELLTAP") or macro.kind.startswith("ENDCAP"):
            areas["taps"] += macro.area
        elif macro.kind.startswith(("CORE TIEHIGH", "CORE TIELOW")):
            areas["ties"] += macro.area
        elif not macro.kind.startswith("CORE SPACER"):
            areas["logic"] += macro.area
    core -= blocked
    if core <= 0:
        raise Unreadable("the rows have no area")
    cells = sum(areas.values())
    figure = cells / core
    parts = ", ".join(f"{name} {100 * area / core:.1f}%" for name, area in areas.items())
    low, high = UTILIZATION_TARGET - UTILIZATION_TOLERANCE, UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    return (low <= figure <= high,
            f"{100 * figure:.1f}% ({cells:.1f} um2 of standard cells in {core:.1f} um2 of core; {parts}), "
            f"target {100 * UTILIZATION_TARGET:.0f}% within {100 * low:.0f}% to {100 * high:.0f}%")


def channels(design, macros):
    rows = {}
    for name, component in sorted(design.components.items()):
        if component["master"] == "pme_tile":
            tile = box(design, macros, name)
            rows.setdefault(tile[1], []).append((tile, name))
    count = sum(len(tiles) for tiles in rows.values())
    if count != TILES:
        return False, f"{count} tiles found, {TILES} expected"
    gaps = []
    for tiles in rows.values():
        tiles.sort()
        for (left, west), (right, east) in zip(tiles, tiles[1:]):
            gaps.append(((right[0] - left[2]) / design.units, west, east))
    if not gaps:
        return False, "no two tiles share a row"
    low, high = CHANNEL_LIMITS
    outside = [gap for gap in gaps if not low <= gap[0] <= high]
    least, most = min(gaps), max(gaps)
    figure = (f"{len(gaps)} channels in {len(rows)} rows, {least[0]:.3f} to {most[0]:.3f} um, "
              f"limits {low} to {high} um")
    if outside:
        listed = ", ".join(f"{width:.3f} um between {west} and {east}" for width, west, east in outside)
        return False, f"{figure}, outside: {listed}"
    return True, figure


def aspect(design):
    x1, y1, x2, y2 = design.die
    figure = (x2 - x1) / (y2 - y1)
    low, high = ASPECT_LIMITS
    return (low <= figure <= high,
            f"{figure:.3f}:1 for a die of {(x2 - x1) / design.units:.3f} x {(y2 - y1) / design.units:.3f} um, "
            f"limits {low} to {high}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["pme_tile", "pme_top"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--tile-lef", default=str(TILE_LEF), help="abstract LEF of pme_tile")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        if design.name != arguments.level:
            raise Unreadable(f"{arguments.def_file} holds {design.name}, not {arguments.level}")
        macros, sites = read_views(design, arguments.tile_lef)
        if arguments.level == "pme_tile":
            checks = [("utilization", lambda: utilization(design, macros, sites))]
        else:
            checks = [("channels", lambda: channels(design, macros)), ("aspect", lambda: aspect(design))]
        results = [(label, *check()) for label, check in checks]
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1

    for label, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'} {label}: {figure}")
    failures = sum(not passed for _, passed, _ in results)
    print(f"{arguments.level}: {len(results) - failures} of {len(results)} checks pass on {arguments.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
