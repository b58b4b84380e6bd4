#!/usr/bin/env bash
# Proves a level's synthesized netlist equal to its RTL with eqcheck.
# equiv.sh DESIGN RESULTS_DIR "RTL FILES" "MACRO LIBERTY FILES" "CLOCKS" "RESETS"
# The resets are active low.
set -euo pipefail
design=$1
results=$(readlink -f "$2")
rtl=$3
macros=$4
clocks=$5
resets=$6

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with copies of its inputs one folder below.
work=$results/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$results/1_synth.v" "$work/in/net.v"
cp -r "$results/synth_stages" "$work/in/stages"

libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT}_SS_nldm_2*)
lib_flags=$(for lib in $libs $macros; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top "$design" $lib_flags -o "$work/in/ref.v" --findings "$work/in/findings.txt" $rtl \
    > "$work/ref.log" 2>&1

quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$design'"
    echo "verilog_design2_top: '$design'"
    echo "liberty_files: [$(quoted $libs $macros)]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(quoted $clocks)]"
    echo "reset: {$(for reset in $resets; do printf '%s: 0, ' "$reset"; done | sed 's/, $//')}"
    echo "reset_cycles: 4"
    # With two clocks the pulse guard cannot run, so crossings stay unchecked here.
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 1800"
    echo "threads: ${THREADS:-8}"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
grep -o 'Verdict: [A-Z-]*[^:]*' eqcheck.log
