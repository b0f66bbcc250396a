#!/bin/bash
# the whole sign-off of a built design: the command on every check, then the project's own scripts
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
build="${BUILD:-build/fpa}"
passed=0
failed=0
failed_names=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "=== $name: FAILED"
  fi
}

# only a whole run that ends in SIGNOFF PASS signs the design off
signoff_all() {
  signoff run signoff/fpa.toml -j "$threads" --out build/signoff/full | tee build/signoff_full.log
  [ "${PIPESTATUS[0]}" -eq 0 ] && tail -n 1 build/signoff_full.log | grep -q "^SIGNOFF PASS"
}

mkdir -p build
step signoff signoff_all
step four_state tests/four_state/run.sh
step four_state_fault bash -c '! tests/four_state/run.sh +no_reset >/dev/null'
step scan_shift make scan-sim-final THREADS="$threads"
step scan_shift_fault make scan-sim-fault THREADS="$threads"
step targets make targets THREADS="$threads"
step targets_fault make targets-fault THREADS="$threads"
step cells make cells THREADS="$threads"
step cells_fault make cells-fault THREADS="$threads"
step clocks make clocks-final THREADS="$threads"
step clocks_fault make clocks-fault THREADS="$threads"
step utilization make utilization-final THREADS="$threads"
step utilization_fault make utilization-fault THREADS="$threads"

echo "failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
