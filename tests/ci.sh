#!/bin/bash
# the checks that run on every landing; each one is counted
# The function checks and the flow through placement share no file, so they
# run side by side, each group in order; every step's output goes to its own
# log, which is printed when the step ends.
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

step() {
  local name="$1"
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed" > "$logs/$name.status"
  else
    echo "FAILED" > "$logs/$name.status"
  fi
  { echo "=== $name"; cat "$logs/$name.log"; echo "=== $name: $(cat "$logs/$name.status")"; }
}

signoff_only() {
  local out="$1"
  shift
  signoff_config fpa "$out" "$@"
}

signoff_config() {
  local config="$1" out="$2"
  shift 2
  signoff run "signoff/$config.toml" -j "$threads" --out "build/signoff/$out" "$@" | tee "build/ci_$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "build/ci_$out.log" | grep -qE "SIGNOFF (PASS|OPEN|PARTIAL)"
}

function_group() {
  step model_tests python3 -m unittest discover -s model
  step four_state tests/four_state/run.sh
  step four_state_fault bash -c '! tests/four_state/run.sh +no_reset >/dev/null'
  step function signoff_only function --only lock,design,bench,mutants,coverage
  step bank_writes tb/checks.sh bank_writes
  step bench_faults tb/checks.sh faults
  step eco_patch_fault make eco-patch-fault
  step route_overflow tclsh tests/route/overflow_check.tcl
}

flow_group() {
  step flow make place THREADS="$flow_threads"
  step early signoff_only early --early build/fpa/3_2_detail_place.odb
  step targets make targets
  step targets_fault make targets-fault
}

# the compact derivative: its RTL, function and bench, then its flow through
# global placement, its constraints and taps on the placed database, and the
# floorplan and scan targets with their fault
compact_group() {
  step compact_rtl make rtl-compact
  step compact_function signoff_config fpa_compact compact_function --only lock,design,bench
  step compact_bank_writes tb/checks.sh compact
  step compact_flow make place-compact THREADS="$flow_threads"
  step compact_early signoff_config fpa_compact compact_early --early build/compact/3_2_detail_place.odb
  step compact_targets make LEVEL=compact targets
  step compact_targets_fault make LEVEL=compact targets-fault
}

# the two flows share the threads
flow_threads=$(( threads > 2 ? threads / 2 : 1 ))
function_group &
function_pid=$!
compact_group &
compact_pid=$!
flow_group
wait "$function_pid"
wait "$compact_pid"

steps="model_tests four_state four_state_fault function bank_writes bench_faults eco_patch_fault route_overflow flow early targets targets_fault"
steps="$steps compact_rtl compact_function compact_bank_writes compact_flow compact_early compact_targets compact_targets_fault"
passed=0
failed=0
failed_names=""
for name in $steps; do
  if [ "$(cat "$logs/$name.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
done
echo "failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
