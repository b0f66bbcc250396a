#!/bin/bash
# usage: tests/equiv/run.sh [mutant|fault] [PROOF...]
# Each proof has a mutant task, which must pass, and a fault task on a real
# difference, which must fail. A proof that fails, runs out of time or ends
# without a verdict fails the run.
set -u
cd "$(dirname "$0")"
task="${1:-mutant}"
case "$task" in
  mutant|fault) ;;
  *) echo "usage: tests/equiv/run.sh [mutant|fault] [PROOF...]"; exit 2 ;;
esac
shift $(( $# > 0 ? 1 : 0 ))
proofs=("$@")
[ "${#proofs[@]}" -gt 0 ] || proofs=(packet_ready room_limit)
out=../../build/equiv
mkdir -p "$out"
failed=0

for proof in "${proofs[@]}"; do
  log="$out/${proof}_$task.log"
  timeout "${EQUIV_SECONDS:-3600}" sby -f -d "$out/${proof}_$task" "$proof.sby" "$task" > "$log" 2>&1
  status=$?
  grep -E "summary: (Elapsed|engine)|DONE" "$log" | tail -n 4
  if [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$log"; then
    echo "EQUIV PASS: $proof $task proved"
  else
    echo "EQUIV FAIL: $proof $task not proved (exit $status), see build/equiv/${proof}_$task.log"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
