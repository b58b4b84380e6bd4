#!/usr/bin/env python3
"""Hold buffers of a routed netlist by the place that they serve."""

import re
import sys
from collections import Counter

from layout import Unreadable
from netlist import is_register, read_netlist, unit_of

HOLD = re.compile(r"^hold\d+$")
SCAN_MUX = re.compile(r"^scan_mux_\d+$")
PLACES = ("scan inputs (SI) of", "D of", "SRAM inputs", "tile ports", "output ports", "clock gates", "other")


def mux_unit(netlist, mux):
    for net in netlist.outputs(mux):
        for load, pin in netlist.loads.get(net, []):
            if pin == "D" and is_register(netlist.cells[load][0]):
                return unit_of(load)
    return unit_of(mux)


def place_of(netlist, load, pin):
    """(order, place) of one final load, so that the lowest order wins."""
    if load is None:
        return 4, "output ports"
    master = netlist.cells[load][0]
    if SCAN_MUX.match(load) and master.startswith("AO22"):
        # The mux stands in front of a cleared flop's D, so B1 is that
        # flop's scan input and A1 its data.
        if pin == "B1":
            return 0, f"scan inputs (SI) of {mux_unit(netlist, load)}"
        if pin == "A1":
            return 1, f"D of {mux_unit(netlist, load)}"
    if master.startswith("SDFH") and pin == "SI":
        return 0, f"scan inputs (SI) of {unit_of(load)}"
    if is_register(master) and pin == "D":
        return 1, f"D of {unit_of(load)}"
    if master.startswith("fakeram"):
        return 2, "SRAM inputs"
    if master == "pme_tile":
        return 3, "tile ports"
    if master.startswith("ICG"):
        return 5, "clock gates"
    return 6, "other"


def main():
    if len(sys.argv) != 2:
        print("FAIL usage: hold_buffers.py NETLIST.v")
        return 1
    path = sys.argv[1]
    try:
        netlist = read_netlist(path)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1

    holds = sorted(name for name in netlist.cells if HOLD.match(name))
    if not holds:
        print(f"FAIL count: no hold buffer in {path}")
        return 1

    counts = Counter()
    orders = {}
    lost = []
    for name in holds:
        loads = netlist.final_loads(name)
        if not loads:
            lost.append(name)
            continue
        order, place = min(place_of(netlist, load, pin) for load, pin in loads)
        counts[place] += 1
        orders[place] = order

    print(f"hold buffers of {netlist.name} in {path}, by the first load past the repair buffers")
    print(f"{'place':<40} {'buffers':>8} {'share':>7}")
    for place in sorted(counts, key=lambda place: (orders[place], -counts[place], place)):
        print(f"{place:<40} {counts[place]:>8,} {100 * counts[place] / len(holds):>6.1f}%")
    total = sum(counts.values())
    print(f"{'total':<40} {total:>8,}")

    for name in lost[:5]:
        print(f"FAIL follow: {name} reaches no load")
    if total != len(holds):
        print(f"FAIL total: {total:,} hold buffers placed of {len(holds):,} hold instances")
        return 1
    print(f"PASS total: {total:,} hold buffers placed of {len(holds):,} hold instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
