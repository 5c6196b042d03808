======================================================
Input at grid unit 8, dm_valid gate, both levels again
======================================================

Change
======

The equalizer's 8-bit input clipped the outer points of the grid of unit 16
once the carrier phase stood more than about 8 degrees off a multiple of 90
degrees. At a constant 45 degrees and without noise 608 of 9,344 dm symbols
of the new ``rotated_grid`` phase were decided wrong, and 453 of 12,544 in
the ``rotated_sweep`` phase, where an offset turns the grid through 439
degrees. The input is now at grid unit 8 (corner radius 79.2 LSB), the
polar magnitude is ``min(x >>> 3, 511)``, so the ring thresholds and the
output scale (grid unit 16) keep their values, and the Cartesian start and
iterations widen to 12 and 14 bits for magnitudes up to the clamp (commit
f1c14b1). Both phases now decide every symbol right. The ``overload`` phase
drives magnitudes from 299 to 511 into the Cartesian stage, which the old
widths fail with 12 errors.

The dm port register also takes dsp_rst_n from its port, so dm_valid is 0
in the cycle after an edge that samples it low. Before, a one-cycle reset
let the beat due at that edge leave with dm_valid 1. The testbench checks
the rule without the model, and the RTL before the change fails the
dsp_reset run with 3 such errors.

The lane grew from 38,057 to 40,280 cells (4,955.8 to 5,081.5 um2
synthesized), since the magnitude's fourth fraction bit and the wider
Cartesian stages now reach an output. At 58% starting utilization the lane
is 71.280 by 142.560 um (10,162 um2) and the top 645.84 by 322.92 um
(208,554 um2), over the outline goals of 9,700 and 200,300 um2, which were
taken from the netlist before the change.

Lane
====

The first lane build kept the hold margin of 10 ps at the tree stage and
read, routed, in sign-off::

    fail hold/func/FF: -0.002306 ns (at least 0), u_polar.angle[2]$_SDFF_PN0_/QN
         to u_derotate.derotated[7]$_SDFF_PN0_/SI; 2 of 8498 endpoints miss
    fail slew/func/FF: 60 pins over; worst _51719_/A 0.3398 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The tree stage's hold repair had left SE pins on the scan_en port's own
net. The second build repairs hold at 20 ps and puts one buffer between the
scan_en port and all its loads after the hold repair. It passes slack
(hold +10.2 ps at FF, setup +18.5 ps at SS) and the port check, and adds
4,389 hold buffers (5.40% of the lane's cell area). A placement buffer
(BUFx10 in LVT) with 65 loads still reads 341.5 ps of slew at FF against
320 ps (308.3 ps at SS)::

    fail slew/func/FF: 25 pins over; worst _50001_/B 0.3415 ns (at most 0.32)
    fail die_area_um2: 10162 (at most 9700)

The repair after the tree keeps no slew margin, and the placement estimate
passed the net. Commit f75853e gives that repair a 20% margin. It has not
run.

Top
===

The repairs read the func constraints without the hold false paths between
hclk and clk_dsp, to stand for shift. Func launches hclk from its own port,
133 ps ahead of its mux, where shift launches it from scan_clk, so on the
global routes of this build the status paths into the hclk registers read
hold -102.3 ps, which shift does not have, while the configuration paths
into clk_dsp registers had been left short in shift (-53.7 ps at FF in the
last sign-off, ``runs/top_stages.rst``).
The repairs now keep the false paths, and a hold repair that reads the
shift constraints follows the repair on the global routes and opens the ECO
(``top_shift_hold.tcl``). The eq ports and dsp_rst_n arrive 20 ps late in
the repairs' constraints, for the ingress gate enables and the new path
from dsp_rst_n to the dm port register at the east edge. The ECO's slew
step sizes a net's driver where the pin over the limit is an input.

The following table gives the stages' corner reports (SS late, FF early).

========================  =================  ====================  =====================
Figure                    Tree (4_2_cts)     Global route,         Final (6_final)
                                             repaired (5_2)
========================  =================  ====================  =====================
Setup, SS                 -13.0 ps           -13.5 ps              +3.5 ps
Hold, FF                  +9.9 ps            +9.5 ps               +4.1 ps
Top flops, SS             569.2 / 592.0 /    569.4 / 602.6 /       527.0 / 566.1 /
(min / mean / max)        618.5 ps           631.5 ps              595.0 ps
hclk flops from the port  689.5 / 705.5 /    627.2 / 643.7 /       596.6 / 615.6 /
                          717.1 ps           655.4 ps              624.2 ps
SRAM pins, SS             528.9 / 536.2 /    530.1 / 538.9 /       482.0 / 507.3 /
                          552.5 ps           557.1 ps              532.4 ps
Hold buffers              -                  703 func, 553 shift   78 shift, 7 func (ECO)
========================  =================  ====================  =====================

On the global routes the shift pass read hold -67.3 ps at FF before its
repair, from ``u_regs/u_host.status_acknowledge`` into the clk_dsp
synchronizer and from ``config_hold`` into ``config_copy``, and +10.0 ps
after it.

The latest top flop sits 618.5 ps behind clk_dsp at the tree stage. The
branch padding brings every leaf group to the mean of the latest one
(592.3 ps), which sits behind a clone of the egress rotation gate on a leaf
buffer that takes 70.7 ps to drive 41.7 fF, and a group spreads about 25 ps
about its mean. The half of the tree that holds it was padded by six
buffers (145 ps) under its root buffer. hclk's own registers sit 717 ps
behind the hclk port, since the 16 buffers that delay hclk for shift sit
behind its mux. A trial on this tree moved the chain to the mux's scan_clk
input and trimmed it against the two means timed in shift within the
session: 12 buffers left the hclk registers -10.9 ps from the clk_dsp
registers' mean in shift (an independent shift session read -11.9 ps),
against +51.6 ps with the chain behind the mux, and hclk's func insertion at
311 ps. Commit cb8b009 puts this into the tree stage. It has not run.

The detailed route took 2,355 s and left one violation, an M2 spacing
between a top wire and ``u_lane_0`` 13 nm outside the lane's west edge,
which the ECO's route kept too. The ECO took 2,417 s. Its shift pass read
hold -22.5 ps at FF (``scan_in[66]`` into an ingress scan input) and added
78 buffers; its func pass met setup (+4.4 ps from -1.3 ps, with the 20 ps
guard) and hold (+4.1 ps from -25.3 ps) and rerouted 3,195 nets.

Final top and sign-off
======================

The flat check on the final databases meets setup and hold in every
session (func SS setup +3.5 ps, func FF hold +3.4 ps, shift FF hold +0.2
ps). Its clock groups, against the timing constraints' section 5::

    func slow    top flops  clk_dsp    5638   527.0   566.1   595.0   0  50  top  -39.1  +28.9
    func slow    SRAM pins  clk_dsp      20   482.0   507.3   532.4 -55  20  top  -29.1  +21.3
    func slow    hclk flops hclk        183   596.6   615.6   624.2   0  50  own  -19.0   +8.6
    shift slow   top flops  scan_clk   5638   590.9   630.0   658.9   0  50  top  -39.1  +28.9
    shift slow   hclk flops scan_clk    183   670.4   689.4   698.1   0  50  top  +40.4  +68.1

The clk_dsp registers meet 600 ps in func (595.0 ps) and their schedule
holds except the SRAM pins at SS. hclk's registers miss 600 ps in func, and
in shift scan_clk reaches the muxes 64 ps later than clk_dsp does, so every
group misses 600 ps there and the scheduled skew reads 107.2 ps.

``signoff run signoff/cpr_top.toml`` on the final top::

    SIGNOFF FAIL cpr_top (not signed off): 21 passed; failed: grid, routing,
      lvs, slack, levels, goals; open: ir, electrical
    fail connected/VDD: 2 pins and shapes are cut off: clk_dsp_mux_buffer/VDD
    fail rules/Metal_Spacing/M2: inst:u_lane_0 and net15612 at 20.009 183.789 um
    fail slew/func/SS: worst u_ingress/port_data[350]$_SDFF_PN0_/D 0.3469 ns

Its slack group failed only on the earlier pending rows, which nothing
fails under any longer: setup +3.5 ps and hold +3.2 ps. The mux buffer
ended the tree stage a row above its mux in the mux's orientation, which
cuts its supply pins off, shorts VDD to VSS in LVS and stops the IR solver.
The slew miss is a repair repeater driving about 170 um, which the ECO read
before its route. DRC passes.

Not run
=======

The lane's and the top's changes after commit 0290d61 (f75853e, cb8b009,
0fe41b4, 0720ad8 and fa418dd) have not been built. The top cells' IR check
needs sign-off's IR solution, which this build did not give. ``make views``
was not run on these databases.
