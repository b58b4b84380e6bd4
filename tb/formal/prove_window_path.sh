#!/usr/bin/env bash
# Proves that the spine and a tile use win_data only in cycles with win_valid.
# prove_window_path.sh [BAD.sed] [WORK] [DEPTH] [TIMEOUT_S]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
bad=
name=window_path
if [ -n "${1:-}" ]; then
    bad=$(readlink -f "$1")
    name=window_path_$(basename "$bad" .sed)
fi
mkdir -p "${2:-$root/build/formal/$name}"
work=$(readlink -f "${2:-$root/build/formal/$name}")
# A bad case needs a base case of a few cycles to show its difference.
depth=${3:-$([ -n "$bad" ] && echo 16 || echo 4)}
timeout_s=${4:-1800}

rm -rf "$work"
mkdir -p "$work"

# sources of the path, in a copy that a bad case may change
sources="rtl/top/spine_regs.sv rtl/tile/tile_control.sv rtl/tile/tile_window.sv rtl/tile/pme_tile.sv"
for source in $sources; do
    cp "$root/$source" "$work/"
done
if [ -n "$bad" ]; then
    changed=0
    for source in $sources; do
        file=$work/$(basename "$source")
        sed -f "$bad" "$root/$source" > "$file"
        if ! cmp -s "$root/$source" "$file"; then
            diff "$root/$source" "$file" >> "$work/bad.diff" || true
            changed=1
        fi
    done
    if [ $changed -eq 0 ]; then
        echo "PROOF ERROR: $(basename "$bad") changes none of the path's sources"
        exit 1
    fi
fi
library="$root/sim/ICGx1_ASAP7_75t_R.sv $root/rtl/lib/pme_clock_gate.sv"
# The lanes and the accumulator are cut off at tile_window's outputs, which
# the claims cover. Their own state then follows from equal inputs.
tile_files="$work/tile_control.sv $work/tile_window.sv $here/tile_stubs.sv $work/pme_tile.sv"

# Every register of the two copies must stay equal, except the free-running
# copies of win_data, whose lemmas say where they are equal.
copies="spine_win_data tile_win_data u_window.win_data_q"
yosys -q -p "read_slang --no-implicit-memories $work/spine_regs.sv --top spine_regs; proc;
             tee -q -o $work/spine_registers.txt select -list t:\$*dff* %x:+[Q] t:\$*dff* %d;
             design -reset;
             read_slang --no-implicit-memories $library $tile_files --top pme_tile; proc; flatten;
             tee -q -o $work/tile_registers.txt select -list t:\$*dff* %x:+[Q] t:\$*dff* %d" > "$work/registers.log" 2>&1 \
    || { tail -5 "$work/registers.log"; exit 1; }
{
    echo "always @(posedge core_clk) begin"
    for part in spine tile; do
        sed "s#^[^/]*/##" "$work/${part}_registers.txt" | grep -v '^\$' | sort -u |
            while read -r register; do
                if printf '%s\n' $copies | grep -qxF -- "$register"; then
                    continue
                fi
                echo "  assert (u_${part}_first.$register == u_${part}_second.$register);"
            done
    done
    echo "end"
} > "$work/claims.svh"

files="$library $work/spine_regs.sv $tile_files $here/formal_clock_stub.sv $here/window_path_miter.sv"
{
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    echo "depth $depth"
    echo "timeout $timeout_s"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang --no-implicit-memories $(for file in $files; do printf '%s ' "$(basename "$file")"; done)--top window_path_miter"
    echo "read_verilog -formal -overwrite formal_clock.v"
    echo "prep -top window_path_miter"
    echo "zinit -all"
    echo "flatten"
    echo "opt -fast"
    echo "setundef -undriven -zero"
    echo "opt_clean"
    echo
    echo "[files]"
    for file in $files $here/formal_clock.v $here/window_path.svh $work/claims.svh; do echo "$file"; done
} > "$work/miter.sby"

start=$(date +%s)
status=0
(cd "$work" && sby -f miter.sby > miter.log 2>&1) || status=$?
result=$(grep -o 'DONE ([A-Z]*' "$work/miter.log" | tail -1 | sed 's/DONE (//' || true)
seconds=$(( $(date +%s) - start ))
echo "  miter: ${result:-no result} (exit $status) in $seconds s"
grep -o 'failed assertion.*' "$work/miter.log" | head -3 | sed 's/^/    /' || true

# A failed claim in the base case is a trace of legal inputs on which the
# copies differ. A failed lemma or an induction that does not close decides
# nothing.
case $result in
    PASS)
        echo "WINDOW PATH PROVED $name in $seconds s: nothing but the copies of win_data differs" ;;
    FAIL)
        if grep -q 'failed assertion.*\(window_path_miter.sv\|claims.svh\)' "$work/miter.log"; then
            echo "WINDOW PATH DIFFERS $name in $seconds s: trace in $work/miter/engine_0"
        else
            echo "WINDOW PATH UNDECIDED $name after $seconds s: a lemma failed"
        fi
        exit 1 ;;
    *)
        echo "WINDOW PATH UNDECIDED $name after $seconds s"
        exit 1 ;;
esac
