#!/bin/bash
# -----------------------------------------------------------------------------
# run_all.sh: the project's own checks of both levels, with a summary
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export LANE_DB=${LANE_DB:-build/cpr_lane/6_final.odb}
export TOP_DB=${TOP_DB:-build/cpr_top/6_final.odb}
logs=${BUILD_DIR:-build/checks}/run_all
mkdir -p "$logs"

checks=(flat_timing hold_buffers slvt_share outline loop_latency ir_top_cells)
if [ $# -gt 0 ]; then
  checks=("$@")
fi

run_check() {
  case $1 in
    flat_timing)  checks/run_flat_timing.sh ;;
    hold_buffers) openroad -python -exit -threads 2 checks/hold_buffers.py --lane "$LANE_DB" --top "$TOP_DB" ;;
    slvt_share)   openroad -python -exit -threads 2 checks/slvt_share.py --lane "$LANE_DB" --top "$TOP_DB" ;;
    outline)      openroad -python -exit -threads 2 checks/outline.py "$TOP_DB" ;;
    loop_latency) checks/loop_latency.sh ;;
    ir_top_cells) python3 checks/ir_top_cells.py ;;
    *)            echo "no check named $1"; return 2 ;;
  esac
}

# ==============================================================================
# Checks
# ==============================================================================

# A check passes only when it exits with 0 and its last line says PASS.
results=()
failed=0
for check in "${checks[@]}"; do
  start=$SECONDS
  run_check "$check" > "$logs/$check.log" 2>&1
  status=$?
  verdict=$(grep -v '^[[:space:]]*$' "$logs/$check.log" | tail -n 1)
  result=FAIL
  if [ $status -eq 0 ] && [ "$verdict" = PASS ]; then
    result=PASS
  else
    failed=$((failed + 1))
  fi
  results+=("$(printf '%-14s %-6s %7d s  %s' "$check" "$result" $((SECONDS - start)) "$logs/$check.log")")
  echo "$result  $check"
done

# ==============================================================================
# Summary
# ==============================================================================

echo
echo "lane database  $LANE_DB"
echo "top database   $TOP_DB"
echo
printf '%-14s %-6s %9s  %s\n' Check Result Time Log
printf '%s\n' "${results[@]}"
for check in "${checks[@]}"; do
  grep -h '^missed\|^error\|  missed$' "$logs/$check.log" | sed "s/^/$check: /"
done
echo
if [ $failed -gt 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
