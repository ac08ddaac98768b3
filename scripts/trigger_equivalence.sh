#!/usr/bin/env bash
# usage: scripts/trigger_equivalence.sh OUT RELEASE_COMMIT
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
release=$2
cases=$root/tests/cases/trigger
rm -rf "$1" && mkdir -p "$1"
out=$(cd "$1" && pwd)
failed=0

# FRONT END
# $(1) folder, $(2) the front end's source, $(3) the outcome expected
front_end() {
    local dir=$out/$1
    mkdir -p "$dir"
    cp "$2" "$dir/xta_pair_input.sv"
    cp "$cases/pair_flags_release14.sv" "$cases/pair_input_equal.sv" "$cases/pair_input.sby" "$dir/"
    (cd "$dir" && timeout 900 sby -f pair_input.sby > sby.log 2>&1)
    local status=$?
    if [ "$3" = pass ]; then
        if [ $status -eq 0 ] && grep -q "DONE (PASS" "$dir/sby.log"; then
            echo "PASS  front end equal to release 1.4's on every edge after a reset ($(grep -o 'successful proof by [a-z-]*' "$dir/sby.log"))"
        else
            echo "FAIL  front end proof ended with $status, see $dir/sby.log"; failed=1
        fi
    else
        if [ $status -eq 2 ] && grep -q "failed assertion" "$dir/sby.log"; then
            echo "PASS  faulty front end ($1) fails the proof as it must"
        else
            echo "FAIL  faulty front end ($1) ended with $status and no counterexample, see $dir/sby.log"; failed=1
        fi
    fi
}

front_end front "$root/rtl/xta_pair_input.sv" pass
sed 's/above_last <= loaded & above\[3\];/above_last <= above[3];/' "$root/rtl/xta_pair_input.sv" > "$out/front_unloaded.sv"
if cmp -s "$root/rtl/xta_pair_input.sv" "$out/front_unloaded.sv"; then
    echo "FAIL  the faulty front end could not be written"; failed=1
else
    front_end front_unloaded "$out/front_unloaded.sv" fail
fi

# SEQUENCER
# Same registers in both, so the proof matches them by name.
if ! git -C "$root" show "$release:rtl/xta_sequencer.sv" > "$out/sequencer_release14.sv" 2> "$out/git.log"; then
    echo "FAIL  release $release's sequencer is not in this checkout's history, see $out/git.log"; exit 1
fi
sed -i 's/^module xta_sequencer (/module xta_sequencer_release14 (/' "$out/sequencer_release14.sv"

# $(1) folder, $(2) the sequencer's source, $(3) the outcome expected
sequencer() {
    local dir=$out/$1
    mkdir -p "$dir"
    cat > "$dir/equal.ys" <<SCRIPT
read_verilog -sv $out/sequencer_release14.sv
read_verilog -sv $2
prep
memory
opt_clean
async2sync
equiv_make xta_sequencer_release14 xta_sequencer equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT
    (cd "$dir" && timeout 900 yosys -q -l equal.log equal.ys > /dev/null 2>&1)
    local status=$?
    local cells
    cells=$(grep -o 'Of those cells [0-9]* are proven and [0-9]* are unproven' "$dir/equal.log" | tail -1)
    if [ "$3" = pass ]; then
        if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$dir/equal.log"; then
            echo "PASS  sequencer equal to release 1.4's ($cells)"
        else
            echo "FAIL  sequencer proof ended with $status ($cells), see $dir/equal.log"; failed=1
        fi
    else
        if [ $status -ne 0 ] && grep -q "unproven \$equiv cells" "$dir/equal.log"; then
            echo "PASS  faulty sequencer ($1) fails the proof as it must ($cells)"
        else
            echo "FAIL  faulty sequencer ($1) ended with $status, see $dir/equal.log"; failed=1
        fi
    fi
}

sequencer sequencer "$root/rtl/xta_sequencer.sv" pass
sed 's/(trigger_half ? opens\[1\] : opens\[0\])/(trigger_half ? opens[0] : opens[1])/' "$root/rtl/xta_sequencer.sv" > "$out/sequencer_swapped.sv"
if cmp -s "$root/rtl/xta_sequencer.sv" "$out/sequencer_swapped.sv"; then
    echo "FAIL  the faulty sequencer could not be written"; failed=1
else
    sequencer sequencer_swapped "$out/sequencer_swapped.sv" fail
fi

exit $failed
