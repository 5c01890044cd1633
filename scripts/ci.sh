#!/usr/bin/env bash
# each step runs even when an earlier one failed; the run fails if any did
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step function signoff_step build/ci/function.log signoff/murrelet_rse.toml --only "${CI_SIGNOFF_CHECKS:-lock,design,bench}"
step placement make place
step early signoff_step build/ci/early.log signoff/murrelet_rse.toml --early build/flow/place/murrelet_rse.odb
step floorplan make check-floorplan
step floorplan_bad_input make check-floorplan-bad-input

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
