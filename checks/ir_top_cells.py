#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_top_cells.py: top-level static drop at the top's own cells
# -----------------------------------------------------------------------------
"""Worst static IR drop of the top's own cells, from signoff's ir folder.

signoff's ir check draws each lane's whole current from one node at the
lane's centre, so its worst figure is the spreading resistance of one lane
strap around that node. This check reads the same solution, leaves the lane
nodes out, and holds the rest to the top's share of the drop.
"""

import argparse
import csv
import re
import sys

LANE = re.compile(r"^u_lane_\d+$")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print("ir top cells: %s" % message)
    print("FAIL")
    sys.exit(1)


def read_net(path, ground, supply):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail("can't read %s: %s" % (path, error))
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail("%s: header %s, not %s" % (path, header, HEADER))
        lanes = {}
        worst = None
        count = 0
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail("%s line %d: %d fields" % (path, number, len(row)))
            try:
                voltage = float(row[5])
                x = float(row[3])
                y = float(row[4])
            except ValueError:
                fail("%s line %d: unparsed %s" % (path, number, row))
            drop = voltage if ground else supply - voltage
            if LANE.match(row[0]):
                lanes[row[0]] = max(drop, lanes.get(row[0], 0.0))
                continue
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], x, y)
    if count == 0:
        fail("%s: no top-level cell" % path)
    return lanes, worst, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", default="build/signoff/cpr_top/ir")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--limit", type=float, default=2.0)
    arguments = parser.parse_args()

    missed = []
    print("%-4s %10s %8s  %-44s %s" % ("Net", "Cells", "Drop %", "Worst cell", "Lane nodes, drop %"))
    for net, ground in (("VDD", False), ("VSS", True)):
        lanes, worst, count = read_net("%s/%s.voltage.csv" % (arguments.ir, net), ground, arguments.supply)
        if len(lanes) != arguments.lanes:
            fail("%s: %d lane nodes, not %d" % (net, len(lanes), arguments.lanes))
        percent = 100.0 * worst[0] / arguments.supply
        lane_worst = 100.0 * max(lanes.values()) / arguments.supply
        print("%-4s %10d %8.3f  %-44s %.3f" % (net, count, percent,
                                               "%s (%.2f, %.2f)" % (worst[1], worst[2], worst[3]),
                                               lane_worst))
        if percent > arguments.limit:
            missed.append("%s %.3f%% against %.1f%%" % (net, percent, arguments.limit))

    if missed:
        print("missed: " + ", ".join(missed))
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
