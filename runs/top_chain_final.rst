==========================================
The top's new stage chain to a final top
==========================================

Run
===

This run takes the top's new stage chain (one detailed route, the enable
feed in the second ECO) to a final top for the first time, on the machine
and build folder of ``top_eco6.rst``. The second to fourth ECO had run on
the global routes in that session (on the scripts of commit 01b6c2b, the
same content as this run's). ``make final-top`` went on from the detailed
route, with fourteen threads for the detailed route and the fifth and
sixth ECO, at commit b14473a, which adds the access point guard below to
the sixth ECO. Everything else is the content of commit 9d8c2ca.

Access point guard
==================

Both detailed routes of the sixth ECO on the earlier chain stopped with
DRT-1231 on the SE pin of ``u_ingress/beat_data[188]`` (``top_eco6.rst``).
That database was read again in sessions of its own, after ``pin_access``:

- The SE pin of the SDFHx1 scan register is an M2 bar 1.02 um long, from
  (175.711, 304.056) to (176.729, 304.074) um. Its preferred access point
  is at its west end (175.725, 304.065).
- The net's wire, left by the full detailed route, turns up to M3 with a
  VIA23 on the bar's east end (176.697, 304.065), 0.97 um and one gcell
  (0.57 um on this top) away from that access point.
- In its later passes the router takes a pin into a worker when one of its
  net's vias inside the worker's box lands on the pin. It then keeps only
  the pin's access points that lie inside that box, and stops with
  DRT-1231 when none does (the worker initialisation in the router's
  public source). A worker whose edge falls between the via and every
  access point therefore stops the route. Worker boxes are whole gcells.

A via in the same gcell as the pin's preferred access point is always in
the same worker box as that point. Before its detailed route, the sixth
ECO now runs ``pin_access`` and removes the wires of every net with a via
on a pin bar longer than a gcell, on a routing layer, in a gcell other than
that pin's preferred access point. The detailed route then routes those
nets from their global routes. M1 pins are left out: the router reaches
them only by a via at an access point. The rule was not tried on the
earlier chain's route. This chain's route had no DRT-1231; whether it
would have stopped without the guard is not known.

The access points that OpenROAD keeps are stored from the placed cell's
lower left corner in its orientation: a transform from the cell's origin
put an access point of a flipped NAND3x2 outside its pin (the stage's own
check, FLW-0273, stopped on it in a trial on the earlier chain's
database). On that database the rule found 127 nets: 126 scan-enable nets
and one three-pin data net (``u_spine/_1663_``).

Stages
======

Timing is at SS unless named, in the stage's own session: the fifth ECO
on the detailed route's extraction with the func constraints, the sixth
on the same extraction with the shift constraints, in which the fifth and
sixth ECO's new nets have no parasitics.

=====================  ======================================================
Stage                  Edits and figures
=====================  ======================================================
``5_6_detail_route``   6,137 s; 11,862 violations after the first pass, none
                       at the end
``5_7_extract``        36 s
``5_8_eco5``           setup -22.7 ps and hold -25.2 ps (FF) on the
                       extraction; 18 slew misses repaired, setup +8.7 ps;
                       hold +5.0 ps after 230 hold buffers (16.77 um2); 248
                       cells added and 7 resized; 497 nets left for the next
                       detailed route
``5_10_eco6``          shift hold -37.3 ps on arrival; port registers before:
                       56.0 ps early and 44.2 ps late at SS, 41.3 and 31.8
                       ps at FF, about a mean of 612.2 ps (SS); 211 port
                       registers behind delay buffers (206
                       ``u_egress/dm_data``, 4 ``u_window/symbol_data``, 1
                       ``u_ingress/beat_data``; 195 with one buffer, 16 with
                       two), 38.1 to 56.0 ps early; ``u_egress/dm_pilot``
                       and ``dm_valid`` (44.2 ps late) moved onto a tap
                       ahead of their leaf buffer (gain 10.8 ps); no
                       register moved to another leaf, no gate fed and none
                       left; shift hold +3.1 ps after 61 hold buffers (4.45
                       um2); 289 cells added
Guard (above)          138 nets with 1,986 vias on long pin bars away from
                       their access points, wires removed
Sixth ECO's detailed   wires of 6,982 nets removed (changed, or on the 5,811
route                  cells beside the 1,547 cells that either ECO added or
                       moved), 791 changed nets without wires; 8,908, 1,015,
                       747 and 18 violations after the first four passes,
                       none after the fifth; 1 h 31 min; no DRT-1231
``5_11_fill``,         74 s, 101 s, 78 s
``6_final``,
``6_gds``
=====================  ======================================================

Final top, the flow's reports
=============================

The flow's corner reports of the final top (``6_final_reports``, func
constraints, the lanes' timing views, the final extraction):

=========================  ==========  ==========
Figure                     SS          FF
=========================  ==========  ==========
Setup slack                +2.6 ps     +193.3 ps
Hold slack                 +7.4 ps     -10.0 ps
Top flops, latest          648.4 ps    462.4 ps
Lane flops, latest         656.5 ps    483.4 ps
clk_dsp skew               144.6 ps    123.4 ps
=========================  ==========  ==========

The FF hold miss is on the egress output registers that the sixth ECO put
behind delay buffers. The worst, ``u_egress/rotated[175]`` into
``u_egress/dm_data[175]``, launches at 313.7 ps and is captured at 399.4
ps, through one NOR2 (49.3 ps of data path). The sixth ECO repaired hold
in shift mode only, and in its session the delay buffers' new nets to the
registers' clock pins had no parasitics: their extracted wires come on top
of the capture clock after the route. Neither the func constraints nor an
estimate of the new clock wires entered that repair. The fix (a func hold
reading, and the new nets' wires estimated or kept in the margin) was not
made or run in this session.

The project's checks of the final top
=====================================

``checks/run_all.sh`` (hold buffers, SLVT share, outline) on
``build/cpr_top/6_final.odb``, and ``checks/run_flat_timing.sh`` on the
netlist and extraction that signoff wrote for this final top in a run of
the timing groups alone (``signoff run --only slack,clocks``, its own
output folder), with the lane's views of its last whole signoff run:

========================================  ==============================
Figure                                    Value
========================================  ==============================
Top hold buffers (own cells)              5,618, 409.6 um2, 7.81% of
                                          5,241.8 um2 (limit 8%)
SLVT share, lane and top                  17.3%, 16.0% (limit 32%)
Placed cells                              356,068 (eight lanes of 39,842,
                                          the top's 37,332)
Outline, layers                           met
Flat setup, SS                            +2.6 ps (func)
Flat hold, SS                             +7.4 ps (func), -4.8 ps (shift,
                                          ``hwdata[4]`` into ``u_regs/
                                          u_host lock_config[4]``)
Flat hold, FF                             -10.0 ps (func and shift, the
                                          egress registers above); -4.6
                                          ps lane to top (``u_lane_7
                                          u_bps_score.score_sum[8]`` into
                                          ``u_ring sum_right_in[776]``)
Insertion, clk_dsp port to latest flop    666.2 ps at SS (limit 600)
Skew over top, lane flops and SRAM pins   154.3 ps at SS, 140.8 ps at FF
                                          (limit 100)
========================================  ==============================

Against the last whole signoff run of the earlier chain (``top_eco4.rst``)
the insertion fell from 681.3 to 666.2 ps and the skew from 166.2 to 154.3
ps at SS, with the same clock tree: the difference lies in the ECO stages
and the routes, and was not traced. The flat shift hold miss at SS comes
from the flat check's own input reference (the clk_dsp flops' mean
arrival), against which the hclk registers, 182.7 ps later on this path,
see the port early; signoff's shift reading, which refers the inputs to a
port register's clock pin, met hold at SS (+4.1 ps).

Simulations of the final netlists: ``tests/run_scan_shift.sh top`` shifts
all 72 top chains (5,546 top scan flops and the lanes' chains through
them) in 967 scan_clk cycles and passes, and its self-test's broken copy
fails; ``tests/run_four_state.sh`` on the final lane and top netlists
finds no unknown output sample in 300 clk_dsp cycles after reset.

Signoff run
===========

``signoff run signoff/cpr_top.toml -j 12 --record`` (signoff 1.6d) on the
final top, started after the pending list was set from a run of the timing
groups alone (which passed port skew, so its row went). Its routing check
was still running when this page was written, 2 h 30 min in, so the run
has no verdict here and ``runs/signoff.csv`` was not renewed. The groups
that had ended:

================  ======  =========================================================
Group             Result  Items, and what failed
================  ======  =========================================================
lock, size,       PASS    all items
structure,
design, bench,
equiv,
coverage, rtl,
gatesim,
mutants, grid,
power,
placement,
macros, lvs,
crossings, drc,
parasitics,
corners,
exceptions,
clocks,
constrained,
sdc
ir                OPEN    VDD 3.50% at ``u_lane_6``, VSS 2.84% at ``u_lane_4``
                          (the 'tool:' row; same figures as ``top_eco4.rst``)
electrical        FAIL    slew at SS, func and shift: one pin,
                          ``u_ingress/_3160_/Y``, 321 ps against 320 ps
slack             OPEN    hold at FF, func and shift: -10.0 ps, 9 of 15,073 and
                          9 of 20,754 endpoints (above); setup +2.6 ps at SS
================  ======  =========================================================

The slew miss was not traced; it is now a pending row. ``checks/ir_top_cells.py`` on this run's
drop reads VSS 2.117% and VDD 1.839% at the top's own cells, worst beside
SRAM 0 (364.0, 143.6 um), against 2%.
