==================================
Kemmerer-CPR integration datasheet
==================================

1 Block
=======

Kemmerer-CPR (``cpr_top``) is delivered as a hard block in ASAP7 for
clk_dsp at 1,125 MHz. It contains eight copies of the lane partition
``cpr_lane`` (``u_lane_0`` to ``u_lane_7``), ten ``fakeregfile_128x64``
register files and the top's own logic: the frequency loop, the cycle-slip
corrector, the symbol window and the AHB-Lite register port. The lane is
hardened once and its abstract, timing models and layout are delivered with
the top, so that the chip can check the hierarchy as built.

Every figure in this datasheet names the run that made it, as the table of
implementation runs lists it. Most come from ``make_signoff_resumed``, the
last run of ``make signoff`` to its end, on the earlier clock tree of the
top. The release run on the committed flow has not been made, and this
datasheet is to be refreshed from it. A figure marked (est.) rests on the
register file's typical-only view or on the lane's abstract and is an
estimate.

2 Outline and pins
==================

2.1 Outline
-----------

The following table gives the outline of each level (Kemmerer-CPR carrier
frequency and phase recovery, section 9).

========  =====================  ===============  ========================
Level     Die (um)               Routing layers   Pins
========  =====================  ===============  ========================
cpr_top   645.84 by 322.92       M1 to M7         M4 west and east,
                                                  M5 north and south,
                                                  supplies on M7
cpr_lane  71.280 by 142.560      M1 to M5         M4 west and east,
                                                  M5 north and south,
                                                  supplies on M5
========  =====================  ===============  ========================

The north row of the top holds lanes 0 to 3 from west to east in
orientation N, and the south row lanes 7 to 4 rotated by 180 degrees. The
register files stand in two columns east of the lanes.

2.2 Top pins
------------

The following table lists the top's pins by edge. Pins stand at least ten
routing tracks apart. The lane's pins are listed in Kemmerer-CPR carrier
frequency and phase recovery, section 9.1.

=======  =====  ==========================================  =====  ========================================
Edge     Layer  Ports                                       Bits   Place on the edge
=======  =====  ==========================================  =====  ========================================
West     M4     eq_data[255:0]                              256    north half
West     M4     eq_data[511:256]                            256    south half
West     M4     eq_valid, eq_pilot, dsp_rst_n               3      within 6 um of the middle
East     M4     dm_data[255:0]                              256    north half
East     M4     dm_data[511:256]                            256    south half
East     M4     dm_valid, dm_pilot                          2      within 6 um of the middle
North    M5     hclk, hresetn, hsel, haddr, htrans,         88     above the register file columns
                hwrite, hsize, hwdata, hready, hrdata,
                hreadyout, hresp
South    M5     scan_in[8k+7:8k], scan_out[8k+7:8k] for     128    below the column of lanes k and 7-k
                lane k
South    M5     clk_dsp, scan_clk, scan_mode, scan_en,      20     between the lanes and the east end
                scan_in[71:64], scan_out[71:64]                    of the register file columns
=======  =====  ==========================================  =====  ========================================

The ports' directions, widths and functions are given in Kemmerer-CPR
interface description, section 1.

3 Clocks
========

3.1 Clock ports
---------------

The following table lists the clock inputs. scan_mode selects the clock of
both trees and is held by case analysis in each mode.

===========  ===========  =====  ================================================
Port         Period (ps)  Mode   Clocks
===========  ===========  =====  ================================================
clk_dsp      888.89       func   the data path, loop, window, slip and egress,
                                 and every lane register
hclk         4000         func   the AHB-Lite port and the register file's host
                                 side, asynchronous to clk_dsp
scan_clk     10000        shift  both trees through ``u_clock_mux_dsp`` and
                                 ``u_clock_mux_hclk``
===========  ===========  =====  ================================================

3.2 What the chip delivers
--------------------------

The block's constraints model every input, the clock ports included, as
driven by ``BUFx4_ASAP7_75t_R`` a short wire away (Kemmerer-CPR timing
constraints, section 2), so each clock port must be driven at least that
strongly. The jitter of each clock at its port must fit within the clock
uncertainty of the constraints, 25 ps for setup and 8 ps for hold.

The port budgets count from the mean arrival of the block's own registers,
not from the clock pin. The chip's tree must therefore treat clk_dsp and
hclk as macro clock pins with the block's insertion behind them, and clock
the chip's registers that face the block at that mean arrival. The
following table gives the insertion from each clock port, from the flat
timing check on the final databases of ``vt_swap``. It leaves out the
port's own drive onto its net (4.5 ps on clk_dsp and 35.5 ps on hclk at
SS).

======  =====  ==========  ======  ========  =========  ========
Corner  Mode   Sinks       Count   Min (ps)  Mean (ps)  Max (ps)
======  =====  ==========  ======  ========  =========  ========
SS      func   top flops   5,638   532.3     567.1      595.9
SS      func   lane flops  33,888  553.1     570.7      593.0
SS      func   SRAM pins   20      484.9     511.2      535.9
SS      func   hclk flops  183     191.4     210.8      219.5
FF      func   top flops   5,638   367.4     400.3      433.2
FF      func   lane flops  33,888  373.9     395.5      421.4
FF      func   SRAM pins   20      328.1     346.0      364.5
FF      func   hclk flops  183     133.1     146.9      153.0
SS      shift  top flops   5,638   595.3     630.1      658.9
SS      shift  lane flops  33,888  616.1     633.7      655.9
SS      shift  hclk flops  183     626.6     646.0      654.7
======  =====  ==========  ======  ========  =========  ========

The SRAM pins' arrivals rest on the register file's typical view and are
estimates.

The standalone constraints of section 10 name, for each mode and corner, the
register nearest the mean and its early and late arrival, which are the
figures the chip's tree balances to. In shift, scan_clk reaches the same
registers through the same trees.

scan_mode is not timed in either mode, so the chip changes it only while
clk_dsp, hclk and scan_clk are stopped.

4 Skew schedule
===============

The block's tree aims at the following schedule (Kemmerer-CPR timing
constraints, section 5), which the header of each delivered constraint file
of the top repeats. The offsets are against the mean arrival of the top's
clk_dsp registers. The built columns give each group's earliest and latest
arrival less that mean and the offset, from the flat timing check on the
final databases of ``vt_swap``.

========================================  ===========  =========  =================  =================
Sinks                                     Offset (ps)  Tolerance  Built, SS (ps)     Built, FF (ps)
========================================  ===========  =========  =================  =================
Top clk_dsp registers                     0            +/- 50     -34.8 to +28.8     -32.9 to +32.9
Registers of lanes 0 to 7                 0            +/- 50     -14.0 to +25.9     -26.4 to +21.1
Symbol and record SRAM clock pins         -55          +/- 20     -27.2 to +23.8     -17.2 to +19.2
                                                                  (est.)             (est.)
hclk registers, against hclk's own mean   0            +/- 50     -19.4 to +8.7      -13.8 to +6.1
hclk registers, against the top's         0            +/- 50     -3.5 to +24.6      -62.4 to -42.6
clk_dsp registers (shift)
========================================  ===========  =========  =================  =================

The SRAM pins at SS (in both modes) and the hclk registers in shift at FF
miss their rows (section 11). The scheduled skew over all groups is 63.6 ps
at SS and 65.8 ps at FF in func, and 63.6 ps at SS and 95.2 ps at FF in
shift.

5 Port budgets
==============

Budgets are given as [min, max] in ps against the mean register arrival of
the clock in the second column (Kemmerer-CPR timing constraints, section 3).

=================================  ========  ===========  ============  =====
Ports                              Clock     Input        Output        Mode
=================================  ========  ===========  ============  =====
eq_data, eq_valid, eq_pilot        clk_dsp   [30, 355]                  func
dsp_rst_n                          clk_dsp   [30, 355]                  func
dm_data, dm_valid, dm_pilot        clk_dsp                [0, 445]      func
hresetn, hsel, haddr, htrans,      hclk      [0, 1800]                  func
hwrite, hsize, hwdata, hready
hrdata, hreadyout, hresp           hclk                   [0, 1800]     func
scan_in[70:0], scan_out[70:0]      clk_dsp   [30, 355]    [0, 355]      func
scan_in[71], scan_out[71]          hclk      [30, 355]    [0, 355]      func
all but clocks and scan_mode       scan_clk  [30, 4000]   [0, 4000]     shift
=================================  ========  ===========  ============  =====

Every clk_dsp port is sampled or driven by a register at the block edge.
Each input faces a ``BUFx4_ASAP7_75t_R`` driver and each output a load of
5 fF. In the delivered constraints each budget is resolved to a number on
the ideal clock edge: an input delay is its budget plus the reference
register's late arrival (-max) or early arrival (-min), and an output delay
its budget less the same arrival.

6 Resets
========

Both resets are synchronous and active low, so each one's clock must run
while it is asserted. dsp_rst_n is registered at its port, and the dm port
register also takes it from the port. hresetn acts directly on the register
file, the status register and the hclk end of both crossings, and a
registered copy feeds the synchronizer into clk_dsp (Kemmerer-CPR carrier
frequency and phase recovery, sections 8.2 and 8.3). No flop has an
asynchronous reset.

==========  =======  ==================================================================
Reset       Clock    Effect
==========  =======  ==================================================================
dsp_rst_n   clk_dsp  flushes every beat in flight and restarts the loop, slip and
                     window state; the configuration copy and the crossings keep
                     their values
hresetn     hclk     returns the registers to their defaults, and through a two-stage
                     synchronizer into clk_dsp the configuration copy too; the data
                     path and loop state are kept
==========  =======  ==================================================================

dsp_rst_n does not reset the clk_dsp configuration copy, which only hresetn
reaches. At power-up both resets are therefore asserted with all clocks
running, and dsp_rst_n is released only once hresetn has reached the copy,
about three clk_dsp cycles after hresetn is sampled low (Kemmerer-CPR
interface description, section 6). The first beat after the release of
dsp_rst_n is accepted, and dm_valid stays 0 until 120 beats have been
written. The registers are programmed over AHB-Lite after hresetn is
released. Later, either reset can be asserted alone, with the outcomes that
the same section gives.

7 Scan
======

Every flop is a scan flop of the kit's SDFH family, whose only output QN
inverts what it shifts. The following table gives the modes.

======================  ==========  =======  ===================================
Mode                    scan_mode   scan_en  Clock of every flop
======================  ==========  =======  ===================================
Operation (func)        0           0        clk_dsp or hclk
Shift (shift)           1           1        scan_clk
Capture                 1           0        scan_clk
======================  ==========  =======  ===================================

scan_en is timed on scan_clk in shift, since it changes between shift and
capture. The following table lists the 72 chains.

=========  ============================  ========  ========  ==========  =============
Chains     Ports                         Flops     Clock in  Polarity    Run
                                         each      func
=========  ============================  ========  ========  ==========  =============
0 to 63    scan_in[8k+7:8k] to           523       clk_dsp   inverting   ``lane_scan``
           scan_out[8k+7:8k], lane k
64 to 69   scan_in[k] to scan_out[k]     766       clk_dsp   upright     ``top_scan``
70         scan_in[70] to scan_out[70]   767       clk_dsp   inverting   ``top_scan``
71         scan_in[71] to scan_out[71]   183       hclk      inverting   ``top_scan``
=========  ============================  ========  ========  ==========  =============

The shift simulation of the final netlists loaded and checked all 72 chains
in 967 scan_clk cycles in ``make_signoff_resumed``. The chain order is
written by the flow for each level, one line a flop.

8 Supplies and grid
===================

The block has one supply, VDD, and one ground, VSS. Its supply pins are
the M7 straps of the top's grid, a VDD and a VSS strap in each gap between
two bus stripes, over the full height of the die. The following table
gives the top's grid.

=====  =========  ==========  =============================================
Layer  Width      Pitch (um)  Use
       (um)
=====  =========  ==========  =============================================
M1     0.018      0.54        rails along the cell rows
M2     0.018      0.54        rails over the M1 rails
M5     0.12       5.4         straps, VDD and VSS 0.072 um apart; over each
                              register file at a 1.2 um pitch
M6     0.288      2.7         straps, VDD and VSS 0.096 um apart
M7     0.544      10.8        straps and supply pins, VDD and VSS 2.0 um
                              apart in every gap between bus stripes
=====  =========  ==========  =============================================

The lane's VDD and VSS pins are its own M5 straps (0.12 um wide at a 5.4 um
pitch, joined to its M1 and M2 rails), which the top's M6 straps take up.

M7 carries stripes of obstruction 3.6 um wide every 10.8 um, from 1.08 um
east of the die's west edge over the full height. They leave a third of the
M7 tracks to the chip's buses over the block.

9 IR drop and power
===================

The static drop is split between the levels by the specification's limits:
2% of the supply to the top and 1% to the lane. The following table gives
the figures.

=====================================  =======  ======================  ========================
Figure                                 Limit    Value                   Run
=====================================  =======  ======================  ========================
Lane, its own run                      1%       0.42% (VSS)             ``relayout``
Top's own cells                        2%       VDD 1.135%, VSS 0.772%  ``vt_swap``
Top, at the lanes' centre nodes        2%       VDD 2.205%, VSS 2.141%  ``vt_swap``
Lane power on the workload                      32.13 mW                ``relayout``
Top power on the workload                       408.56 mW               ``vt_swap``
=====================================  =======  ======================  ========================

Signoff's top run draws each lane's whole current, about 46 mA, from one
node at the lane's centre, so the lane-node figure is the drop of one lane
strap around that node, not of the lane's grid. The top's power includes
the eight lanes and ten register files, each register file
counted at 5 mW.

10 Views
========

``make views`` builds the hand-off views into ``build/views/`` from the
final databases of both levels, and fails when an input is missing. The
following table lists them.

===============================  ===============================================  ==========================
File                             Content                                          Corner
===============================  ===============================================  ==========================
``cpr_top.gds``                  top layout with the lane's merged in; the        -
                                 register files are empty cells
``cpr_lane.gds``                 lane layout                                      -
``cpr_lane.lef``                 lane abstract                                    -
``cpr_lane_slow.lib``            lane timing model                                SS, 0.63 V, 100 C
``cpr_lane_typical.lib``         lane timing model                                TT, 0.70 V, 25 C
``cpr_lane_fast.lib``            lane timing model                                FF, 0.77 V, 0 C
``cpr_top.v``, ``cpr_lane.v``    final netlists, scan stitched                    -
``cpr_top.spef``,                extracted parasitics                             every corner
``cpr_lane.spef``
``LEVEL.MODE.CORNER.sdc``        standalone constraints of each level, func and   CORNER slow, typical
                                 shift                                            or fast
``sources``                      the database or file each view came from         -
===============================  ===============================================  ==========================

The logs, the slack reports and the bad inputs of the checks stay in the
subfolders ``logs``, ``reports`` and ``bad``.

The ASAP7 kit has no layout of ``fakeregfile_128x64``, so its ten instances
stay empty in ``cpr_top.gds`` and the chip must place the register file's
layout under them. Its Liberty is the kit's typical view alone. The
constraints derate its delays and checks by 10% at every corner in place of
the missing slow and fast views, and every figure that times a register
file path is an estimate.

The kit has one set of extraction rules, so each level has a single SPEF
that serves SS, TT and FF alike. The lane's timing models are written from
the routed lane with that SPEF, one corner a session, without the driving
cell of its constraints. Their arcs carry the lane's own clock tree.

The committed constraints place port delays through ``at_mean_arrival`` of
the sign-off environment. The standalone files replace each such call by the
numbers it gives on the final database with its SPEF, read in one session a
mode and corner, so that they source no file and hold only for their
corner. The clock, derate, exception and skew schedule statements are kept
as written.

``make views`` checks two things before it finishes. The lane's abstract,
each of its Liberty models and its netlist must agree on the cell, its
pins and their directions. The top and the lane must then time the same
under the standalone constraints as under the committed ones (worst setup
and hold slack and every port's slack in each mode at SS and FF, within
0.1 ps). Each check is also run on a bad input, a model with one pin renamed
and a copy with one input delay changed, and must reject it. An input that
drives no pin (the 14 address, size, transfer type and write data bits that
the register port does not decode) starts no path, and only its presence
is compared. On the final databases of ``vt_swap`` both checks passed,
both bad inputs were rejected, and the two constraint sets timed within
0.1 ps of each other at every port.

11 Open items
=============

The lane is signed off. The top is not: the following table lists what
misses its limit in ``vt_swap``, the build on the RTL with the input at
grid unit 8, with the top from flow commit edd4dbc.

====================================  ===============  =========================
Item                                  Limit            Figure
====================================  ===============  =========================
Insertion in shift, scan_clk port     600 ps           658.9 ps at SS
to any flop
SRAM clock pins against their         +/- 20 ps        -27.2 to +23.8 ps at SS
offset
hclk registers against the top's      +/- 50 ps        -62.4 to -42.6 ps at FF
mean in shift
IR drop at the top                    2%               2.205% at the lane
                                                       nodes (tool); 1.135% at
                                                       the top's cells
====================================  ===============  =========================

The top meets setup and hold in both modes at both corners, in sign-off
and in the flat timing check, and its routing, slew and capacitance are
clean.
