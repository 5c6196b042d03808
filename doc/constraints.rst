=======================================
Kemmerer-CPR timing constraints
=======================================

1 Modes and clocks
==================

Each level has one constraint file for each mode. All times are in ps and all
capacitances in fF, the units of the ASAP7 libraries.

=====  ========  ============================  ==========================================
Mode   Level     Clocks                        Held by case analysis
=====  ========  ============================  ==========================================
func   cpr_top   clk_dsp 888.89, hclk 4000     scan_mode = 0, scan_en = 0
func   cpr_lane  clk_dsp 888.89                scan_en = 0
shift  cpr_top   scan_clk 10000 on scan_clk    scan_mode = 1
shift  cpr_lane  scan_clk 10000 on clk_dsp     none
=====  ========  ============================  ==========================================

In shift mode both clock muxes pass scan_clk, so every register of the top
and of the lanes is on scan_clk, and the lane sees it on its clk_dsp pin.
scan_en is a timed input on scan_clk in shift mode, since it changes between
shift and capture, and its fan-out to the scan muxes and the clock gates' test
enables must settle within the shift cycle.

Every clock has a setup uncertainty of 25 ps and a hold uncertainty of 8 ps.
Cell and net delays are derated by 5%, early and late. The register files
(``fakeregfile_128x64``) have a typical view only, so their cell delays are
derated by 10% each way and their setup and hold checks widened by 10%.

Port delays count from the mean clock arrival at the registers of the level,
through ``at_mean_arrival``. Before the tree is built this is the ideal clock
edge.

2 Drivers and loads
===================

Every input, the clock ports included, is driven by ``BUFx4_ASAP7_75t_R``,
and every output carries 5 fF. Each port of either level faces a buffer a
short wire away: the lane's pins face the top's route buffers, and the top's
ports face the pin buffers of the equalizer, the demapper and the AHB-Lite
fabric. A drive of 4 is the middle of the range that such buffers use, and
RVT is the flavour that every corner's library set includes. The load is one
BUFx4 input (0.51 fF) and about 25 um of M4 or M5 at 0.17 to 0.19 fF/um.

3 Top-level budgets
===================

Budgets are given as [min, max] in ps against the clock in the second
column. The locked budgets come from the limits of the top level; the others
are chosen here.

=================================  ========  ===========  ============  ========
Ports                              Clock     Input        Output        Source
=================================  ========  ===========  ============  ========
eq_data, eq_valid, eq_pilot        clk_dsp   [30, 355]                  locked
dm_data, dm_valid, dm_pilot        clk_dsp                [0, 445]      locked
hresetn, hsel, haddr, htrans,      hclk      [0, 1800]                  locked
hwrite, hsize, hwdata, hready
hrdata, hreadyout, hresp           hclk                   [0, 1800]     locked
dsp_rst_n                          clk_dsp   [30, 355]                  chosen
scan_in[70:0], scan_out[70:0]      clk_dsp   [30, 355]    [0, 355]      chosen
scan_in[71], scan_out[71]          hclk      [30, 355]    [0, 355]      chosen
all but clocks and scan_mode       scan_clk  [30, 4000]   [0, 4000]     chosen
=================================  ========  ===========  ============  ========

dsp_rst_n comes from the same clock domain outside as the equalizer's data
and is registered at its port, so it takes the equalizer's budget.

In functional mode the scan chains still pass through their flops, so each
scan port is timed on the clock of its chain. The lane chains and the top's
chains 64 to 70 hold clk_dsp flops. Chain 71 holds all the top's hclk flops
and nothing else, so that no chain crosses between the functional clocks. A
scan port budget of 355 ps leaves 255 ps of top route to or from a lane pin
(section 4).

In shift mode the outside takes 4000 ps of the 10 ns cycle at each port,
which leaves at least 5975 ps inside. The minimum input delay stays at 30 ps,
since the same outside registers drive the ports in both modes.

4 Lane budgets
==============

4.1 Cycle split
---------------

Every lane port is registered inside the lane (section 3.11 of the
specification). The far end is a register of a neighbour lane or of the top,
reached through the top's wiring with no register or one register on the way,
and each leg takes one clk_dsp cycle. The cycle of a leg between two lanes is
split as follows.

=============================================  ========
Share                                          ps
=============================================  ========
Setup uncertainty                              25.00
Launching lane: register to pin                213.89
Skew between the two ends' mean arrivals       40.00
Top route                                      396.11
Capturing lane: pin to register, with setup    213.89
Total, one clk_dsp period                      888.89
=============================================  ========

The lane's maximum input delay is the launch, skew and route shares,
213.89 + 40 + 396.11 = 650 ps, and its maximum output delay is the skew, route
and capture shares, 40 + 396.11 + 213.89 = 650 ps. The lane keeps 213.89 ps at
each side for clock-to-output or setup, its pin buffer and wire, and its own
registers' spread about their mean arrival.

The inputs in_valid and rst_n also drive the enable of the input register's
clock gate, which is checked at the gate's clock pin, ahead of the registers
by the latency of the gated branch. That check falls within the same share.

A top register at the far end needs less than a lane: 80 ps from its clock to
its output buffer and 30 ps of setup at the slow corner, with the derate (an
SDFHx1_ASAP7_75t_L takes 57 ps from clock to QN and 28 ps of setup). Its legs
therefore leave more for the route, as the next table shows.

4.2 Paths through the top
-------------------------

The route column is what the lane budgets leave for the top's wiring and
logic on each leg. A buffered M4 route with BUFx4_ASAP7_75t_L every 100 um
takes about 86 ps per 100 um at the slow corner with the late derate.

=====================  ==================================  ==========  ========
Path                   Lane ports                          Top regs    Route
=====================  ==================================  ==========  ========
Ring hop k to k+1      sum_right_out, est_right_out to     0           396
                       sum_left_in, est_left_in
Ring hop k+1 to k      sum_left_out, est_left_out to       1           580, 530
                       sum_right_in, est_right_in
Wrap, lane 7 to 0      lane 7 right outputs to lane 0      1           580, 530
                       left inputs
Wrap, lane 0 to 7      lane 0 left outputs to lane 7       0           396
                       right inputs
NCO fan-out            nco_base, nco_freq                  1           530
Phase detector sums    pd_sum to the spine's sum register  1           580
Quadrant, out          quad_step to the prefix register    1           580
Quadrant, back         quad_in from the prefix register    1           530
Records                rec_data, rec_valid to the record   1           580
                       SRAM write register
Data in                in_data, in_valid from the          1           530
                       ingress register
Data out               out_data, out_valid to the symbol   1           580
                       SRAM write register
Reset                  rst_n from the delay-2 copy         1           180
Scan, functional mode  scan_in, scan_out to their ports    0           255
=====================  ==================================  ==========  ========

A leg that ends at a top register leaves 650 - 40 - 30 = 580 ps, and one that
starts there 650 - 80 - 40 = 530 ps. The two unregistered hops leave 396 ps,
about 460 um of buffered M4, so lane 0 and lane 7 must stand within that
distance of each other. The floorplan folds the ring into two rows, lanes 0 to
3 in the north and 7 to 4 in the south, so that lanes 7 and 0 face each other
across the spine.

The reset is the exception. Inside the lane rst_n runs from the south edge to
the input register beside in_data on the north edge, about 140 um, and then
fans out to 65 flops, which the shared 213.89 ps can't carry. The top
therefore places each lane's delay-2 reset copy at the lane's rst_n pin, and
the lane takes rst_n with a maximum input delay of 300 ps (the copy's clock to
output, 40 ps of skew and 180 ps of wire and buffer), leaving 563 ps inside.

The nco_freq register feeds all eight lanes, and nco_base_k one lane each, so
the NCO fan-out is a buffer tree within 530 ps. The quadrant leg out carries
the prefix over eight 2-bit steps and the subtraction from the carry, about
three 2-bit adder levels, inside its 580 ps. The phase detector sums, records
and output data are plain wires to top registers.

4.3 Minimum delays
------------------

The lane fixes hold against inputs that change 30 ps after its mean clock
arrival, and its outputs promise only the hold uncertainty (minimum output
delay 0). The top pads any leg whose far register and route give less than
30 ps plus the skew at the fast corner, such as a ring hop between abutting
lanes. Holding the lane's inputs to 30 ps rather than 0 keeps hold buffers off
most of the lane's 527 input bits in each of its eight copies.

4.4 Lane budget summary
-----------------------

=====  =========  ===========  ============
Mode   Clock      Input        Output
=====  =========  ===========  ============
func   clk_dsp    [30, 650]    [0, 650]
shift  scan_clk   [30, 4000]   [0, 4000]
=====  =========  ===========  ============

All lane ports but clk_dsp take these budgets, scan_en only in shift mode,
except rst_n, whose maximum input delay in func is 300 ps.

5 Clock arrival schedule
========================

The skew share of section 4.1 assumes that the clk_dsp registers of the top
and the lanes share one mean arrival. The top's tree reaches this by driving
each lane's clk_dsp pin earlier by the lane's own insertion delay (210 ps at
SS and 140 ps at FF in the routed lane), which the lane's timing view carries
as its clock tree path. The SRAM clock pins are the one intentional offset.
The following table gives the schedule that the top's tree aims at and
against which the flat timing check judges each group in func and shift at
SS and FF. The built tree's figures are in the Kemmerer-CPR integration
datasheet, section 4.

========================================  ===========  =========  ==============================
Sinks                                     Offset (ps)  Tolerance  Path served
========================================  ===========  =========  ==============================
Top clk_dsp registers                     0            +/- 50     reference
Registers of lanes 0 to 7                 0            +/- 50     loop paths between the lanes
                                                                  and the spine, ring hops and
                                                                  the ring wrap
Symbol and record SRAM clock pins         -55          +/- 20     SRAM read: the read data
                                                                  leaves the macro at its clock
                                                                  to output and reaches the
                                                                  window's registers and cpr_slip
hclk registers, against hclk's own mean   0            +/- 50     AHB-Lite register port
hclk registers, against the top's         0            +/- 50     shift mode, where both muxes
clk_dsp registers                                                 pass scan_clk: the handshake
                                                                  paths and hrdata's output
                                                                  hold
========================================  ===========  =========  ==============================

The SRAM offset takes 55 ps from the write path (window registers into the
SRAM's data, address and enable pins), which has the slack for it, and adds
the same to its hold margin. The offset is set in the flow
(``TOP_SRAM_LEAD``) and written in the header of both top SDC files. A later
schedule may skew a lane against the top where a leg is short of time, and
must then move the lane budgets by the same amount.

In func the hclk tree is free against clk_dsp, since the two clocks are
asynchronous. In shift both clock muxes pass scan_clk, and a short hclk tree
then launches the handshake registers too early for the clk_dsp registers
that capture them, and drives hrdata early against the port's hold budget,
which counts from scan_clk's mean arrival. The top's clock tree stage
(``flow/scripts/top_cts.tcl``) therefore delays scan_clk on its way into the
hclk mux by a chain of buffers, until the hclk registers' mean arrival in
shift at SS is within 10 ps of the top's clk_dsp registers', or within half
a chain buffer. The chain is inert in func, where hclk keeps its own short
tree. The timing
repairs on the global routes and on the routed top read the func
constraints, and each is joined by a hold repair that reads the shift
constraints (``top_shift_hold.tcl``), which time the paths between the hclk
and clk_dsp registers as shift launches them, from scan_clk's port.

No other register is clocked apart. The tree builds every clock gate clone
and every group of free registers as an equal sink, and the repairs size,
buffer and feed data paths only, so each register not named in the table
is held to the tolerance of its row.

6 Exceptions
============

=========================================  =====  ===========================================
Exception                                  Mode   Reason
=========================================  =====  ===========================================
set_case_analysis 0 on scan_mode (top)     func   Both clock muxes pass clk_dsp and hclk,
                                                  so scan_clk reaches no register.
set_case_analysis 1 on scan_mode (top)     shift  Both clock muxes pass scan_clk, so clk_dsp
                                                  and hclk reach no register.
set_case_analysis 0 on scan_en (both)      func   Operation holds it at 0: the scan muxes pass
                                                  D and the clock gates follow their enables.
set_max_delay 888.89, hclk to clk_dsp      func   The configuration bundle is held while its
                                                  request toggle passes a two-stage cpr_sync,
                                                  so it is loaded at least one clk_dsp cycle
                                                  after the toggle lands.
set_max_delay 888.89, clk_dsp to hclk      func   The status snapshot is held until its
                                                  acknowledge returns, two hclk cycles at
                                                  least; one clk_dsp cycle keeps the wires
                                                  short.
set_false_path -hold, both directions      func   The clocks are asynchronous, so no hold
                                                  relation exists between them.
=========================================  =====  ===========================================

Both bounds use ``-ignore_clock_latency``, so they count from the launching
register's clock pin, and they cover the handshake toggles and the
registered hresetn into the first synchronizer stages as well as the held
bundles. There are no clock groups, multicycle paths or disabled arcs, and no
false path covers a setup check. dsp_rst_n and hresetn are timed inputs like
the data ports.
