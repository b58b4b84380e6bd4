#!/usr/bin/env python3
"""Enable shares and unused reads of the top's SRAMs from bench logs, and their power with gated clocks."""

import argparse
import re
import sys
from pathlib import Path

MACROS = {"fakeram_256x64": 26, "fakeram7_256x256": 4}
ACCESS = re.compile(r"SRAM_ACCESS (?P<path>.+?) macro=(?P<macro>\w+) cycles=(?P<cycles>\d+) "
                    r"reads=(?P<reads>\d+) writes=(?P<writes>\d+) unknown=(?P<unknown>\d+)")
USE = re.compile(r"SRAM_USE (?P<path>.+?) reads=(?P<reads>\d+) untaken=(?P<untaken>\d+)"
                 r"(?: dropped=(?P<dropped>\d+) unneeded=(?P<unneeded>\d+))? reset=(?P<reset>\d+)"
                 r"(?: first_row=(?P<first_row>\d+) last_pixel=(?P<last_pixel>\d+) frame_end=(?P<frame_end>\d+))?"
                 r" other=(?P<other>\d+)")
RESULTS = re.compile(r"case \S+: \d+ frames, (\d+) results match.*")
PERIOD = re.compile(r"^create_clock -name core_clk -period (\S+)", re.M)
SLOT = 5
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BENCH_PREFIX = "pme_tb.dut."

# SRAM groups of the specification's table, and the cycle classes that the
# bench gives each unused read
GROUPS = {
    "target lines": re.compile(r"u_line_buffer\.g_macro\[\d+\]\.g_target\.u_sram\.u_ram"),
    "reference lines": re.compile(r"u_line_buffer\.g_macro\[\d+\]\.g_reference\.u_sram\.u_ram"),
    "row store": re.compile(r"u_row_store\.g_bank\[\d+\]\.u_sram\.u_ram"),
}
STORE_FIELDS = ("dropped", "unneeded", "first_row", "last_pixel", "frame_end")
CLASSES = ("reset", "first_row", "last_pixel", "frame_end")
SPEC_SECTION = "SRAM clock gating"
SPEC_HEADER = ["SRAMs", "unused reads"]


class Unusable(Exception):
    pass


def plain(path):
    """A scope as the netlist escapes it or as the RTL names it, without the bench's prefix."""
    name = path.replace("\\", "").replace(" ", "")
    return name[len(BENCH_PREFIX):] if name.startswith(BENCH_PREFIX) else name


def read_log(path, with_use):
    """SRAM name to its counts, with the faults found on the way."""
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")
    faults = []
    access = {}
    use = {}
    passed = False
    results = 0
    for number, line in enumerate(lines, 1):
        passed = passed or line == "BENCH PASS"
        match = RESULTS.fullmatch(line)
        if match:
            results += int(match.group(1))
        if not line.startswith("SRAM_"):
            continue
        for pattern, table in ((ACCESS, access), (USE, use)):
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            faults.append(f"unparsed: {path}:{number}: '{line[:100]}'")
            continue
        name = plain(match.group("path"))
        if name in table:
            faults.append(f"duplicate: {path}:{number}: {name} is listed twice")
            continue
        table[name] = {key: value if key in ("path", "macro") else int(value)
                       for key, value in match.groupdict().items() if value is not None}
    if not passed:
        faults.append(f"bench: {path} has no BENCH PASS")

    counts = {macro: sum(1 for entry in access.values() if entry["macro"] == macro) for macro in MACROS}
    if counts != MACROS:
        found = ", ".join(f"{counts[macro]} {macro}" for macro in MACROS)
        others = len(access) - sum(counts.values())
        wanted = ", ".join(f"{number} {macro}" for macro, number in MACROS.items())
        faults.append(f"count: {path} has {found} and {others} other SRAMs, not {wanted}")
    cycles = {entry["cycles"] for entry in access.values()}
    if len(cycles) > 1 or 0 in cycles:
        faults.append(f"window: {path} counts {', '.join(str(value) for value in sorted(cycles))} cycles")
    for name, entry in sorted(access.items()):
        if entry["unknown"]:
            faults.append(f"unknown: {path}: {name} has ce_in or we_in unknown in {entry['unknown']} cycles")

    if with_use:
        for name in sorted(set(access) - set(use)):
            faults.append(f"use: {path}: no SRAM_USE line for {name}")
        for name in sorted(set(use) - set(access)):
            faults.append(f"use: {path}: SRAM_USE for {name}, which has no SRAM_ACCESS line")
        for name in sorted(set(access) & set(use)):
            if use[name]["reads"] != access[name]["reads"]:
                faults.append(f"use: {path}: {name} has {access[name]['reads']} reads at its pins "
                              f"and {use[name]['reads']} in SRAM_USE")
        for name, entry in sorted(use.items()):
            group = group_of(name)
            store = group == "row store"
            if group is None:
                faults.append(f"use: {path}: {name} is in no SRAM group")
            elif any((field in entry) != store for field in STORE_FIELDS):
                faults.append(f"use: {path}: the SRAM_USE line of {name} does not have the fields of the {group}")
                continue
            unused = sum(entry.get(key, 0) for key in ("untaken", "dropped", "unneeded"))
            classed = sum(entry.get(key, 0) for key in CLASSES + ("other",))
            if classed != unused:
                faults.append(f"use: {path}: {name} has {unused} unused reads and {classed} in its cycle classes")
    for name, entry in access.items():
        entry["unused"] = {key: use.get(name, {}).get(key) for key in ("untaken", "dropped", "unneeded")}
        entry["classes"] = {key: use.get(name, {}).get(key, 0) for key in CLASSES + ("other",)}
        entry["results"] = results
    return access, faults


def group_of(name):
    found = [group for group, pattern in GROUPS.items() if pattern.fullmatch(name)]
    return found[0] if len(found) == 1 else None


def read_spec(path, runs):
    """(group, class) to {run: count} from the unused-read table of the specification's SRAM clock gating."""
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")
    starts = [number for number in range(len(lines) - 1)
              if lines[number] == SPEC_SECTION and re.fullmatch(r"-+", lines[number + 1])
              and len(lines[number + 1]) == len(SPEC_SECTION)]
    if len(starts) != 1:
        raise Unusable(f"{path}: {len(starts)} sections titled '{SPEC_SECTION}'")
    section = []
    for number in range(starts[0] + 2, len(lines)):
        title = lines[number]
        underline = lines[number + 1] if number + 1 < len(lines) else ""
        if title and "  " not in title and re.fullmatch(r"-+|=+", underline) and len(underline) == len(title):
            break
        section.append((number + 1, lines[number]))

    # simple tables: a border, the header, a border, the rows, a border
    border = re.compile(r" *=+( +=+)*")
    tables = []
    table = None
    for number, line in section:
        if border.fullmatch(line):
            if table is None:
                table = {"spans": [match.span() for match in re.finditer(r"=+", line)], "parts": [[]]}
            elif len(table["parts"]) == 1:
                table["parts"].append([])
            else:
                tables.append(table)
                table = None
        elif table is not None:
            table["parts"][-1].append((number, line))

    def cells(spans, line):
        ends = [start for start, _ in spans[1:]] + [len(line)]
        return [line[start:end].strip() for (start, _), end in zip(spans, ends)]

    found = [table for table in tables if len(table["parts"]) == 2 and len(table["parts"][0]) == 1
             and cells(table["spans"], table["parts"][0][0][1])[:2] == SPEC_HEADER]
    if len(found) != 1:
        raise Unusable(f"{path}: {len(found)} tables headed '{' '.join(SPEC_HEADER)}' in '{SPEC_SECTION}'")
    table = found[0]
    columns = cells(table["spans"], table["parts"][0][0][1])[2:]
    for run in runs:
        if run not in columns:
            raise Unusable(f"{path}:{table['parts'][0][0][0]}: no column for the run {run} in the unused-read table")

    expected = {}
    for number, line in table["parts"][1]:
        row = cells(table["spans"], line)
        group = re.sub(r" \(\d+\)$", "", row[0])
        cycles = row[1].replace(" ", "_")
        if group not in GROUPS or cycles not in CLASSES + ("none",) or not all(re.fullmatch(r"\d+", value)
                                                                             for value in row[2:]):
            raise Unusable(f"{path}:{number}: cannot read '{line.strip()}'")
        if (group, cycles) in expected:
            raise Unusable(f"{path}:{number}: {group}, {row[1]} is listed twice")
        counts = dict(zip(columns, (int(value) for value in row[2:])))
        if cycles == "none" and any(counts.values()):
            raise Unusable(f"{path}:{number}: {group} has no allowed cycles but counts them")
        expected[(group, cycles)] = counts
    for group in GROUPS:
        rows = [cycles for listed, cycles in expected if listed == group]
        if not rows or "none" in rows and len(rows) > 1:
            raise Unusable(f"{path}: the unused-read table lists {group} {len(rows)} times")
    return {key: counts for key, counts in expected.items() if key[1] != "none"}


def check_unused(run, access, expected):
    """Faults of one run: unused reads outside the allowed cycles of their group, and counts off the table."""
    faults = []
    totals = {key: 0 for key in expected}
    for name, entry in sorted(access.items()):
        group = group_of(name)
        for cycles, count in entry["classes"].items():
            if not count:
                continue
            if (group, cycles) in totals:
                totals[(group, cycles)] += count
            elif cycles == "other":
                faults.append(f"unused: {run}: {name} has {count} reads whose word is not used, "
                              f"in no allowed cycle")
            else:
                faults.append(f"unused: {run}: {name} has {count} unused reads in {cycles.replace('_', ' ')} "
                              f"cycles, which are not allowed for {group}")
    for (group, cycles), count in totals.items():
        if count != expected[(group, cycles)][run]:
            faults.append(f"allowed: {run}: {group}, {cycles.replace('_', ' ')}: {count} unused reads, "
                          f"{expected[(group, cycles)][run]} specified")
    return faults, totals


def read_power(path):
    """Macro instance to (cell, internal W, leakage W), and the core_clk period of the run in ns."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")
    macros = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Unusable(f"{path}: the header is '{' '.join(header)}', not '{' '.join(POWER_HEADER)}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unusable(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if fields[1] in MACROS:
                try:
                    macros[fields[0]] = (fields[1], float(fields[2]), float(fields[4]))
                except ValueError:
                    raise Unusable(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    sdc = Path(path).parent / "mode.sdc"
    try:
        periods = PERIOD.findall(sdc.read_text())
    except OSError as error:
        raise Unusable(f"{sdc}: {error.strerror}")
    if len(periods) != 1:
        raise Unusable(f"{sdc}: {len(periods)} core_clk definitions")
    return macros, float(periods[0])


def share(count, cycles):
    return f"{100.0 * count / cycles:.2f}%"


def print_table(runs):
    names = sorted(runs[0][1], key=lambda name: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", name)])
    heads = "".join(f" {run:>10} {'read':>7} {'write':>7} {'unused':>7}" for run, _ in runs)
    print(f"{'SRAM':<38} {'macro':<17}{heads}")
    for name in names:
        row = ""
        for _, access in runs:
            entry = access[name]
            unused = entry["unused"]
            spare = "-" if unused["untaken"] is None else share(sum(value or 0 for value in unused.values()),
                                                                entry["cycles"])
            row += (f" {share(entry['reads'] + entry['writes'], entry['cycles']):>10}"
                    f" {share(entry['reads'], entry['cycles']):>7} {share(entry['writes'], entry['cycles']):>7}"
                    f" {spare:>7}")
        print(f"{name.removesuffix('.u_sram.u_ram'):<38} {runs[0][1][name]['macro']:<17}{row}")
    row = ""
    slot_row = ""
    for _, access in runs:
        entry = next(iter(access.values()))
        accesses = sum(entry["reads"] + entry["writes"] for entry in access.values())
        row += f" {accesses / entry['cycles']:>10.3f} {'':>7} {'':>7} {'':>7}"
        slot = f"{accesses / entry['results'] / SLOT:.3f}" if entry["results"] else "-"
        slot_row += f" {slot:>10} {'':>7} {'':>7} {'':>7}"
    print(f"{'SRAMs enabled in a mean cycle':<56}{row}")
    print(f"{'the same for one result every 5 cycles':<56}{slot_row}")

    for run, access in runs:
        for name in names:
            unused = access[name]["unused"]
            if any(unused.values()):
                parts = ", ".join(f"{key} {value:,}" for key, value in unused.items() if value is not None)
                print(f"unused reads of {name} in {run}: {parts} of {access[name]['reads']:,} reads")


def print_unused(totals, expected, source):
    print()
    print(f"unused reads in the allowed cycles of each SRAM group, against the table of {source}")
    heads = "".join(f" {run:>8} {'spec':>6}" for run, _ in totals)
    print(f"{'SRAMs':<17} {'cycles':<11}{heads}")
    for group, cycles in expected:
        row = "".join(f" {counted[(group, cycles)]:>8} {expected[(group, cycles)][run]:>6}"
                      for run, counted in totals)
        print(f"{group:<17} {cycles.replace('_', ' '):<11}{row}")
    bare = [group for group in GROUPS if not any(listed == group for listed, _ in expected)]
    if bare:
        print(f"no unused reads allowed: {', '.join(bare)}")


def print_power(runs, macros, period_ns, source):
    """Clock energy per edge from the ungated table, charged in the enabled cycles alone."""
    for _, access in runs:
        missing = sorted(set(access) - set(macros))
        if missing or len(macros) != len(access):
            raise Unusable(f"{source}: {len(macros)} macros, and {len(missing)} SRAMs of the logs missing "
                           f"({', '.join(missing[:3])})")
    print()
    print(f"SRAM power with gated clocks, from the clock energy of each macro in {source}")
    print(f"(every macro clocked in every cycle of {period_ns:.3f} ns, the period of the mode.sdc beside it),")
    print("charged in the enabled cycles, and its leakage")
    print(f"{'macro':<17} {'count':>5} {'energy/edge':>12} {'leakage':>9}")
    for macro in MACROS:
        rows = [value for value in macros.values() if value[0] == macro]
        energy = sum(row[1] for row in rows) / len(rows) * period_ns * 1e3
        leakage = sum(row[2] for row in rows) / len(rows) * 1e3
        print(f"{macro:<17} {len(rows):>5} {energy:>9.3f} pJ {leakage:>6.3f} mW")
    ungated = sum(value[1] + value[2] for value in macros.values()) * 1e3
    leakage = sum(value[2] for value in macros.values()) * 1e3
    print(f"{'run':<32} {'clock':>9} {'leakage':>9} {'total':>9}")
    for run, access in runs:
        clock = sum(macros[name][1] * (entry["reads"] + entry["writes"]) / entry["cycles"]
                    for name, entry in access.items()) * 1e3
        print(f"{run:<32} {clock:>6.2f} mW {leakage:>6.2f} mW {clock + leakage:>6.2f} mW")
        if next(iter(access.values()))["results"]:
            clock = sum(macros[name][1] * (entry["reads"] + entry["writes"]) / entry["results"] / SLOT
                        for name, entry in access.items()) * 1e3
            label = f"{run}, a result every 5 cycles"
            print(f"{label:<32} {clock:>6.2f} mW {leakage:>6.2f} mW {clock + leakage:>6.2f} mW")
    print(f"{'ungated, as in the table':<32} {ungated - leakage:>6.2f} mW {leakage:>6.2f} mW {ungated:>6.2f} mW")

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=LOG",
                        help="a bench log with one SRAM_ACCESS line per SRAM")
    parser.add_argument("--use", action="store_true", help="every SRAM must also have its SRAM_USE line")
    parser.add_argument("--spec", metavar="SPECIFICATION.rst",
                        help="the specification, whose section SRAM clock gating gives the allowed unused reads "
                             "of each SRAM group and run (needs --use)")
    parser.add_argument("--power", metavar="INSTANCES.tsv",
                        help="the sign-off power table of an ungated top, with mode.sdc beside it")
    arguments = parser.parse_args()
    if arguments.spec and not arguments.use:
        parser.error("--spec needs --use")

    runs = []
    faults = []
    try:
        for item in arguments.run:
            name, separator, log = item.partition("=")
            if not separator or not name or not log:
                raise Unusable(f"--run {item}: not NAME=LOG")
            access, found = read_log(log, arguments.use)
            runs.append((name, access))
            faults += found
            cycles = next(iter(access.values()))["cycles"] if access else 0
            print(f"run {name}: {log}, {len(access)} SRAMs, {cycles:,} cycles from the first core_clk edge "
                  f"after the release of core_rst_n to the end")
        if not faults and len({frozenset(access) for _, access in runs}) != 1:
            faults.append("runs: the logs name different SRAMs")
        if faults:
            for fault in faults:
                print(f"FAIL {fault}")
            return 1
        print()
        print_table(runs)
        if arguments.spec:
            expected = read_spec(arguments.spec, [run for run, _ in runs])
            totals = []
            for run, access in runs:
                found, counted = check_unused(run, access, expected)
                faults += found
                totals.append((run, counted))
            print_unused(totals, expected, arguments.spec)
        if arguments.power:
            macros, period_ns = read_power(arguments.power)
            print_power(runs, {plain(name): value for name, value in macros.items()}, period_ns,
                        arguments.power)
    except Unusable as error:
        print(f"FAIL read: {error}")
        return 1
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1
    checked = ", every unused read in an allowed cycle, as many as specified" if arguments.spec else ""
    print(f"PASS sram access: {sum(MACROS.values())} SRAMs in each of {len(runs)} runs{checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
