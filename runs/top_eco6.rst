=========================================
Fifth and sixth ECO of the rebuilt top
=========================================

Run
===

This run continues ``top_rebuild.rst`` on the same machine and build
folder, from the detailed route of its stage chain (``5_6_detail_route``)
and that route's extraction (``5_7_extract``): ``make final-top`` from the
fifth ECO on, fourteen threads for the ECO stages. The sixth ECO's detailed
route stopped twice with DRT-1231, so fill, the final stage, the GDS, the
top's signoff run and the project's checks of the final top did not run.

Two changes came first:

- The sixth ECO met ``u_reset.port_rst_n`` 118.0 ps ahead of the clk_dsp
  mean at SS on the extraction (88.7 ps at FF), where its stage would have
  stopped: one delay buffer was all that it could add, and the register's
  launch paths had 18 ps of setup. Commit e4f9db9 gives it a way to the
  mean (below).
- The fifth ECO's own detailed route took 41 minutes for its first pass
  alone, on 576 changed nets: the router's first two passes cover the whole
  die, however few nets changed. Commit bdbdd4c stops the fifth ECO after
  its global routes and lets the sixth ECO, on the same extraction, route
  both stages' changes at once. That saves one detailed route of 80 to 90
  minutes. The fifth ECO's route was stopped and its stage ran again.

The reset port register
=======================

The worst launch path of ``u_reset.port_rst_n`` ran to the ingress stage
gate clones' enables through the deepest branch of the register's own
fanout buffers. On the global routes it left the register at (148.6,
157.7) um, went down to a buffer at (172.4, 22.7), across to (11.2, 29.7)
and up to the enable's NAND gate at (15.4, 155.0), which then fanned out to
21 clones along the south and north edges. That branch cost 350 to 476 ps
of a 782 ps path; the resizer's setup repair left it. The earlier chain's
answer was to delay the gates (66 buffers in the second ECO) and to clock
the register 159.5 ps earlier (third ECO), which put it out of port skew.

The sixth ECO now walks the register's worst launch path to the first input
of a cell that is neither a buffer nor an inverter, and where the path
reaches it more than 100 ps (plus an estimate of the new wire) after the
earliest net of the same polarity, drives that input from a new BUFx12f on
that net, placed beside its driver. The new wire's delay is estimated from
the platform's wire values (Elmore) and kept out of the slack that the move
may use. Then the register moves onto the nearest ungated leaf net whose
registers arrive within 19 ps of the mean at both corners.

On this run:

.. code-block:: text

   [INFO FLW-0256] 5363 clk_dsp registers, 1039 port registers; mean 617.0 ps
   at SS, 423.0 at FF; before: slow early 118.0 late 37.4 ps, fast early 88.7
   late 43.0 ps
   [INFO FLW-0267] u_reset.port_rst_n$_DFF_P_: first gate clone12966/B fed by
   eco6_feed_0 from port_rst_n (347.0 ps after it on the path; feed wire 99 um,
   about 27.3 ps)
   [INFO FLW-0267] u_reset.port_rst_n$_DFF_P_: first gate u_ingress/_4843_/B fed
   by eco6_feed_1 from port_rst_n (287.0 ps after it on the path; feed wire 137
   um, about 52.7 ps)
   [INFO FLW-0269] u_reset.port_rst_n$_DFF_P_: 118.0 ps ahead of the mean at SS,
   88.7 at FF; moved to leaf clknet_leaf_13_dsp_clock_regs (12.8 ps and 8.3 ps
   from the mean, 25 um away; func launch slack 150.4 ps)

The other early port registers get a chain of up to three delay buffers
(enough to come 5 ps inside the flow's limit of 38 ps), where one buffer
was all that the stage gave before.

Fifth and sixth ECO
===================

The fifth ECO (commit bdbdd4c) read the extraction with both corners and
the func constraints less the two hold false paths between hclk and
clk_dsp; the sixth (commit c77e8d1) read the same extraction through the
shift constraints, in which the fifth ECO's new nets have no parasitics.

==========================  ===================================================
Stage                       Edits and session figures (SS unless named)
==========================  ===================================================
``5_8_eco5``                setup -42.8 ps and hold -26.2 ps (FF) on the
                            extraction; 15 slew misses repaired, setup +23.3
                            ps; hold +5.0 ps after 275 hold buffers (20.05
                            um2); 293 cells added and 4 resized; 576 nets
                            left for the next detailed route
``5_10_eco6``               shift hold -37.6 ps on arrival; ``u_reset.
                            port_rst_n`` fed and moved (above); 268 port
                            registers behind delay buffers (256
                            ``u_egress/dm_data``, 8 ``u_ingress/port_data``,
                            4 ``u_window/symbol_data``; 221 with one buffer,
                            47 with two), 39.0 to 62.7 ps early; one left
                            (``u_ingress/beat_data[324]``, 43.0 ps late at
                            FF, where a tap would gain nothing); shift hold
                            +3.0 ps after 79 hold buffers (5.76 um2); 396
                            cells added
==========================  ===================================================

On the global routes the fourth ECO had found 59 port registers beyond the
limit; on the extraction the sixth found 268, most of them egress output
registers behind the egress gate clones. The estimate of those clones'
clock wires against their extraction was not examined.

With the fifth ECO's 275 and the sixth's 79, the top's hold buffers would
come to about 461 um2, near 8.7% of its cell area (from the stages' own
counts; ``checks/hold_buffers.py`` did not run on a final database).

Detailed route
==============

Both detailed routes of the sixth ECO stopped in the router's third pass
with the same error, after about 80 minutes each:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress/beat_data\[188\]$_SDFF_PN0_/SE does not
   have access point

==========================  =================  =================
Figure                      First attempt      Second attempt
                            (bdbdd4c)          (c77e8d1)
==========================  =================  =================
Wires removed by the stage  96                 7,458
Changed nets already        407                977
without wires
First pass                  1,699 violations   7,980 violations
Second pass                 876 violations     808 violations
Third pass                  DRT-1231           DRT-1231
==========================  =================  =================

For the second attempt the stage also took the wires off every net of the
6,409 cells within 1 um across and 0.3 um up or down of the 1,841 cells that
either stage had added or moved, as the tool notes advise for this error. It made
no difference. The register sits at (175.5, 304.0) um, in the ingress
region near the north edge, and was neither moved nor added; its SE pin is
on ``net12767``, a 28-pin scan enable net driven by ``load_slew12766``
(BUFx16f), which stands in the row above it and was there before the fifth
ECO. The full detailed route (``5_6_detail_route``) routed the same pin
without a fault. ``pin_access`` on the sixth ECO's edited database, saved
just before its route in a session of its own, gives the SE pin one
preferred access point, like the register's other pins, so the fault lies
in the router's later pass rather than in pin access. Its cause was not
found in this session. Destroying every
wire and routing from the kept global routes is the remaining remedy from
the tool notes, at the cost of a full detailed route (110 minutes).

The second ECO with the feed
============================

The same feed belongs ahead of the second ECO's gate delays, where the
enables first miss. It was tried on a copy of this run's global-routed
database, in a build folder of its own, with the four ECO stages on the
global routes (``make eco4-top``, on the scripts of commit 35c1e71). It is
now the flow's second ECO, so the next rebuild runs every stage from the
second ECO on again. The hold-buffer shares are from
``checks/hold_buffers.py`` on each chain's fourth ECO database.


==========================  ==================  ==================
Figure (GR estimate, SS)    This chain          Feed in the second
                                                ECO
==========================  ==================  ==================
Second ECO: feeds, gate     none, 66            3, none
delay buffers
Setup after the second      -109.9 ps           +20.1 ps
ECO's setup step
Cells added by the second   889                 284
ECO
Registers advanced by the   1 (159.5 ps)        none
third ECO
After the fourth ECO,       -3.1 / +8.0 ps      +7.6 / +8.0 ps
setup / hold
Port registers delayed by   59                  35
the fourth ECO
Top hold buffers            8.29%               7.47%
==========================  ==================  ==================

Clock insertion
===============

The insertion target (600 ps from the clk_dsp port to any flop, lanes
included) stays missed; this run did not change the tree. A reading of the
global-routed top (``5_1_global_route``, SS, one session of
``report_checks -format full_clock_expanded``) shows where the time goes.
The latest top flop, ``u_egress/head[2]`` at 713.7 ps, is reached so:

======================================================  ========
Part of the clock path                                  Delay
======================================================  ========
Port, clock mux and its buffer                          54.5 ps
Wire to the tree's first repeater (``wire12961``)       89.3 ps
15 delay buffers on the register tree's trunk           312.4 ps
(``delaybuf_105`` to ``_119``)
Root buffer and seven levels of the register tree       257.5 ps
======================================================  ========

The tree builder added those delay buffers to match the gated tree, whose
farthest branches are the ingress gate clones along the die's edges: the
clone ``u_ingress_u_stage_gate_u_cell_clone_10`` is clocked at 478.6 ps
through six levels, three long-wire repeaters (about 150 ps) and a delay
buffer, and its registers then sit behind the gate and two more levels
(about 180 ps). Every clk_dsp register therefore waits for the slowest
gate clone. The lanes' pins are tapped to match the top flops' mean, so
they follow. A shorter gated branch (fewer levels below each clone, the
far clones nearer the root or driven on upper metal) would let the builder
drop most of the trunk's delay buffers; none of this was tried here.

Not run
=======

The sixth ECO's result, fill, the final stage, the GDS, the top's signoff
run, flat timing, the scan shift and four-state simulations of a final top,
and the project's other checks of it did not run in this session. The
README's top figures and ``signoff/pending`` therefore stay those of the
last whole signoff run (``top_eco4.rst``).
