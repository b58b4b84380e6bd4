#!/usr/bin/env bash
# Proves with eqcheck that a mutant of the RTL changes no output of TOP after reset.
# The mutant is synthesized, then its netlist is proved equal to the mutated RTL and to the original.
# mutant_proof.sh TOP WORK MUTATION.sed SDC "RTL FILES" "MACRO LIBERTY FILES" "CLOCKS" "RESETS" "CONSTANTS"
# The resets are active low and CONSTANTS are NAME=VALUE pairs of inputs held during the proof.
set -euo pipefail
top=$1
mkdir -p "$2"
work=$(readlink -f "$2")
mutation=$(readlink -f "$3")
sdc=$(readlink -f "$4")
rtl=$5
macros=$(for file in $6; do readlink -f "$file"; done)
clocks=$7
resets=$8
constants=$9

rm -rf "$work"
mkdir -p "$work/mutated"

# The sed script must change exactly one file, or the mutant is not the one named.
changed=0
mutated_rtl=
for file in $rtl; do
    copy=$work/mutated/$(basename "$file")
    sed -f "$mutation" "$file" > "$copy"
    if ! cmp -s "$file" "$copy"; then
        changed=$((changed + 1))
        diff "$file" "$copy" > "$work/mutation.diff" || true
    fi
    mutated_rtl="$mutated_rtl $copy"
done
if [ "$changed" -ne 1 ]; then
    echo "MUTANT PROOF ERROR: $(basename "$mutation") changed $changed files, not one"
    exit 1
fi

# Synthesis of the mutant, with the level's own script and constraints
mkdir -p "$work/net"
DESIGN=$top RESULTS_DIR=$work/net SDC_FILE=$sdc RTL_FILES="$mutated_rtl" MACRO_LIBS="$macros" RESETS="$resets" \
    THREADS=${THREADS:-4} gatesyn "$(dirname "$0")/synth.tcl" > "$work/net/1_synth.log" 2>&1 \
    || { tail -20 "$work/net/1_synth.log"; exit 1; }

libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT}_SS_nldm_2*)
lib_flags=$(for lib in $libs $macros; do printf -- '--lib %s ' "$lib"; done)
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }

# prove NAME "RTL FILES": the mutant's netlist against a reference written from RTL FILES
prove() {
    local dir=$work/$1
    mkdir -p "$dir/in"
    cp "$work/net/1_synth.v" "$dir/in/net.v"
    cp -r "$work/net/synth_stages" "$dir/in/stages"
    gatesyn ref --top "$top" $lib_flags -o "$dir/in/ref.v" --findings "$dir/in/findings.txt" $2 \
        > "$dir/ref.log" 2>&1 || { tail -5 "$dir/ref.log"; return 3; }
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(quoted $libs $macros)]"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: [$(quoted $clocks)]"
        echo "reset: {$(for reset in $resets; do printf '%s: 0, ' "$reset"; done | sed 's/, $//')}"
        echo "reset_cycles: 4"
        echo "unset_registers: chosen_after_reset"
        echo "constants: {$(for pair in $constants; do printf '%s: %s, ' "${pair%%=*}" "${pair##*=}"; done | sed 's/, $//')}"
        if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
            echo "control_rule: off"
        fi
        echo "hints: ['in/stages']"
        echo "budget_wall_s: ${BUDGET_S:-900}"
        echo "threads: ${THREADS:-4}"
        echo "report_json: 'report.json'"
    } > "$dir/job.yaml"
    local status=0
    (cd "$dir" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
    echo "  $1: $(grep -o 'Verdict: [A-Z-]*[^:]*' "$dir/eqcheck.log" | tail -1 || echo "no verdict (exit $status)")"
    return $status
}

# The netlist must also equal the mutated RTL, so that the proof is about the mutant.
# Exit 0 is a proof, 1 a difference (the trace is in the log), 2 no answer within the budget.
name=$(basename "$mutation" .sed)
status=0
prove to_original "$rtl" || status=$?
if [ $status -eq 0 ]; then
    prove to_mutant "$mutated_rtl" || status=$?
fi
case $status in
    0) echo "MUTANT PROVED $name: no output differs from the original after reset" ;;
    1) echo "MUTANT DIFFERS $name"; exit 1 ;;
    2) echo "MUTANT UNDECIDED $name: no answer, so no proof"; exit 1 ;;
    *) echo "MUTANT PROOF ERROR $name (exit $status)"; exit 1 ;;
esac
