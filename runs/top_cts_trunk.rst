===============================
Top clock trunk, delay buffers
===============================

Run
===

Trials of the top's clock tree stage (``4_2_cts``) on the stitched top
(``4_1_scan_stitch``) of a ``make signoff`` build at commit e8b1eb8 from
an empty build folder (``make_signoff_rerun.rst``), in a build folder of
their own, four threads, one session at a time. Each trial is the tree
session of ``top_cts.tcl`` stopped before its repair, at SS with placement
parasitics. Its figures are the session's own ``FLW-0154`` lines, read
after the lane and SRAM taps. The two candidates and the last version also
ran whole, with both repairs, the FF hold session and the corner reports.
The main run's ``4_2_cts`` is the baseline, and the first trial, the
unchanged script, gave the same ``FLW-0154`` figures as its log. The last
version stood in ``flow/trials/top_cts_groups.patch`` (commit 3602532), a
change to ``top_cts.tcl``, ``top_eco4.tcl`` and ``top_backend.mk``; with the
leaf drivers of the section of that name it is now the flow's.

The second candidate then ran through global route and the four ECO stages
on the global routes (``5_1_global_route`` to ``5_5_eco4``) in the same
folder. The make targets were not used there. The folder holds none of
the databases ahead of ``4_1_scan_stitch``, and ``run_stage.sh`` reruns a
stage whose output is missing. Each stage's session ran directly, with the
settings that ``top_backend.mk`` exports and four threads instead of eight.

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

SRAM taps
---------

The first candidate's taps were read back from its database with a trial
script. A tap could join the output of any buffer ahead of the gates,
which included the leaf buffers and the other taps. Four SRAM pins (both
pins of ``window_symbol_sram_0`` and ``window_record_sram_0``) ended on the
tap net of ``window_symbol_sram_2``'s rclk, whose own tap joined a wire
repair buffer's net 277 um away. That one BUFx4 drove its own SRAM pin and
four more tap buffers, and their pins arrived at 690 ps:

.. code-block:: text

   TAP clktap_window_symbol_sram_2_macro_rclk  on net12963  driver max_length12963  dist 277 um, tap in 514.8 out 613.1
   TAP clktap_window_symbol_sram_0_macro_wclk  on clktap_window_symbol_sram_2_macro_rclk_clock  dist 46 um, tap in 621.7 out 690.1

Three more things kept the passes from settling. The guess took 25 ps for
the tap buffer, but a BUFx4 takes 57 to 72 ps at SS to drive an SRAM clock
pin, so every first SRAM guess was about 40 ps late. Each tap was wired
from its net's driver, up to 186 um of new wire on the tree's middle
levels, which delayed the registers below, and the flops' mean rose from
546.9 to 577.7 ps over the passes. A moved tap then took the old tap's
error as its correction, which no longer held at another place.

Clock drivers
-------------

With ``-clk_nets``, the tree builder moved the buffers beside the muxes
(``clk_dsp_mux_buffer`` and ``hclk_mux_buffer``) to its roots, 178 and
144 um from their muxes. The clk_dsp mux's AO21x1 then drove that distance
through three wire repeaters, and the mux buffer's output arrived at 151 ps
at SS against 33 ps at the mux's output. The hclk mux drove its 144 um
alone.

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

The taps were then reworked. A tap is aimed at an input pin of the tree's
own nets, never a leaf or tap net, with that pin's arrival, and starts
with a feed buffer (``TOP_SKEW_BUFFER``) placed on that pin, so that the
tree sees one buffer input and no new wire. The tap buffer stays beside the
macro pin. The first guess counts 90 ps for an SRAM tap's cells and 55 ps
for a lane's. An early pin gets pads ahead of its feed, and a pin more
than 15 ps late moves its feed and pads to an earlier tree pin, aimed with
the delay measured from its feed to the macro pin. The branch padding now
follows the taps and repeats for up to five passes, since one pass pads
each branch only at its highest level. The last version also holds the two
mux buffers ``FIRM`` during the tree and lets taps move up to the fifth
pass.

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
Points            561.4 / 594.6 /      377.2 / 397.0 /      514.5 / 576.2 /      637.8    104.3   560        109 s
                  637.8                407.2                610.7
Taps first        577.6 / 607.6 /      381.2 / 413.4 /      537.6 / 591.3 /      659.7    142.5   595        139 s
                  644.6                452.7                665.1
Feed              559.0 / 582.0 /      311.3 / 372.3 /      507.6 / 533.4 /      602.8    84.5    622        -
                  600.0                395.8                543.2
Candidate 2       556.5 / 582.0 /      367.8 / 381.0 /      519.4 / 542.3 /      602.0    60.6    652        254 s
(whole session)   599.0                395.0                562.1
Drivers held      520.8 / 550.9 /      336.6 / 349.8 /      489.6 / 512.6 /      570.8    109.0   662        112 s
                  569.1                363.8                574.8
Drivers held,     522.5 / 551.5 /      336.6 / 349.8 /      491.0 / 508.3 /      570.8    62.3    668        130 s
seven passes      570.5                363.8                529.8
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
- Candidate: the first candidate (Span 20, pads, passes), here from its
  whole session, read before its repair.
- Points: taps aimed at pins of the tree's own nets with the new guess,
  the tap buffer still at the macro pin, and three padding passes ahead of
  the taps. Ahead of the taps the tree stands at 548.0 / 574.1 / 594.4 ps,
  and the taps' wires then add 20 ps to the flops' mean and 43 ps to the
  latest flop.
- Taps first: as Points, with the padding after the taps. The taps' wires
  moved the latest group's mean from 583.9 to 603.4 ps before padding.
- Feed: the feed buffers at the tree pins. The latest group's mean moves
  3.4 ps (583.9 to 587.3). This session stopped with an error at its last
  lines, since its script was edited while it ran, and its figures after
  repair are not used.
- Candidate 2: Feed with a fifth padding pass and the last two tap passes
  padding only. This is the script that ran through the global route and
  the ECO stages.
- Drivers held: Candidate 2 with the mux buffers ``FIRM``. Ahead of the
  taps every figure is 31 ps earlier (386.2 / 460.5 / 553.4 against 417.3 /
  491.5 / 584.4 ps). One SRAM pin ends 79 ps late after a move in the last
  moving pass.
- Drivers held, seven passes: moves allowed up to the fifth pass, then two
  passes of padding alone. This is the last version.

From Points on, the pad count holds the branch pads and the macro pins'
pads. The 28 feed buffers are not counted. A pad buffer took 21.8 to 41.4 ps
(27.8 ps on average) at SS in Points.

The trials named Span 20 set the design's fanout limit to 15 during the
tree, which also cut the builder's clusters from 20 to 15 sinks. The
candidates, Pads after taps, Span 30 and the rows after the first candidate
kept clusters of 20. The clones' enables were unbuffered before repair in
every trial with 458 clones (worst setup -2,148.6 ps against -808.0 ps in
the stock tree).

With 20 um groups, the clock pins' slew at SS is at most 72.7 ps, and 596
pins are over the flow's 55 ps (48 in the stock tree, whose worst pin had
208.5 ps). The new taps leave that unchanged (72.1 to 72.4 ps, 596 pins).

Result at the tree stage
========================

The candidates' whole runs (``top_cts.tcl`` and ``top_cts_hold.tcl``)
against the main run's ``4_2_cts``, all read by ``top_corner_timing.tcl``
after repair. Arrivals there count from the clk_dsp port's load, and
``dsp_skew_ps`` spans the top flops and lane flops. The spread with SRAMs
adds the SRAM pins plus their 55 ps lead.

=====================  ====================  ====================  ====================  ====================
Figure                 Main run              Candidate             Candidate 2           Last version
=====================  ====================  ====================  ====================  ====================
Top flops, SS          563.6 / 635.5 /       473.6 / 556.3 /       549.4 / 575.7 /       516.7 / 546.1 /
                       687.9                 610.7                 593.0                 566.0
Top flops, FF          405.9 / 448.9 /       316.6 / 374.8 /       369.5 / 386.5 /       360.9 / 376.7 /
                       488.8                 411.6                 407.4                 397.2
Lane pins, SS          386.7 / 429.8 /       342.6 / 365.2 /       360.8 / 374.8 /       330.4 / 344.3 /
                       516.8                 375.8                 388.2                 357.8
Latest lane flop, SS   723.8                 582.8                 595.2                 564.8
SRAM pins, SS          537.4 / 553.3 /       426.9 / 554.9 /       513.9 / 536.9 /       486.8 / 503.9 /
                       568.8                 690.6                 555.8                 525.7
hclk flops, SS         248.4 / 250.2 /       339.3 / 354.2 /       339.3 / 354.2 /       232.0 / 247.1 /
                       252.4                 365.4                 365.4                 258.2
``dsp_skew_ps``,       160.2 / 132.5         137.1 / 95.1          45.8 / 37.9           49.3 / 36.2
SS / FF
Spread with SRAMs, SS  160.2                 272.0                 61.4                  64.0
Setup, SS / FF         -43.7 / +176.6        -175.0 / +4.0         -175.9 / +20.1        -178.6 / +18.5
TNS at SS              -204.2                -12,773.4             -2,633.5              -2,653.7
Hold, SS / FF          +14.1 / +9.5          +12.2 / +8.1          +9.7 / +9.8           +11.2 / +9.5
Hold buffers, SS and   598 and 3,275,        1,181 and 2,699,      332 and 1,246,        305 and 1,231,
FF                     282.3 um2             282.9 um2             115.0 um2             111.9 um2
Cells, area (um2)      34,785, 4,977.5       34,773, 4,928.4       33,078, 4,822.4       33,052, 4,820.9
=====================  ====================  ====================  ====================  ====================

The SRAM pins now lie within 42 ps of each other instead of 264 ps, and the
top flops within 44 ps instead of 137 ps. The taps still do not settle
fully. Candidate 2's SRAM target is 520.7 ps, and its latest SRAM pin is
35 ps late. With the mux buffers held (last version), every arrival comes
about 30 ps earlier, the latest flop is 566.0 ps and the hclk flops are
back at the main run's 247 ps. Setup at SS is unchanged, on the egress port
gate clones' enables.

Global route and ECO stages
===========================

Candidate 2 through ``top_global_route.tcl`` and ``top_eco.tcl`` to
``top_eco4.tcl`` of the patch, against the main run's logs and reports
of the same stages. Setup and hold of the ECO stages are each stage's last
``report_state`` line in its log. The global route's are its corner
reports, SS / FF.

==================  ======================  ======================  ==================
Stage               Setup (ps), main /      Hold (ps), main /       Cells added, main
                    candidate 2             candidate 2             / candidate 2
==================  ======================  ======================  ==================
5_1_global_route    -166.8 / -67.5 at SS,   +8.5 / +7.5 at SS,      140 / 52 by hold
                    +94.1 / +133.1 at FF    -7.5 / -4.0 at FF       repair
5_2_eco             -169.8 / -50.0          +10.0 / +9.3            1,173 / 1,141
5_3_eco2            +20.1 / +16.6           +5.0 / +5.1             284 / 153
5_4_eco3            +18.3 / +17.9           +8.0 / +8.3             75 / 12
5_5_eco4            +7.6 / +17.9            +8.0 / +8.9             356 / 174
==================  ======================  ======================  ==================

At the end of the fourth ECO, both databases were read by
``top_corner_timing.tcl`` with its parasitics taken from the global routes
instead of the placement (a trial copy), which also counted the cells named
``hold<n>``:

=========================  =======================  =======================
Figure                     Main run                 Candidate 2
=========================  =======================  =======================
Setup, SS / FF             +18.3 / +156.1           +17.9 / +162.3
Hold, SS / FF              +15.2 / +8.0             +11.5 / +8.9
Top flops, SS              589.6 / 664.7 / 718.0    561.8 / 588.1 / 612.2
Lane flops, SS             609.1 / 650.9 / 726.4    571.2 / 585.1 / 602.2
SRAM pins, SS              553.7 / 569.9 / 588.4    520.6 / 543.9 / 558.6
hclk flops, SS (mean)      687.1                    819.7
``dsp_skew_ps``, SS / FF   136.8 / 111.8            50.4 / 38.7
Spread with SRAMs, SS      136.8                    51.8
Latest flop, SS            726.4                    612.2
Hold buffers               3,909, 285.0 um2         1,907, 139.0 um2
Cells, area (um2)          36,795, 5,195.9          34,691, 5,002.3
Overflow, wire (global     0, 839,176 um            0, 833,304 um
route)
=========================  =======================  =======================

The skew target is met with room (51.8 against 100 ps). The insertion
target is not: the latest top flop is 612.2 ps, 12.2 ps over. The route and
the ECO stages added 19.2 ps to the tree stage's 593.0 ps in the same
reading. Setup on the clones' enables closed on the way. The route stage's
repair took it to -67.5 ps, and the second ECO fed three launching
registers' first gates (+6.3 ps) and repaired the rest (+16.6 ps). Its port-skew step found the port
register groups within 18.0 ps and added no buffer (25 in the main run).

Two things came out worse. The hclk flops end 232 ps after the clk_dsp
mean at SS, against 22 ps in the main run. The first ECO read them at
602.0 ps against the clk_dsp registers' 588.9 ps after its 17 delay
buffers, and its slew repair then moved hold from -85.5 to -262.6 ps. The
hclk mux drives 144 um to its delay chain in this candidate (see Clock
drivers), but where the later 218 ps come from was not traced. Second, the
fourth ECO found 51 leaf nets over 55 ps of clock-pin slew at SS (worst
96.1 ps, on ``u_egress_u_rotate_gate_u_cell_clone_49_clock``) and split
none, since each leaf's registers already lie within one 20 um cluster.
Their slew comes from 24 loads on a BUFx4 or ICGx4, not from the wire.

The last version started through the same chain at the end of this round.
At the global route its corner reports read, at SS, top flops at 547.2 /
574.6 / 601.7 ps, the latest lane flop at 590.5 ps, SRAM pins at 510.2 to
545.6 ps, hclk flops at 241.3 ps and ``dsp_skew_ps`` of 54.5 ps, with
33,300 cells, no overflow and 837,144 um of wire. Its latest flop rose
35.7 ps from the tree stage (566.0 ps), against 16.3 ps for Candidate 2.
Its first ECO needed 14 hclk delay buffers (580.6 against 577.5 ps), and
its slew repair moved hold from -72.4 to -81.2 ps instead of Candidate 2's
-85.5 to -262.6 ps. Its stages:

==================  ======================  ======================  ==================
Stage               Setup (ps), last        Hold (ps), last         Cells added, last
                    version                 version                 version
==================  ======================  ======================  ==================
5_1_global_route    -73.1 at SS,            +10.9 at SS,            148 by hold
                    +137.4 at FF            -5.1 at FF              repair
5_2_eco             -56.0                   +10.0                   960
5_3_eco2            +15.5                   +5.5                    64
5_4_eco3            +19.1                   +8.0                    18
5_5_eco4            +19.1                   +8.7                    142
==================  ======================  ======================  ==================

Read at its end as above, the last version gives setup +19.1 / +161.8 ps
and hold +12.7 / +8.7 ps (SS / FF), top flops at 546.1 / 576.1 / 603.6 ps,
lane flops up to 590.4 ps, SRAM pins at 509.8 to 545.8 ps and hclk flops
at 605.3 ps at SS, ``dsp_skew_ps`` of 57.5 / 57.1 ps, a spread with SRAMs
of 57.5 ps, 2,001 hold buffers (145.9 um2) and 34,474 cells (4,983.4 um2).
The skew target is met, and the latest flop misses 600 ps by 3.6 ps.

ECO stage change
================

The fourth ECO's leaf split required each leaf's driver to be a buffer and
stops with ``FLW-0222`` otherwise. In this tree the clones drive their
registers directly, and 27 of the 51 nets it selected are a clone's, so by
its code the stage would have stopped on the first of them. It now also
takes an ICG driver and connects a copy's inputs to the driver's own nets.
The unchanged stage was not run. The other stages ran as they are, without
errors.

Leaf drivers
============

The leaves' slew was read against the flow's own target of 55 ps at SS
(``TOP_LEAF_SLEW_LIMIT``). Signoff's limit is 60 ps at TT, and the
Liberty tables give these drivers about two thirds of their SS slew at TT,
so of the last version's 51 nets only the worst (96.7 ps at SS) is likely
over signoff's limit. A group of 24 registers within a 20 um square loads
its driver with about 25 fF. At that load and 40 ps of input slew the SS
tables give:

=========================  ==========  ==========  ==========
Driver                     Slew, SS    Slew, TT    Delay, SS
=========================  ==========  ==========  ==========
``ICGx4_ASAP7_75t_L``      77.8 ps     50.9 ps     58.5 ps
``ICGx5_ASAP7_75t_SL``     56.9 ps     38.9 ps     45.2 ps
``ICGx8DC_ASAP7_75t_L``    40.9 ps     26.8 ps     36.2 ps
``BUFx4_ASAP7_75t_SL``     69.7 ps     47.6 ps     55.4 ps
``BUFx4f_ASAP7_75t_SL``    67.1 ps     45.6 ps     45.9 ps
``BUFx6f_ASAP7_75t_SL``    47.2 ps     32.6 ps     36.6 ps
=========================  ==========  ==========  ==========

Two trials changed only the clone master (``TOP_GATE_MASTER``) and the leaf
buffer (``TOP_LEAF_BUFFER``) of the last version, and ran the same chain
with four threads:

- ICGx8 (``ICGx8DC_ASAP7_75t_L`` and ``BUFx6f_ASAP7_75t_SL``): at the tree
  stage after repair, setup -88.2 ps at SS, top flops at 519.3 / 542.4 /
  560.3 ps, ``dsp_skew_ps`` 41.0 ps, hold +14.6 / +7.5 ps, 33,247 cells
  (5,034.3 um2, 213 um2 more than the last version). Its global route had
  no overflow (841,583 um), but its first ECO stopped in hold repair with
  ``GRT-0116`` (global routing finished with congestion), after its setup
  repair had reached -48.9 ps. The ICGx8 cell is 2.59 um wide against
  1.13 um, on 458 clones among their registers. The congestion map was not
  read, and the trial was not continued.
- ICGx5 (``ICGx5_ASAP7_75t_SL`` and ``BUFx4f_ASAP7_75t_SL``): ran the whole
  chain. The SLVT clones add 458 SLVT cells, against a top share of 16.0%
  (``top_chain_final.rst``) and a limit of 32%.

The ICGx5 trial against the last version, read as in the tables above:

=========================  =======================  =======================
Figure                     Last version             ICGx5
=========================  =======================  =======================
Tree stage: top flops, SS  516.7 / 546.1 / 566.0    516.7 / 537.4 / 560.1
Tree stage: setup, SS      -178.6 ps                -167.7 ps
Tree stage: hold buffers   305 and 1,231            292 and 1,192
Global route: overflow,    0, 837,144 um            0, 838,794 um
wire
Global route: latest top   601.7 ps                 565.8 ps
flop, SS
End of fourth ECO: setup,  +19.1 / +161.8 ps        +7.2 / +139.7 ps
SS / FF
Hold, SS / FF              +12.7 / +8.7 ps          +15.0 / +9.6 ps
Top flops, SS              546.1 / 576.1 / 603.6    511.7 / 544.1 / 566.8
Lane flops, SS             559.0 / 573.2 / 590.4    531.2 / 541.6 / 553.3
SRAM pins, SS              509.8 / 525.4 / 545.8    476.4 / 491.0 / 537.6
hclk flops, SS (mean)      605.3 ps                 571.7 ps
``dsp_skew_ps``, SS / FF   57.5 / 57.1 ps           55.1 / 50.3 ps
Spread with SRAMs, SS      57.5 ps                  80.9 ps
Leaf nets over 55 ps at    51, worst 96.7 ps        12, worst 62.1 ps
SS
Hold buffers               2,001, 145.9 um2         1,841, 134.2 um2
Cells, area                34,474, 4,983.4 um2      34,176, 4,976.3 um2
=========================  =======================  =======================

The latest flop falls 36.8 ps, to 33.2 ps under the target, and the growth
from the tree to the global route falls from 35.7 to 5.7 ps (560.1 to
565.8 ps). The leaf
slew is at most 62.1 ps at SS, about 42 ps at TT by the tables. The spread
with SRAMs rose from 57.5 to 80.9 ps, all of it from one late SRAM pin
(537.6 ps against a mean of 491.0 ps), so the SRAM taps' settling named
below is now the largest part of the spread. Setup at SS has 7.2 ps left on
the global routes.

Recommendation
==============

The leaf groups with ``-clk_nets``, the feed-buffered taps and the repeated
padding are the direction to keep. At the end of the fourth ECO the last
version gave 57.5 ps of spread against the main run's 136.8 ps and 2,001
hold buffers against 3,909, with setup and hold met on the global routes,
but a latest flop of 603.6 ps. With the clones in ``ICGx5_ASAP7_75t_SL``
and the leaf buffers in ``BUFx4f_ASAP7_75t_SL``, the latest flop reads
566.8 ps and the worst leaf slew 62.1 ps at SS, and the spread with SRAMs
80.9 ps, of which one late SRAM tap makes the difference. That version
joins the flow: ``top_cts.tcl``, ``top_eco4.tcl`` and ``top_backend.mk``
now hold it, and the patch is gone. In the
flow's own build, with eight threads, its stages up to the fourth ECO gave
the ICGx5 trial's figures to the last digit (global route 838,794 um, no
overflow; fourth ECO setup +7.2 ps and hold +9.6 ps in the stage's own
reading; 12 leaf nets over 55 ps, worst 62.1 ps). Its detailed route had
not run when this page was written; the README says how far that build
went.

Flow build
==========

From a second checkout whose flow files are those of commit c339067,
``make final-top`` ran in a build folder of its own, started from copies of
the stamped databases of ``make_signoff_resumed.rst`` up to
``4_1_scan_stitch``, which it kept, with the flow's pinned threads at the
lowest CPU priority beside that run. Its first detailed route was killed by
the kernel for memory while that run's signoff process held about 28 GB,
and it ran again once that ended.

======================  ========  =============================================
Stage                   Time      Figures
======================  ========  =============================================
``4_2_cts``             391 s     as the ICGx5 trial (top flops 523.0 / 543.0 /
                                  563.9 ps before repair)
``5_1_global_route``    494 s     overflow 0, 838,794 um
``5_2_eco`` to          1,046 s   the trial's figures to the last digit; fourth
``5_5_eco4``                      ECO setup +7.2 ps, hold +9.6 ps
``5_6_detail_route``    3,686 s   10,931, 1,057, 512, 17, 1 and 1 violations
                                  after the first passes, none at the end;
                                  778,734 um
``5_8_eco5``            121 s     on the extraction setup +1.3 ps and hold
                                  -29.1 ps (264 endpoints under the margin); 17
                                  slew misses; setup +6.0 ps and hold +5.0 ps
                                  after 386 hold buffers (28.14 um2)
``5_10_eco6``           3,272 s   shift hold -2.9 ps on arrival (22 endpoints
                                  under the margin), +3.4 ps after 22 hold
                                  buffers (1.60 um2); no port register delayed
                                  or moved; 485 and 204 violations after the
                                  first passes, none at the end
``5_12_eco7``           running   started when this page was written
======================  ========  =============================================

Against the main run's fifth ECO (``make_signoff_rerun.rst``), which found
setup -22.7 ps and hold -25.2 ps on the extraction and added 230 hold
buffers, setup arrives 24 ps better and hold 3.9 ps worse. Its sixth ECO
delayed no port register, against 211 in the main run, and needed 22 shift
hold buffers against 61. No clock figure
was read after the detailed route; the flow writes its corner reports at
the final stage.

Not run or not checked
======================

- The fourth ECO leaves single-cluster leaf nets unsplit: 51 over 55 ps
  at SS in the last version (worst 96.7 ps), 12 in the ICGx5 trial (worst
  62.1 ps).
- The approach of building the gated nets first and handing their measured
  insertion to the builder was not tried.
- The stages ran with four threads, the main run's with eight. Detailed
  routing, extraction, the later ECO stages and signoff were not run on any
  trial, so all figures come from placement or global-route parasitics.
- The SRAM taps still end up to 35 ps late (Candidate 2), 33 ps late
  (the last version) and 46 ps late (the ICGx5 trial: 533.1 ps at the tree
  stage against an aim of 486.9 ps). A moved tap can land late, and the passes that only
  pad do not correct it.
- Clock-pin slew at TT (signoff's 60 ps) was not read from any trial; the
  TT figures above come from the Liberty tables alone.
- The congestion that stopped the ICGx8 trial's first ECO was not located.
- The cause of the hclk flops' 218 ps after the first ECO's own reading
  was not traced.
- Overflow was read from the global route's report alone. No stage in
  either build wrote a congestion report.
- The hold buffer counts at the fourth ECO count cells named ``hold<n>``
  and are not split by stage.
- A first 30 um trial did not receive its setting and repeated the 20 um
  result. It is not counted above, and the 30 um row is its rerun.
