#!/usr/bin/env python3
"""Writes the probes of the spare flops that the metal ECO takes, for a gate-level bench."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow" / "checks"))

from layout import Unreadable  # noqa: E402
from spares import read_taken  # noqa: E402

# The benches hold the probes in a vector of this width.
MAX_FLOPS = 64


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the metal ECO stage's spares.rpt")
    parser.add_argument("instance", help="hierarchical path of pme_top in the bench, such as pme_top_scan_tb.dut")
    parser.add_argument("out", help="folder for spare_flops.sv and spare_flops.f")
    arguments = parser.parse_args()

    try:
        counts, _, _, rows = read_taken(arguments.report)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1
    flops = [row for row in rows if row["type"] == "flop"]
    if len(flops) != counts.get("flop", 0) or not flops:
        print(f"FAIL read: {arguments.report} lists {len(flops)} flop rows and counts {counts.get('flop', 0)}")
        return 1
    if len(flops) > MAX_FLOPS:
        print(f"FAIL probes: {len(flops)} spare flops, the benches take {MAX_FLOPS}")
        return 1

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"// Spare flops taken by the metal ECO, from {Path(arguments.report).resolve()}",
             f"module spare_flop_values (output logic [{MAX_FLOPS - 1}:0] value);"]
    lines += [f"  assign value[{index}] = {arguments.instance}.{row['spare']}.QN;" for index, row in enumerate(flops)]
    if len(flops) < MAX_FLOPS:
        lines.append(f"  assign value[{MAX_FLOPS - 1}:{len(flops)}] = '0;")
    lines.append("endmodule")
    (out / "spare_flops.sv").write_text("\n".join(lines) + "\n")

    # Names go without their register suffix ($_DFF_P_ and the like).
    plusargs = [f"+spare_flops={len(flops)}"]
    plusargs += [f"+spare_flop_{index}={row['spare']}:{row['cell'].split('$')[0]}" for index, row in enumerate(flops)]
    (out / "spare_flops.f").write_text(f"{out / 'spare_flops.sv'}\n" + "\n".join(plusargs) + "\n")
    print(f"{len(flops)} spare flops in {out / 'spare_flops.sv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
