#!/usr/bin/env bash
# Host port invariant proof
set -uo pipefail
cd "$(dirname "$0")/.."

out=${PROVE_OUT:-build/formal/host_ready}
limit=${PROVE_TIMEOUT:-600}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failed=0

# Check tools
for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "prove: FAIL tool $tool not found"
    exit 1
  fi
done

# Run the proofs and the reachability covers one at a time
for task in prove_e4 prove_e3 cover_e4 cover_e3; do
  echo "prove: running $task"
  start=$SECONDS
  log=$out/$task.log
  # Run from the proof's folder, since sby takes its file list from there
  (cd tests/formal && timeout "$limit" sby -j 1 -f -d "$out/$task" host_ready.sby "$task") > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  # Accept only a completed proof, or every cover reached
  if [ "$status" -eq 124 ]; then
    echo "prove: FAIL $task timed out after $limit s"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" "$log"; then
    echo "prove: FAIL $task (sby status $status, $seconds s), see $log"
    grep -E "summary: .*(returned|failed assertion|counterexample|unreached)" "$log"
    failed=$((failed + 1))
  elif [[ $task == prove_* ]] && ! grep -q "successful proof by k-induction" "$log"; then
    echo "prove: FAIL $task ended without an induction proof, see $log"
    failed=$((failed + 1))
  else
    echo "prove: PASS $task ($seconds s)"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "prove: $failed task(s) failed"
  exit 1
fi
echo "prove: host_ready invariant proved at ELEMENTS 4 and 3"
