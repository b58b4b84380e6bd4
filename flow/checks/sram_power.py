#!/usr/bin/env python3
"""Liberty power of the SRAMs in the sign-off's per-instance power table, against a limit."""

import sys
from collections import defaultdict

from layout import Unreadable
from power_groups import read_table


def read_counts(words):
    counts = {}
    for word in words:
        master, _, count = word.partition("=")
        if not master or not count.isdigit():
            raise Unreadable(f"'{word}' is not MASTER=COUNT")
        counts[master] = int(count)
    return counts


def main():
    if len(sys.argv) < 4:
        print("FAIL usage: sram_power.py INSTANCES.tsv LIMIT_MW MASTER=COUNT ...")
        return 1
    path = sys.argv[1]
    try:
        limit = float(sys.argv[2])
        counts = read_counts(sys.argv[3:])
        rows = read_table(path)
    except ValueError:
        print(f"FAIL usage: the limit '{sys.argv[2]}' is not a number of mW")
        return 1
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1

    # The table holds each macro's Liberty power alone; the sign-off adds the
    # stated macro power to its own total, not to these rows.
    by_master = defaultdict(list)
    strangers = []
    for name, (master, power) in rows.items():
        if master in counts:
            by_master[master].append((1000 * power[3], name))
        elif master.startswith("fakeram"):
            strangers.append(f"{name} ({master})")

    faults = []
    print(f"SRAM power from {path}, mW")
    print(f"{'master':<20} {'count':>6} {'total':>9} {'least':>8} {'most':>8}")
    total = 0.0
    for master, expected in counts.items():
        found = sorted(by_master[master])
        power = sum(value for value, name in found)
        total += power
        if found:
            print(f"{master:<20} {len(found):>6} {power:>9.2f} {found[0][0]:>8.3f} {found[-1][0]:>8.3f}")
        else:
            print(f"{master:<20} {0:>6} {0.0:>9.2f}")
        if len(found) != expected:
            faults.append(f"FAIL count: {len(found)} rows of {master}, {expected} expected")
    if strangers:
        faults.append(f"FAIL count: {len(strangers)} SRAMs of no listed master, such as {strangers[0]}")
    macros = sum(len(by_master[master]) for master in counts)
    print(f"{'all':<20} {macros:>6} {total:>9.2f}")

    if total > limit:
        faults.append(f"FAIL power: {macros} SRAMs draw {total:.2f} mW, over {limit:.1f} mW")
    for fault in faults:
        print(fault)
    if faults:
        return 1
    print(f"PASS power: {macros} SRAMs draw {total:.2f} mW, at most {limit:.1f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
