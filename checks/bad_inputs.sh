#!/bin/bash
# -----------------------------------------------------------------------------
# bad_inputs.sh: each project check run on an input it must reject
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

lane_db=${LANE_DB:-build/cpr_lane/6_final.odb}
top_db=${TOP_DB:-build/cpr_top/6_final.odb}
lane_spef=${LANE_SPEF_FAST:-${LANE_PARASITICS:-build/signoff/cpr_lane/parasitics}/FF.spef}
top_spef=${TOP_SPEF_FAST:-${TOP_PARASITICS:-build/signoff/cpr_top/parasitics}/FF.spef}
bad=${BUILD_DIR:-build/checks}/bad
mkdir -p "$bad"
python_run="openroad -python -exit -threads 2"

caught=0
missed=0
known=()

# Cases named as arguments run alone, with only the copies that they read.
cases=("$@")
wanted() {
  local name
  [ ${#cases[@]} -eq 0 ] && return 0
  for name in "$@"; do
    [[ " ${cases[*]} " == *" $name "* ]] && return 0
  done
  return 1
}

# expect NAME SYMPTOM COMMAND...: the command must fail, end with FAIL and
# print the symptom, else the check let a bad input through.
expect() {
  local name=$1 symptom=$2
  shift 2
  wanted "$name" || return 0
  known+=("$name")
  "$@" > "$bad/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -v '^[[:space:]]*$' "$bad/$name.log" | tail -n 1)
  if [ $status -ne 0 ] && [ "$verdict" = FAIL ] && grep -q -- "$symptom" "$bad/$name.log"; then
    caught=$((caught + 1))
    echo "rejected  $name: $(grep -m 1 -- "$symptom" "$bad/$name.log" | sed 's/  */ /g')"
  else
    missed=$((missed + 1))
    echo "ACCEPTED  $name (status $status, last line '$verdict'); see $bad/$name.log"
  fi
}

# ==============================================================================
# Doctored copies
# ==============================================================================

if wanted slvt_share_doctored; then
  $python_run checks/doctor.py all_slvt "$lane_db" "$bad/cpr_lane_all_slvt.odb" > "$bad/doctor_slvt.log" 2>&1 \
    || { tail -n 5 "$bad/doctor_slvt.log"; echo "FAIL"; exit 1; }
fi
if wanted outline_doctored; then
  $python_run checks/doctor.py wide_channel "$top_db" "$bad/cpr_top_wide_channel.odb" > "$bad/doctor_channel.log" 2>&1 \
    || { tail -n 5 "$bad/doctor_channel.log"; echo "FAIL"; exit 1; }
fi
if wanted outline_high_wire; then
  $python_run checks/doctor.py high_wire "$top_db" "$bad/cpr_top_high_wire.odb" > "$bad/doctor_wire.log" 2>&1 \
    || { tail -n 5 "$bad/doctor_wire.log"; echo "FAIL"; exit 1; }
fi

# SPEF copies without the net on out_data[48]
if wanted flat_timing_lane_port; then
  awk '/^\*D_NET/ { held = ""; dropped = 0; holding = 1 }
       holding { held = held $0 "\n"
                 if ($1 == "*P" && $2 == "out_data[48]") dropped = 1
                 if ($1 == "*END") { holding = 0; if (!dropped) printf "%s", held }
                 next }
       { print }' "$lane_spef" > "$bad/cpr_lane_no_port_net.spef" \
    && ! cmp -s "$lane_spef" "$bad/cpr_lane_no_port_net.spef" \
    || { echo "no net on port out_data[48] in $lane_spef"; echo "FAIL"; exit 1; }
fi
if wanted flat_timing_unjoined; then
  awk '/^\*[0-9]+ u_lane_1$/ { lane = $1 }
       /^\*D_NET/ { held = ""; dropped = 0; holding = 1 }
       holding { held = held $0 "\n"
                 if ($1 == "*I" && $2 == lane ":out_data[48]") dropped = 1
                 if ($1 == "*END") { holding = 0; if (!dropped) printf "%s", held }
                 next }
       { print }' "$top_spef" > "$bad/cpr_top_no_lane_net.spef" \
    && ! cmp -s "$top_spef" "$bad/cpr_top_no_lane_net.spef" \
    || { echo "no net on u_lane_1's out_data[48] in $top_spef"; echo "FAIL"; exit 1; }
fi

# ==============================================================================
# Bad inputs
# ==============================================================================

expect hold_buffers_limit "cpr_lane .* missed" \
  $python_run checks/hold_buffers.py --lane "$lane_db" --top "$top_db" --limit 1
expect hold_buffers_missing "no database" \
  $python_run checks/hold_buffers.py --lane "$lane_db" --top "$bad/no_such.odb"
expect slvt_share_doctored "cpr_lane .* missed" \
  $python_run checks/slvt_share.py --lane "$bad/cpr_lane_all_slvt.odb" --top "$top_db"
expect outline_doctored "channel lane 0 to lane 1 .* missed" \
  $python_run checks/outline.py "$bad/cpr_top_wide_channel.odb"
expect outline_high_wire "signal wire layers .*(M8).* missed" \
  $python_run checks/outline.py "$bad/cpr_top_high_wire.odb"
expect loop_latency_limit "Limit  *19 cycles" \
  env LOOP_LATENCY_LIMIT=19 checks/loop_latency.sh
expect flat_timing_missing "no parasitics\|no file" \
  env LANE_SPEF_SLOW="$bad/no_such.spef" checks/run_flat_timing.sh
expect flat_timing_insertion "missed: insertion of the hclk flops" \
  env FLAT_MODES=func FLAT_CORNERS=fast INSERTION_LIMIT_PS=100 BUILD_DIR="$bad" checks/run_flat_timing.sh
expect flat_timing_offset "missed: scheduled offset of the srams group -85 ps" \
  env SRAM_PIN_OFFSET_PS=-85 BUILD_DIR="$bad" checks/run_flat_timing.sh
expect flat_timing_sram_shift "missed: SRAM pins at shift fast .* outside +/- 1 ps" \
  env FLAT_MODES=shift FLAT_CORNERS=fast SRAM_PIN_TOLERANCE_PS=1 BUILD_DIR="$bad" checks/run_flat_timing.sh
expect flat_timing_hclk_shift "missed: hclk flops at shift slow .* outside +/- 1 ps" \
  env FLAT_MODES=shift FLAT_CORNERS=slow HCLK_FLOP_TOLERANCE_PS=1 BUILD_DIR="$bad" checks/run_flat_timing.sh
expect flat_timing_skew "missed: scheduled skew of scan_clk .* over 10 ps" \
  env FLAT_MODES=shift FLAT_CORNERS=fast SKEW_LIMIT_PS=10 BUILD_DIR="$bad" checks/run_flat_timing.sh
expect flat_timing_lane_port "has no net on port out_data\[48\]" \
  env LANE_SPEF_FAST="$bad/cpr_lane_no_port_net.spef" FLAT_MODES=func FLAT_CORNERS=fast BUILD_DIR="$bad" \
  checks/run_flat_timing.sh
expect flat_timing_unjoined "without parasitics .* u_lane_1/output437/Y" \
  env TOP_SPEF_FAST="$bad/cpr_top_no_lane_net.spef" FLAT_MODES=func FLAT_CORNERS=fast BUILD_DIR="$bad" \
  checks/run_flat_timing.sh

if wanted ir_top_cells_unparsed; then
  mkdir -p "$bad/ir"
  for net in VDD VSS; do
    printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_lane_0,%s,M1,1.0,1.0,0.7\nx,%s,M1,near,1.0,0.7\n' \
      $net $net > "$bad/ir/$net.voltage.csv"
  done
fi
expect ir_top_cells_unparsed "unparsed" \
  python3 checks/ir_top_cells.py --ir "$bad/ir"

for name in "${cases[@]}"; do
  if [[ " ${known[*]} " != *" $name "* ]]; then
    echo "no case named $name"
    missed=$((missed + 1))
  fi
done

echo
echo "$caught bad inputs rejected, $missed accepted"
if [ $missed -gt 0 ] || [ $caught -eq 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
