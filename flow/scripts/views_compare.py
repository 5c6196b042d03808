#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_compare.py: slack summaries under two constraint files agree
# -----------------------------------------------------------------------------
import argparse
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("committed")
parser.add_argument("standalone")
parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
args = parser.parse_args()


def number(text):
    value = float(text)
    return math.inf if abs(value) > 1e20 else value


def read(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {error}")
    for line in lines:
        words = line.split()
        try:
            if words[0] == "port" and len(words) == 4:
                figures[f"{words[1]} setup"] = number(words[2])
                figures[f"{words[1]} hold"] = number(words[3])
            elif words[0] == "unloaded" and len(words) == 2:
                figures[f"{words[1]} unloaded"] = 0.0
            elif words[0] in ("setup_ps", "hold_ps") and len(words) == 2:
                figures[words[0]] = number(words[1])
            else:
                raise ValueError
        except (IndexError, ValueError):
            sys.exit(f"FAIL  {path}: cannot read '{line}'")
    if "setup_ps" not in figures or "hold_ps" not in figures:
        sys.exit(f"FAIL  {path}: no worst setup or hold slack")
    return figures


committed = read(args.committed)
standalone = read(args.standalone)

differences = []
for key in sorted(set(committed) | set(standalone)):
    if key not in committed or key not in standalone:
        differences.append((key, committed.get(key), standalone.get(key)))
        continue
    before, after = committed[key], standalone[key]
    if math.isinf(before) and before == after:
        continue
    if not abs(after - before) <= args.tolerance:
        differences.append((key, before, after))

ports = sum(1 for key in committed if key.endswith(" setup"))
print(f"setup {committed['setup_ps']:+.3f} / {standalone['setup_ps']:+.3f} ps, "
      f"hold {committed['hold_ps']:+.3f} / {standalone['hold_ps']:+.3f} ps "
      f"(committed / standalone), {ports} ports, {len(differences)} over {args.tolerance} ps")
for key, before, after in differences[:10]:
    print(f"differs  {key}: {before} ps committed, {after} ps standalone")
if len(differences) > 10:
    print(f"differs  {len(differences) - 10} more")
print("FAIL" if differences else "PASS")
sys.exit(1 if differences else 0)
