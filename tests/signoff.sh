#!/bin/bash
# the whole sign-off of both revisions: the command on every check, then the project's own scripts
# The base's sign-off runs while the ECO is built on the base's routed
# database and then the own checks and views of the base run, one make at a
# time, since two makes at once could race on the same stamps; the ECO's
# sign-off and its own checks follow. Each step's output
# goes to build/signoff_logs/NAME.log.
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
build="${BUILD:-build/fpa}"
eco=build/eco
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
failed_names=""

record() {
  local name="$1" status="$2" seconds="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed, $seconds s"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "=== $name: FAILED, $seconds s (log $logs/$name.log)"
  fi
}

step() {
  local name="$1"
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# only a whole run that ends in SIGNOFF PASS signs a revision off
signoff_all() {
  local config="$1" out="$2" jobs="$3"
  signoff run "signoff/$config.toml" -j "$jobs" --out "build/signoff/$out" ${SIGNOFF_ARGS:-}
  local status=$?
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$logs/signoff_$config.log" | grep -q "^SIGNOFF PASS"
}

# base sign-off beside the ECO's build and the base's own checks
base_jobs=$(( threads > 4 ? threads / 2 : 2 ))
side=$(( threads - base_jobs > 4 ? threads - base_jobs : 4 ))
start=$SECONDS
signoff_all fpa full "$base_jobs" > "$logs/signoff_fpa.log" 2>&1 &
base_pid=$!
step eco_function make eco-function THREADS="$side"

# own checks on the base
step four_state tests/four_state/run.sh
step four_state_fault bash -c '! tests/four_state/run.sh +no_reset'
step scan_shift make scan-sim-final THREADS="$side"
step scan_shift_fault make scan-sim-fault THREADS="$side"
step targets make targets THREADS="$side"
step targets_fault make targets-fault THREADS="$side"
step cells make cells THREADS="$side"
step cells_fault make cells-fault THREADS="$side"
step clocks make clocks-final THREADS="$side"
step clocks_fault make clocks-fault THREADS="$side"
step utilization make utilization-final THREADS="$side"
step utilization_fault make utilization-fault THREADS="$side"
step views make views THREADS="$side"

wait "$base_pid"
record signoff_fpa $? $((SECONDS - start))
step signoff_fpa_eco signoff_all fpa_eco eco_full "$threads"

# A step that needs the ECO's final database fails at once without it,
# rather than have its make target build the ECO stage a second time.
eco_step() {
  local name="$1"
  shift
  if [ -f "$eco/6_final.odb" ]; then
    step "$name" "$@"
  else
    echo "no ECO final database ($eco/6_final.odb): the ECO stage did not write one" > "$logs/$name.log"
    record "$name" 1 0
  fi
}

# own checks on the ECO
step eco_patch_fault make eco-patch-fault
eco_step eco_taps_fault make eco-taps-fault
step eco_four_state env FOUR_STATE_RTL="$eco/rtl" tests/four_state/run.sh
eco_step eco_scan_shift make scan-sim-eco THREADS="$threads"
eco_step eco_cells env TARGET_DB="$eco/6_final.odb" openroad -exit -no_init tests/targets/check_cells.tcl
eco_step eco_clocks make clocks-eco THREADS="$threads"
eco_step eco_utilization env UTIL_DB="$eco/6_final.odb" openroad -exit -no_init tests/utilization/check_utilization.tcl
eco_step eco_macros make macros-eco
eco_step eco_macros_fault make macros-eco-fault

# hand-off views of the ECO
eco_step views_eco make views-eco THREADS="$threads"

grep -h "^SIGNOFF" "$logs"/signoff_fpa*.log
echo "failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
