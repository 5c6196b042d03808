#!/bin/bash
# -----------------------------------------------------------------------------
# run_signoff.sh: both levels to GDS, sign-off and own checks
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"
# Each level's figures go to runs/signoff.csv (--record).
top_jobs=${SIGNOFF_JOBS:-11}
lane_jobs=${SIGNOFF_LANE_JOBS:-4}
results=()
failed=0
started=$SECONDS

# step NAME COMMAND...: one step, its log in build/signoff_logs/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  record "$name" $? "$start"
}

# record NAME STATUS START: a finished step's line in the summary
record() {
  local name=$1 status=$2 start=$3
  local verdict
  verdict=$(grep -E "^SIGNOFF |PASS$|FAIL" "$logs/$name.log" | tail -n 1)
  local result=PASS
  if [ "$status" -ne 0 ]; then
    result=FAIL
    failed=$((failed + 1))
  fi
  results+=("$(printf '%-16s %-5s %6d s  %s' "$name" "$result" $((SECONDS - start)) "$verdict")")
  echo "$result  $name  ($((SECONDS - start)) s, at $((SECONDS - started)) s)"
}

# begin NAME COMMAND... and finish NAME: a step run beside others
declare -A pids starts
begin() {
  local name=$1
  shift
  starts[$name]=$SECONDS
  "$@" > "$logs/$name.log" 2>&1 &
  pids[$name]=$!
}

finish() {
  local name=$1
  wait "${pids[$name]}"
  record "$name" $? "${starts[$name]}"
}

stop_if_failed() {
  if [ "$failed" -ne 0 ]; then
    tail -n 30 "$logs/$1.log"
    echo "make signoff: $1 failed"
    exit 1
  fi
}

# ==============================================================================
# Layout of both levels
# ==============================================================================

# The top is synthesized and placed against the placed lane's abstract and
# view while the lane is routed. From its clock tree on it reads the routed
# lane's views, and the lane's sign-off runs beside the rest of its build.
step place_lane make place-lane
stop_if_failed place_lane

begin build_lane make views-lane
step  place_top  make stitch-top
finish build_lane
stop_if_failed build_lane
stop_if_failed place_top

begin signoff_lane signoff run signoff/cpr_lane.toml -j "$lane_jobs" --record
step  build_top    make final-top
finish signoff_lane
stop_if_failed build_top

# ==============================================================================
# Sign-off of the top, and the checks that need no sign-off output
# ==============================================================================

# Flat timing reads the flow's final databases and extraction, since
# sign-off writes its own only during its run. The top cells' IR drop reads
# sign-off's own solution, so it waits for the top's run.
final_views=(LANE_NETLIST=build/cpr_lane/6_final.odb TOP_NETLIST=build/cpr_top/6_final.odb
             LANE_SPEF_SLOW=build/cpr_lane/6_final.spef LANE_SPEF_FAST=build/cpr_lane/6_final.spef
             TOP_SPEF_SLOW=build/cpr_top/6_final.spef TOP_SPEF_FAST=build/cpr_top/6_final.spef)

begin signoff_top signoff run signoff/cpr_top.toml -j "$top_jobs" --record
step  checks          env "${final_views[@]}" BUILD_DIR=build/signoff_logs/checks checks/run_all.sh \
                        flat_timing hold_buffers slvt_share outline loop_latency
step  scan_shift_lane tests/run_scan_shift.sh lane
step  scan_shift_top  tests/run_scan_shift.sh top
step  four_state      env LANE_NETLIST=build/cpr_lane/6_final.v TOP_NETLIST=build/cpr_top/6_final.v \
                        BUILD_DIR=build/signoff_logs tests/run_four_state.sh
finish signoff_top
step  checks_ir       env BUILD_DIR=build/signoff_logs/checks checks/run_all.sh ir_top_cells

echo
printf '%s\n' "${results[@]}"
echo "make signoff: $failed of ${#results[@]} steps failed in $((SECONDS - started)) s; logs in $logs"
[ $failed -eq 0 ]
