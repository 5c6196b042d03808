#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# top_eco_vt.sh: the sessions of the register Vt swap stage (top_eco_vt.tcl)
# -----------------------------------------------------------------------------
# Usage: top_eco_vt.sh WORK OPENROAD...
# Each round selects at SS in func, leaving out registers that an earlier
# round sent back, then checks hold at SS and FF in func and shift side by
# side. The loop ends at a round that sends none back.
set -euo pipefail

work=$1
shift
script=$(dirname "$0")/top_eco_vt.tcl
rm -rf "$work"
mkdir -p "$work"
export VT_REJECTED_GLOB="$work/rejected_*.txt"
export VT_CANDIDATES="$work/candidates.txt"

for round in $(seq 1 "$TOP_VT_ROUNDS"); do
    VT_PHASE=select "$@" "$script" > "$work/select_$round.log" 2>&1 ||
        { tail -n 20 "$work/select_$round.log"; exit 1; }
    grep -h "FLW-045[56]" "$work/select_$round.log"
    pids=()
    for session in fast:func fast:shift slow:func slow:shift; do
        corner=${session%%:*}
        mode=${session##*:}
        VT_PHASE=hold VT_CORNER=$corner VT_MODE=$mode \
            VT_REJECTED="$work/rejected_${round}_${corner}_$mode.txt" \
            "$@" "$script" > "$work/hold_${round}_${corner}_$mode.log" 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || { tail -n 20 "$work"/hold_"$round"_*.log; exit 1; }
    done
    grep -h "FLW-045[578]" "$work"/hold_"$round"_*.log
    sent_back=$(cut -d" " -f1 "$work"/rejected_"$round"_*.txt | sort -u | wc -l)
    echo "round $round: $(wc -l < "$VT_CANDIDATES") candidates, $sent_back sent back"
    [ "$sent_back" -eq 0 ] && break
done

VT_PHASE=apply "$@" "$script" > "$work/apply.log" 2>&1 || { tail -n 20 "$work/apply.log"; exit 1; }
grep -hE "FLW-04(5[59]|60)" "$work/apply.log"
