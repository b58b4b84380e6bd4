#!/usr/bin/env python3
"""Per-instance power of the sign-off run, by group and by unit."""

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout import Unreadable
from netlist import CHAIN_MASTER, is_register, read_netlist
from cell_units import units_of_synthesis

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PINS = {"CLK", "clk", "core_clk"}
CLOCK_INVERTER = re.compile(r"^CKINV")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|remap|split|wire)\d+$")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw")
TOLERANCE = 0.005


def read_table(path):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Unreadable(f"{path}: the header is '{' '.join(header)}', not '{' '.join(HEADER)}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power = [float(field) for field in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if abs(sum(power[:3]) - power[3]) > 1e-12 + 1e-6 * abs(power[3]):
                raise Unreadable(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in rows:
                raise Unreadable(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], power)
    if not rows:
        raise Unreadable(f"{path}: no instance")
    return rows


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
        figures = {name: float(report["figures"][name]) for name in FIGURES}
        notes = list(report["checks"]["power"]["notes"])
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no power figures ({error})")
    return figures, notes


def clock_cells(netlist):
    """Clock gates, clkbuf cells, drivers of clknet nets and every buffer or inverter that reaches a clock pin
    through buffers alone, such as the SRAMs' own clock buffers."""
    found = set()
    pending = [net for name, (master, pins) in netlist.cells.items()
               if is_register(master) or master.startswith(("ICG", "fakeram", "pme_tile"))
               for pin, nets in pins.items() if pin in CLOCK_PINS for net in nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in netlist.drivers:
            continue
        seen.add(net)
        driver, pin = netlist.drivers[net]
        master, pins = netlist.cells[driver]
        if master.startswith("ICG"):
            found.add(driver)
            pending.extend(pins.get("CLK", []))
        elif CHAIN_MASTER.match(master) or CLOCK_INVERTER.match(master):
            found.add(driver)
            pending.extend(netlist.inputs(driver))
    for name, (master, pins) in netlist.cells.items():
        if name.startswith("clkbuf") or master.startswith("ICG") or \
                any(net.startswith("clknet") for net in netlist.outputs(name)):
            found.add(name)
    return found


def units_of(netlist):
    """Unit of every cell; a made-up name goes to the nearest register that it feeds."""
    # units_of_synthesis takes a leading underscore for an unnamed cell, so
    # every name that the layout made up is given one.
    keys = {name: name if netlist.named(name) or name.startswith("_") else "_" + name for name in netlist.cells}
    cells = {}
    for name, cell in netlist.cells.items():
        cells[keys[name]] = cell
    ports = {re.sub(r"\[\d+\]$", "", port): direction for port, direction in netlist.ports.items()}
    assigned = units_of_synthesis(ports, cells)
    return {name: re.sub(r"^u_tile_\d+$", "u_tile_N", assigned[keys[name]][0]) for name in netlist.cells}


def milliwatts(power):
    return [1000 * value for value in power]


def main():
    if len(sys.argv) not in (3, 4):
        print("FAIL usage: power_groups.py INSTANCES.tsv NETLIST.v [REPORT.json]")
        return 1
    table_path, netlist_path = sys.argv[1:3]
    try:
        rows = read_table(table_path)
        netlist = read_netlist(netlist_path)
        figures, notes = read_report(sys.argv[3]) if len(sys.argv) == 4 else (None, None)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1

    missing = sorted(set(netlist.cells) - set(rows))
    extra = sorted(set(rows) - set(netlist.cells))
    changed = sorted(name for name in set(rows) & set(netlist.cells) if rows[name][0] != netlist.cells[name][0])
    for count, example, text in ((len(missing), missing[:1], "cells of the netlist are not in the table"),
                                 (len(extra), extra[:1], "instances of the table are not in the netlist"),
                                 (len(changed), changed[:1], "instances have another cell in the table")):
        if count:
            print(f"FAIL match: {count:,} {text}, such as {example[0]}")
    if missing or extra or changed:
        return 1

    # Groups
    clock = clock_cells(netlist)
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    group_of = {}
    for name, (master, power) in rows.items():
        pins = netlist.cells[name][1]
        if master.startswith("fakeram"):
            group = "SRAMs (Liberty)"
        elif master == "pme_tile":
            group = "pme_tile"
        elif name in clock:
            group = "clock network"
        elif is_register(master):
            group = "registers"
        elif not pins:
            group = "taps and fill"
        else:
            group = "combinational"
        group_of[name] = group
        keys = [group]
        if group == "combinational" and HOLD.match(name):
            keys.append("of which hold buffers")
        elif group == "combinational" and REPAIR.match(name):
            keys.append("of which timing and slew buffers")
        for key in keys:
            row = groups[key]
            row[0] += 1
            for index, value in enumerate(milliwatts(power)):
                row[index + 1] += value

    def line(label, row, total=None):
        share = f"{100 * row[4] / total:>6.1f}%" if total else ""
        return f"{label:<34} {row[0]:>8,} {row[1]:>9.2f} {row[2]:>9.2f} {row[3]:>9.2f} {row[4]:>9.2f} {share}"

    table_total = [sum(groups[group][index] for group in groups if not group.startswith("of which"))
                   for index in range(5)]
    standard = [sum(groups[group][index] for group in ("clock network", "registers", "combinational", "taps and fill"))
                for index in range(5)]
    heading = f"{'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  share"
    print(f"power of {netlist.name} from {table_path}, mW")
    print(f"{'group':<34} {heading}")
    for group in ("clock network", "registers", "combinational", "of which hold buffers",
                  "of which timing and slew buffers", "taps and fill"):
        label = "  " + group if group.startswith("of which") else group
        print(line(label, groups[group], table_total[4]))
    print(line("standard cells", standard, table_total[4]))
    print(line("SRAMs (Liberty)", groups["SRAMs (Liberty)"], table_total[4]))
    print(line("pme_tile, as in the table", groups["pme_tile"]))
    print(line("table total", table_total, table_total[4]))

    # Units
    units = units_of(netlist)
    columns = ("clock network", "registers", "combinational", "SRAMs (Liberty)")
    by_unit = defaultdict(lambda: [0] + [0.0] * len(columns))
    for name, (master, power) in rows.items():
        if group_of[name] not in columns:
            continue
        row = by_unit[units[name]]
        row[0] += 1
        row[1 + columns.index(group_of[name])] += 1000 * power[3]
    print("")
    print("total power by unit, mW (a cell of no unit by name goes to the nearest register that it feeds)")
    print(f"{'unit':<20} {'cells':>8} {'clock':>9} {'registers':>9} {'logic':>9} {'SRAMs':>9} {'total':>9}")
    unit_total = [0] + [0.0] * len(columns)
    for unit, row in sorted(by_unit.items(), key=lambda item: -sum(item[1][1:])):
        print(f"{unit:<20} {row[0]:>8,} " + " ".join(f"{value:>9.2f}" for value in row[1:])
              + f" {sum(row[1:]):>9.2f}")
        unit_total = [a + b for a, b in zip(unit_total, row)]
    print(f"{'total':<20} {unit_total[0]:>8,} " + " ".join(f"{value:>9.2f}" for value in unit_total[1:])
          + f" {sum(unit_total[1:]):>9.2f}")

    status = 0
    grouped = sum(groups[group][4] for group in columns)
    if abs(sum(unit_total[1:]) - grouped) > 1e-6 * max(grouped, 1):
        print(f"FAIL total: the units add up to {sum(unit_total[1:]):.2f} mW, their groups to {grouped:.2f} mW")
        status = 1
    table_sum = sum(1000 * power[3] for master, power in rows.values())
    if abs(table_sum - table_total[4]) > 1e-6 * max(table_sum, 1):
        print(f"FAIL total: the groups add up to {table_total[4]:.2f} mW, the table to {table_sum:.2f} mW")
        status = 1

    if figures is not None:
        print("")
        print(f"figures of {sys.argv[3]}, mW")
        for name in FIGURES:
            print(f"{name:<34} {figures[name]:>9.2f}")
        print(f"{'power_mw less the table':<34} {figures['power_mw'] - table_total[4]:>9.2f}")
        for note in notes:
            print(f"note: {note}")
        stated = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
        if stated <= 0 or abs(table_total[4] - stated) > TOLERANCE * stated:
            print(f"FAIL report: the table adds up to {table_total[4]:.2f} mW, the report's internal, switching "
                  f"and leakage power to {stated:.2f} mW")
            return 1
        print(f"PASS report: the table adds up to {table_total[4]:.2f} mW, the report's internal, switching "
              f"and leakage power to {stated:.2f} mW")
    if status == 0:
        print(f"PASS total: {len(rows):,} instances, {table_total[4]:.2f} mW in the groups and units")
    return status


if __name__ == "__main__":
    sys.exit(main())
