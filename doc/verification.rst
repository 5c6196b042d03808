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

The design's bench holds twelve runs, the most that sign-off allows one
bench. The poor_fit and ring_edge runs therefore form a second bench of the
same testbench in the top's sign-off configuration. Sign-off counts that
bench for coverage and mutants, but its bench check and a release run only
the twelve.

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
                      candidates tie in rank in one beat
poor_fit              a genuine step of +40 degrees across a one-cycle gap in
                      eq_valid, read with an ambiguity of 64 and a good fit, and
                      ten beats later in the same interval a slip of -56 degrees
                      in a noise burst over lanes 4 to 6, read with an ambiguity
                      of 128 and a poor fit. Both steps have u >= 0. The rank
                      finds the slip, where the ambiguity alone takes the
                      genuine step (section 5.2).
ring_edge             loop disabled, a phase that rotation 15 fits best, and
                      symbol 0 of every lane 15 degrees off the other symbols,
                      so that ring 5 symbols there lie at the edge of the middle
                      point's region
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

4 Rank weight
=============

The shift of the metric in the slip rank (Kemmerer-CPR carrier frequency
and phase recovery, section 6.1) was chosen with the model of commit
6c8bd14, run on all fourteen runs with each shift in turn. Only heavy_noise
and poor_fit decide differently between the shifts. The following table
gives, for each shift, the dm symbols of heavy_noise that differ from the
sent points (of 25,344), the injected slips of the slips, dsp_reset and
registers runs that are repaired from their start, and the result of
poor_fit. poor_fit was set up at a shift of 2, so its column shows where the
metric can decide rather than a free sample.

=====================  =================  ===============  =====================
Shift                  heavy_noise wrong  Slips repaired   poor_fit
=====================  =================  ===============  =====================
none (ambiguity only)  8,546              15 of 15         missed, 358 wrong
1                      6,966              15 of 15         repaired, 23 wrong
2                      6,701              15 of 15         repaired, 23 wrong
3                      6,701              15 of 15         missed, 358 wrong
4                      6,701              15 of 15         missed, 358 wrong
=====================  =================  ===============  =====================

5 Results
=========

5.1 Function at commit 6c8bd14
------------------------------

The following table lists the functional checks as CI runs them, each with
the folder under ``build/`` that holds its run. Every signoff run used
``-j 6``.

==================================  ========================  ==========================================
Check                               Run                       Result
==================================  ========================  ==========================================
``pytest -q tests/test_model.py``                             17 passed
``gen_cases.py --check``                                      14 runs match tests/cases
Top: lock, design, bench,           signoff_mutants_top       bench 17 of 17 items, lines 100% (958 of
coverage, mutants                                             958), branches 98.9% (275 of 278),
                                                              mutants 30 of 30 over all modules and 17
                                                              of 20 in control logic (96.7% and 85.0%
                                                              by the design's bench alone)
Lane: lock, design, bench,          signoff_bench_lane        bench 15 of 15 items, lines 100% (450 of
coverage                                                      450), branches 99.1% (112 of 113)
Lane: mutants                       signoff_mutants_lane      30 of 30 over all modules, 13 of 14 in
                                                              control logic (92.9%)
``tests/run_lane_records.sh``       lane_records              4,216 records of alternate, 0 errors
==================================  ========================  ==========================================

The top's mutants at commit 07f5f9a (folder signoff_mutants_top_07f5f9a)
were 29 of 30 over all modules. The survivor there, mutant 34, holds the
band_fine bit of lane 3's symbol 0 at 0 in the region compare of rotation 15
(``lane_bps_score``). The ring_edge run was added for it and catches it with
5 errors. No run fails at 6c8bd14, so no miss is listed.

5.2 Rank against the ambiguity alone
------------------------------------

The vectors of commit 07f5f9a were run on the RTL of commit 947040e, whose
scan ranks by the ambiguity alone. Its ``cpr_slip.sv`` stood in for the
current one, and the bench was otherwise built as sign-off builds it (folder
old_rule). The following table lists the results.

===========  ===========  =======================================================
Run          Result       Detail
===========  ===========  =======================================================
poor_fit     BENCH FAIL   11 errors, the first at cycle 479, where the beats from
                          the genuine step on are read out a quadrant off
heavy_noise  BENCH FAIL   75 errors, since its expected output follows the rank
slips        BENCH PASS   its decisions are the same under both rules
===========  ===========  =======================================================

In the model, ``test_poor_fit_is_missed_on_ambiguity_alone`` repeats the
failure with the metric shifted out of the rank.

5.3 Surviving mutants
---------------------

The following table lists the mutants that survive at 6c8bd14. No test can
tell them apart from the design, for the reason given.

=======  ==================================  ==========================================
Mutant   Change                              Reason
=======  ==================================  ==========================================
top 92   config_start stuck at 1 in the      The bundle is reloaded and the request
         hclk end of the configuration       toggled at every hclk edge. The clk_dsp
         crossing (cpr_regs_host)            copy still ends equal to the last values
                                             written, and only the time at which a
                                             write arrives changes. The specification
                                             leaves that time free (Kemmerer-CPR
                                             carrier frequency and phase recovery,
                                             section 8.4), and the model does not
                                             time it.
top 101  record_write inverted in the        Each record is read once, one cycle after
         record address increment            its write and at the address of that
         (cpr_window)                        write, so any address sequence returns
                                             the same records.
top 108  bit 3 of the record address held    The same holds for the addresses with
         at 1 through reset (cpr_window)     bit 3 at 1, which keep each record until
                                             its read.
lane     the reset term of stage 8's clock   Stage 8 then also loads between beats.
122      gate enable stuck at 1 (cpr_lane)   Stage 9 takes stage 8's contents only at
                                             the edge after stage 8 has loaded a valid
                                             beat, and the design loads that beat at
                                             the same edge.
=======  ==================================  ==========================================
