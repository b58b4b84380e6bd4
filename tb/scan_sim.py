#!/usr/bin/env python3
"""Prepares the scan shift run of a stitched netlist, or breaks a copy of one."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
FLAVOURS = ("L", "SL")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)")


class Unusable(Exception):
    pass


def read_report(path):
    """Chain index to (length, inverted) from the stitch's report."""
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")
    for line in lines:
        match = re.match(r"chain (\d+) \S+ length (\d+) inverted ([01])\b", line)
        if not match:
            raise Unusable(f"{path}: cannot read '{line}'")
        chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise Unusable(f"{path}: chains {sorted(chains)} are not 0 to N-1")
    return chains


def cell_models(out):
    """The kit's models as they are, and copies renamed for the other flavours."""
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = []
    (out / "cells").mkdir(parents=True, exist_ok=True)
    for name in CELL_FILES:
        source = folder / name
        try:
            text = source.read_text()
        except OSError as error:
            raise Unusable(f"{source}: {error.strerror}")
        files.append(source)
        for flavour in FLAVOURS:
            copy = out / "cells" / f"{Path(name).stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(copy)
    return files


def prepare(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    chains = read_report(arguments.report)
    netlists = [Path(path).resolve() for path in [arguments.netlist, *arguments.extra]]
    for path in netlists:
        if not path.is_file():
            raise Unusable(f"{path}: no such netlist")
    files = cell_models(out) + netlists
    if arguments.level == "pme_top":
        files += [ROOT / "sim" / "fakeram_256x64.sv", ROOT / "sim" / "fakeram7_256x256.sv"]
    files += [ROOT / "tb" / "scan_shift.sv", ROOT / "tb" / f"{arguments.level}_scan_tb.sv"]
    lines = [str(path) for path in files]
    for index, (length, inverted) in sorted(chains.items()):
        lines += [f"+length_{index}={length}", f"+inverted_{index}={inverted}"]
        print(f"chain {index}: length {length}, inverted {inverted}")
    (out / "run.f").write_text("\n".join(lines) + "\n")


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, dict(CONNECTION.findall(match.group(3)))


def break_chain(arguments):
    """Moves the scan input of one flop in the middle of a chain to its
    predecessor's scan input, so that the chain skips one flop."""
    text = Path(arguments.netlist).read_text()
    scan = [(match, pins) for match, pins in instances(text) if match.group(1).startswith("SDFH")]
    if not scan:
        raise Unusable(f"{arguments.netlist}: no scan flop")
    by_output = {pins.get("QN"): pins for _, pins in scan}
    for match, pins in scan[len(scan) // 2:]:
        before = by_output.get(pins.get("SI"))
        if before is not None and before.get("SI"):
            wanted = before["SI"]
            break
    else:
        raise Unusable(f"{arguments.netlist}: no flop fed by another scan flop")
    old = match.group(0)
    new = old.replace(f".SI({pins['SI']})", f".SI({wanted})")
    Path(arguments.out).write_text(text.replace(old, new, 1))
    print(f"{match.group(2).strip()}: SI moved from {pins['SI']} to {wanted}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("prepare", help="write the run's file list and plusargs")
    run.add_argument("level", choices=("pme_tile", "pme_top"))
    run.add_argument("netlist")
    run.add_argument("report", help="the stitch's chain report")
    run.add_argument("out", help="folder for the run")
    run.add_argument("extra", nargs="*", help="netlists of blocks inside it")
    broken = commands.add_parser("break", help="write a copy with one chain broken")
    broken.add_argument("netlist")
    broken.add_argument("out")
    arguments = parser.parse_args()
    try:
        prepare(arguments) if arguments.command == "prepare" else break_chain(arguments)
    except Unusable as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
