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
jobs=${SIGNOFF_JOBS:-8}
# The lane's run shares the machine with the top's build
lane_jobs=${SIGNOFF_LANE_JOBS:-4}
results=()
failed=0

# step NAME COMMAND...: one step, its log in build/signoff_logs/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^SIGNOFF |PASS$|FAIL" "$logs/$name.log" | tail -n 1)
  local result=PASS
  if [ $status -ne 0 ]; then
    result=FAIL
    failed=$((failed + 1))
  fi
  results+=("$(printf '%-12s %-5s %6d s  %s' "$name" "$result" $((SECONDS - start)) "$verdict")")
  echo "$result  $name  ($((SECONDS - start)) s)"
}

# ==============================================================================
# Layout of both levels
# ==============================================================================

# The lane's sign-off runs beside the top's build, from the lane's routed
# views on. Without a routed top nothing else can be judged, so a failed
# build stops the run here. The top's levels check reads the lane's whole
# run from build/signoff.
step build_lane make views-lane
if [ $failed -ne 0 ]; then
  tail -n 30 "$logs/build_lane.log"
  echo "make signoff: the lane's build failed"
  exit 1
fi
lane_start=$SECONDS
signoff run signoff/cpr_lane.toml -j "$lane_jobs" --record > "$logs/signoff_lane.log" 2>&1 &
lane_pid=$!
failed_before=$failed
step build make final-top
build_failed=$((failed - failed_before))
wait $lane_pid
lane_status=$?
lane_verdict=$(grep -E "^SIGNOFF " "$logs/signoff_lane.log" | tail -n 1)
lane_result=PASS
if [ $lane_status -ne 0 ]; then
  lane_result=FAIL
  failed=$((failed + 1))
fi
results+=("$(printf '%-12s %-5s %6d s  %s' signoff_lane $lane_result $((SECONDS - lane_start)) "$lane_verdict")")
echo "$lane_result  signoff_lane  ($((SECONDS - lane_start)) s)"
if [ $build_failed -ne 0 ]; then
  tail -n 30 "$logs/build.log"
  echo "make signoff: the top's build failed"
  exit 1
fi

# ==============================================================================
# Sign-off of the top
# ==============================================================================

step signoff_top  signoff run signoff/cpr_top.toml -j "$jobs" --record

# ==============================================================================
# Own checks
# ==============================================================================

step checks          checks/run_all.sh
step scan_shift_lane tests/run_scan_shift.sh lane
step scan_shift_top  tests/run_scan_shift.sh top
step four_state      env LANE_NETLIST=build/cpr_lane/6_final.v TOP_NETLIST=build/cpr_top/6_final.v \
                       BUILD_DIR=build/signoff_logs tests/run_four_state.sh

echo
printf '%s\n' "${results[@]}"
echo "make signoff: $failed of ${#results[@]} steps failed; logs in $logs"
[ $failed -eq 0 ]
