#!/bin/bash
# usage: tests/equiv/run.sh [mutant|fault] [PROOF...]
# Each proof has a mutant task, which must pass, and a fault task on a real
# difference, which must fail with a trace. A proof that ends without a
# verdict, runs out of time or crashes fails the run.
set -u
cd "$(dirname "$0")"
task="${1:-mutant}"
case "$task" in
  mutant|fault) ;;
  *) echo "usage: tests/equiv/run.sh [mutant|fault] [PROOF...]"; exit 2 ;;
esac
shift $(( $# > 0 ? 1 : 0 ))
proofs=("$@")
[ "${#proofs[@]}" -gt 0 ] || proofs=(room_allocator room_buffer packet_sequencer packet_drain packet_ready sequencer_pair)
out=../../build/equiv
mkdir -p "$out"
failed=0

for proof in "${proofs[@]}"; do
  log="$out/${proof}_$task.log"
  timeout "${EQUIV_SECONDS:-3600}" sby -f -d "$out/${proof}_$task" "$proof.sby" "$task" > "$log" 2>&1
  status=$?
  grep -E "summary: (Elapsed clock|engine|  failed)|DONE" "$log" | tail -n 5
  if [ "$task" = mutant ] && [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$log"; then
    echo "EQUIV PASS: $proof mutant proved"
  elif [ "$task" = fault ] && [ "$status" -eq 2 ] && grep -q "DONE (FAIL" "$log" && grep -q "counterexample trace:" "$log"; then
    echo "EQUIV PASS: $proof fault fails with a trace"
  else
    echo "EQUIV FAIL: $proof $task (exit $status), see build/equiv/${proof}_$task.log"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
