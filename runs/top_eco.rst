====================
Top ECO, first round
====================

Run
===

Commit 52c78f5. The ECO stage (``flow/scripts/top_eco.tcl``) started from
the routed top of ``top_final.rst`` (``5_2_detail_route``, commit 0baba54)
and the parasitics extracted from it (``5_3_extract``, 26 s). It ran as
``5_4_eco`` on eight threads in 4,591 s, followed by fill (``5_5_fill``),
the final stage, the stream and the flow's corner reports. The stages up to
detailed routing were not rebuilt: their only input that differs at this
commit is the top SDC, whose header comment was added in ca83fd6. Then
``signoff run signoff/cpr_top.toml -j 12 --record`` and the project's own
checks ran on the result.

What the stage did
==================

=============================  ==============================================  =================
Step                           Effect                                          Slack after, SS
=============================  ==============================================  =================
Extracted parasitics read      setup -15.9 ps; hold -346.8 ps with the hold    setup -15.9,
at SS and FF                   checks between hclk and clk_dsp timed as in     hold -346.8
                               shift
hclk root delayed              16 BUFx2 (RVT) ahead of the hclk root buffer:   hold -97.4
                               hclk registers from 216.4 to 602.7 ps, against
                               590.9 ps for the top's clk_dsp registers
Slew repair                    126 nets over the limit (the clock gate         setup -15.9
                               clones' SE and ENA nets among them): 107
                               buffers, 21 cells resized
Setup repair                   7 cells resized, 2 pin swaps                    setup +10.9
Hold repair, margin 10 ps      650 endpoints, 1,147 hold buffers               setup +11.2,
                                                                               hold +10.0
Legalisation and routing       1,270 cells added and 26 resized, the other     -
                               34,968 held in place; the wires of 1,035 nets
                               removed and routed again
=============================  ==============================================  =================

The detailed router took 72 minutes, about as long as the first routing,
since its first pass reads the whole die: 5,227 violations after the first
pass, then 938, 879, 23 and 0. Wire grew from 775,430 to 775,965 um and vias
from 337,700 to 345,464. ``check_antennas`` found nothing.

The slack in the table is the ECO's own estimate. Its new nets had no
parasitics of their own: OpenROAD warned ``EST-0027`` and used wire-load
models for them, which read the rerouted nets short.

Flow timing after the ECO
=========================

The final stage's extraction, one corner a session (``6_final`` reports):

=====================  ============  ============
Figure                 SS            FF
=====================  ============  ============
Setup slack            -22.2 ps      +167.3 ps
TNS                    -52.2 ps      0.0 ps
Hold slack             +0.9 ps       -22.7 ps
hclk registers, mean   629.4 ps      355.0 ps
Top clk_dsp flops,     592.3 ps      418.5 ps
mean
=====================  ============  ============

The setup misses are the same five enables of the ingress stage gate's
clones as before the ECO, from the reset copy ``u_reset.port_rst_n``, whose
clock reaches the gates 227 ps before their launching register; the repair's
buffer chain on that net reads 33 ps slower with its routed wires than the
wire-load estimate. The one hold miss at FF is a scan hop from
``u_ingress/port_data[144]`` to ``u_ingress/beat_data[8]`` through two new
hold buffers. The hclk chain balances at SS; at FF the hclk registers are
63 ps ahead of the clk_dsp registers, since the chain's RVT buffers speed up
less than the tree's SLVT buffers.

Own checks on the ECO result
============================

=======================================  ====================================
Check                                    Result
=======================================  ====================================
Hold-buffer area                         top 5,183 buffers, 377.8 um2, 7.43%;
                                         lane 2.32%; placed design 2.85%;
                                         against 8%: pass
SLVT share                               top 15.3%, lane 17.3%, placed design
                                         17.1%, against 32%: pass
Outline and channels                     pass
Loop latency                             20 cycles against 32 (RTL): pass
Placed cells                             355,000 (eight lanes of 39,842 and
                                         the top's 36,264)
Scan shift, final netlists               72 top chains pass in 967 scan_clk
                                         cycles; the copy with chain 71
                                         broken fails
Four-state, final netlists               no unknown control output in 300
                                         clk_dsp and 67 hclk cycles
=======================================  ====================================

Flat timing
===========

``checks/run_flat_timing.sh`` on signoff's final netlists and parasitics of
both levels (``FLAT_THREADS=4``), one mode and corner a session:

=====================  ============  ============  ============  ============
Figure                 Func SS       Func FF       Shift SS      Shift FF
=====================  ============  ============  ============  ============
Setup WNS              -22.2 ps      +163.3 ps     +2,735 ps     +3,894 ps
Hold WNS               -19.5 ps      -53.3 ps      -21.3 ps      -53.3 ps
Hold TNS               -100.4 ps     -3,733 ps     -363.2 ps     -3,765 ps
Hold inside the lanes  +10.7 ps      -6.6 ps       +2.2 ps       -15.2 ps
=====================  ============  ============  ============  ============

Shift hold at SS went from -362.9 to -21.3 ps. The worst hold paths are now
lane-to-top paths, ``u_lane_1/u_cartesian.out_data`` into
``u_window/symbol_data``, which the top's own timing with the lane's view
reads as met: the flat netlist clocks those lane registers earlier at FF
than the view's arcs imply. The clock arrivals are those of ``top_final``
(the ECO did not touch the clk_dsp tree): insertion 666.3 ps at SS against
600 ps, and skew after the SRAM pins' scheduled 55 ps of 189.5 ps at SS and
158.4 ps at FF against 100 ps.

Signoff
=======

``signoff run signoff/cpr_top.toml -j 12 --record`` on the ECO result, with
the pending rows of commit 52c78f5, ran whole in 6,258 s (1 h 44 min), its
verdict SIGNOFF FAIL with 24 checks passed. ``runs/signoff.csv`` holds its
figures.

=============  ======  ================================================================
Check          Result  Items
=============  ======  ================================================================
lock, size,    pass
design,
structure
bench,         pass    32 symbols per cycle
goals
coverage       pass
mutants        pass    survivors 3, 92, 101, 107 and 115, as before
equiv, rtl,    pass
gatesim
crossings      pass    9 of 9
placement,     pass
grid, macros
lvs, drc       pass    no class of DRC error beyond the stock block's
power          pass    396.6 mW
corners,       pass
parasitics,
constrained,
exceptions,
sdc, levels
routing        fail    no marker, no open or short; failed only on the pending row that
                       no longer matched (now removed)
slack          fail    setup -22.2 ps at SS (5 endpoints); hold -22.7 ps at FF and -14.7
                       ps at TT (1 endpoint); shift hold -0.15 ps at SS (2 endpoints);
                       the output-hold row of hrdata no longer matched (now removed)
electrical     open    24 pins over the slew limit at SS, worst 0.409 ns against 0.32 ns
clocks         fail    port skew of the ingress port registers 107.9 ps at SS against
                       44.4 ps, 372 of 1,039 over; clock slew 217.7 ps at TT against 60
                       ps on 40 pins of a u_window/record_clk leaf net
ir             fail    VSS 19.7%, VDD 3.5% against 2%, in the rows of the channels
                       beside and between the lanes
=============  ======  ================================================================

The ingress port registers sit behind clones of the ingress stage gate,
and the clones hang at different depths of the builder's tree: traced in
the database, ``u_ingress/port_data[16]`` is 10 buffers, the ICG and 2 more
below the clock mux, and ``u_ingress/port_data[163]`` 18 buffers, the ICG
and 2 more. The record_clk leaf net that breaks the clock slew limit has 11
pins over 102 by 33 um, driven by one BUFx16f.

The IR figures come from the rows at y = 11.88, 153.36, 163.08 and 304.56 um,
from x = 21 to 332 um, the only rows with more than 20 mV of drop on VSS
(read from signoff's VSS.voltage.csv). In ``flow/scripts/top_pdn.tcl`` the
core grid's M5 and M6 straps stop at the lanes' halo, so these channel rows
would reach straps only at the channels' ends; the straps were not traced in
the database. The
routing check, which had found 32 markers in part of its first pass on the
layout of ``top_final``, found none on this one.

With the pending rows of commit 68ed19a, ``signoff run --only
slack,clocks,ir,electrical -j 14`` on the same layout gave OPEN for each of
the four (SIGNOFF PARTIAL, 4,062 s): every miss of the run stands under a
row. The whole run has not been repeated with these rows.

Not done: a second ECO round from this layout's own extraction; moving the
ECO's fixes ahead of detailed routing (a delayed hclk root in the tree
stage, slew repair after the gate cloning), so that a rebuild routes once; a
grid with straps along the lane channels; the clock tree's port skew and
the window's record_clk leaf. ``make signoff`` has not been run as one
command.
