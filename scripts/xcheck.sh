#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# scripts/xcheck.sh --netlist [FILE] checks a gate netlist, by default that of the flow's synthesis
netlist_mode=0
netlist=
if [ "${1:-}" = "--netlist" ]; then
  netlist_mode=1
  netlist=${2:-}
elif [ "$#" -gt 0 ]; then
  echo "xcheck: FAIL unknown argument $1"
  exit 1
fi

build=build/xcheck
sim_timeout=900
if [ "$netlist_mode" -eq 1 ]; then
  build=build/xcheck_netlist
  sim_timeout=1800
fi

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

# tools and kit models
for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
shopt -s nullglob
cell_files=("$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v)
rtl_files=(rtl/*.sv)
ram_files=(tb/ram/*.sv)
shopt -u nullglob
[ "${#cell_files[@]}" -gt 0 ] || fail "no ASAP7 cell models in $cell_dir"
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL in rtl/"
[ "${#ram_files[@]}" -gt 0 ] || fail "no macro models in tb/ram/"

# XCHECK_SWAP=tests/cases/FILE.sv replaces the rtl file of the module that FILE defines
if [ -n "${XCHECK_SWAP:-}" ]; then
  [ "$netlist_mode" -eq 0 ] || fail "XCHECK_SWAP applies to the RTL only"
  [ -f "$XCHECK_SWAP" ] || fail "no file $XCHECK_SWAP"
  module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$XCHECK_SWAP" | head -n 1)
  [ -n "$module" ] && [ -f "rtl/$module.sv" ] || fail "$XCHECK_SWAP defines no module of rtl/"
  for i in "${!rtl_files[@]}"; do
    if [ "${rtl_files[$i]}" = "rtl/$module.sv" ]; then
      rtl_files[$i]=$XCHECK_SWAP
    fi
  done
  echo "xcheck: rtl/$module.sv replaced by $XCHECK_SWAP"
fi

mkdir -p "$build"
rm -f "$build/xcheck.vvp" "$build/compile.log" "$build/sim.log" "$build/design_files.txt"

design_files=("${rtl_files[@]}" "${cell_files[@]}")
compile_options=()
sim_options=()

# gate netlist
# The wrapper keeps the kit's flop, latch and clock gate primitives, without their specify
# blocks, so every flop, latch and macro word starts unknown.
if [ "$netlist_mode" -eq 1 ]; then
  if [ -z "$netlist" ]; then
    make synth || fail "synthesis failed"
    netlist=build/flow/synth/murrelet_rse.v
  fi
  [ -f "$netlist" ] || fail "no netlist $netlist"
  echo "xcheck: netlist $netlist"

  python3 -c 'import sys; sys.path.insert(0, "scripts"); import netlist_sim
print("\n".join(netlist_sim.wrap_netlist(sys.argv[1], sys.argv[2])[1]))' "$netlist" "$build" \
    > "$build/design_files.txt" || fail "cannot wrap $netlist"
  mapfile -t design_files < "$build/design_files.txt"
  [ "${#design_files[@]}" -gt 0 ] || fail "no files from the wrapper"
  compile_options=(-DXCHECK_NETLIST)
  # the APB reads end near 600 ns, and the gates simulate at about 2 min per us
  sim_options=(+core_cycles=1500)
fi

# compile
# Icarus cannot take the frame buffer's concurrent assertion, so unsupported assertions are
# skipped. The kit's specify blocks and the sensitivity of always_comb to whole vectors give
# the two "sorry" notes accepted below; any other compiler line fails the run.
if ! iverilog -g2012 -gsupported-assertions "${compile_options[@]}" -s xcheck_tb -o "$build/xcheck.vvp" \
    tests/xcheck/xcheck_tb.sv "${design_files[@]}" "${ram_files[@]}" \
    > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  fail "compile error"
fi

unexpected=$(grep -v -e 'sorry: constant selects in always_\* processes are not fully supported' \
                     -e 'sorry: ifnone with an edge-sensitive path is not supported' \
                     "$build/compile.log" || true)
if [ -n "$unexpected" ]; then
  echo "$unexpected"
  fail "unexpected compiler output"
fi

# simulate
status=0
timeout "$sim_timeout" vvp -n "$build/xcheck.vvp" "${sim_options[@]}" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
[ "$status" -ne 124 ] || fail "simulation timed out after $sim_timeout s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"

# judge the log
if grep -q '^xcheck: FAIL' "$build/sim.log"; then
  fail "see the lines above"
fi

unparsed=$(grep -v -e '^xcheck: ' -e '^xcheck end: ' "$build/sim.log" || true)
if [ -n "$unparsed" ]; then
  echo "$unparsed"
  fail "unparsed simulator output"
fi

grep -q '^xcheck end: 0 errors' "$build/sim.log" || fail "simulation did not reach its end line"

echo "xcheck: PASS"
