#!/usr/bin/env bash
# The whole sign-off (make signoff): every flow stage to GDS and the views, the
# sign-off command with --record, then the project's own checks on the final
# layout. Each step runs even when an earlier one failed. A failing own check
# is open when the row of its key in signoff/pending lists every item that it
# failed; any other failure fails the run.
# The own checks only read the final layout, so they run one after another
# beside the sign-off command, which takes SIGNOFF_JOBS cores.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
log_dir=build/signoff_run
results=$log_dir/results.txt
mkdir -p "$log_dir"
rm -f "$results" "$log_dir/own.out"

# step NAME PENDING_KEY COMMAND...: PENDING_KEY is "-" for a step with no listed
# miss; the result goes into results.txt as "pass", "open" or "FAIL"
step() {
  local name=$1
  local key=$2
  shift 2
  echo "=== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass  $name" >> "$results"
  elif [ "$key" != "-" ] && python3 scripts/pending.py "$key" "$log_dir/$name.log" >> "$log_dir/$name.log"; then
    echo "open  $name (signoff/pending: $key)" >> "$results"
  else
    echo "FAIL  $name" >> "$results"
  fi
  tail -n 5 "$log_dir/$name.log"
}

count() {
  grep -c "^$1 " "$results"
}

# the flow to GDS and the views, then the sign-off command
flow() {
  make final views
}
signoff_run() {
  signoff run signoff/murrelet_rse.toml --record -j "$jobs" 2>&1 | tee "$log_dir/signoff.out"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log_dir/signoff.out" | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

# the feed points under the bumps, from the final grid, must equal the committed ones
bumps_current() {
  openroad -python -no_init -no_splash scripts/bump_sources.py build/flow/final/murrelet_rse.odb \
    "$log_dir/bumps.toml" && cmp "$log_dir/bumps.toml" signoff/bumps.toml
}

# the g3 gate of the mux rewired to rate_sel must give a short clk_core pulse on the netlist too
rate_pulse_final_bad() {
  local output
  local status
  output=$(python3 scripts/rate_pulse.py --netlist build/flow/final/murrelet_rse.v \
    --rewire tests/cases/bad_netlist_mux.txt --phases 0.311 --build build/rate_pulse_final_bad 2>&1)
  status=$?
  echo "$output" | tail -n 3
  [ "$status" -ne 0 ] && echo "$output" | grep -q "shorter than 0.5 ns"
}

final_timing() {
  make "$1" TIMING_DB=build/flow/final/murrelet_rse.odb TIMING_SPEF=build/flow/final/murrelet_rse.spef
}

own_checks() {
  step xcheck - scripts/xcheck.sh
  step xcheck_netlist - scripts/xcheck.sh --netlist build/flow/synth/murrelet_rse.v
  step rate_pulse - python3 scripts/rate_pulse.py
  step rate_pulse_final - python3 scripts/rate_pulse.py --netlist build/flow/final/murrelet_rse.v \
    --build build/rate_pulse_final
  step rate_pulse_final_bad_input - rate_pulse_final_bad
  step scan_shift - python3 scripts/scan_shift.py --netlist build/flow/final/murrelet_rse.v \
    --chains build/flow/stitch/chains.txt --build build/scan_shift_final
  step check_layout layout make check_layout
  step check_clocks clock_tree final_timing check_clocks
  step check_ports port_timing_partner final_timing check_ports
}

step flow - flow
if [ "$(count FAIL)" -ne 0 ]; then
  echo "signoff: the flow stopped, so nothing after it was run"
  echo "signoff: $(count pass) passed, $(count FAIL) failed, 0 open"
  exit 1
fi
step bumps - bumps_current
own_checks > "$log_dir/own.out" 2>&1 &
own_pid=$!
step signoff - signoff_run
if ! wait "$own_pid"; then
  echo "FAIL  own checks (the chain stopped)" >> "$results"
fi
cat "$log_dir/own.out"
# the hand-off views are compared with sign-off's parasitics and SDC, so they come last
step handoff - make handoff HANDOFF_JOBS="$jobs"

echo "=== make signoff"
cat "$results"
echo "signoff: $(count pass) passed, $(count FAIL) failed, $(count open) open"
[ "$(count FAIL)" -eq 0 ]
