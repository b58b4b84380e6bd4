#!/usr/bin/env python3
"""Timing and slew buffers of a routed netlist by the net class that they drive."""

import re
import sys
from collections import Counter, defaultdict

from layout import Unreadable
from netlist import read_netlist, read_placements, unit_of

REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|remap|split|wire)\d+$")
STAGES = ("rebuffer", "load_slew", "max_length", "remap", "split", "wire")
TEST_NETS = re.compile(r"^(scan_en|test_mode|scan_en_n)$"
                       r"|^(scan_en_tree|test_mode_tree|scan_en_n_tree|scan_en_repeater)_")
TILE_BROADCAST = re.compile(r"^(cand_|ref_|win_|threshold$|mode$)")
TILE = re.compile(r"^u_tile_\d+$")
CLASSES = ("test nets", "scan hops", "input ports", "output ports", "tile returns", "tile broadcast",
           "SRAM read data", "SRAM inputs", "spine")


def scan_hop(netlist, load, pin):
    master = netlist.cells[load][0]
    return pin == "SI" or (pin == "B1" and load.startswith("scan_mux_")) or (pin == "scan_in" and master == "pme_tile")


def net_class(netlist, root, loads):
    driver, driver_pin, net = root
    driver_master = netlist.cells[driver][0] if driver is not None else ""
    pins = [(load, pin) for load, pin in loads if load is not None]
    masters = [netlist.cells[load][0] for load, pin in pins]

    if net is not None and TEST_NETS.match(net):
        return "test nets"
    if any(scan_hop(netlist, load, pin) for load, pin in pins):
        return "scan hops"
    if driver is None and netlist.ports.get(net) == "input":
        return "input ports"
    if len(pins) < len(loads):
        return "output ports"
    if driver_master == "pme_tile":
        return "tile returns"
    if any(master == "pme_tile" and TILE_BROADCAST.match(pin) for master, (load, pin) in zip(masters, pins)):
        return "tile broadcast"
    if driver_master.startswith("fakeram") and driver_pin == "rd_out":
        return "SRAM read data"
    if any(master.startswith("fakeram") for master in masters):
        return "SRAM inputs"
    if (driver is not None and unit_of(driver) == "u_spine_regs") or \
            any(unit_of(load) == "u_spine_regs" for load, pin in pins):
        return "spine"
    if driver is not None and netlist.named(driver):
        return f"logic of {unit_of(driver)}"
    units = Counter(TILE.sub("u_tile_N", unit_of(load)) for load, pin in pins if netlist.named(load))
    if units:
        return f"logic of {min(units, key=lambda unit: (-units[unit], unit))}"
    return "logic, unnamed"


def span(places, loads):
    points = [places.get(load if load is not None else pin) for load, pin in loads]
    if not points or None in points:
        return None
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    if len(sys.argv) != 3:
        print("FAIL usage: repair_buffers.py NETLIST.v DEF")
        return 1
    netlist_path, def_path = sys.argv[1:]
    try:
        netlist = read_netlist(netlist_path)
        places = read_placements(def_path)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1

    buffers = sorted(name for name in netlist.cells if REPAIR.match(name))
    if not buffers:
        print(f"FAIL count: no timing or slew buffer in {netlist_path}")
        return 1

    counts = Counter()
    stages = defaultdict(Counter)
    spans = defaultdict(list)
    failures = []
    for name in buffers:
        root = netlist.root(name)
        loads = netlist.final_loads(name)
        if not loads:
            failures.append(f"{name} reaches no load")
            continue
        if root[0] is None and root[2] not in netlist.ports:
            failures.append(f"{name} is driven from the undriven net {root[2]}")
            continue
        distance = span(places, loads)
        if distance is None:
            failures.append(f"{name} has a load without a place in {def_path}")
            continue
        kind = net_class(netlist, root, loads)
        counts[kind] += 1
        stages[kind][REPAIR.match(name).group(1)] += 1
        spans[kind].append(distance)

    def order(kind):
        rank = CLASSES.index(kind) if kind in CLASSES else len(CLASSES)
        return rank, kind == "logic, unnamed", -counts[kind], kind

    used = [stage for stage in STAGES if any(stages[kind][stage] for kind in counts)]
    print(f"timing and slew buffers of {netlist.name} in {netlist_path}, by the class of the net that they drive")
    print(f"{'class':<28} {'buffers':>8} " + " ".join(f"{stage:>10}" for stage in used) + f" {'span um':>8}")
    for kind in sorted(counts, key=order):
        mean = sum(spans[kind]) / len(spans[kind])
        print(f"{kind:<28} {counts[kind]:>8,} " + " ".join(f"{stages[kind][stage]:>10,}" for stage in used)
              + f" {mean:>8.1f}")
    total = sum(counts.values())
    print(f"{'total':<28} {total:>8,} " + " ".join(f"{sum(stages[kind][stage] for kind in counts):>10,}"
                                                    for stage in used))

    for failure in failures[:5]:
        print(f"FAIL follow: {failure}")
    if total != len(buffers):
        print(f"FAIL total: {total:,} buffers placed in a class of {len(buffers):,} timing and slew instances")
        return 1
    print(f"PASS total: {total:,} buffers placed in a class of {len(buffers):,} timing and slew instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
