=================================
Top flow folded into its stages
=================================

Change
======

The top had seven ECO stages, four of them on the global routes, which
joined grid rails, moved clock gates, clocked registers from earlier tree
nets, split leaf nets, delayed port registers and the hclk root, each with
its own copy of the shared procedures. Commit 1bc5edb folds each piece into
its stage and keeps one repair on the global routes, one detailed route and
one ECO on the routed, extracted database. The following table gives what
each removed stage did and where that work is now.

=================  ==========================================  ==========================================
Removed stage      Work                                        Now
=================  ==========================================  ==========================================
``5_2_eco``        hclk root delayed for shift; slew, setup    hclk balance in the tree stage, measured
                   and hold in func and shift                  from the mux outputs; repair in
                                                               ``5_2_repair``
``5_3_eco2``       M5 straps joined to the rails at the        joins in the grid stage (10 straps);
                   lanes' halo edges; port register gates      gate moves dropped, since the tree hangs
                   clocked later or fed earlier; feeds for     every clone as an equal sink; feeds in
                   late gate enables; late gates clocked       ``5_2_repair``; gate delays dropped
                   later
``5_4_eco3``       the register that launches the ingress      dropped (an offset outside the schedule)
                   gate enables clocked from an earlier net
``5_5_eco4``       leaf nets split; early port registers       split and port delays dropped; select
                   delayed; hold buffers removed; mux select   driver in the tree stage; slew and hold in
                   driver sized up                             ``5_2_repair``
``5_6_detail_``    detailed route                              ``5_3_detail_route``
``route``
``5_8_eco5``       slew, setup and hold on the extraction,     ``5_5_eco``
                   routed by the next stage
``5_10_eco6``      port registers moved, shift hold, route     moves dropped; shift hold in ``5_5_eco``
``5_12_eco7``      slew, setup and hold, func and shift,       ``5_5_eco``
                   route
=================  ==========================================  ==========================================

The procedures that the stages share (corner libraries, repair
constraints, ECO snapshot, legal placement of new cells, nets to route
again) are in ``flow/scripts/top_procs.tcl``. No stage clocks a register
apart from its group, so the written schedule (Kemmerer-CPR timing
constraints, section 5) is the built one.

Three further changes came with the fold. The grid has M6 every 2.7 um and
both nets on M7 in each bus gap (``runs/top_grid.rst``). The tree stage
repairs slew ahead of its setup repair, since cloned gates spread one
enable net over a unit (a NAND2 drove 49 clone enables at 699 ps of slew).
A macro tap that ends late loses pads before it moves, and moves aim half a
pad early.

Run
===

``make final-top`` from an empty top build folder at commit 1bc5edb, on the
new netlist of the slip unit (commit 07f5f9a), with the lane built in the
same folder at the pinned threads. The figures are the stage's corner
reports at SS and FF (func constraints).

=======================  ========  ===================================================
Stage                    Time      Figures
=======================  ========  ===================================================
Lane, to its views       4,419 s   the top's synthesis and placement ran beside its route
``1_synth`` to           1,226 s   synthesis 100 s, grid 569 s, global placement
``4_1_scan_stitch``                357 s
``4_2_cts``              375 s     top flops 529.0 / 545.5 ps (mean, latest), lane
                                   flops up to 539.0 ps, skew 31.3 ps at SS; setup
                                   -19.4 ps, hold +11.3 / +9.9 ps; hclk behind 13
                                   delay buffers
``5_1_global_route``     208 s     overflow 0, 851,444 um; setup -51.2 ps, hold
                                   -18.1 ps at FF
``5_2_repair``           592 s     setup -39.2 ps, hold +15.5 / +8.6 ps; 766 hold
                                   buffers (55.8 um2); latest top flop 574.7 ps,
                                   latest lane flop 564.2 ps, skew 43.0 / 63.6 ps
``5_3_detail_route``     6,300 s   11,443, 1,150, 590, 17, 1 and 1 violations after
                                   the first passes, none at the end; 787,624 um
``5_4_extract``          42 s
``5_5_eco``              4,760 s   on the extraction setup -11.2 ps and hold -27.1
                                   ps at FF (155 endpoints under the margin, the
                                   worst into lane 3's ring and scan inputs); 15 slew
                                   misses, 3 after repair_design; setup +3.4 ps and
                                   hold +4.0 ps after 296 hold buffers (21.6 um2);
                                   1,840 nets unrouted and routed again, 5,656
                                   violations after the first pass, none at the end
``5_6_fill`` to          688 s     final reports: setup -11.6 ps at SS, hold -2.9 ps
``6_gds``, reports                 at FF; latest top flop 546.2 ps, latest lane flop
                                   555.2 ps, skew 75.6 / 71.2 ps at SS / FF
=======================  ========  ===================================================

From the lane's synthesis to the top's GDS the stages took about 4.9 hours
of wall time in this sitting (the lane's 4,419 s, then the top's stages
from the tree on, 13,150 s), against about 5.9 hours for the same span of
the earlier flow (``runs/make_signoff_rerun.rst``). With the top's signoff
run of about three hours after it, one ``make signoff`` would still take
about eight hours, over the six that a sitting allows.

The detailed route took 6,300 s against 3,686 s in the earlier tree's flow
build, with the grid's denser M6 and M7 and with other jobs loading the
machine to about 20 runnable threads on 15 cores for most of the route, so
the share of each was not measured. The enables of the ingress port gate
read -11.2 ps on the extraction, against -42.7 ps on the global routes, and
the ECO's setup repair met them at +3.4 ps on that extraction. Routed and
extracted again, the final top reads them at -11.6 ps: the ECO's own
reading has no parasitics for the nets it changed, and one ECO cannot see
what its route does. The class needs margin before the detailed route, a
scheduled offset or registered enables.

The final top's hold miss (-2.9 ps at FF) is into ``u_symbol_sram_2``'s
read address, whose rclk the ECO moved by sizing its tap buffer for the
slew miss below (the pin arrives 371.1 ps at FF against an SRAM mean of
310.0 ps).

One slew miss stays after the ECO's repair: the input pin of the tap buffer
of ``u_symbol_sram_2``'s rclk, whose feed was moved to a far tree pin. The
ECO sizes the cell of each pin over the limit, which for an input pin is
the load and not the driver, so it sized the tap buffer up to BUFx8 and
left the pin over the limit.

The lane's signoff run (``signoff run signoff/cpr_lane.toml -j 4 --record``,
beside the top's tree stage) gave SIGNOFF PASS with setup +4.3 ps at SS and
hold +2.5 ps at FF (+14.3 ps at SS), the figures of the first run of ``make
signoff`` (``runs/make_signoff.rst``) to the last digit, against +4.8 and
+3.3 ps on the machine of ``make_signoff_resumed.rst``. The lane's sources
are unchanged since commit 338f5e6, so the difference follows the machine.

Against the earlier tree's flow build (``runs/top_cts_trunk.rst``), the
stages from the tree to the end of the repair on the global routes took
1,175 s instead of 1,931 s, and there are now 1,580 hold buffers after the
tree (388 at SS, 1,192 at FF) and 766 after the repair.

Setup
=====

The repair on the global routes left setup at -42.7 ps on the enables of
the ingress port gate's clones, from the dsp_rst_n and eq_valid ports::

    Startpoint: dsp_rst_n (input port clocked by clk_dsp)
    Endpoint: u_ingress_u_port_gate_u_cell_clone_89
    355.00  926.48 v input external delay
    ... u_ingress/_4845_/Y (NAND2x2) and six buffers to the clones
    473.75 1362.64   clock network delay (propagated)
                                -42.73   slack (VIOLATED)

The port gate's enable is ``eq_valid | ~dsp_rst_n`` straight from the
ports. Each clone is checked at its own clock pin, about 78 ps ahead of its
registers, and the enable reaches at least 92 clones across the
ingress in about 260 ps of buffers. The earlier flow met these paths only
by clocking the port gates later, an offset outside the schedule. On the
extraction they read -11.2 ps and the ECO's setup repair met them, but the
final top misses them again by 11.6 ps (below).

Sign-off and flat timing
========================

``signoff run signoff/cpr_top.toml -j 8 --only timing --out
build/signoff_top_timing`` on the final top (a partial run, with the
layout, DRC, LVS and IR groups left out) gave these failures, among groups
that were still running when this page was written::

    FAIL  slack        31 of 36 items passed
      setup/func/SS: -0.011627 ns, dsp_rst_n to u_ingress_u_port_gate_u_cell_clone_89/ENA; 9 endpoints
      hold/func/FF: -0.002935 ns, u_window/symbol_address[2] to u_symbol_sram_2 raddr_in[2]; 2 endpoints
      hold/shift/SS: -0.00058 ns, eq_data[23] to u_ingress/port_data[23]; 1 endpoint
      hold/shift/TT: -0.026012 ns, u_regs/u_host.config_hold[1] to u_regs/u_dsp.config_copy[1]; 51 endpoints
      hold/shift/FF: -0.053709 ns, u_regs/u_host.config_hold[40] to u_regs/u_dsp.config_copy[40]; 70 endpoints
    FAIL  electrical   7 of 13 items passed
      slew/func/SS: clktap_window_symbol_sram_2_macro_rclk/A 0.4427 ns (at most 0.32)
    PASS  parasitics, corners

The shift-mode hold misses are hclk registers launching into clk_dsp
registers. The repairs read shift hold through the func constraints
without the two hold false paths, in which the hclk tree starts at the
hclk port, about 200 ps of wire away from its mux at SS; in shift both
trees start at scan_clk, so the hclk paths are read about that much later
than they are, and hold that the repairs saw met is missed. The earlier
flow repaired shift hold with the shift constraints in its sixth ECO; the
fold dropped that, and the repairs must read the shift constraints again.

``checks/run_all.sh flat_timing`` on the final databases and the flow's
extraction of both levels (``build/checks_final2``) read in func, from
the clk_dsp port: top flops 479.7 / 508.4 / 546.2 ps (earliest, mean,
latest), lane flops 489.5 / 519.5 / 567.6 ps and SRAM pins 434.8 / 459.4 /
494.8 ps at SS, and 326.0 / 355.7 / 397.2, 328.0 / 362.6 / 414.4 and 292.7
/ 310.0 / 365.5 ps at FF. The latest flop is 567.6 ps against 600, and the
spread of the flops and of the SRAM pins less their 55 ps is 87.9 ps at SS
and 94.5 ps at FF against 100 (computed here from the sessions' arrivals).
Setup in func at SS reads -20.8 ps (the port gate enables) with +4.5 ps at
the top's own registers and +6.1 ps in the lanes, and hold at FF -2.9 ps
(the SRAM) with +3.0 ps in the lanes; the lane-to-top hold miss of the
earlier tree is gone. The shift sessions had not ended.

Not run or not checked
======================

- The whole signoff run, the scan shift and four-state simulations, the
  loop latency and the top cells' IR drop were not run on this build, and
  the shift sessions of the flat check had not ended.
- The hclk balance is measured from the mux outputs at SS, not in shift
  with scan_clk.
