#!/usr/bin/env python3
"""Spares that the metal ECO takes, by type, and their distances from the logic that they serve."""

import argparse
import re
import sys
from collections import defaultdict

from layout import Unreadable, read_def, read_views
from spares import SPARE, read_mapping, read_spec, read_taken

TYPES = ("flop", "nand2", "nor2", "inv", "ao22", "oai21", "xor2", "buf", "delay")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# Clock, scan enable and scan input of a flop stay as the groups left them.
FIXED_PINS = ("CLK", "SE", "SI")


def read_pins_and_nets(path, wanted):
    """Places of the top's pins, and the connections of each net that touches a wanted component."""
    pins, nets = {}, {}
    section = None
    name = None
    connections = []
    collecting = False
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("PINS "):
                    section = "PINS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "PINS":
                if text.startswith("- "):
                    pin = text.split()[1]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match and pin is not None:
                    pins[pin] = (int(match.group(1)), int(match.group(2)))
                continue
            if text.startswith("- "):
                if collecting:
                    raise Unreadable(f"{path}:{number}: net {name} has no end")
                name = text.split()[1]
                connections = []
                collecting = True
                text = text[2 + len(name):]
            if not collecting:
                continue
            head = re.split(r"(?:^|\s)[+;](?:\s|$)", text, maxsplit=1)
            connections += CONNECTION.findall(head[0])
            if len(head) > 1 or text.endswith(";"):
                collecting = False
                if any(instance in wanted for instance, _ in connections):
                    nets[name] = connections
    if section is not None or collecting:
        raise Unreadable(f"{path}: ends inside {section or 'a net'}")
    if not nets:
        raise Unreadable(f"{path}: no net touches a spare")
    return pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--spec", required=True, metavar="SPECIFICATION.rst")
    parser.add_argument("--report", required=True, metavar="SPARES.rpt", help="the metal ECO stage's spares.rpt")
    parser.add_argument("--mapping", required=True, metavar="FILE", help="the trial mapping's cells by type")
    parser.add_argument("--tile-lef", required=True, help="abstract LEF of pme_tile")
    arguments = parser.parse_args()

    try:
        _, limits, _ = read_spec(arguments.spec)
        taken, taken_total, _, rows = read_taken(arguments.report)
        mapping = read_mapping(arguments.mapping)
        design = read_def(arguments.def_file)
        macros, _ = read_views(design, arguments.tile_lef)
        spares = {name for name in design.components if SPARE.match(name)}
        pins, nets = read_pins_and_nets(arguments.def_file, spares)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1

    scale = design.units
    faults = []

    def centre(name):
        component = design.components[name]
        macro = macros[component["master"]]
        if macro.kind.startswith("BLOCK"):
            return None
        x, y = component["location"]
        return x / scale + macro.size[0] / 2, y / scale + macro.size[1] / 2

    # Used spares and the pins that they serve
    # A flop's output is on its chain whether it is used or not, so a flop
    # counts as used by its D pin alone.
    ties = {net for net in nets if re.fullmatch(r"spare_\d+_tie_low", net)}
    used = {instance for net, connections in nets.items() if net not in ties
            for instance, pin in connections
            if instance in spares and pin not in FIXED_PINS
            and (SPARE.match(instance).group(2) != "flop" or pin == "D")}
    served = defaultdict(list)
    for net, connections in nets.items():
        if net in ties:
            continue
        for instance, pin in connections:
            if instance not in used or pin in FIXED_PINS:
                continue
            for other, other_pin in connections:
                if other == instance or other_pin == "SI":
                    continue
                if other == "PIN":
                    x, y = pins[other_pin]
                    served[instance].append((x / scale, y / scale, other_pin))
                    continue
                if other not in design.components:
                    faults.append(f"net {net} names {other}, which the DEF does not place")
                    continue
                point = centre(other)
                if point is None:
                    faults.append(f"{instance} serves pin {other_pin} of the block {other}, whose place is not read")
                    continue
                served[instance].append((*point, other))

    # Distances, Manhattan, from a spare's centre to those of the cells that it serves
    distances = {}
    for instance in sorted(used):
        points = served[instance]
        if not points:
            faults.append(f"{instance} is used and serves no other pin")
            continue
        x, y = centre(instance)
        mean_x = sum(point[0] for point in points) / len(points)
        mean_y = sum(point[1] for point in points) / len(points)
        far = max(points, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        distances[instance] = (abs(mean_x - x) + abs(mean_y - y), abs(far[0] - x) + abs(far[1] - y), far[2])

    # Counts against the stage's report and the trial mapping
    by_type = defaultdict(list)
    for instance in used:
        by_type[SPARE.match(instance).group(2)].append(instance)
    for kind in sorted(set(by_type) - set(TYPES)):
        faults.append(f"{len(by_type[kind])} used spares of type {kind}, which is no spare type")
    for kind in TYPES:
        count = len(by_type[kind])
        if count != taken.get(kind, 0):
            faults.append(f"{count} {kind} used in the DEF, {taken.get(kind, 0)} in {arguments.report}")
        if count != mapping.get(kind, 0):
            faults.append(f"{count} {kind} used in the DEF, {mapping.get(kind, 0)} in {arguments.mapping}")
    listed = {row["spare"] for row in rows}
    for name in sorted(listed - used):
        faults.append(f"{name} is listed in {arguments.report} and not used in the DEF")
    unlisted = sorted(used - listed)
    if unlisted:
        faults.append(f"{len(unlisted)} used spares have no row in {arguments.report} ({', '.join(unlisted[:4])})")
    drift = max(((abs(distances[row["spare"]][1] - row["farthest"]), row["spare"])
                 for row in rows if row["spare"] in distances), default=(0.0, "none"))

    # Tables
    print(f"{design.name} in {arguments.def_file}: {len(used)} of {len(spares)} spare cells used, "
          f"{taken_total} in the stage's report")
    print("type      used  report  mapping  mean to pins (mean, largest)  farthest pin (mean, largest)")
    for kind in TYPES + tuple(sorted(set(by_type) - set(TYPES))):
        members = [distances[name] for name in by_type[kind] if name in distances]
        if members:
            means = [entry[0] for entry in members]
            fars = [entry[1] for entry in members]
            figures = (f"{sum(means) / len(means):9.1f} um {max(means):8.1f} um     "
                       f"{sum(fars) / len(fars):9.1f} um {max(fars):8.1f} um")
        else:
            figures = f"{'-':>12} {'-':>11}     {'-':>12} {'-':>11}"
        print(f"{kind:<8}{len(by_type[kind]):>6}{taken.get(kind, 0):>8}{mapping.get(kind, 0):>9}  {figures}")
    every = list(distances.values())
    if not every:
        print("FAIL spares: no used spare with a distance")
        return 1
    print(f"{'total':<8}{len(used):>6}{taken_total:>8}{sum(mapping.values()):>9}  "
          f"{sum(entry[0] for entry in every) / len(every):9.1f} um {max(entry[0] for entry in every):8.1f} um     "
          f"{sum(entry[1] for entry in every) / len(every):9.1f} um {max(entry[1] for entry in every):8.1f} um")
    worst_mean = max(distances.items(), key=lambda item: item[1][0])
    worst_far = max(distances.items(), key=lambda item: item[1][1])
    print(f"largest distance to the mean of its pins: {worst_mean[1][0]:.1f} um, {worst_mean[0]}")
    print(f"largest distance to a pin: {worst_far[1][1]:.1f} um, {worst_far[0]} to {worst_far[1][2]}")
    print(f"farthest pin against the report's figure: largest difference {drift[0]:.1f} um ({drift[1]}), "
          f"cell centres here, pin shapes there")

    # The section's reach limits measure other things: the unit reach counts
    # spares near touched registers and the spine reach bounds spine sites.
    reach = limits["unit reach"]
    beyond = sum(1 for entry in every if entry[0] > reach)
    print(f"NOTE reach: section Spare cells gives no limit on a used spare's distance from its pins "
          f"(unit reach {reach:g} um counts spares near touched registers, spine reach "
          f"{limits['spine reach']:g} um bounds spine sites), so distances are reported only; "
          f"{beyond} used spares lie more than {reach:g} um from the mean of their pins")

    if faults:
        print(f"FAIL spares: {len(faults)} faults, first: {faults[0]}")
        for fault in faults[1:6]:
            print(f"  {fault}")
        return 1
    print(f"PASS spares: {len(used)} used spares, counts by type as in the stage's report and the trial mapping")
    return 0


if __name__ == "__main__":
    sys.exit(main())
