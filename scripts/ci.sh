#!/usr/bin/env bash
# Independent steps run side by side in three lanes: the function checks, the
# small checks and the flow. Every step runs unless a step it needs failed, and
# then it counts as failed. A failing own check is open when the row of its key
# in signoff/pending lists every item that it failed; any other failure fails
# the run.
set -u
cd "$(dirname "$0")/.."

# Threads for the 15-core machine that CI has to itself. Placement is mostly
# one thread (the timing-driven repairs inside global placement), and the
# function checks end within its first minutes, so the two share the cores
# once. After placement the early run takes ten cores (its nine timing
# sessions at once, then the three audits), and the two scan shift
# simulations four each once the tree and stitching are done.
flow_threads=${CI_FLOW_THREADS:-11}
function_jobs=${CI_FUNCTION_JOBS:-4}
early_jobs=${CI_EARLY_JOBS:-10}
export SCAN_SHIFT_JOBS=${SCAN_SHIFT_JOBS:-4}

log_dir=build/ci
results=$log_dir/results.txt
rm -rf "$log_dir"
mkdir -p "$log_dir"
started=$SECONDS

# step NAME PENDING_KEY COMMAND...: PENDING_KEY is "-" for a step with no
# listed miss; the output goes to build/ci/NAME.log
step() {
  local name=$1
  local key=$2
  shift 2
  local start=$SECONDS
  local verdict=FAIL
  echo "=== $name started at $((start - started)) s"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    verdict=pass
  elif [ "$key" != "-" ] && python3 scripts/pending.py "$key" "$log_dir/$name.log" >> "$log_dir/$name.log"; then
    verdict=open
  fi
  echo "$verdict $name $((start - started)) $((SECONDS - started))" >> "$results"
  echo "=== $name: $verdict, $((SECONDS - start)) s"
  [ "$verdict" != FAIL ]
}

not_run() {
  local reason=$1
  shift
  for name in "$@"; do
    echo "not run: $reason" > "$log_dir/$name.log"
    echo "FAIL $name $((SECONDS - started)) $((SECONDS - started))" >> "$results"
    echo "=== $name: FAIL, not run: $reason"
  done
}

# signoff run LOG ARGUMENTS...: the verdict line must be the log's last
signoff_run() {
  local log=$1
  shift
  signoff run "$@" || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks() {
  signoff_run "$log_dir/function.log" signoff/murrelet_rse.toml -j "$function_jobs" \
    --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}"
}

early() {
  signoff_run "$log_dir/early.log" signoff/murrelet_rse.toml -j "$early_jobs" \
    --early build/flow/place/murrelet_rse.odb
}

# bad_input PATTERN COMMAND...: the command must fail, and say why
bad_input() {
  local pattern=$1
  shift
  local output
  local status=0
  output=$("$@" 2>&1) || status=$?
  echo "$output"
  [ "$status" -ne 0 ] && grep -q -- "$pattern" <<< "$output"
}

# the swapped synchronizer has lost its reset, so rate_ack must be reported unknown
xcheck_bad() {
  XCHECK_SWAP=tests/cases/xcheck_sync_no_reset.sv bad_input "rate_ack is x" scripts/xcheck.sh
}

# the broken clock mux must give a short clk_core pulse
rate_pulse_bad() {
  bad_input "shorter than 0.5 ns" python3 scripts/rate_pulse.py --mux tests/cases/bad_clock_mux.sv --build build/rate_pulse_bad
}

# two SI connections swapped between chains 0 and 1 must break both
scan_shift_bad() {
  bad_input "FAIL chains 0 1" python3 scripts/scan_shift.py --swap-test --build build/scan_shift_bad
}

# lanes
function_lane() {
  step function - function_checks
}

small_lane() {
  step xcheck - scripts/xcheck.sh
  step xcheck_bad_input - xcheck_bad
  step rate_pulse - python3 scripts/rate_pulse.py
  step rate_pulse_bad_input - rate_pulse_bad
  step floorplan_bad_input - make check_floorplan_bad
  step congestion_bad_input - make check_congestion
}

# the chains are stitched along the clock tree's leaves, so the chain checks
# wait for the tree
stitch_lane() {
  if ! step stitch - make stitch FLOW_THREADS="$flow_threads"; then
    not_run "stitch failed" chains scan_shift scan_shift_bad_input clocks_bad_input ports_bad_input
    return
  fi
  step chains layout make check_chains &
  step scan_shift - python3 scripts/scan_shift.py &
  step scan_shift_bad_input - scan_shift_bad &
  step clocks_bad_input - make check_clocks_bad TIMING_DB=build/flow/stitch/murrelet_rse.odb &
  step ports_bad_input - make check_ports_bad TIMING_DB=build/flow/stitch/murrelet_rse.odb &
  wait
}

flow_lane() {
  if ! step placement - make place FLOW_THREADS="$flow_threads"; then
    not_run "placement failed" early floorplan constraints_bad_input xcheck_netlist stitch chains scan_shift \
      scan_shift_bad_input clocks_bad_input ports_bad_input
    return
  fi
  step early - early &
  step floorplan - make check_floorplan &
  step constraints_bad_input - make check_constraints_bad &
  step xcheck_netlist - scripts/xcheck.sh --netlist build/flow/synth/murrelet_rse.v &
  stitch_lane &
  wait
}

function_lane &
small_lane &
flow_lane &
wait

# a step that left no verdict has failed
for name in function xcheck xcheck_bad_input rate_pulse rate_pulse_bad_input floorplan_bad_input \
    congestion_bad_input placement early floorplan constraints_bad_input xcheck_netlist stitch chains scan_shift scan_shift_bad_input \
    clocks_bad_input ports_bad_input; do
  if ! grep -q "^[a-zA-Z]* $name " "$results"; then
    touch "$log_dir/$name.log"
    echo "FAIL $name 0 $((SECONDS - started))" >> "$results"
  fi
done

# summary, with the log tail of each failed step
echo "=== ci"
while read -r verdict name start end; do
  printf '%-5s %-22s %5d s to %5d s\n' "$verdict" "$name" "$start" "$end"
done < "$results"
while read -r verdict name _; do
  if [ "$verdict" = FAIL ]; then
    echo "=== $name: last lines of $log_dir/$name.log"
    tail -n 30 "$log_dir/$name.log"
  fi
done < "$results"
passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
while read -r verdict name _; do
  [ "$verdict" = open ] && echo "open: $name (listed in signoff/pending)"
done < "$results"
echo "ci: $((SECONDS - started)) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
