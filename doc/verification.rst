===================================
Kemmerer-CPR verification plan
===================================

1 Approach
==========

The reference model (``model/cpr_model.py``) is written from the
specification and is bit-exact at every clk_dsp cycle. Its generator
(``model/gen_cases.py``) writes one folder of vectors per testbench run under
``tests/cases/``. The self-checking testbench (``tb/cpr_top_tb.sv``) drives
``cpr_top`` from those files and compares dm_valid in every cycle, and
dm_data and dm_pilot in every cycle where dm_valid is 1. The lanes are
verified where they stand, inside the top.

A lane inside the top shows its outputs only through valid beats, so a lane
register that a reset fails to clear stays hidden there. The dsp_reset run
therefore also drives a lane of its own, outside the top. After a reset that
falls while beats are in flight, every output of that lane must repeat, edge
for edge, what it showed after the opening reset, and no beat in flight may
leave.

2 Vector files
==============

Each run folder holds three files for ``$readmemh``, one word per line.

``stim.hex`` has one 528-bit word per clk_dsp cycle c: bits 527:512 are
control (bit 512 eq_valid, bit 513 eq_pilot, bit 514 dsp_rst_n) and bits
511:0 are eq_data. The testbench applies word c before rising edge c.

``expect.hex`` has one 528-bit word per clk_dsp cycle c: bit 512 is dm_valid
and bit 513 dm_pilot, and bits 511:0 are dm_data, all as seen after rising
edge c. dm_data and dm_pilot are compared only where dm_valid is 1.

``ahb.hex`` has one 80-bit word per AHB action, in order of hclk edge:
bits 79:48 are the hclk edge number h, bits 47:44 the kind, bits 43:32 the
byte address and bits 31:0 the data.

======  ================================================================
Kind    Action
======  ================================================================
1       write: address phase ends at edge h, data phase at edge h+1
2       read: address phase ends at edge h, hrdata is compared with the
        data at edge h+1
3       hresetn low at edges h to h+data-1
4       read: as kind 2, where hrdata may also equal the data of any
        kind 5 words that follow at the same edge
5       an alternative read value for the kind 4 word before it
======  ================================================================

Edge 0 of hclk and edge 0 of clk_dsp are both at 2 ns after the start of
simulation. Every run holds dsp_rst_n low in its first 8 cycles and hresetn
low for its first 4 hclk edges. Configuration writes end by hclk edge 40,
and the first beat comes at clk_dsp cycle 256 or later, so that the model can
take the configuration as fixed from cycle 0. A run ends with the last word of
``stim.hex``. The testbench then checks that every expected word was
compared and prints BENCH PASS.

3 Runs
======

The following table lists the runs and what each covers.

====================  ===============================================================
Run                   Content
====================  ===============================================================
workload              continuous traffic with frequency offset, phase noise and
                      pilots every 32 beats. Prints FIGURE symbols_per_cycle over
                      the steady-state window, for throughput and power activity.
acquire               large frequency offset, acquisition and hand-over to tracking,
                      STATUS and FREQUENCY read after the traffic
phase_noise           Wiener phase noise tracking; the model reports the error
                      variance by symbol position
ramp                  loop disabled, residual of 0.2 degrees per symbol crossing 45
                      degrees about every 14 beats
alternate             phase offsets alternating +10 and -10 degrees per beat
heavy_noise           loop disabled, noise of 6 LSB per dimension and a residual of
                      0.05 degrees per symbol, so that the window sums of several
                      rotations lie close together; misread steps are repaired at
                      the pilots
slips                 nonzero starting quadrant, injected slips, opposite slips in
                      consecutive intervals, competing candidates of opposite sign,
                      a slip in lane 1 of a pilot beat, 48-beat pilot spacing, a
                      genuine step into lane 0 before a slip in its interval, a
                      slip followed by a genuine step into lane 7 of a beat whose
                      transitions all have u >= 0, and a half turn whose two
                      candidates tie in one beat
gaps                  eq_valid gaps of one and several cycles, a gap after a pilot
dsp_reset             dsp_rst_n alone in mid-traffic for one cycle and for many,
                      with PILOT_SYMBOL not at its default, an eq beat in the first
                      cycle after release and slip repair at the following pilots,
                      a slip in the beat of the first pilot after a reset, a
                      one-cycle reset while an accepted pilot is still being
                      decided, and a lane driven alone through two resets
relock                every configuration register away from its default, with
                      ACQ_GAIN written last and alone; a lock threshold near the
                      tracking error, so that lock is lost and regained often and
                      pilots after a loss of lock count as first pilots
ahb_reset             hresetn alone in mid-traffic, registers read after the reset,
                      writes at the first and second edge after release read back,
                      one-edge hresetn pulses with PILOT_COUNT read just after each
registers             every register, defaults, read-only writes, unmapped
                      addresses, write then read of one register, writes during a
                      configuration transfer, status reads during slip decisions
====================  ===============================================================
