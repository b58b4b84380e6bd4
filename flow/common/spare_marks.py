#!/usr/bin/env python3
"""Rings round the spare groups of a DEF on a picture that covers its die exactly,
and with --taken a dot on each spare that a metal ECO's spares.rpt lists."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from layout import Unreadable, read_def  # noqa: E402

SPARE = re.compile(r"spare_(\d+)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("picture", metavar="IN.png")
    parser.add_argument("output", metavar="OUT.png")
    parser.add_argument("--width", type=int, default=800, help="width of the output in pixels")
    parser.add_argument("--taken", metavar="SPARES_RPT", help="the metal ECO's spares.rpt")
    parser.add_argument("--area", metavar="X0,Y0,X1,Y1", help="the part of the die to keep, in um")
    arguments = parser.parse_args()
    try:
        design = read_def(arguments.def_file)
    except Unreadable as error:
        print(f"spare marks: {error}")
        return 1

    groups = {}
    for name, component in design.components.items():
        match = SPARE.match(name)
        if match and component["location"] is not None:
            groups.setdefault(int(match.group(1)), []).append(component["location"])
    if not groups:
        print(f"spare marks: no spare cell in {arguments.def_file}")
        return 1

    x0, y0, x1, y1 = design.die
    crop = []
    if arguments.area:
        full = subprocess.run(["identify", "-format", "%w", arguments.picture], capture_output=True, text=True)
        if full.returncode != 0 or not full.stdout.strip().isdigit():
            print(f"spare marks: cannot read the width of {arguments.picture}")
            return 1
        pixels = int(full.stdout) / (x1 - x0)
        a0, b0, a1, b1 = (float(value) * design.units for value in arguments.area.split(","))
        crop = ["-crop", f"{(a1 - a0) * pixels:.0f}x{(b1 - b0) * pixels:.0f}+{(a0 - x0) * pixels:.0f}+{(y1 - b1) * pixels:.0f}",
                "+repage"]
        x0, y0, x1, y1 = a0, b0, a1, b1
    scale = arguments.width / (x1 - x0)
    radius = 5
    draws = []
    for points in groups.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        px, py = (x - x0) * scale, (y1 - y) * scale
        draws += ["-draw", f"circle {px:.1f},{py:.1f} {px + radius:.1f},{py:.1f}"]
    dots = []
    if arguments.taken:
        taken = set()
        try:
            for line in open(arguments.taken):
                fields = line.split()
                if fields and re.fullmatch(r"spare_\d+_[a-z0-9]+_\d+", fields[0]):
                    taken.add(fields[0])
        except OSError as error:
            print(f"spare marks: {error}")
            return 1
        missing = sorted(name for name in taken if name not in design.components)
        if not taken or missing:
            print(f"spare marks: {arguments.taken} lists no spare, or spares not in the DEF: {missing[:5]}")
            return 1
        for name in sorted(taken):
            x, y = design.components[name]["location"]
            px, py = (x - x0) * scale, (y1 - y) * scale
            dots += ["-draw", f"circle {px:.1f},{py:.1f} {px + 1.5:.1f},{py:.1f}"]
        print(f"spare marks: {len(groups)} groups ringed, {len(taken)} taken spares dotted")
    command = ["convert", arguments.picture, *crop, "-resize", f"{arguments.width}x", "-fill", "none",
               "-stroke", "#00ff40", "-strokewidth", "2", *draws]
    if dots:
        command += ["-fill", "#ff2020", "-stroke", "#ff2020", "-strokewidth", "1", *dots]
    command += ["-colors", "256", arguments.output]
    return subprocess.run(command).returncode


if __name__ == "__main__":
    sys.exit(main())
