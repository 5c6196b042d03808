#!/bin/bash
# -----------------------------------------------------------------------------
# run_flat_timing.sh: flat timing of top and lanes by mode and corner
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
export PROJECT_ROOT=$PWD
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

build=${BUILD_DIR:-build/checks}/flat_timing
mkdir -p "$build/netlists"

fail() {
  echo "flat timing: $1"
  echo "FAIL"
  exit 1
}

# ==============================================================================
# Inputs
# ==============================================================================

# Views that signoff writes for each level: OUT/layout/final.v and
# OUT/parasitics/SS.spef and FF.spef, OUT being build/signoff/LEVEL.
lane_netlist=${1:-${LANE_NETLIST:-build/signoff/cpr_lane/layout/final.v}}
top_netlist=${2:-${TOP_NETLIST:-build/signoff/cpr_top/layout/final.v}}
lane_parasitics=${LANE_PARASITICS:-build/signoff/cpr_lane/parasitics}
top_parasitics=${TOP_PARASITICS:-build/signoff/cpr_top/parasitics}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
threads=${FLAT_THREADS:-2}
paths=${FLAT_PATHS:-10}

insertion_limit=${INSERTION_LIMIT_PS:-600}
skew_limit=${SKEW_LIMIT_PS:-100}
offset_limit=${OFFSET_LIMIT_PS:-80}

# Clock arrival schedule (Kemmerer-CPR timing constraints, section 5)
# Offset and tolerance of each group against the top's clk_dsp registers'
# mean arrival. In func the hclk registers are held to their own mean.
schedule=(top   "${TOP_FLOP_OFFSET_PS:-0}"   "${TOP_FLOP_TOLERANCE_PS:-50}"
          lanes "${LANE_FLOP_OFFSET_PS:-0}"  "${LANE_FLOP_TOLERANCE_PS:-50}"
          srams "${SRAM_PIN_OFFSET_PS:--55}" "${SRAM_PIN_TOLERANCE_PS:-20}"
          hclk  "${HCLK_FLOP_OFFSET_PS:-0}"  "${HCLK_FLOP_TOLERANCE_PS:-50}")

command -v sta > /dev/null || fail "sta not found"

for ((k = 0; k < ${#schedule[@]}; k += 3)); do
  group=${schedule[k]}
  offset=${schedule[k + 1]}
  tolerance=${schedule[k + 2]}
  [[ $offset =~ ^-?[0-9]+(\.[0-9]+)?$ && $tolerance =~ ^[0-9]+(\.[0-9]+)?$ ]] \
    || fail "the $group group's offset '$offset' or tolerance '$tolerance' is not a number of ps"
  if awk -v offset="$offset" -v limit="$offset_limit" 'BEGIN { exit !(offset > limit || -offset > limit) }'; then
    echo "missed: scheduled offset of the $group group $offset ps, over $offset_limit ps"
    echo "FAIL"
    exit 1
  fi
done

# A database in place of a netlist is written out first, without its
# physical-only cells. This serves runs on flow stages before sign-off.
netlist_of() {
  local source=$1 name=$2
  [ -f "$source" ] || fail "no file $source"
  netlist=$source
  if [[ $source == *.odb ]]; then
    netlist=$build/netlists/$name.v
    if [ ! "$netlist" -nt "$source" ]; then
      NETLIST_DATABASE=$source NETLIST_OUTPUT=$netlist openroad -no_init -exit -threads 1 checks/write_netlist.tcl \
        > "$build/netlists/$name.log" 2>&1 || fail "writing $netlist failed; see $build/netlists/$name.log"
    fi
  fi
}

netlist_of "$lane_netlist" cpr_lane
lane_netlist=$netlist
netlist_of "$top_netlist" cpr_top
top_netlist=$netlist

# Kit Liberty of one corner, as flow/settings.mk lists it, and the SRAM's
# typical view, which the constraints derate
libraries() {
  libs=$(python3 - "$1" <<'PYTHON'
import os, re, sys
text = open("flow/settings.mk").read().replace("\\\n", " ")
flavours = re.search(r"^export\s+VT_FLAVOURS\s*=\s*(.+)$", text, re.M)
template = re.search(r"^kit_libs\s*=\s*(.+)$", text, re.M)
if not flavours or not template:
    sys.exit("flow/settings.mk has no VT_FLAVOURS or kit_libs")
lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
paths = [entry.replace("$(LIB_DIR)", lib_dir).replace("$(1)", flavour).replace("$(2)", sys.argv[1])
         for flavour in flavours.group(1).split() for entry in template.group(1).split()]
paths.append(os.path.join(lib_dir, "fakeregfile_128x64.lib"))
missing = [path for path in paths if not os.path.isfile(path)]
if missing or "$" in " ".join(paths):
    sys.exit("Liberty not found: %s" % (missing or paths)[0])
print(" ".join(paths))
PYTHON
) || fail "no Liberty for the $1 corner"
}

spef_of() {
  local folder=$1 variable=$2 kit_corner=$3
  spef=${!variable:-$folder/$kit_corner.spef}
  [ "$spef" = none ] || [ -f "$spef" ] || fail "no parasitics $spef"
}

# The top's SPEF keeps the slashes of its flattened names and declares '|' as
# divider, while sta stores those names with the slash escaped. A copy with
# the slashes escaped and the usual divider matches them.
escape_spef() {
  local source=$1 copy=$2
  head -n 20 "$source" | grep -qx '\*DIVIDER |' || { spef=$source; return; }
  mkdir -p "$(dirname "$copy")"
  awk '/^\*DIVIDER \|$/ { print "*DIVIDER /"; next }
       /^\*NAME_MAP/ { names = 1; print; next }
       /^\*PORTS|^\*D_NET/ { names = 0 }
       names && /^\*[0-9]+ / { split_at = index($0, " "); name = substr($0, split_at + 1)
                               gsub("/", "\\/", name); print substr($0, 1, split_at) name; next }
       { print }' "$source" > "$copy" || fail "escaping $source failed"
  spef=$copy
}

# Each lane port net is joined to the top net on its pin in a copy of the
# top's SPEF, escaped as above, and the lane's copy keeps only its other nets.
# Both are made again on every run, as the inputs may come from any folder.
join_parasitics() {
  local top=$1 lane=$2 kit_corner=$3
  local log=$build/spef/join_$kit_corner.log
  mkdir -p "$build/spef"
  python3 checks/join_spef.py "$top" "$lane" "$build/spef/top_$kit_corner.spef" "$build/spef/lane_$kit_corner.spef" \
    > "$log" 2>&1 || fail "joining $top and $lane failed: $(tail -n 1 "$log")"
  tail -n 1 "$log"
}

# ==============================================================================
# Sessions
# ==============================================================================

echo "lane netlist  $lane_netlist"
echo "top netlist   $top_netlist"
development=()
joined_corners=""
for mode in $modes; do
  sdc=${FLAT_SDC_DIR:-constraints}/cpr_top.$mode.sdc
  [ -f "$sdc" ] || fail "no constraints $sdc"
  for corner in $corners; do
    case $corner in
      slow) kit_corner=SS ;;
      fast) kit_corner=FF ;;
      *) fail "corner $corner is neither slow nor fast" ;;
    esac
    libraries $kit_corner
    spef_of "$lane_parasitics" LANE_SPEF_${corner^^} $kit_corner
    lane_spef=$spef
    spef_of "$top_parasitics" TOP_SPEF_${corner^^} $kit_corner
    top_spef=$spef
    [ "$lane_spef" = none ] && development+=("$mode $corner: no lane parasitics")
    [ "$top_spef" = none ] && development+=("$mode $corner: no top parasitics")
    echo "$mode $corner: $sdc, lane $lane_spef, top $top_spef"
    if [ "$top_spef" != none ] && [ "$lane_spef" != none ]; then
      if [[ " $joined_corners " != *" $kit_corner "* ]]; then
        join_parasitics "$top_spef" "$lane_spef" $kit_corner
        joined_corners+=" $kit_corner"
      fi
      top_spef=$build/spef/top_$kit_corner.spef
      lane_spef=$build/spef/lane_$kit_corner.spef
    elif [ "$top_spef" != none ]; then
      escape_spef "$top_spef" "$build/spef/top_$kit_corner.spef"
      top_spef=$spef
    fi

    log=$build/${mode}_$corner.log
    rm -f "$build/${mode}_$corner.summary"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$build FLAT_LIBS="$libs" FLAT_SDC=$sdc \
      FLAT_LANE_NETLIST=$lane_netlist FLAT_TOP_NETLIST=$top_netlist \
      FLAT_LANE_SPEF=$lane_spef FLAT_TOP_SPEF=$top_spef FLAT_PATHS=$paths \
      timeout "${FLAT_TIMEOUT:-1800}" sta -no_init -no_splash -threads "$threads" -exit checks/flat_timing.tcl \
      > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^flat timing ${mode}_$corner done" "$log"; then
      grep -m 3 '^error\|^Error' "$log"
      fail "the $mode $corner session ended with status $status; see $log"
    fi
  done
done

# ==============================================================================
# Summary
# ==============================================================================

for note in "${development[@]}"; do
  echo "note: $note"
done

python3 - "$build" "$modes" "$corners" "$insertion_limit" "$skew_limit" "${#development[@]}" "${schedule[@]}" <<'PYTHON'
import os, sys

build, modes, corners = sys.argv[1], sys.argv[2].split(), sys.argv[3].split()
insertion_limit, skew_limit = float(sys.argv[4]), float(sys.argv[5])
development = int(sys.argv[6])
entries = sys.argv[7:]
schedule = {entries[k]: (float(entries[k + 1]), float(entries[k + 2])) for k in range(0, len(entries), 3)}
failures = []


def abort(message):
    print("flat timing: %s" % message)
    print("FAIL")
    sys.exit(1)


def read(name):
    path = os.path.join(build, name + ".summary")
    if not os.path.isfile(path):
        abort("no summary %s" % path)
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) < 2:
            abort("unreadable line in %s: %r" % (path, line))
        values[words[0]] = words[1:]
    return values


def number(values, key, index=0):
    try:
        return float(values[key][index])
    except (KeyError, IndexError, ValueError):
        abort("no figure %s in the summary" % key)


print()
print("%-12s %10s %10s %10s %10s %10s %10s %10s %10s"
      % ("Mode corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS",
         "Setup top", "Setup lane", "Hold top", "Hold lane"))
summaries = {}
for mode in modes:
    for corner in corners:
        values = summaries[mode, corner] = read("%s_%s" % (mode, corner))
        figures = [number(values, key) for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                                                   "setup_top_ps", "setup_lanes_ps", "hold_top_ps", "hold_lanes_ps")]
        print("%-12s" % ("%s %s" % (mode, corner)) + "".join(" %10.1f" % f for f in figures))
        if figures[0] < 0:
            failures.append("setup %s %s" % (mode, corner))
        if figures[2] < 0:
            failures.append("hold %s %s" % (mode, corner))
print("(ps; WNS is the worst slack, positive when met; top and lane columns are the worst")
print(" slack at register inputs of that level)")

print()
print("Worst path of each kind across a lane boundary (ps)")
print("%-12s %-6s %-11s %8s  %s" % ("Mode corner", "Check", "Kind", "Slack", "From -> to"))
kinds = {"top_lane": "top to lane", "lane_top": "lane to top", "lane_lane": "lane to lane"}
for mode in modes:
    for corner in corners:
        values = summaries[mode, corner]
        for check in ("setup", "hold"):
            for kind, label in kinds.items():
                entry = values.get("crossing_%s_%s" % (check, kind))
                if entry is None:
                    abort("no crossing figure %s %s in %s %s" % (check, kind, mode, corner))
                if entry == ["none"]:
                    print("%-12s %-6s %-11s %8s  no such path" % ("%s %s" % (mode, corner), check, label, "-"))
                    continue
                slack, _, _, start, end = entry
                print("%-12s %-6s %-11s %8.1f  %s -> %s" % ("%s %s" % (mode, corner), check, label, float(slack), start, end))

# Clock groups: arrivals from the port of the clock that reaches them, and
# their place in the schedule. A group on the top flops' clock is measured
# against the top flops' mean, any other against its own mean.
labels = {"top": "top flops", "lanes": "lane flops", "srams": "SRAM pins", "hclk": "hclk flops"}
print()
print("Clock arrivals from each group's clock port, and their offset from the reference mean (ps)")
print("%-12s %-10s %-8s %6s %7s %7s %7s %7s %6s %9s %7s %7s"
      % ("Mode corner", "Group", "Clock", "Count", "Min", "Mean", "Max", "Offset", "Tol.", "Reference",
         "From", "To"))
counts = {}
clock_rows = []
for mode in modes:
    for corner in corners:
        values = summaries[mode, corner]
        session = "%s %s" % (mode, corner)
        groups = {}
        for group in labels:
            entry = values.get("clock_" + group)
            if entry is None or len(entry) != 7:
                abort("no clock figures of the %s group in %s" % (group, session))
            clock = entry[0]
            count, least, mean, most = int(entry[1]), float(entry[2]), float(entry[3]), float(entry[4])
            groups[group] = clock, count, least, mean, most, entry[6]
            counts.setdefault(group, set()).add(count)
        top_clock, top_mean = groups["top"][0], groups["top"][3]
        for group, (clock, count, least, mean, most, latest) in groups.items():
            offset, tolerance = schedule[group]
            reference = top_mean if clock == top_clock else mean
            low, high = least - reference - offset, most - reference - offset
            print("%-12s %-10s %-8s %6d %7.1f %7.1f %7.1f %7.0f %6.0f %9s %+7.1f %+7.1f"
                  % (session, labels[group], clock, count, least, mean, most, offset, tolerance,
                     "top" if clock == top_clock else "own", low, high))
            if low < -tolerance or high > tolerance:
                failures.append("%s at %s %+.1f to %+.1f ps from the %s mean and offset, outside +/- %.0f ps"
                                % (labels[group], session, low, high,
                                   "top flops'" if clock == top_clock else "group's own", tolerance))
            if most > insertion_limit:
                failures.append("insertion of the %s %.1f ps at %s (%s), over %.0f ps"
                                % (labels[group], most, session, latest, insertion_limit))
        for clock in sorted({entry[0] for entry in groups.values()}):
            members = [(group, entry) for group, entry in groups.items() if entry[0] == clock]
            latest = max(entry[4] for _, entry in members)
            skew = (max(entry[4] - schedule[group][0] for group, entry in members)
                    - min(entry[2] - schedule[group][0] for group, entry in members))
            clock_rows.append((session, clock, ", ".join(labels[group] for group, _ in members), latest, skew,
                               number(values, "clock_port_" + clock)))
            if skew > skew_limit:
                failures.append("scheduled skew of %s %.1f ps at %s, over %.0f ps" % (clock, skew, session, skew_limit))
print("(From and To: earliest and latest arrival less the reference mean and the offset)")
for group, found in counts.items():
    if len(found) != 1:
        failures.append("the %s count differs between sessions: %s" % (labels[group], sorted(found)))
if counts["srams"] != {20}:
    failures.append("%s SRAM clock pins, not 20" % sorted(counts["srams"]))

print()
print("%-12s %-8s %16s %6s %16s %6s %11s  %s" % ("Mode corner", "Clock", "Insertion, max", "Limit",
                                                  "Skew, scheduled", "Limit", "Port drive", "Groups"))
for session, clock, members, latest, skew, drive in clock_rows:
    print("%-12s %-8s %16.1f %6.0f %16.1f %6.0f %11.1f  %s"
          % (session, clock, latest, insertion_limit, skew, skew_limit, drive, members))
print("(Port drive: from the port to the first input on its net, left out of the arrivals)")

print()
if sorted(modes) != ["func", "shift"] or sorted(corners) != ["fast", "slow"]:
    failures.append("a run of %s at %s covers only part of the modes and corners"
                    % (" and ".join(modes), " and ".join(corners)))
if development:
    failures.append("a run without parasitics gives development figures only")
for failure in failures:
    print("missed: %s" % failure)
print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
PYTHON
