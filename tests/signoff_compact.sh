#!/bin/bash
# the whole sign-off of the compact derivative: the command on every check,
# then the project's own scripts with their faults, then the hand-off views
# The derivative's sign-off runs beside its own checks, each a make of its own
# with LEVEL=compact, one at a time. Each step's output goes to
# build/signoff_logs_compact/NAME.log.
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
build=build/compact
logs=build/signoff_logs_compact
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
failed_names=""
compact=(make --no-print-directory LEVEL=compact)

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

# A step that needs the final database fails at once without it, rather than
# have its make target build the layout a second time.
if [ ! -f "$build/6_final.odb" ]; then
  echo "no final database ($build/6_final.odb): make signoff-compact builds it first"
  exit 1
fi

# only a whole run that ends in SIGNOFF PASS signs the derivative off
signoff_compact() {
  local jobs="$1"
  signoff run signoff/fpa_compact.toml -j "$jobs" --out build/signoff/compact_full ${SIGNOFF_ARGS:-}
  local status=$?
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$logs/signoff_fpa_compact.log" | grep -q "^SIGNOFF PASS"
}

jobs=$(( threads > 4 ? threads / 2 : 2 ))
side=$(( threads - jobs > 2 ? threads - jobs : 2 ))
start=$SECONDS
signoff_compact "$jobs" > "$logs/signoff_fpa_compact.log" 2>&1 &
signoff_pid=$!

step four_state env FOUR_STATE_RTL="$build/rtl" FOUR_STATE_OUT=build/four_state_compact tests/four_state/run.sh
step four_state_fault bash -c "! FOUR_STATE_RTL=$build/rtl FOUR_STATE_OUT=build/four_state_compact_fault tests/four_state/run.sh +no_reset"
step scan_shift "${compact[@]}" scan-sim-final THREADS="$side"
step scan_shift_fault "${compact[@]}" scan-sim-fault THREADS="$side"
step targets "${compact[@]}" targets THREADS="$side"
step targets_fault "${compact[@]}" targets-fault THREADS="$side"
step cells "${compact[@]}" cells THREADS="$side"
step cells_fault "${compact[@]}" cells-fault THREADS="$side"
step clocks "${compact[@]}" clocks-final THREADS="$side"
step clocks_fault "${compact[@]}" clocks-fault THREADS="$side"
step utilization "${compact[@]}" utilization-final THREADS="$side"
step utilization_fault "${compact[@]}" utilization-fault THREADS="$side"
step views "${compact[@]}" views THREADS="$side"

wait "$signoff_pid"
record signoff_fpa_compact $? $((SECONDS - start))

grep -h "^SIGNOFF" "$logs"/signoff_fpa_compact.log
echo "failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
