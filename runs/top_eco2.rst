===============================
Top ECO, second and third round
===============================

Run
===

Commits 3e93a63 and 0b74772. The second ECO stage
(``flow/scripts/top_eco2.tcl``, ``5_7_eco``, 3,339 s on twelve threads)
started from the first ECO's routed database (``5_4_eco`` of
``top_eco.rst``) and its extraction (``5_6_extract``). The third
(``flow/scripts/top_eco3.tcl``, ``5_10_eco``, 3,148 s on fourteen threads)
started from the second's routed database and extraction (``5_9_extract``).
Fill (``5_11_fill``), the final stage, the stream and the flow's corner
reports followed. The stages up to detailed routing were not rebuilt, as in
``top_eco.rst``. Then ``signoff run signoff/cpr_top.toml -j 13 --record``
and the project's own checks ran on the result.

Second round
============

The first ECO's signoff run left four causes, each traced in the database.

=============================  ==============================================  =====================
Step                           Effect                                          Slack after, SS / FF
=============================  ==============================================  =====================
Extracted parasitics read      setup -22.2 ps, hold -22.7 ps (FF)              -22.2 / -22.7
Rails joined                   225 core M5 straps that stopped 0.5 um short
                               of the VSS followpin rail on a lane halo's
                               edge extended over it, each with the grid's
                               own V2 to V4 stack
Port register groups moved     43 buffers ahead of 18 early clock gate         -22.8 / -21.1
                               clones of the ingress and egress port
                               registers; one late clone fed from a net one
                               level up; widest port register at SS from
                               107.9 to 39.6 ps off the mean of 556.7 ps
Leaf nets split (no effect)    13 clock nets with more than 45 ps of           -22.8 / -21.1
                               clock-pin slew at SS, the record_clk leaf at
                               219.8 ps among them, clustered into 41 groups
                               of sinks within 20 um; no buffer was
                               inserted (see below)
Slew, setup, hold repaired     33 slew misses; 25 cells resized; 240 hold      +19.3 / +5.0
                               buffers at a 5 ps margin
Routing                        wires of 301 nets removed; the router went
                               from 1,831 violations to 0 in six passes
=============================  ==============================================  =====================

The leaf split passed each cluster's pins to ``insert_buffer`` as one list
of names from ``get_pins``. With the escaped brackets of the register names
that list matched no pin, and ``insert_buffer`` only warned
(``RSZ-3015 insertBufferBeforeLoads: no loads specified``), so the stage's
summary counted 41 buffers that were never made. The script now looks the
pins up one at a time and stops if a net keeps its loads; a session of the
stage up to that step inserted the 41 buffers and read 10.3 ps at
``u_window/record_data[94]/CLK`` (SS, estimated), but no routed run has the
fix yet.

A tolerance of 15 ps on the groups' mean arrival was tried first, in a
session that stopped before routing. It took 83 buffers and left 1,014 hold
endpoints under the margin, mostly scan hops between moved and unmoved
groups; 30 ps took 43 buffers and left 187.

Routed and extracted, the second round read setup -19.7 ps at SS (TNS -36.2
ps) on the same ingress gate enables, and hold -4.8 ps at FF on scan hops
into the moved port groups. Its setup repair had resized cells whose nets
kept their old parasitics, so its +19.3 ps did not hold once routed.

Third round
===========

The gate enables are launched by ``u_reset.port_rst_n``, whose leaf reaches
it at 632 ps while the earliest gate clone is clocked at 404 ps. The stage
moved that register's clock pin two levels up its own branch of the tree
(``clknet_3_3_0_dsp_clock_regs``, about 86 ps earlier), which the 50 ps
launch margin called for. Setup then read +9.7 ps on a path that the ECO did
not touch (``u_spine/base_angle[39]``), and hold -17.4 ps, which 158 hold
buffers at an 8 ps margin repaired. ``repair_timing -setup`` stopped with
``RSZ-0074`` on this database, with and without buffering, and is left out
of the stage. The router went from 828 violations to 0 in five passes.

The flow's timing after each round, from the final stage's extraction, one
corner a session:

=====================  ==============  ==============  ==============
Figure                 First ECO       Second ECO      Third ECO
=====================  ==============  ==============  ==============
Setup slack, SS        -22.2 ps        -19.7 ps        +16.2 ps
TNS, SS                -52.2 ps        -36.2 ps        0.0 ps
Hold slack, SS         +0.9 ps         +9.6 ps         +17.3 ps
Hold slack, FF         -22.7 ps        -4.8 ps         +0.03 ps
Top flops, mean, SS    592.3 ps        597.0 ps        597.8 ps
Skew of the top's      -               170.9 ps        170.8 ps
clk_dsp tree, SS
=====================  ==============  ==============  ==============

The worst FF hold path after the third round is ``u_egress/rotated[217]``
into ``u_egress/dm_data[217]``, a register of a moved egress port group,
with no hold buffer on it.

Signoff
=======

``signoff run signoff/cpr_top.toml -j 13 --record`` on the third ECO's
result, with the pending rows of ``top_eco.rst``, ran whole in about 6,960 s
(1 h 56 min, of which the routing check took 6,906 s). Its verdict is
SIGNOFF FAIL with 25 checks passed. Every timing item passed; the slack
check failed only on the three pending rows of setup and hold that no
longer matched anything, and those rows are gone. ``runs/signoff.csv`` holds
the run's figures.

=============  ======  ================================================================
Check          Result  Items
=============  ======  ================================================================
slack          fail    every item passes: setup +16.2 ps at SS
                       (``u_spine/base_angle[39]``), hold +17.3 ps at SS and +0.025 ps
                       at FF (``u_egress/rotated[217]`` into ``dm_data[217]``), shift
                       hold +4.6 ps at SS; failed only on the three stale pending rows
electrical     open    9 pins over the slew limit at SS and 1 at TT, worst 0.409 ns
                       against 0.32 ns on the clock muxes' select
clocks         open    port skew 46.2 ps at SS against 44.4 ps on one of 1,039 port
                       registers (``u_window/symbol_data[418]``), within at TT (36.4 ps)
                       and FF (33.8 ps); clock slew 213.0 ps at TT against 60 ps on 40
                       pins, the record_clk leaf among them
ir             open    VDD 3.50% and VSS 2.84% against 2%, both at a lane's centre node
                       (see below)
drc, lvs,      pass    no router marker, open or short
routing
bench,         pass    coverage 100% of lines and 98.9% of branches; mutants 29 of 30
coverage,              and 16 of 20, survivors 3, 92, 101, 107 and 115 as before
mutants,
gatesim
power          pass    396.9 mW
all others     pass    lock, size, structure, design, equiv, rtl, crossings,
                       placement, grid, parasitics, corners, macros, exceptions,
                       constrained, sdc, levels, goals
=============  ======  ================================================================

The VSS drop fell from 19.7% to 2.84%. Its worst point, and that of VDD, is
now the single node from which the IR check draws each lane's whole current,
about 50 mA, at the lane's centre (``u_lane_6`` at 137.448, 82.62 um for
VDD), so the figure is the spreading resistance of one 0.12 um lane strap and
its vias around that node. That row of ``signoff/pending`` starts with
``tool:``. The top's own cells, read from the same solution by
``checks/ir_top_cells.py``, reach VDD 1.94% and VSS 2.08%, worst beside
record SRAM 0 (364.0, 143.6 um), where the rails between the SRAM columns
reach a strap only every 16 um. The grid script's shorter halo, not yet
rebuilt, gives every rail a via within 5.5 um.

The slew misses are the clock muxes' select net, which one INVx1 (``_184_``)
drives to both muxes across the core, and six ingress nets up to 13 ps over.
Case analysis holds the select in each mode, and the ECOs' slew repair did
not change it.

The lane's own run, ``signoff run signoff/cpr_lane.toml -j 5 --record`` at
commit 9c46465 with the bench's new lane reset check, gave SIGNOFF PASS with
26 checks passed. Its mutants are now 30 of 30 and 13 of 13 (survivor 125 is
caught by the dsp_reset run), and its other figures equal those of
``lane_final``.

Own checks
==========

=======================================  ====================================
Check                                    Result
=======================================  ====================================
Hold-buffer area                         top 5,593 buffers, 407.7 um2, 7.96%;
                                         lane 2.32%; placed design 2.91%;
                                         against 8%: pass
SLVT share                               top 15.3%, lane 17.3%, placed design
                                         17.1%, against 32%: pass
Outline and channels                     pass
Loop latency                             20 cycles against 32 (RTL): pass
IR drop at the top's cells               VDD 1.94%, VSS 2.08% against 2%:
                                         fail
Placed cells                             355,463 (eight lanes of 39,842 and
                                         the top's 36,727)
Scan shift, final netlists               72 top chains pass in 967 scan_clk
                                         cycles; the copy with chain 71
                                         broken fails
Four-state, final netlists               no unknown control output in 300
                                         clk_dsp and 67 hclk cycles
Bad inputs (``checks/bad_inputs.sh``,    11 rejected, 0 accepted: pass
commit 960d289)
=======================================  ====================================

Flat timing
===========

``checks/run_flat_timing.sh`` on signoff's final netlists and parasitics
(``FLAT_THREADS=2``), with each lane port net now joined to its top net
(commit 4e04f21). The lane's parasitics are those of its own run of
``lane_final``, since its layout is unchanged.

=====================  ============  ============  ============  ============
Figure                 Func SS       Func FF       Shift SS      Shift FF
=====================  ============  ============  ============  ============
Setup WNS              +10.1 ps      +161.7 ps     +2,731 ps     +3,896 ps
Hold WNS               +10.7 ps      -8.2 ps       -2.5 ps       -8.2 ps
Hold TNS               0.0 ps        -197.1 ps     -7.7 ps       -197.1 ps
Hold inside the lanes  +22.5 ps      -3.6 ps       +22.5 ps      -3.6 ps
=====================  ============  ============  ============  ============

The worst FF hold path runs from ``u_lane_6/u_phase_detect.pd_sum[1]`` into
``u_spine/pd_held[79]``, a lane-to-top path that the top's view of the lane
reads as met. Insertion is 680.8 ps at SS against 600 ps, and the skew after
the SRAM pins' scheduled 55 ps is 180.6 ps at SS and 157.7 ps at FF against
100 ps.

Not done
========

A routed run with the fixed leaf split; the clock muxes' select net; the
grid's shorter halo through a rebuild; a clock tree that meets insertion and
skew; ``make signoff`` as one command.
