===============================
Top ECO, fourth and fifth round
===============================

Run
===

Commits 50a5f89 and e531110. The fourth ECO stage
(``flow/scripts/top_eco4.tcl``, ``5_13_eco``, 2,979 s on fourteen threads)
started from the third ECO's routed database (``5_10_eco`` of
``top_eco2.rst``) and its extraction (``5_12_extract``). The fifth
(``flow/scripts/top_eco5.tcl``, ``5_16_eco``) started from the fourth's
routed database and extraction (``5_15_extract``). Fill (``5_17_fill``), the
final stage, the stream and the flow's corner reports followed. The stages
up to the third ECO were not rebuilt. The second ECO's leaf split, which
inserted nothing in its routed run, is now in the fourth ECO, so that the
committed stage chain does what was run.

Fourth round
============

The third ECO's signoff run left three kinds of miss at the top's own
checks: clock-pin slew on 40 pins of long leaf nets, the port skew of one
register, and electrical slew on the clock muxes' select and six ingress
nets. Three sessions that stopped before routing (``TOP_ECO4_TRIAL``)
decided the stage's form:

- A buffer ahead of each cluster of a long leaf, as the second ECO had
  written it, left 72 hold endpoints under the 8 ps margin, worst -45.2 ps
  at FF, on scan hops out of the split leaves' registers. The far
  registers' clock had lost more wire delay than the buffer added.
- A copy of the leaf's driver for each cluster, fed from the driver's own
  input net, keeps the number of tree stages. Its estimate read hold -62.1
  ps, and the repair then took 124 hold buffers (9.04 um2). The top's hold
  buffers were at 407.7 um2 of 5,123.1 um2 (7.96%), with 2.1 um2 left
  under 8%.
- A limit of 55 ps at SS in place of 45 ps took 8 leaf nets and 22 copies
  in place of 13 nets and 33 copies.

The stage as run:

=============================  ==============================================  =====================
Step                           Effect                                          Estimate after, SS
                                                                               setup / hold
=============================  ==============================================  =====================
Extracted parasitics read      as signoff read them                            +16.2 / 0.0 ps
Leaf nets split                8 nets over 55 ps of clock-pin slew at SS, the  +16.2 / -61.5 ps
                               record_clk leaf at 215.1 ps among them; 22
                               driver copies, two drivers left without load
                               removed; worst clock-pin slew 36.8 ps at SS
                               (new wires estimated)
Port registers                 5 registers more than 36 ps ahead of the        +16.1 / -61.5 ps
                               mean at SS got one BUFx4 each
                               (``u_reset.port_rst_n``, four ingress
                               ``port_data`` registers); widest early offset
                               40.6 to 36.0 ps at SS
Hold buffers removed           183 of the 205 hold buffers ahead of the split  (see below)
                               leaves' registers, 13.34 um2
Select driver, slew            ``_184_`` INVx1 to INVx8, 190.5 ps at the       +16.1 / -61.5 ps
                               select pin (estimate on the old wire); 110
                               slew misses at a 20% margin, 21 cells
                               resized, 64 buffers
Hold repaired                  84 endpoints, 147 buffers (124 named as hold    +16.1 / +8.0 ps
                               buffers, 9.04 um2)
Routing                        516 nets; the router went from 3,160
                               violations to 0 in five passes (44.5 min)
=============================  ==============================================  =====================

Right after the removals the stage's report read setup -1,189.0 ps, while
``report_checks`` of every path group read at least +16.1 ps. The worst
slack figure had not followed the netlist edits made through the database.

Routed and extracted, the fourth round read setup +15.7 ps at SS and hold
-84.2 ps at SS and -82.0 ps at FF (16 endpoints below zero, 55 below 8 ps).
The worst are scan hops into ``u_window/record_data[81]`` to ``[90]``,
whose hold buffers the stage had removed. Those registers hang on copies
behind the record gate clone's root net, whose copies' inputs see up to
302.8 ps of slew at SS and are clocked 611 to 620 ps at SS, about as late
as before. The estimate had read those registers' clock as much earlier,
since the copies' new nets had no wires yet. The registers' own clock pins
read 12.9 to 28.1 ps of slew at SS.

Fifth round
===========

The fifth stage (2,864 s on fourteen threads) repairs hold on the extracted
wires alone, at a 5 ps margin. It found 33 endpoints under the margin, and
``repair_timing`` reported 51 hold buffers inserted; the stage counts 68 new
cells, 58 of them with hold buffer names (4.23 um2). Its estimate read hold
+5.0 ps and setup +15.7 ps at SS. The router went from 511 violations to 0
in four passes. Its first two passes took 18.7 and 20.4 minutes for 103
changed nets, about as long as the fourth round's first two for 516.

The flow's timing after each round, from the final stage's extraction, one
corner a session:

=====================  ==============  ==============  ==============
Figure                 Third ECO       Fourth ECO      Fifth ECO
=====================  ==============  ==============  ==============
Setup slack, SS        +16.2 ps        +15.7 ps        +15.5 ps
TNS, SS                0.0 ps          0.0 ps          0.0 ps
Hold slack, SS         +17.3 ps        -84.2 ps        +6.8 ps
Hold slack, FF         +0.03 ps        -82.0 ps        +3.2 ps
Top flops, mean, SS    597.8 ps        598.9 ps        599.2 ps
Skew of the top's      170.8 ps        156.6 ps        156.5 ps
clk_dsp tree, SS
Top hold buffers       407.7 um2,      405.1 um2,      410.1 um2,
                       7.96%           7.89%           7.98%
=====================  ==============  ==============  ==============

The hold-buffer figures are from ``checks/hold_buffers.py`` on each stage's
database.

Signoff
=======

``signoff run signoff/cpr_top.toml -j 13 --record`` on the fifth ECO's
result ran whole in about 7,200 s (the routing check took 7,107 s). Its verdict
is SIGNOFF FAIL with 25 checks passed. The run read ``signoff/pending`` as it stood
when it started, so the two rows of slew that this round closed still stood
and failed as rows that matched nothing. ``runs/signoff.csv`` holds the run's
figures.

=============  ======  ================================================================
Check          Result  Items
=============  ======  ================================================================
slack          fail    setup +15.5 ps at SS, func hold +6.8 ps at SS and +3.2 ps at FF,
                       shift hold +6.8 ps at SS; shift hold -3.0 ps at FF on 5 of
                       20,754 endpoints (``u_regs/u_host.config_hold[30]`` into
                       ``u_regs/u_dsp.config_copy[30]``)
electrical     fail    every slew and capacitance item passes, worst slew 0.303 ns
                       against 0.32 ns at SS (``u_window/_3668_/B``); failed only on
                       the stale pending row of slew
clocks         fail    clock slew passes at TT; at SS the worst clock pin reads 57.5 ps
                       (``u_ingress/port_data[361]``, from the run's own table); port skew 47.9 ps at SS against 44.4 ps on 4 of 1,039
                       port registers (``u_ingress/beat_data[323]``, early), within at
                       TT and FF; failed on the stale pending row of clock slew
ir             open    VDD 3.50% and VSS 2.84% at the lanes' centre nodes, as before
drc, lvs,      pass    no router marker, open or short
routing
bench,         pass    coverage 100% of lines and 98.9% of branches; mutants 29 of 30
coverage,              and 16 of 20, survivors 3, 92, 101, 107 and 115 as before
mutants,
gatesim
power          pass    397.3 mW
all others     pass    lock, size, structure, design, equiv, rtl, crossings,
                       placement, grid, parasitics, corners, exceptions, constrained,
                       sdc, macros, levels, goals
=============  ======  ================================================================

The shift hold miss is a crossing of the register port that func holds
false. Every ECO so far timed shift-mode hold through the func constraints
with the two false paths between hclk and clk_dsp taken out. In shift both
muxes pass scan_clk from its own port, and the wires from that port to the
two muxes differ from those of hclk and clk_dsp, which that reading leaves
out. The sixth ECO stage (``flow/scripts/top_eco6.tcl``) reads the shift
constraints and read the same -3.0 ps on the same endpoint, with 24
endpoints under its 5 ps margin and 24 buffers to mend them. Its detailed
route was stopped by the kernel's out-of-memory killer 4.5 minutes into the
first pass (23.8 GB), with the signoff run beside it, and has not run
again.

The port skew misses are on registers that the fourth ECO's per-register
step did not reach: it takes the registers that the data ports reach, and
sign-off's 1,039 port registers include others, such as
``u_ingress/beat_data[323]``. The record_clk leaf and the other split leaves
pass the clock slew limit. Their copies' input pins, on the clock gates'
root nets, read up to 302.8 ps of slew at SS in the flow's extraction; the
electrical check reads them within its limit.

Own checks
==========

=================  ========  ==========================================================
Check              Result    Figure
=================  ========  ==========================================================
Hold buffers       pass      top 7.98% (5,625 buffers, 410.1 of 5,137.4 um2), lane 2.32%,
                             placed design 2.92%
SLVT share         pass      lane 17.3%, top 15.4%, placed design 17.1%
Outline            pass      as before
Loop latency       pass      20 cycles
Scan shift         pass      72 top chains; the broken copy fails
Four-state         pass      no unknown output in 300 clk_dsp cycles
Flat timing        fail      setup +10.1 ps at SS; hold +6.8 ps at SS in both modes, -11.2
                             ps at FF (``u_lane_4 u_bps_score.score_sum[9]`` into
                             ``u_ring sum_right_in[393]``), -3.4 ps from lane 4 into lane 5;
                             insertion 681.3 ps, skew 166.2 ps at SS and 149.5 ps at FF
IR, top cells      fail      VSS 2.085%, VDD 1.807%, beside record SRAM 0
=================  ========  ==========================================================

Shift hold at SS in flat timing went from -2.5 to +6.8 ps. The worst
lane-to-top FF hold path moved from ``u_spine pd_held[79]`` (-8.2 ps) to
``u_ring sum_right_in[393]`` (-11.2 ps). That path was not traced further.
