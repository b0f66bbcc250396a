#!/bin/bash
# the checks that run on every landing, in order; each one is counted
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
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

signoff_only() {
  local out="$1"
  shift
  signoff run signoff/fpa.toml -j "$threads" --out "build/signoff/$out" "$@" | tee "build/ci_$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "build/ci_$out.log" | grep -qE "SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build
step model_tests python3 -m unittest discover -s model
step four_state tests/four_state/run.sh
step four_state_fault bash -c '! tests/four_state/run.sh +no_reset >/dev/null'
step function signoff_only function --only lock,design,bench,mutants,coverage
step flow make place THREADS="$threads"
step early signoff_only early --early build/fpa/3_2_detail_place.odb
step targets make targets
step targets_fault make targets-fault

echo "failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
