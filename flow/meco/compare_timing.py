#!/usr/bin/env python3
"""The metal ECO stage's timing beside sign-off's, endpoint by endpoint.

compare_timing.py LIMIT_PS STAGE_TSV SIGNOFF_TSV [FLOW_TSV] [--show N]

STAGE_TSV and FLOW_TSV are endpoint tables that flow/meco/timing.tcl writes
(side, slack in ps, endpoint, startpoint, touched), and SIGNOFF_TSV is the
sta.tsv of one mode and corner of a sign-off run, whose 'slack' rows give
each endpoint's worst slack in ns. Each table may hold an endpoint more than
once (one row a path group); the worst row counts.

Sign-off's output rows ('output setup', 'output hold') count the port
budgets on sign-off's own terms and read about 52 ps apart from the timer's
slack at every output port, so the output ports are left out on both sides.
For setup (max) and hold (min) it prints, with the slack of each reading:
  - the worst endpoint of each path class, by sign-off's startpoint and
    endpoint, in the order of the leakage ECO's classes;
  - the worst endpoint among the mask registers and their clock gates;
  - the SRAM read path into u_line_buffer.g_reference_data[5].held[26];
  - every endpoint of a path through the touched nets: how many, the largest
    difference, and the N worst by sign-off.
It fails when the stage and sign-off differ by more than LIMIT_PS at any of
these endpoints, when an endpoint is in one table and not in the other, or
when a table is missing, empty or has a line that it cannot read.
"""
import re
import sys

CLASSES = [
    ("tile", lambda s, e: s.startswith("u_tile_") or e.startswith("u_tile_")),
    ("sram", lambda s, e: ".u_ram/" in s or ".u_ram/" in e),
    ("ports", lambda s, e: "/" not in s or "/" not in e),
    ("error_read", lambda s, e: any(x.startswith("u_csr.read_data") for x in (s, e))),
    ("error_line", lambda s, e: any(re.match(
        r"u_csr\.line_error_flag|u_stream_in\.row|u_stream_in\.line_error|"
        r"u_csr\.u_request_sync\.stage2|u_csr\.hold_", x) for x in (s, e))),
    ("loop", lambda s, e: any(x.startswith(("u_hyp_gen.", "u_min12.")) for x in (s, e))),
    ("other", lambda s, e: True),
]
MASK = re.compile(r"^u_csr\.g_mask\[\d+\]\.")
SRAM_READ = "u_line_buffer.g_reference_data[5].held[26]$_DFF_P_/D"


def fail(message):
    print(f"FAIL compare: {message}")
    sys.exit(1)


def read_stage(path):
    """{side: {endpoint: (slack_ps, startpoint, touched)}}"""
    table = {"max": {}, "min": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in table or fields[4] not in ("0", "1"):
            fail(f"{path}:{number}: unread line: {line[:120]}")
        side, slack, end, start, touched = fields
        try:
            slack = float(slack)
        except ValueError:
            fail(f"{path}:{number}: unread slack: {line[:120]}")
        old = table[side].get(end)
        flag = touched == "1" or (old is not None and old[2])
        if old is None or slack < old[0]:
            table[side][end] = (slack, start, flag)
        else:
            table[side][end] = (old[0], old[1], flag)
    if not table["max"] or not table["min"]:
        fail(f"{path}: no setup or no hold endpoints")
    return table


def read_signoff(path):
    """sta.tsv: slack rows, ns, to {side: {endpoint: (slack_ps, startpoint)}},
    and the output ports, whose rows are left out"""
    table = {"max": {}, "min": {}}
    outputs = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in table:
            fail(f"{path}:{number}: unread slack line: {line[:120]}")
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: unread slack: {line[:120]}")
        end, start = fields[5], fields[6]
        if fields[2].startswith("output "):
            outputs.add(end)
            continue
        old = table[fields[1]].get(end)
        if old is None or slack < old[0]:
            table[fields[1]][end] = (slack, start)
    if not table["max"] or not table["min"]:
        fail(f"{path}: no setup or no hold slack rows")
    return table, outputs


def main():
    args = sys.argv[1:]
    show = 10
    if "--show" in args:
        index = args.index("--show")
        show = int(args[index + 1])
        del args[index:index + 2]
    if len(args) not in (3, 4):
        print(__doc__)
        sys.exit(2)
    limit = float(args[0])
    stage = read_stage(args[1])
    signoff, outputs = read_signoff(args[2])
    flow = read_stage(args[3]) if len(args) == 4 else None
    for table in (stage, flow) if flow is not None else (stage,):
        for side in table:
            for end in outputs:
                table[side].pop(end, None)
    worst_difference = 0.0
    compared = 0

    def row(label, side, end):
        nonlocal worst_difference, compared
        if end not in stage[side]:
            fail(f"{side} {end}: in sign-off's table and not in the stage's")
        mine, start = stage[side][end][0], signoff[side][end][1]
        theirs = signoff[side][end][0]
        difference = mine - theirs
        worst_difference = max(worst_difference, abs(difference))
        compared += 1
        text = f"  {label:<12} {end}  from {start}\n    stage {mine:8.1f}  sign-off {theirs:8.1f}  difference {difference:+6.1f}"
        if flow is not None and end in flow[side]:
            text += f"  flow {flow[side][end][0]:8.1f}"
        return text

    for side, name in (("max", "setup"), ("min", "hold")):
        missing = set(stage[side]) ^ set(signoff[side])
        if missing:
            example = sorted(missing)[0]
            fail(f"{name}: {len(missing)} endpoints in one table only, such as {example}")
        print(f"{name}, ps")
        by_class = {}
        for end, (slack, start) in signoff[side].items():
            for label, test in CLASSES:
                if test(start, end):
                    if label not in by_class or slack < signoff[side][by_class[label]][0]:
                        by_class[label] = end
                    break
        for label, _ in CLASSES:
            if label in by_class:
                print(row(label, side, by_class[label]))
        masks = [end for end in signoff[side] if MASK.match(end)]
        if not masks:
            fail(f"{name}: no mask register endpoint")
        print(row("mask", side, min(masks, key=lambda end: signoff[side][end][0])))
        if SRAM_READ not in signoff[side]:
            fail(f"{name}: no endpoint {SRAM_READ}")
        print(row("sram read", side, SRAM_READ))
        touched = [end for end, value in stage[side].items() if value[2]]
        if not touched:
            fail(f"{name}: no endpoint of a path through the touched nets")
        differences = [abs(stage[side][end][0] - signoff[side][end][0]) for end in touched]
        worst_difference = max(worst_difference, max(differences))
        compared += len(touched)
        print(f"  touched: {len(touched)} endpoints, largest difference {max(differences):.1f} ps, "
              f"{sum(d > limit for d in differences)} over {limit:g} ps; the {show} worst by sign-off:")
        for end in sorted(touched, key=lambda end: signoff[side][end][0])[:show]:
            print(row("touched", side, end))
        every = max(abs(stage[side][end][0] - signoff[side][end][0]) for end in signoff[side])
        worst_difference = max(worst_difference, every)
        compared += len(signoff[side])
        print(f"  every endpoint: {len(signoff[side])}, largest difference {every:.1f} ps")
    verdict = "PASS" if worst_difference <= limit else "FAIL"
    print(f"{verdict} compare: {compared} endpoints, largest difference between the stage and sign-off "
          f"{worst_difference:.1f} ps, limit {limit:g} ps")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
