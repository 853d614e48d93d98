#!/usr/bin/env bash
# Equivalence of each changed module with release 1.3
# Usage: prove.sh OLD_RTL NEW_RTL [NAME MODULE PARAMETERS FILES...]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
old=$1
new=$2
shift 2
work=${WORK:-$here/work}
mkdir -p "$work"

prove() {
  local name=$1 top=$2 parameters=$3
  shift 3
  local files=("$@")
  local log=$work/$name.log
  echo "equiv: $name ($top $parameters)"
  for side in old new; do
    local folder=$old
    [[ $side == new ]] && folder=$new
    local sources=("$folder/router_pkg.sv" "$folder/secded_pkg.sv" "$here/clock_gate_box.sv")
    for file in "${files[@]}"; do
      if [[ $file == /* ]]; then sources+=("$file"); else sources+=("$folder/$file"); fi
    done
    if ! yosys -q -l "$work/$name.$side.read.log" -p "read_slang ${sources[*]} --top $top $parameters; proc; flatten; memory; opt_clean; write_json $work/$name.$side.json" >/dev/null 2>&1; then
      echo "equiv: FAIL $name, yosys could not read the $side RTL (see $work/$name.$side.read.log)"
      return 1
    fi
    local keep=""
    [[ $side == old ]] && keep=--keep-boxes
    if ! python3 "$here/gate_to_enable.py" "$work/$name.$side.json" "$work/$name.$side.enable.json" $keep > "$work/$name.$side.gates.log"; then
      cat "$work/$name.$side.gates.log"
      echo "equiv: FAIL $name, the $side gates could not be rewritten"
      return 1
    fi
    sed "s/^/equiv:   $side: /" "$work/$name.$side.gates.log" | tail -1
  done
  yosys -l "$log" -p "
    read_json $work/$name.old.enable.json; rename $top gold
    read_json $work/$name.new.enable.json; rename $top gate
    async2sync
    equiv_make -blacklist $here/unmatched.txt gold gate equiv
    hierarchy -top equiv
    equiv_simple -seq 4
    equiv_induct -seq 4
    equiv_status -assert" > /dev/null 2>&1
  local status=$?
  grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven and [0-9]+ are unproven|Equivalence successfully proven|unproven \\\$equiv" "$log" | tail -3 | sed 's/^ */equiv:   /'
  if [[ $status -ne 0 ]]; then
    echo "equiv: FAIL $name"
    return 1
  fi
  echo "equiv: pass $name"
}

passed=0
failed=0
check() {
  if prove "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

if [[ $# -gt 0 ]]; then
  check "$@"
else
  check receive_skid receive_skid "" receive_skid.sv
  check launch_stage launch_stage "" launch_queue.sv launch_stage.sv
  check output_stage output_stage "" output_stage.sv
  check merge_slot merge_slot "" merge_slot.sv
  check output_merge output_merge "" merge_choice.sv merge_slot.sv output_stage.sv output_merge.sv
  check output_merge_pop_last output_merge "-G POP_LAST=1" merge_choice.sv merge_slot.sv output_stage.sv output_merge.sv
  check spine_stage spine_stage "" spine_stage.sv
  check ahb_slave ahb_slave "" synchronizer.sv ahb_slave.sv
fi
echo "equiv: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
