====================================
Top grid against the lanes' drop
====================================

Question
========

Sign-off's IR check draws each lane's whole current, about 55 mA, from one
node at the lane's centre. The last routed top read VDD 3.50% and VSS 2.84%
there (``runs/make_signoff_resumed.rst``), against 2%, and its own cells
reached VSS 2.116% beside record SRAM 0 (``checks/ir_top_cells.py``). The
node's drop is that of the lane's M5 strap around the node and of the top
grid that carries the current to the M7 pins. The grid had M6 straps every
5.4 um and one M7 strap in each 7.2 um gap between the bus stripes, VDD and
VSS in turn, so each net reached M7 only every 21.6 um.

Run
===

``flow/trials/grid_ir.tcl`` on the grid stage's database of each variant,
with each lane drawing 38.2 mW and each SRAM 5 mW and the top's own cells
none, so the figure is the grid's share of the lanes' drop. The solver feeds
the net from its M7 pins, as sign-off does by default. VDD only. Each variant
is ``flow/scripts/top_pdn.tcl`` with the stated change, run on the taps
stage's database (the first variant on the synthesis of commit 947040e,
the others on that of 1232629, which differ in the slip unit alone)::

    GRID_DB=grid.odb GRID_NET=VDD GRID_OUT=vdd openroad -no_init -exit grid_ir.tcl

Result
======

The following table gives the worst drop at a lane's node and at any other
instance of the top.

==============================  ==============  ==================
Grid                            Lane node       Other instances
==============================  ==============  ==================
M6 5.4 um, one M7 a gap         4.39% (lane 6)  1.11%
M6 2.7 um, one M7 a gap         3.41% (lane 6)  0.81%
M6 5.4 um, two M7 a gap         2.83% (lane 4)  0.26%
M6 2.7 um, two M7 a gap         2.29% (lane 4)  0.19%
==============================  ==============  ==================

The solver here reads more drop than sign-off does at the same node (4.39%
against 3.50% on the first grid, at ``u_lane_6`` (137.448, 82.62 um) in
both), since sign-off sets its own layer and via resistances. Scaled by that
ratio, the last grid would read about 1.8% in sign-off. The lane's own
strap sets a floor that the top cannot move.

Change
======

The grid script now lays M6 every 2.7 um and a VDD and a VSS strap on M7 in
each gap between bus stripes (spacing 2.0 um), so each net reaches M7 every
10.8 um. The straps cover 21% of M6 instead of 11%, and 1.09 um of each
7.2 um gap on M7 instead of 0.54. Whether the top still routes without
overflow, and sign-off's own figure, come from the next build.

Not run or not checked
======================

- VSS was not solved in the trial, and no variant was routed.
- The top's own cells drew no current, so their own share is not in these
  figures.
- The scaling to sign-off's figure is an estimate from one grid.
