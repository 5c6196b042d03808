===============================
Top clock trunk, delay buffers
===============================

Run
===

Trials of the top's clock tree stage (``4_2_cts``) on the stitched top
(``4_1_scan_stitch``) of a ``make signoff`` build at commit e8b1eb8 from
an empty build folder, in a build folder of their own, four threads, one
session at a time. Each trial is the tree session of ``top_cts.tcl``
stopped before its repair, at SS with placement parasitics. Its figures are
the session's own ``FLW-0154`` lines, read after the lane and SRAM taps. One
candidate also ran whole, with both repairs, the FF hold session and the
corner reports. The main run's ``4_2_cts`` is the baseline, and the first
trial, the unchanged script, gave the same ``FLW-0154`` figures as its log.

A lane flop is its pin's arrival plus the lane's own insertion (207 ps at
SS). The spread is taken over the top flops, the lane flops and the SRAM
pins plus their 55 ps lead. The targets are 600 ps and 100 ps.

Cause
=====

The tree builder does not see the clones as registers. Their clock pins go
into a macro tree of their own, and the free registers into a register
tree behind one buffer (``clkbuf_regs_0``):

.. code-block:: text

   [INFO CTS-0011]  Clock net "dsp_clock" for macros has 123 sinks.
   [INFO CTS-0011]  Clock net "dsp_clock_regs" for registers has 2520 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
   with maximum cluster diameter of 278.6 um.
   [INFO CTS-0101]  Average sink wire length 572.53 um

Below every clone it then builds a tree of two buffer levels (one
``CTS-0010`` line and ``Path depth 2 - 2`` for each of the 117 clone nets).
The clone itself is quick. At SS its clock pin to its output takes 22.0 to
45.8 ps (26.8 ps on average), and its registers follow 62 to 161 ps after
its clock pin. The slow part is the macro tree that brings the clock to
the clones over the whole die.

Last, the builder's latency balancing takes each tree's mean register
arrival and delays every branch to the latest of them. With the balancer's
own debug output (``insertion delay``, level 2), the free registers' tree
stood at 394.4 ps and the clones' trees at 409 to 641 ps:

.. code-block:: text

   register tree dsp_clock_regs: average sink arrival is 3.944e-10
   register tree u_ingress_u_port_gate_u_cell_clone_16_clock: average sink arrival is 6.414e-10
   [INFO CTS-0036]  inserted 120 delay buffers

So a single ingress clone far from the root sets the insertion of every
register. Of the 120 delay buffers, 15 sit on the free registers' trunk
(305.7 ps, ``delaybuf_105`` to ``clkbuf_regs_0``), and the others pad the
earlier clones. The free registers then arrive after the gated ones on
average (666.1 against 621.7 ps).

The builder takes a sink's insertion only from its pin's clock tree path in
the Liberty view, and it ignores ``set_clock_latency`` on pins. Measured
clone insertion can therefore not be handed to it, and that approach was not
tried.

Fix tried
=========

The clones stay, and the free registers are grouped in the same way, each
group behind a ``BUFx4_ASAP7_75t_SL`` (``TOP_LEAF_BUFFER``), whose delay at
SS is near the clone's ICGx4. Groups hold at most 24 registers within a
square of ``TOP_LEAF_CLUSTER_UM`` (20 um). The tree is built with
``-clk_nets`` on the two muxes' nets alone, so that clones and leaf buffers
are equal sinks of one tree and nothing is built below them. The builder
then adds no delay buffer.

The H-tree balances only down to its last regions, and its last nets run
long around the macros. A branch whose groups all lead the latest group's
mean by 20 ps or more gets a chain of ``TOP_SKEW_BUFFER`` at its input, at
the highest level where that holds. The taps' wires load the tree and move
the flops' mean after their targets are set. The taps' second pass
therefore runs up to three times, each with the targets taken from the
mean as it then stands.

Trials
======

All rows are at SS before repair. Arrivals are min / mean / max in ps, the
spread and the latest flop include the lanes and SRAMs as above, and the
time is the whole session's.

================  ===================  ===================  ===================  =======  ======  =========  ======
Trial             Top flops            Lane pins            SRAM pins            Latest   Spread  Delay or   Time
                                                                                 flop             pad bufs
================  ===================  ===================  ===================  =======  ======  =========  ======
Stock (baseline)  571.1 / 642.6 /      392.4 / 435.7 /      542.5 / 557.3 /      728.9    157.8   120        73 s
                  696.5                521.9                571.3
Direct            469.2 / 548.1 /      300.2 / 328.9 /      431.9 / 519.7 /      731.6    262.4   0          66 s
                  731.6                409.5                603.1
Leaf              464.7 / 535.1 /      312.2 / 343.0 /      464.3 / 492.5 /      689.1    224.4   0          72 s
                  689.1                423.9                536.6
Span 20           475.6 / 557.4 /      303.0 / 337.9 /      420.4 / 484.3 /      641.9    166.5   0          87 s
                  641.9                390.1                543.6
Span 20, fanout   473.9 / 556.4 /      320.2 / 403.8 /      461.5 / 478.5 /      688.7    214.8   0          82 s
4                 688.7                477.8                510.7
Span 20, no       482.4 / 551.3 /      313.4 / 341.9 /      461.0 / 469.9 /      679.8    197.4   0          77 s
clusters          679.8                366.2                478.4
Span 20, pads     484.5 / 569.8 /      327.2 / 372.3 /      441.1 / 529.5 /      632.9    178.1   93         92 s
                  624.7                425.9                607.6
Span 20, pads,    482.1 / 563.3 /      345.8 / 354.8 /      490.6 / 531.6 /      617.1    156.8   93         107 s
passes            617.1                363.7                583.9
Pads after taps   503.9 / 597.1 /      346.6 / 383.9 /      515.4 / 553.8 /      682.7    178.8   82         104 s
                  682.7                398.3                607.7
Span 30, pads,    486.7 / 572.7 /      354.9 / 369.6 /      436.2 / 547.2 /      619.2    229.7   72         85 s
passes            619.2                385.0                661.4
Candidate         478.7 / 562.9 /      350.0 / 371.6 /      432.8 / 560.8 /      618.5    273.9   109        321 s
(whole session)   618.5                383.6                697.6
================  ===================  ===================  ===================  =======  ======  =========  ======

- Stock: the unchanged script. Its 120 delay buffers include the trunk's 15.
- Direct: ``-clk_nets`` on the muxes' nets with the 117 clones and no leaf
  buffers. The gated registers' mean is 572.5 ps and the free ones' 520.6,
  about the clones' own delay (57.0 ps on average). Clones whose groups
  span up to 213 um reach 300 ps of clock slew.
- Leaf: leaf buffers for the free registers, groups cut by count alone.
  Ahead of the taps the tree stands at 431.9 / 503.2 / 653.8 ps. Groups of
  up to 213 um give 3,052 clock pins over 55 ps of slew.
- Span 20: groups also within a 20 um square, 458 clones and 184 leaf
  buffers. Ahead of the taps the tree stands at 416.5 / 490.1 / 571.6 ps.
- Fanout 4: a design fanout limit of 4 during the tree, so that the H-tree
  goes deeper. Its depth rose from 8 - 9 to 11 - 12 buffers.
- No clusters: the tree without sink clustering, 11 buffers deep.
- Pads: the branch padding before the taps, 93 buffers. Ahead of the taps
  the tree stands at 458.7 / 539.8 / 577.7 ps.
- Passes: the taps' later passes with targets from the current mean.
- Pads after taps: the padding between the tap passes instead of before.
- Span 30: a 30 um square, 294 clones. 1,457 clock pins exceed 55 ps.
- Candidate: the committed script (Span 20, pads, passes), here from its
  whole session, read before its repair.

The trials named Span 20 set the design's fanout limit to 15 during the
tree, which also cut the builder's clusters from 20 to 15 sinks. The
candidate, Pads after taps and Span 30 kept clusters of 20. The clones'
enables were unbuffered before repair in every trial with 458 clones
(worst setup -2,148.6 ps against -808.0 ps in the stock tree).

With 20 um groups, the clock pins' slew at SS is at most 72.7 ps, and 596
pins are over the flow's 55 ps (48 in the stock tree, whose worst pin had
208.5 ps).

Result
======

The candidate's whole run (``top_cts.tcl`` and ``top_cts_hold.tcl`` of
this branch) against the main run's ``4_2_cts``, both read by
``top_corner_timing.tcl`` after repair:

=====================  ==========================  ==========================
Figure                 Main run, SS / FF           Candidate, SS / FF
=====================  ==========================  ==========================
Top clk_dsp flops      563.6 / 635.5 / 687.9,      473.6 / 556.3 / 610.7,
(min / mean / max)     405.9 / 448.9 / 488.8       316.6 / 374.8 / 411.6
Lane pins              386.7 / 429.8 / 516.8,      342.6 / 365.2 / 375.8,
                       275.8 / 314.1 / 399.4       232.2 / 251.8 / 262.7
Latest lane flop       723.8 ps at SS              582.8 ps at SS
SRAM pins              537.4 / 553.3 / 568.8,      426.9 / 554.9 / 690.6,
                       373.7 / 387.3 / 402.4       280.1 / 372.8 / 474.4
hclk flops             248.4 / 250.2 / 252.4       339.3 / 354.2 / 365.4
                       at SS                       at SS
``dsp_skew_ps``        160.2 / 132.5               137.1 / 95.1
Setup slack            -43.7 ps (SS), +176.6 ps    -175.0 ps (SS), +4.0 ps
                       (FF)                        (FF)
TNS at SS              -204.2 ps                   -12,773.4 ps
Hold slack             +14.1 ps (SS),              +12.2 ps (SS),
                       +9.5 ps (FF)                +8.1 ps (FF)
Hold buffers           598 (SS) and 3,275 (FF),    1,181 (SS) and 2,699
                       282.3 um2                   (FF), 282.9 um2
Cells, area            34,785, 4,977.5 um2         34,773, 4,928.4 um2
Trunk delay buffers    15 (305.7 ps)               none
=====================  ==========================  ==========================

The latest flop moves from 723.8 to 610.7 ps, and the lane flops now end
at 582.8 ps, so the lane taps reach their pins by 376 ps. The top flops
still spread over 137 ps, and 611 ps is still over 600 ps. Two things got
worse. The SRAM taps miss by up to 136 ps (690.6 ps against a target near
500 ps), and setup at SS is -175.0 ps after repair, on the enables of the
egress port gate's clones. One enable NAND2x1 drives 102 of those clones
across the die. The hclk flops come about 104 ps later than before.

Recommendation
==============

The cause is the builder's macro tree for the clones and its balancing to
the latest clone, and the leaf groups with ``-clk_nets`` remove it. This
is the direction to keep. ``flow/trials/top_cts_groups.patch`` holds the
candidate as a change to ``flow/scripts/top_cts.tcl`` and
``flow/top_backend.mk`` (``git apply``), outside the flow for now. It
is not ready for the flow as it stands. Before it goes in, the clones'
enables need a buffered feed (a 20 um square makes four times as many
clones), the SRAM taps need to converge, and the last 137 ps of top flop
spread needs a finer trunk than the H-tree's last regions give.

Not run or not checked
======================

- The approach of building the gated nets first and handing their measured
  insertion to the builder was not tried, for the reason above.
- Only the candidate ran through repair and the FF hold session. The other
  trials stopped before repair, so their setup, hold and hold buffer counts
  are unknown.
- Clock-pin slew at TT (signoff's 60 ps for ASAP7) was not checked. At SS,
  596 pins exceed the flow's 55 ps.
- Global and detailed routing, extraction and signoff were not run on any
  trial. All figures come from placement parasitics.
- A first 30 um trial did not receive its setting and repeated the 20 um
  result. It is not counted above, and the 30 um row is its rerun.
