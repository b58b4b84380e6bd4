#!/usr/bin/env python3
"""Spare cell groups of a top DEF against the specification's section Spare cells."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

from layout import Unreadable, read_def, read_views

SECTION = "Spare cells"
GROUP_HEADER = ["type", "master", "count"]
LIMIT_HEADER = ["limit", "value"]
UNIT_HEADER = ["unit", "touched registers"]
LIMITS = ("unit reach", "unit flops", "unit type factor", "spine reach")
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
LEFT_OUT = ("CORE WELLTAP", "ENDCAP", "CORE SPACER")


def tables(path):
    """Simple reStructuredText tables of the section, as lists of rows of cells."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    start = None
    for number, line in enumerate(lines[:-1]):
        if line.strip() == SECTION and re.fullmatch(r"-{3,}", lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        raise Unreadable(f"{path}: no section {SECTION}")
    found = []
    rule = None
    rows = []
    border = 0
    for line in lines[start:]:
        if re.fullmatch(r"-{3,}|={3,}", line.strip()) and rule is None and not line.startswith("="):
            break
        if re.fullmatch(r"=+( +=+)+", line):
            if rule is None:
                rule = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
                rows, border = [], 1
                continue
            border += 1
            if border == 3:
                found.append(rows)
                rule = None
            continue
        if rule is not None and line.strip():
            cells = []
            for index, (begin, end) in enumerate(rule):
                stop = rule[index + 1][0] if index + 1 < len(rule) else len(line)
                cells.append(line[begin:stop].strip())
            rows.append(cells)
    return found


def read_spec(path):
    group, limits, units = None, None, None
    for rows in tables(path):
        if not rows:
            continue
        head = [cell.lower() for cell in rows[0]]
        if head[:3] == GROUP_HEADER:
            group = {}
            for cells in rows[1:]:
                if not re.fullmatch(r"\d+", cells[2]):
                    raise Unreadable(f"{path}: group row '{' '.join(cells)}' has no count")
                group[cells[0]] = (cells[1], int(cells[2]))
        elif head[:2] == LIMIT_HEADER:
            limits = {}
            for cells in rows[1:]:
                match = re.fullmatch(r"(\d+(?:\.\d+)?)( um)?", cells[1])
                if not match:
                    raise Unreadable(f"{path}: limit row '{' '.join(cells)}' has no number")
                limits[cells[0]] = float(match.group(1))
        elif head[:2] == UNIT_HEADER:
            units = {cells[0]: [f"{cells[0]}.{pattern.strip()}" for pattern in cells[1].split(",")]
                     for cells in rows[1:]}
    for name, value in (("group", group), ("limit", limits), ("unit", units)):
        if not value:
            raise Unreadable(f"{path}: no {name} table in section {SECTION}")
    missing = [name for name in LIMITS if name not in limits]
    if missing:
        raise Unreadable(f"{path}: no limit '{missing[0]}' in section {SECTION}")
    return group, limits, units


def read_mapping(path):
    counts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"type (\w+) (\d+)", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif not line.startswith(("distance ", "slack ", "flops ", "note ")):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if not counts:
        raise Unreadable(f"{path}: no 'type NAME COUNT' line")
    return counts


def read_taken(path):
    """Counts by type, totals and rows of the metal ECO stage's spares.rpt."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    counts, rows = {}, []
    total = buffers = None
    in_rows = False
    for number, line in enumerate(lines, 1):
        if in_rows:
            match = re.fullmatch(r"(spare_\d+_([a-z0-9]+)_\d+) (\S+) (\d+\.\d+) ?(\S*)", line)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            rows.append({"spare": match.group(1), "type": match.group(2), "cell": match.group(3),
                         "farthest": float(match.group(4)), "pin": match.group(5)})
            continue
        match = re.fullmatch(r"([a-z0-9]+) (\d+)", line)
        summary = re.fullmatch(r"spares: (\d+) cells taken, \d+ of them flops and (\d+) buffers on long nets", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif summary:
            total, buffers = int(summary.group(1)), int(summary.group(2))
        elif line == "spare, cell or buffered net, distance to the farthest pin (um), that pin's cell":
            in_rows = True
        elif line and not line.startswith(("distance from a spare", "frozen cells", "nets touched")):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if not counts or total is None or not in_rows:
        raise Unreadable(f"{path}: no type counts, summary or rows")
    if sum(counts.values()) != total:
        raise Unreadable(f"{path}: the types add up to {sum(counts.values())}, the summary says {total}")
    return counts, total, buffers, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--spec", required=True, metavar="SPECIFICATION.rst")
    parser.add_argument("--tile-lef", help="abstract LEF of pme_tile")
    parser.add_argument("--mapping", metavar="FILE",
                        help="cells by type that the trial mapping of the register port change takes")
    arguments = parser.parse_args()

    try:
        group, limits, units = read_spec(arguments.spec)
        mapping = read_mapping(arguments.mapping) if arguments.mapping else None
        design = read_def(arguments.def_file)
        macros, _ = read_views(design, *([arguments.tile_lef] if arguments.tile_lef else []))
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1

    scale = design.units
    faults = []
    groups = {}
    cells = area = 0
    spare_area = 0.0
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if macro.kind.startswith("BLOCK") or macro.kind.startswith(LEFT_OUT):
            continue
        cells += 1
        area += macro.area
        match = SPARE.match(name)
        if not match:
            continue
        number, kind = int(match.group(1)), match.group(2)
        if component["location"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = component["location"]
        width, height = macro.size
        centre = (x / scale + width / 2, y / scale + height / 2)
        groups.setdefault(number, []).append((kind, component["master"], centre))
        spare_area += macro.area

    if not groups:
        print(f"FAIL groups: no spare cell in {arguments.def_file}")
        return 1
    wanted = Counter({kind: count for kind, (_, count) in group.items()})
    masters = {kind: master for kind, (master, _) in group.items()}
    for number, members in sorted(groups.items()):
        found = Counter(kind for kind, _, _ in members)
        if found != wanted:
            faults.append(f"group {number} holds {dict(found)}, not {dict(wanted)}")
        for kind, master, _ in members:
            if masters.get(kind) != master:
                faults.append(f"group {number}: {kind} is {master}, not {masters.get(kind)}")

    # Touched registers of each unit
    anchors = {unit: [] for unit in units}
    for name, component in design.components.items():
        for unit, patterns in units.items():
            if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns):
                macro = macros[component["master"]]
                x, y = component["location"]
                anchors[unit].append((x / scale + macro.size[0] / 2, y / scale + macro.size[1] / 2))
    for unit, points in anchors.items():
        if not points:
            faults.append(f"unit {unit}: no register matches {', '.join(units[unit])}")

    reach = limits["unit reach"]
    spares = [(kind, centre) for members in groups.values() for kind, _, centre in members]
    near = {}
    for unit, points in anchors.items():
        counts = Counter()
        for kind, (x, y) in spares:
            if any(abs(x - px) + abs(y - py) <= reach for px, py in points):
                counts[kind] += 1
        near[unit] = counts
    either = Counter()
    for kind, (x, y) in spares:
        if any(abs(x - px) + abs(y - py) <= reach for points in anchors.values() for px, py in points):
            either[kind] += 1
    if either["flop"] < limits["unit flops"]:
        faults.append(f"{either['flop']} spare flops within {reach:g} um of the touched registers, "
                      f"at least {limits['unit flops']:g} specified")
    if mapping:
        for kind, count in sorted(mapping.items()):
            if kind not in wanted:
                faults.append(f"the trial mapping takes {kind}, which no group holds")
            elif either[kind] < limits["unit type factor"] * count:
                faults.append(f"{either[kind]} {kind} within {reach:g} um of the touched registers, "
                              f"at least {limits['unit type factor']:g} x {count} specified")

    # Spine sites: rows between the two tile rows, outside every macro
    blocks = []
    tiles = []
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if not macro.kind.startswith("BLOCK"):
            continue
        x, y = component["location"]
        width, height = macro.size
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / scale, y / scale, x / scale + width, y / scale + height)
        blocks.append(box)
        if component["master"] == "pme_tile":
            tiles.append(box)
    middle = (design.die[1] + design.die[3]) / 2 / scale
    south = max((box[3] for box in tiles if box[3] < middle), default=design.die[1] / scale)
    north = min((box[1] for box in tiles if box[1] > middle), default=design.die[3] / scale)
    flops = [centre for kind, centre in spares if kind == "flop"]
    worst, worst_site = 0.0, None
    last_y = None
    for row in sorted(design.rows, key=lambda row: row["origin"][1]):
        x0, y0 = row["origin"][0] / scale, row["origin"][1] / scale
        step = row["step"][0] / scale
        width = row["count"][0] * step
        height = 0.27
        y = y0 + height / 2
        if y < south or y > north or (last_y is not None and y - last_y < 1.0):
            continue
        last_y = y
        x = x0 + 0.5
        while x < x0 + width:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blocks):
                distance = min(abs(x - fx) + abs(y - fy) for fx, fy in flops)
                if distance > worst:
                    worst, worst_site = distance, (x, y)
            x += 1.0
    if worst_site is None:
        faults.append("no standard-cell site found in the spine")
    elif worst > limits["spine reach"]:
        faults.append(f"the spine site at {worst_site[0]:.1f} {worst_site[1]:.1f} um lies {worst:.1f} um "
                      f"from the nearest spare flop, at most {limits['spine reach']:g} specified")

    total = Counter(kind for kind, _ in spares)
    count = sum(total.values())
    print(f"{design.name} in {arguments.def_file}: {len(groups)} spare groups, {count} spare cells")
    print("type     " + "".join(f"{kind:>7}" for kind in wanted))
    print("all      " + "".join(f"{total[kind]:>7}" for kind in wanted))
    for unit in units:
        print(f"{unit[:8]:<9}" + "".join(f"{near[unit][kind]:>7}" for kind in wanted))
    print("either   " + "".join(f"{either[kind]:>7}" for kind in wanted))
    if mapping:
        print("mapping  " + "".join(f"{mapping.get(kind, 0):>7}" for kind in wanted))
    print(f"share: {count} of {cells} standard cells ({100 * count / cells:.2f}%), "
          f"{spare_area:.1f} of {area:.1f} um2 of cell area ({100 * spare_area / area:.2f}%)")
    if worst_site is not None:
        print(f"reach: every spine site within {worst:.1f} um of a spare flop, worst at "
              f"{worst_site[0]:.1f} {worst_site[1]:.1f} um")
    if faults:
        print(f"FAIL spares: {len(faults)} faults, first: {faults[0]}")
        for fault in faults[1:6]:
            print(f"  {fault}")
        return 1
    print(f"PASS spares: groups as specified, {either['flop']} flops within {reach:g} um of the touched "
          f"registers{', twice the trial mapping' if mapping else ''}, spine within {limits['spine reach']:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
