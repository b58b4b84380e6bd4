#!/usr/bin/env bash
# Proves that a mutant of the window loader or the reference patch changes no output under the top's input conditions.
# prove.sh loader|patch MUTATION.sed WORK [DEPTH] [TIMEOUT_S], PROOF_THREADS jobs at once (4)
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
scope=$1
mutation=$(readlink -f "$2")
mkdir -p "$3"
work=$(readlink -f "$3")
depth=${4:-24}
timeout_s=${5:-1800}

case $scope in
    loader) module=window_loader ;;
    patch)  module=ref_patch ;;
    *) echo "PROOF ERROR: unknown scope $scope"; exit 1 ;;
esac
name=$(basename "$mutation" .sed)
source=$root/rtl/top/$module.sv
lemmas=$here/$name.svh

rm -rf "$work"
mkdir -p "$work"

# The sed script must change the module, or the proof is about the original.
sed -f "$mutation" "$source" > "$work/mutated.sv"
if cmp -s "$source" "$work/mutated.sv"; then
    echo "PROOF ERROR: $name does not change $module"
    exit 1
fi
diff "$source" "$work/mutated.sv" > "$work/mutation.diff" || true
sed "s/^module $module\b/module ${module}_mutant/" "$work/mutated.sv" > "$work/${module}_mutant.sv"

# Every register of the two copies must stay equal, except those that the
# mutant's lemma file names on its 'differs' line.
yosys -q -p "read_slang --no-implicit-memories $root/sim/ICGx1_ASAP7_75t_R.sv $root/rtl/lib/pme_clock_gate.sv $source --top $module;
             proc; tee -q -o $work/registers.txt select -list t:\$*dff* %x:+[Q] t:\$*dff* %d" > "$work/registers.log" 2>&1 \
    || { tail -5 "$work/registers.log"; exit 1; }
differs=
compare=
if [ -f "$lemmas" ]; then
    differs=$(sed -n 's#^// differs: ##p' "$lemmas")
    compare=$(sed -n 's#^// compare: ##p' "$lemmas")
fi

# A lemma file may weaken the output comparison of the loader miter to what
# the tiles use, and the verdict then says so.
defines=
case $scope:$compare in
    *:) ;;
    "loader:win_data with win_valid") defines="-D VALID_WIN_DATA" ;;
    *) echo "PROOF ERROR: $name asks for a comparison that $scope does not have: $compare"; exit 1 ;;
esac
# The register claims belong to the miter job, or to the numbered lemma job
# that the lemma file names on its 'register job' line.
register_job=
if [ -f "$lemmas" ]; then
    register_job=$(sed -n 's#^// register job: ##p' "$lemmas")
fi
{
    if [ -n "$register_job" ]; then
        echo "\`ifdef LEMMA_$register_job"
        echo '  `define REGISTER_CLAIM(property) assert (property)'
        echo "\`elsif PROVED_$register_job"
        echo '  `define REGISTER_CLAIM(property) assume (property)'
        echo '`else'
        echo '  `define REGISTER_CLAIM(property)'
        echo '`endif'
        claim='`REGISTER_CLAIM('
    else
        echo '`ifndef LEMMA'
        claim='assert ('
    fi
    echo "always @(posedge core_clk) begin"
    sed "s#^$module/##" "$work/registers.txt" | grep -v '^\$' | sed 's/^\(g_[^.]*\.[^.]*\).*/\1/; t; s/\..*//' | sort -u |
        while read -r register; do
            if printf '%s\n' $differs | grep -qxF -- "$register"; then
                continue
            fi
            echo "  ${claim}u_original.$register == u_mutant.$register);"
        done
    echo "end"
    [ -n "$register_job" ] || echo '`endif'
    if [ -f "$lemmas" ]; then
        cat "$lemmas"
    fi
} > "$work/proof.svh"

files="$root/sim/ICGx1_ASAP7_75t_R.sv $root/rtl/lib/pme_clock_gate.sv $source $work/${module}_mutant.sv
       $here/formal_clock_stub.sv $here/${scope}_env.sv $here/${scope}_miter.sv"

# write_job NAME ENGINE [DEFINE]
# Every register starts from zero, the checker's included, and the first
# cycles are reset cycles by assumption.
write_job() {
    {
        echo "[options]"
        echo "mode prove"
        echo "multiclock on"
        echo "depth $depth"
        echo "timeout $timeout_s"
        echo
        echo "[engines]"
        echo "$2"
        echo
        echo "[script]"
        echo "read_slang --no-implicit-memories ${3:-} $defines $(for file in $files; do printf '%s ' "$(basename "$file")"; done)--top ${scope}_miter"
        echo "read_verilog -formal -overwrite formal_clock.v"
        echo "prep -top ${scope}_miter"
        echo "zinit -all"
        echo "flatten"
        echo "techmap t:\$shiftx t:\$bmux t:\$bwmux t:\$demux"
        echo "opt -fast"
        echo "setundef -undriven -zero"
        echo "opt_clean"
        echo
        echo "[files]"
        for file in $files $here/formal_clock.v $work/proof.svh; do echo "$file"; done
    } > "$work/$1.sby"
}

# run NAME: prints the verdict and returns 0 for a proof, 1 for a difference, 2 otherwise
run() {
    local start status=0 result
    start=$(date +%s)
    (cd "$work" && sby -f "$1.sby" > "$1.log" 2>&1) || status=$?
    result=$(grep -o 'DONE ([A-Z]*' "$work/$1.log" | tail -1 | sed 's/DONE (//' || true)
    echo "  $1: ${result:-no result} (exit $status) in $(( $(date +%s) - start )) s"
    case $result in
        PASS) return 0 ;;
        FAIL)
            grep -o 'failed assertion.*' "$work/$1.log" | head -3 | sed 's/^/    /'
            # Only a failed output comparison is a difference. A failed lemma
            # says that the proof's own claims are wrong, which decides nothing.
            if grep -q "failed assertion.*${scope}_miter.sv" "$work/$1.log"; then
                return 1
            fi
            return 2 ;;
        *)    return 2 ;;
    esac
}

start=$(date +%s)
status=0
lemma_jobs=
if [ -f "$lemmas" ]; then
    lemma_jobs=$( (grep -o 'LEMMA_[0-9]*' "$lemmas" || true; echo "$register_job") | sed 's/LEMMA_//' | sort -n -u | tr '\n' ' ')
    lemma_jobs=${lemma_jobs# }
fi
if [ -n "$lemma_jobs" ]; then
    # Numbered lemma jobs: job N asserts its own claims and assumes those of
    # the jobs before it, and the miter job assumes them all. No job waits
    # for another's result, so up to PROOF_THREADS of them run at once.
    proved=
    for job in $lemma_jobs; do
        engine=$(sed -n "s#^// lemma $job engine: ##p" "$lemmas")
        [ -n "$engine" ] || engine=$(sed -n 's#^// lemma engine: ##p' "$lemmas")
        write_job lemma_$job "${engine:-abc pdr}" "-D LEMMA -D LEMMA_$job$proved"
        proved="$proved -D PROVED_$job"
    done
    write_job miter "smtbmc yices" "$proved"

    threads=${PROOF_THREADS:-4}
    for job in $lemma_jobs miter; do
        [ "$job" = miter ] || job=lemma_$job
        while [ "$(jobs -pr | wc -l)" -ge "$threads" ]; do
            wait -n || true
        done
        { status=0; run $job > "$work/$job.verdict" 2>&1 || status=$?; echo $status > "$work/$job.status"; } &
    done
    wait
    for job in $lemma_jobs; do
        cat "$work/lemma_$job.verdict"
        [ "$(cat "$work/lemma_$job.status")" -eq 0 ] || status=2
    done
    cat "$work/miter.verdict"

    # A difference counts only where every lemma that the miter job assumed
    # is proved.
    if [ $status -eq 0 ]; then
        status=$(cat "$work/miter.status")
    fi
elif [ -f "$lemmas" ] && grep -q '^`ifdef LEMMA' "$lemmas"; then
    # PDR unless the lemma file names another engine, such as k-induction
    # for hand-written invariants
    engine=$(sed -n 's#^// lemma engine: ##p' "$lemmas")
    write_job lemma "${engine:-abc pdr}" "-D LEMMA"
    run lemma || status=$?
    if [ $status -eq 1 ]; then
        status=2
    fi
    if [ $status -eq 0 ]; then
        write_job miter "smtbmc yices"
        run miter || status=$?
    fi
else
    write_job miter "smtbmc yices"
    run miter || status=$?
fi
seconds=$(( $(date +%s) - start ))

compared=
if [ -n "$compare" ]; then
    compared=" ($compare)"
fi
case $status in
    0) echo "MUTANT PROVED $name at $module in $seconds s: no output differs$compared" ;;
    1) echo "MUTANT DIFFERS $name at $module in $seconds s: trace in $work/miter/engine_0"; exit 1 ;;
    *) echo "MUTANT UNDECIDED $name at $module after $seconds s"; exit 1 ;;
esac
