#!/bin/bash
set -uo pipefail

out=$(realpath -m "$1")
shift
root=$PWD
cases=$root/tests/cases/mutants
budget=${EQCHECK_BUDGET:-120}
threads=${THREADS:-3}
rounds=${PROOF_ROUNDS:-12}
check_timeout=${CHECK_TIMEOUT:-900}
export TMPDIR=/tmp
platform=$FLOW_HOME/platforms/ihp-sg13g2
cell_lib=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
failed=()

unit_files() {
  case $1 in
    xta_transform_view)
      echo rtl/xta_twiddle_address.sv rtl/xta_twiddle_map.sv rtl/xta_butterfly.sv rtl/xta_transform.sv \
        "$cases/transform_view.sv"
      ;;
    xta_capture_average_view)
      echo rtl/xta_capture.sv rtl/xta_average.sv "$cases/capture_average_view.sv"
      ;;
    xta_channel_view)
      python3 -c 'import json; print(" ".join(json.load(open("designs/xta_channel.json"))["files"]))'
      echo "$cases/memory_models.sv" "$cases/channel_view.sv"
      ;;
    xta_release_view)
      python3 -c 'import json; print(" ".join(json.load(open("designs/xta_channel.json"))["files"]))'
      echo rtl/xta_reset_sync.sv rtl/xta_reset_stage.sv "$cases/memory_models.sv" "$cases/release_view.sv"
      ;;
    xta_fill_check)
      echo rtl/xta_fill.sv
      ;;
    xta_top_view)
      python3 -c 'import glob, json
partition = set(json.load(open("designs/xta_channel.json"))["files"]) - {"rtl/xta_clock_gate.sv"}
print(" ".join(f for f in sorted(glob.glob("rtl/*.sv")) if f not in partition and f != "rtl/xta_async_fifo.sv"))'
      echo "$cases/memory_models.sv" "$cases/top_memory_models.sv" "$cases/top_fifo_cut.sv" "$cases/top_view.sv"
      ;;
    *)
      return 1
      ;;
  esac
}

# Reads one design, flattened, with the memory boxes turned into ports. The
# partition's gated clocks become logic on a clock that toggles at every step,
# so that no step of a proof can hold the clock still. At the top the
# partitions and the stream FIFOs are boxes too.
read_design() {
  local dir=$1 top=$2 name=$3 files=$4 extra=${5:-}
  local boxes=$cases/proof_boxes.v
  local clocking="async2sync"
  local formal="--ignore-assertions"
  local clocked=${top#xta_}
  clocked=${clocked%_view}_clocked
  if [ -f "$cases/$clocked.sv" ]; then
    files="$files $cases/$clocked.sv"
    top=xta_$clocked
    clocking="delete xta_proof_clock
read_rtlil $cases/proof_clock.il
flatten
clk2fflogic"
  fi
  if [ -n "$extra" ]; then
    formal=""
  fi
  if [ "$top" = xta_top_clocked ]; then
    boxes="$boxes $cases/top_boxes.v"
  fi
  cat <<EOF
read_verilog -sv -lib $boxes
read_slang --top $top $formal --single-unit $(cd "$dir" && echo $(realpath $files)) $cases/clock_gate_model.sv $extra
proc
flatten
memory_map
opt_clean
expose -evert t:xta_proof_array t:xta_proof_fifo_box t:xta_channel
$clocking
setundef -zero
setundef -init -zero
opt_clean
rename $top $name
design -stash $name
EOF
}

# READ CHECK
# The original partition carries a copy of the mutated wrapper beside the
# real one, on the same pins and the same macro output, and a checker that
# every reader of the wrapper takes the same word from both. The inputs are
# held to the sequences that the top drives. Until a reader takes a word that
# differs, the two designs cannot part, so a proof covers every port.
read_check() {
  local name=$1 work=$2 unit=$3 files=$4 check=$5 copy=$6 rules=$7
  local copy_file=$work/gate/rtl/$copy.sv
  local extra="$rules $cases/$check"
  if [ ! -f "$cases/$check" ] || { [ "$copy" != none ] && [ ! -f "$copy_file" ]; }; then
    echo "$name: no check $check or no module $copy to copy"
    return 1
  fi
  if [ "$copy" != none ]; then
    sed -e "s/^module $copy\b/module ${copy/xta_/xta_mutant_}/" -e 's/RM_IHPSG13_/xta_replay_RM_IHPSG13_/' \
      "$copy_file" > "$work/mutant_copy.sv"
    extra="$extra $work/mutant_copy.sv"
  fi
  if grep -q xta_shadow_port "$cases/$check"; then
    extra="$extra $cases/shadow_port.sv"
  fi
  # A check without a copy judges the mutated design itself
  local design=$work/gold
  if [ "$copy" = none ]; then
    design=$work/gate
  fi
  {
    read_design "$design" "$unit" checked "$files" "$extra"
    echo "design -load checked"
    echo "opt -full"
    echo "techmap"
    echo "opt -fast"
    echo "setundef -anyseq"
    echo "setundef -init -zero"
    echo "delete t:\$assert a:src=*/rtl/* %i"
    echo "delete t:\$assert a:src=*mutant_copy.sv* %i"
    echo "delete t:\$assume a:src=*/rtl/* %i"
    # At the top the input rules are what is proved
    if [ "$unit" = xta_top_view ]; then
      echo "chformal -assume2assert t:\$assume a:src=*channel_rules.sv* %i"
    fi
    echo "tee -o $work/formal_cells.txt select -count t:\$assert"
    echo "tee -a $work/formal_cells.txt select -count t:\$assume"
    echo "write_rtlil $work/checked.il"
  } > "$work/checked.ys"
  if ! (cd "$work" && yosys -q -l checked.log checked.ys > /dev/null 2>&1); then
    echo "$name: the checked design does not build (checked.log)"
    return 1
  fi
  local asserts assumes
  asserts=$(sed -n '1s/.*\b\([0-9][0-9]*\) objects.*/\1/p' "$work/formal_cells.txt")
  assumes=$(sed -n '2s/.*\b\([0-9][0-9]*\) objects.*/\1/p' "$work/formal_cells.txt")
  # At the top only the check itself may assume, of the partition boxes
  local least_assumes=1
  if [ "$unit" = xta_top_view ]; then
    least_assumes=0
  fi
  if [ "${asserts:-0}" -lt 1 ] || [ "${assumes:-0}" -lt $least_assumes ]; then
    echo "$name: the checker or the input rules are missing ($(tr '\n' ' ' < "$work/formal_cells.txt"))"
    return 1
  fi
  cat > "$work/check.sby" <<EOF
[options]
mode prove
multiclock on
aigsmt z3
timeout $check_timeout

[engines]
abc pdr

[script]
read_rtlil checked.il
hierarchy -top checked

[files]
$work/checked.il
EOF
  (cd "$work" && sby -f check.sby > check.out 2>&1)
  local rc=$?
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/check.out" | tail -1)
  echo "$name: read check ${status:-not finished} ($asserts assertions, $assumes input rules)"
  [ $rc -eq 0 ] && [ "$status" = PASS ]
}

for name in "$@"; do
  patch_file=$cases/$name.patch
  echo "== $name"
  if [ ! -f "$patch_file" ]; then
    echo "$name: no patch $patch_file"
    failed+=("$name")
    continue
  fi
  unit=$(sed -n 's/^Unit: //p' "$patch_file")
  steps=$(sed -n 's/^Steps: //p' "$patch_file")
  check=$(sed -n 's/^Check: //p' "$patch_file")
  copy=$(sed -n 's/^Copy: //p' "$patch_file")
  rules=$(sed -n 's/^Rules: //p' "$patch_file")
  reset_cycles=$(sed -n 's/^Reset cycles: //p' "$patch_file")
  files=$(unit_files "$unit") || { echo "$name: unknown unit '$unit'"; failed+=("$name"); continue; }
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work/gold" "$work/gate" "$work/in"
  cp -r rtl "$work/gold/"
  cp -r rtl "$work/gate/"
  # Only a check of the RTL as it stands, with no copy, comes without a diff
  if ! grep -q '^--- ' "$patch_file"; then
    if ! grep -q '^Check: ' "$patch_file" || ! grep -q '^Copy: none$' "$patch_file"; then
      echo "$name: the patch has no diff"
      failed+=("$name")
      continue
    fi
  elif ! patch -s -d "$work/gate" -p1 < "$patch_file"; then
    echo "$name: the patch does not apply"
    failed+=("$name")
    continue
  fi

  if [ -n "$check" ]; then
    # The partition's checks take the top's input rules, other units' checks
    # hold their rules themselves (Rules: none).
    if [ "$unit" = xta_channel_view ] && [ -z "$rules" ]; then
      rules=$cases/channel_rules.sv
    elif [ "$rules" = none ]; then
      rules=""
    elif [ -n "$rules" ]; then
      rules=$cases/$rules
    fi
    if [ -z "$copy" ] || { [ "$unit" = xta_channel_view ] && [ -z "$rules" ]; }; then
      echo "$name: a read check needs a Copy: line, and at the partition the input rules"
      failed+=("$name")
    elif ! read_check "$name" "$work" "$unit" "$files" "$check" "$copy" "$rules"; then
      failed+=("$name")
    fi
    continue
  fi

  # EQUIVALENCE TOOL
  # The mutated design is mapped to Yosys's gate cells, the candidate form
  # that eqcheck reads, with its x bits set to 0.
  (cd "$work/gold" && gatesyn ref --threads "$threads" --top "$unit" --lib "$cell_lib" \
      --blackbox xta_proof_array -o "$work/in/gold.v" $files "$cases/proof_boxes.v") \
      > "$work/ref_gold.log" 2>&1 \
    && (cd "$work/gate" && gatesyn ref --threads "$threads" --top "$unit" --lib "$cell_lib" \
      --blackbox xta_proof_array -o "$work/in/gate_words.v" $files "$cases/proof_boxes.v") > "$work/ref_gate.log" 2>&1 \
    && yosys -q -l "$work/candidate.log" -p "read_liberty -lib $cell_lib; read_verilog -lib $cases/proof_boxes.v;
        read_verilog -icells $work/in/gate_words.v; hierarchy -top $unit; techmap; setundef -zero; opt_clean;
        write_verilog -noattr -noexpr $work/in/gate.v" > /dev/null 2>&1
  ref_rc=$?
  eq_rc=5
  if [ "${MUTANT_EQCHECK:-1}" = 0 ]; then
    eq_rc=2
  elif [ $ref_rc -eq 0 ]; then
    # The reset leaves its synchronizer on a clock edge and is timed by
    # recovery and removal checks, so a reset that ends at an edge is taken as
    # ended after it (race: hold). The mutants have no clock or clear of their
    # own, and pulses are left to timing (control_rule: off).
    cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/gold.v', 'in/gold.v.boxes']
  - ['in/gate.v', 'in/gold.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$cell_lib']
coarse_cells: true
fine_cells: both
mode: reset
reset: {$(case $unit in xta_channel_view|xta_release_view) echo core_rst_n ;; *) echo rst_n ;; esac): 0}
reset_cycles: ${reset_cycles:-2}
race: hold
control_rule: off
clock: ['$(case $unit in xta_channel_view|xta_release_view) echo core_clk ;; *) echo clk ;; esac)']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equivalence.log'
EOF
    (cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
    eq_rc=$?
  fi
  if [ "${MUTANT_EQCHECK:-1}" = 0 ]; then
    echo "$name: eqcheck not run (MUTANT_EQCHECK=0)"
  else
    echo "$name: eqcheck exit $eq_rc ($(grep -o 'Verdict: .*' "$work/eqcheck.out" 2>/dev/null | cut -c1-160))"
  fi
  if [ $eq_rc -eq 0 ]; then
    continue
  elif [ $eq_rc -ne 2 ]; then
    failed+=("$name")
    continue
  fi

  # INDUCTION ON MATCHED SIGNALS
  # Signals that one round cannot prove equal are left unmatched in the next,
  # so that no round rests on an unproven match. A port is never left out.
  {
    read_design "$work/gold" "$unit" gold "$files"
    read_design "$work/gate" "$unit" gate "$files"
  } > "$work/designs.ys"
  : > "$work/unmatched.txt"
  verdict=undecided
  for round in $(seq 1 "$rounds"); do
    cat > "$work/equiv.ys" <<EOF
script $work/designs.ys
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
select -module gold
tee -q -o $work/ports.txt select -list x:*
select -clear
equiv_make -blacklist $work/unmatched.txt gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq $steps
equiv_induct -seq $steps
tee -o $work/status.txt equiv_status
EOF
    if ! (cd "$work" && yosys -q -l "equiv_$round.log" equiv.ys > /dev/null 2>&1); then
      verdict=crashed
      break
    fi
    unproven=$(sed -nE 's/^ *Unproven \$equiv .*: \\(.*)_gold( \[[0-9]+\])? \\.*/\1/p' "$work/status.txt" | sort -u)
    if grep -q 'Equivalence successfully proven' "$work/status.txt"; then
      verdict=proved
      break
    fi
    if [ -z "$unproven" ]; then
      verdict=unread
      break
    fi
    ports=$(sed 's#^gold/##' "$work/ports.txt")
    port_hit=$(comm -12 <(echo "$unproven") <(echo "$ports" | sort -u))
    if [ -n "$port_hit" ]; then
      verdict="differs at $(echo $port_hit)"
      break
    fi
    echo "$unproven" >> "$work/unmatched.txt"
    echo "$name: round $round leaves unmatched: $(echo $unproven)"
  done
  echo "$name: induction $verdict after $round rounds, $(wc -l < "$work/unmatched.txt") signals unmatched"
  if [ "$verdict" != proved ]; then
    failed+=("$name")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "MUTANT PROOFS FAIL: ${failed[*]}"
  exit 1
fi
echo "MUTANT PROOFS PASS: $*"
