#!/bin/bash
# -----------------------------------------------------------------------------
# run_four_state.sh: synthesized cpr_top in Icarus, outputs known after reset
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}/four_state
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Netlists
# make signoff gives the final netlists, with their scan chains, as
# LANE_NETLIST and TOP_NETLIST. Without them the synthesized netlists are
# taken, as CI has them.
lane=${LANE_NETLIST:-}
if [ -z "$lane" ]; then
  for candidate in build/cpr_lane/results/asap7/cpr_lane/base/1_2_yosys.v build/cpr_lane/1_synth.v; do
    if [ -f "$candidate" ]; then
      lane=$candidate
      break
    fi
  done
fi
top=${TOP_NETLIST:-build/cpr_top/1_synth.v}

for netlist in "$lane" "$top"; do
  if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
    echo "FOUR STATE FAIL: no netlist ${netlist:-for cpr_lane}; give LANE_NETLIST and TOP_NETLIST, or run make synth-lane and make synth-top"
    exit 1
  fi
done
for netlist in "$lane" "$top"; do
  scan_flops=$(grep -cE '^\s*SDF[A-Za-z0-9]*_ASAP7_75t_' "$netlist" || true)
  echo "netlist  $netlist ($(date -r "$netlist" '+%F %T'), $scan_flops scan flops)"
done

# Kit cell models
models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  found=("$cells"/asap7sc7p5t_${group}_RVT_*.v)
  if [ ! -f "${found[0]}" ]; then
    echo "FOUR STATE FAIL: no $group cell models in $cells"
    exit 1
  fi
  models+=("${found[@]}")
done

# The kit ships Verilog for the RVT cells only. The L and SL cells share their
# functions, so the netlist copies name the RVT cells instead. Filler, tap and
# decap instances of a routed netlist have no ports and are left out.
physical='/^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*\s+\S+\s*\(\);\s*$/d'
sed -E -e "$physical" -e 's/\b([A-Za-z0-9]+_ASAP7_75t_)S?L\b/\1R/g' "$lane" > "$build/cpr_lane.v"
sed -E -e "$physical" -e 's/\b([A-Za-z0-9]+_ASAP7_75t_)S?L\b/\1R/g' "$top" > "$build/cpr_top.v"

# Physical-only cells that the line filter missed get empty modules
grep -ohE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_R\b' "$build/cpr_lane.v" "$build/cpr_top.v" \
  | tr -d ' \t' | sort -u | sed 's/.*/module &;\nendmodule/' > "$build/physical_cells.v" || true

# Build
if ! iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb \
    "${models[@]}" "$build/physical_cells.v" models/fakeregfile_128x64.sv "$build/cpr_lane.v" "$build/cpr_top.v" \
    tests/four_state_tb.sv > "$build/build.log" 2>&1; then
  awk '!/warning/ && shown++ < 40' "$build/build.log"
  echo "FOUR STATE FAIL: Icarus does not build the netlists; see $build/build.log"
  exit 1
fi

# Icarus has no edge-sensitive ifnone paths, which only the unused
# DFFASRHQNx1 carries. Any other message, such as a port width mismatch
# between the netlists, fails the check.
if grep -v 'sorry: ifnone with an edge-sensitive path' "$build/build.log" > "$build/build_messages.log"; then
  head -n 20 "$build/build_messages.log"
  echo "FOUR STATE FAIL: Icarus reports on the netlists; see $build/build.log"
  exit 1
fi

# Run
timeout 900 vvp -n "$build/four_state.vvp" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -qx 'FOUR STATE PASS' "$build/run.log"
