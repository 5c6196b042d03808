===================================
Rebuild of both levels, routed once
===================================

Run
===

The build folder of the earlier runs was lost with its machine, so both
levels were rebuilt from their RTL on a new machine of the same kind, with
the committed scripts of commit 6776593 and the fixes that followed it
(commits named below). The lane ran ``make views-lane`` (eight threads,
its detailed route beside the top's placement), then ``signoff run
signoff/cpr_lane.toml -j 4 --record`` beside the top's tree. The top ran
``make stitch-top`` (four threads), ``make route-top`` (eight threads) and
then the stages after global route one by one through ``make final-top``,
with the new stage chain: four ECO stages on the global routes, one
detailed route (fourteen threads), and the fifth and sixth ECO on the
extracted wires.

Lane
====

The lane came out the same as in ``lane_final.rst``: 38,057 cells from
synthesis, placed utilization 58.2%, and after routing setup +4.8 ps at SS
and hold +3.3 ps at FF in func, with 0 router violations. Its signoff run
gives SIGNOFF PASS with 26 checks passed, and the figures it wrote to
``runs/signoff.csv`` equal the committed ones to the last digit. The
stages took 161 s (synthesis), 110 s (global placement), 141 s (tree),
36 s (global route) and 2,668 s (detailed route, beside the top's
placement and a CI run).

Top up to global route
======================

The top's synthesis, floorplan, placement, scan stitching and tree gave the
same figures as ``top_cts_clones.rst``: 598 hold buffers at SS and 3,275
at FF after the tree, setup -43.7 ps at SS on the ingress stage gate's
enables. The grid stage took 490 s and global placement 277 s on four
threads, the tree 260 s and global route with its repair 707 s on eight.
The global route's own report (setup -171.1 ps at SS, TNS -3,154.3 ps) is
the clones' enables again: the worst path starts at ``u_reset.port_rst_n``,
clocked at 699.9 ps, and reaches a clone's enable through ten buffers, an
inverter and a NAND, where the clone's clock arrives at 478.6 ps; 102
endpoints were still under the margin when the setup repair stopped. The
flow's corner report of the same database, one corner a session, reads
-166.8 ps at SS and +94.1 ps at FF, hold +8.5 ps at SS and -7.5 ps at FF;
the stage's session had both corners loaded.

The version of OpenROAD on this machine writes one parasitics file a
corner (``5_1_global_route_slow.spef``, ``_fast.spef``, equal here) where
the flow asked for one; the top's corner report now reads its corner's file
when the named one is missing.

ECO stages on the global routes
===============================

Each stage reads the global routes' parasitics, and keeps the updated
global routes in place of a detailed route. Two faults of the tool were
met on the way and are handled in ``flow/scripts/top_corners.tcl``: after
edits made through the database, the resizer's commands stop with EST-0104
(inconsistent parasitics state) until the parasitics are estimated once
from placement and again from the global routes; and ``insert_buffer
-location`` stops with a floating-point exception in the placer unless
``check_placement`` has readied it. Both were reproduced in short sessions
on the global-routed top before the fix.

==========  =======  =====================================================  ==================
Stage       Time     Edits                                                  After, SS setup /
                                                                            hold (GR estimate)
==========  =======  =====================================================  ==================
5_2_eco     503 s    hclk tree delayed by 17 buffers to 657.0 ps (clk_dsp   -169.8 / +10.0 ps
                     registers 662.6 ps); slew, setup; hold: 1,173 cells
                     added, 31 resized
5_3_eco2    290 s    10 M5 straps joined to their rail; 25 buffers ahead    -109.9 / +5.0 ps
                     of port register gates, widest gated group 79.2 to
                     39.3 ps; 66 delay buffers ahead of still-failing
                     gates; 889 cells added, 45 resized
5_4_eco3    203 s    ``u_reset.port_rst_n`` clocked from                    -3.6 / +8.0 ps
                     ``clknet_1_0_0_dsp_clock_regs``, 159.5 ps earlier;
                     192 cells added
5_5_eco4    359 s    14 leaf nets split by 38 driver copies (worst clock    -3.1 / +8.0 ps
                     pin slew 11.7 ps, estimated); 59 port registers 57
                     to 58 ps early behind a buffer; 73 hold buffers
                     removed, 111 added; select driver sized up
==========  =======  =====================================================  ==================

The four stages took 22.6 minutes together, against four detailed routes of
48 to 77 minutes in the earlier chain.

Two results of this order are worse than the earlier chain's and are open:

- ``u_reset.port_rst_n``, which the third stage clocks 159.5 ps earlier to
  close the gate enables, now arrives 131.2 ps ahead of the clk_dsp mean at
  SS (97.7 ps at FF), against sign-off's port skew limit of 44.4 ps; the
  fourth stage leaves it, since its paths keep only 18.0 ps of setup. In the
  earlier chain the routed miss before the third ECO was -19.7 ps, and the
  same register moved far less. On the global routes the enables read -169.8
  ps, 66 gate delay buffers of the second stage took 60 ps of that, and the
  third stage the rest.
- The top's hold buffers reach 435.1 um2 of 5,250.8 um2 (8.29%) after the
  fourth stage (``checks/hold_buffers.py``), against 8%: 1,173 cells in the
  first stage and 889 in the second (of them the hold cost of the 66 gate
  delays, 469 endpoints under the margin) on estimated wires. The earlier
  chain ended at 7.98%.

Both point the same way: the third stage's launch advance belongs ahead of
the second stage's gate delays, and the enables' setup on the global routes
needs a look of its own (the clones' enable net is a buffer chain across
the ingress region). Neither was tried in this run.

Detailed route
==============

Stage ``5_6_detail_route``, fourteen threads, 6,613 s: the router's first
pass left 12,346 violations, then 1,064, 17 and none; the antenna check
found no net and no pin over the rule. The earlier chain's first detailed
route took 4,598 s on eight threads, with fewer cells.

The flow's corner report on the stage's extraction (``5_7_extract``, one
corner a session):

==========================  ==============  ==============
Figure                      SS              FF
==========================  ==============  ==============
Setup slack                 -42.8 ps        +191.0 ps
TNS                         -42.8 ps        0.0 ps
Hold slack                  -3.3 ps         -26.2 ps
Top flops, min / mean /     469.4 / 597.3   325.0 / 420.9
max                         / 690.4 ps      / 493.7 ps
Lane pins                   353.1 / 386.0   250.3 / 280.1
                            / 450.1 ps      / 344.9 ps
SRAM pins                   480.4 / 490.1   331.5 / 339.7
                            / 501.7 ps      / 347.8 ps
hclk flops, mean            650.4 ps        365.3 ps
Skew of the top's clk_dsp   221.0 ps        168.7 ps
tree
Cells, cell area            37,523,         37,523,
                            5,250.8 um2     5,250.8 um2
==========================  ==============  ==============

The setup miss is one path in the egress, ``u_egress/lane_qc[8]`` into
``u_egress/rotated[274]``, whose capture clock arrives at 461.4 ps against
the launch's 631.1 ps; the FF hold misses are scan hops among
``u_window/symbol_data`` registers (-26.2 to -24.5 ps), as after the
earlier chain's leaf split. The skew of the top's own tree, 221.0 ps at SS
against 151.0 ps on the global routes, is spread by the leaf split's
copies, the delayed port registers and the early ``u_reset.port_rst_n``.

The routed top is drawn in ``cpr_top_rebuild_routed.png`` (M4 to M7 with
the power grid) by ``flow/scripts/gds_picture.py``, from a stream of this
stage's database by ``flow/scripts/stream_gds.sh`` made for the picture
alone.

Fifth ECO
=========

Stage ``5_8_eco5`` on that extraction, fourteen threads. It found 15 slew
misses and no capacitance miss, and its repair left setup at +23.3 ps;
hold repair at the 5 ps margin then added 275 hold buffers (20.05 um2) for
221 endpoints, which brings the top's hold buffers to about 455 um2 (over
8.6% of its cell area, from the stage's own count; not read by
``checks/hold_buffers.py``). Its detailed route of the 576 changed nets
was stopped in its first pass, to leave the machine to a CI run before the
session ended; the stage runs again from its start.

Not run
=======

The sixth ECO, fill, the final stage, the GDS, the top's signoff run, the
flat timing and the project's other checks did not run on this rebuild: the
session ended first. The top's figures in the README's table therefore
stay those of ``top_eco4.rst``, and ``signoff/pending`` those of its
signoff run.
