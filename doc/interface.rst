=======================================
Kemmerer-CPR interface description
=======================================

1 Top-level ports
=================

All clk_dsp ports are sampled or driven by registers at the block edge. The
following table lists the ports of ``cpr_top``.

=================  =====  =========  =======  ==================================================
Port               Dir    Width      Clock    Function
=================  =====  =========  =======  ==================================================
clk_dsp            in     1          -        main clock, 1,125 MHz
dsp_rst_n          in     1          clk_dsp  synchronous reset, active low
eq_data            in     512        clk_dsp  32 symbols from the equalizer
eq_valid           in     1          clk_dsp  eq_data holds a beat
eq_pilot           in     1          clk_dsp  symbol 0 of the beat is a pilot
dm_data            out    512        clk_dsp  32 corrected symbols, free while dm_valid is 0
dm_valid           out    1          clk_dsp  dm_data holds a beat
dm_pilot           out    1          clk_dsp  pilot mark of the beat, free while dm_valid is 0
hclk               in     1          -        AHB-Lite clock, 250 MHz
hresetn            in     1          hclk     AHB-Lite reset, synchronous, active low
hsel               in     1          hclk     slave select
haddr              in     12         hclk     byte address
htrans             in     2          hclk     transfer type
hwrite             in     1          hclk     write transfer
hsize              in     3          hclk     transfer size
hwdata             in     32         hclk     write data
hready             in     1          hclk     previous transfer complete
hrdata             out    32         hclk     read data
hreadyout          out    1          hclk     always 1 (no wait states)
hresp              out    1          hclk     always 0 (OKAY)
scan_clk           in     1          -        scan shift clock, 100 MHz
scan_mode          in     1          -        1 selects scan_clk into both clock trees
scan_en            in     1          scan     1 shifts the scan chains
scan_in            in     72         scan     chain inputs
scan_out           out    72         scan     chain outputs
=================  =====  =========  =======  ==================================================

2 Lane partition ports
======================

The lane ``cpr_lane`` is placed eight times as ``u_lane_0`` to ``u_lane_7``. B
is ``TEST_ROTATIONS``, W = 8 B and E = ``EST_INDEX_WIDTH`` + 1, that is
``$clog2(B)`` + 1 (5 at B = 16). Sum b occupies bits 8b+7 to 8b of a sum bus.
An estimate bus holds the valid bit in bit E-1 and the index ``best`` of the
estimate in bits E-2:0, unsigned. The receiving lane converts the index to the
angle ``rot_best`` (section 3.7 of the specification). The following table
lists the lane ports with the lane cycle of each register (section 3.11 of the
specification).

=================  =====  ======  ==================================================
Port               Dir    Width   Function
=================  =====  ======  ==================================================
clk_dsp            in     1       clock (scan_clk in shift mode)
rst_n              in     1       reset of delay 2, resets the input register
scan_en            in     1       scan shift enable, test enable of the clock gates
scan_in            in     8       chain inputs
scan_out           out    8       chain outputs
in_data            in     64      four symbols, cycle 0 register
in_valid           in     1       beat valid
out_data           out    64      corrected symbols, cycle 26 register
out_valid          out    1       beat valid
nco_base           in     20      base angle, cycle 20 register
nco_freq           in     20      frequency, cycle 20 register
pd_sum             out    13      phase error sum, cycle 11 register
sum_left_out       out    W       sums to lane k-1, cycle 10 register
sum_right_out      out    W       sums to lane k+1, same register
sum_left_in        in     W       sums of the left neighbour
sum_right_in       in     W       sums of the right neighbour
est_left_out       out    E       estimate index to lane k-1, cycle 15 register
est_right_out      out    E       estimate index to lane k+1, same register
est_left_in        in     E       estimate index of the left neighbour
est_right_in       in     E       estimate index of the right neighbour
quad_step          out    2       unwrap step, cycle 17 register
quad_in            in     2       lane quadrant, cycle 19 register
rec_data           out    16      {best index, metric}, cycle 15 register
rec_valid          out    1       record valid
=================  =====  ======  ==================================================

3 AHB-Lite behaviour
====================

The slave has no wait states and always answers OKAY. A transfer is accepted
when hsel, hready and htrans[1] are 1 at the end of its address phase and
hresetn is sampled high at that edge. Only word transfers are defined. A
transfer of another size reads or writes the whole word. Byte address bits 1:0
are ignored.

A write takes effect at the end of its data phase. A read returns the register
value at the end of its data phase, so a read that directly follows a write to
the same register returns the new value. Unmapped addresses read as 0 and
ignore writes. Writes to read-only registers are ignored.

4 Registers
===========

The following table lists the registers. Reset values apply after hresetn.

=======  ===========  ====  ======================================  ===========
Offset   Name         Type  Fields                                  Reset
=======  ===========  ====  ======================================  ===========
0x000    ID           RO    [31:0] identifier                       0x43505201
0x004    CONTROL      RW    [0] LOOP_ENABLE, [1] SLIP_ENABLE,       0x00000003
                            [5:4] PILOT_SYMBOL
0x008    ACQ_GAIN     RW    [4:0] KP_ACQ, [12:8] KI_ACQ             0x00000E04
0x00C    TRACK_GAIN   RW    [4:0] KP_TRK, [12:8] KI_TRK             0x00001105
0x010    LOCK_CONFIG  RW    [15:0] LOCK_THRESHOLD,                  0x00200800
                            [23:16] LOCK_COUNT
0x020    STATUS       RO    [0] LOCKED, [1] QC_VALID, [5:4] QC      0x00000000
0x024    SLIP_COUNT   RO    [15:0] slips corrected, saturating      0x00000000
0x028    FREQUENCY    RO    [31:0] frequency word f                 0x00000000
0x02C    PILOT_COUNT  RO    [15:0] accepted pilots, saturating      0x00000000
=======  ===========  ====  ======================================  ===========

Unused bits read as 0. QC is the latest decided correction and QC_VALID is 1
once a first pilot has set it.

5 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
register or resource.

====================================================  ============================================
Case                                                  Outcome
====================================================  ============================================
Write to a configuration register while the bundle    The clk_dsp copy ends equal to the last
is in flight to clk_dsp                               write, within 4 hclk plus 8 clk_dsp cycles
                                                      of its data phase's end (specification,
                                                      section 8.4). Intermediate values may be
                                                      skipped.
Read of a configuration register during a transfer    Returns the last value written in hclk.
Write followed at once by a read of the same          The read returns the new value.
register
Status read while a slip decision or lock change      Returns one whole snapshot, taken before or
updates the status                                    after the change and at most 8 hclk plus 4
                                                      clk_dsp cycles before the end of the read's
                                                      data phase. STATUS, SLIP_COUNT, FREQUENCY
                                                      and PILOT_COUNT read one after another may
                                                      come from different snapshots, each no
                                                      older than that of the read before, since
                                                      all four load from one snapshot register.
Write in the last data phase before hresetn is        The register is reset at the next edge.
sampled low
AHB transfer in the first cycle after hresetn         Accepted.
release
eq beat in the first cycle after dsp_rst_n release    Accepted.
Pilot mark less than 16 beats after an accepted       Passed to dm_pilot, not checked.
pilot
====================================================  ============================================

6 Reset of one domain alone
===========================

A clk_dsp reset alone flushes the data path, restarts the loop, slip and
window state, and keeps the configuration, which stays as programmed. The
status registers show the reset values after the next status transfer, within
about 20 hclk cycles.

An hclk reset alone returns the registers and the clk_dsp configuration copy
to their defaults. The data path keeps running with the default configuration
from about three clk_dsp cycles after hresetn is sampled low. The loop, slip
and window state are kept.
