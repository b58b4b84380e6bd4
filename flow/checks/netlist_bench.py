#!/usr/bin/env python3
"""Writes the file list of a top testbench run on the top's netlist and the tile's."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))

from scan_sim import Unusable, cell_models  # noqa: E402

MODELS = ("fakeram_256x64.sv", "fakeram7_256x256.sv")
BENCH = ("pme_tb_source.sv", "pme_tb.sv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the run")
    parser.add_argument("test", help="run of the top testbench")
    parser.add_argument("top", help="netlist of pme_top")
    parser.add_argument("tile", help="netlist of pme_tile")
    parser.add_argument("bench", nargs="*", help="bench files to bind")
    parser.add_argument("--alone", action="store_true",
                        help="the bench files are the whole testbench: pme_tb, its cases and +test stay out")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    try:
        out.mkdir(parents=True, exist_ok=True)
        netlists = [Path(arguments.top).resolve(), Path(arguments.tile).resolve()]
        for path in netlists + [Path(path) for path in arguments.bench]:
            if not path.is_file():
                raise Unusable(f"{path}: no such file")
        files = cell_models(out) + netlists
    except Unusable as error:
        print(f"FAIL {error}")
        return 1

    # The cell models bring the kit's clock gate, so the project's own model
    # of it stays out.
    files += [ROOT / "sim" / name for name in MODELS]
    if not arguments.alone:
        files += [ROOT / "tb" / name for name in BENCH]
    files += [Path(path).resolve() for path in arguments.bench]
    lines = [str(path) for path in files]
    if not arguments.alone:
        lines += [f"+case_dir={ROOT / 'tests' / 'cases'}", f"+test={arguments.test}"]
    (out / "run.f").write_text("\n".join(lines) + "\n")
    print(f"{out / 'run.f'}: {arguments.test} on {netlists[0]} with {netlists[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
