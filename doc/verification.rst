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

The channel places 64-QAM at the equalizer's grid of unit 8 (coordinates
-56 to 56, corner radius 79.2 LSB), and every noise and burst figure of a
case is a deviation per dimension in LSB of that input. The dm output keeps
the grid of unit 16, so the model's symbol count decides dm symbols at unit
16 against the sent points at unit 8.

A lane inside the top shows its outputs only through valid beats, so a lane
register that a reset fails to clear stays hidden there. The dsp_reset run
therefore also drives a lane of its own, outside the top. After a reset that
falls while beats are in flight, every output of that lane must repeat, edge
for edge, what it showed after the opening reset, and no beat in flight may
leave.

Sign-off takes at most twelve runs from one bench, and at a release it
counts only the design's own bench. Cases that share a configuration are
therefore phases of one run, and every directed case stands in the design's
bench. Each phase opens with its own dsp_rst_n pulse and idle lead-in, which
return the data path, loop and slip state to reset, so a phase behaves as it
would in a run of its own. The model test
``test_joined_runs_repeat_their_phases`` holds the generator to this: the
vectors of a joined run are exactly those of its phases run alone. dm_valid
is 0 after the edge that samples dsp_rst_n low, so no beat of the phase
before shows in the first output cycle of a later phase.

The testbench also checks that rule without the model. After every clk_dsp
edge at which dsp_rst_n was sampled low, the opening pulse included, dm_valid
must be 0, and each run prints how many such edges it judged.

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
simulation. Every run holds dsp_rst_n low in its first 8 cycles, and every
later phase in its own first 8, and holds hresetn low for its first 4 hclk
edges. Configuration writes end by hclk edge 40,
and the first beat comes at clk_dsp cycle 256 or later, so that the model can
take the configuration as fixed from cycle 0. A run ends with the last word of
``stim.hex``. The testbench then checks that every expected word was
compared and prints BENCH PASS.

3 Runs
======

The following table lists the runs, the phases each joins in order, and what
each phase covers. A run of one phase bears the phase's name.

===========  =================  ===============================================================
Run          Phase              Content
===========  =================  ===============================================================
workload                        continuous traffic with frequency offset, phase noise and
                                pilots every 32 beats. Prints FIGURE symbols_per_cycle over
                                the steady-state window, for throughput and power activity.
acquire      acquire            large frequency offset, acquisition and hand-over to tracking,
                                STATUS and FREQUENCY read after the traffic
\            gaps               eq_valid gaps of one and several cycles, a gap after a pilot
\            rotated_sweep      uniform 64-QAM without noise and an offset of 0.035 degrees
                                per symbol, which the loop acquires, so that the input grid
                                turns through 439 degrees in the dm window. Every dm symbol
                                must be decided right.
phase_noise                     Wiener phase noise tracking. The model reports the error
                                variance by symbol position.
ramp         ramp               loop disabled, residual of 0.2 degrees per symbol crossing 45
                                degrees about every 14 beats
\            rising_half_turn   loop disabled, the same residual and a half turn inside an
                                interval whose transitions all read u >= 0 (section 3.2)
\            falling_half_turn  loop disabled, a residual of -2 degrees per symbol, pilots
                                every 16 beats and a half turn inside an interval whose
                                transitions all read u < 0 (section 3.2)
alternate                       phase offsets alternating +10 and -10 degrees per beat
heavy_noise  heavy_noise        loop disabled, noise of 3 LSB per dimension and a residual of
                                0.05 degrees per symbol, so that the window sums of several
                                rotations lie close together. Misread steps are repaired at
                                the pilots.
\            ring_edge          loop disabled, a phase that rotation 15 fits best, and
                                symbol 0 of every lane 15 degrees off the other symbols,
                                so that ring 5 symbols there lie at the edge of the middle
                                point's region
\            ring_edge_even     loop disabled, uniform 64-QAM at a phase that climbs one
                                rotation every 48 beats, with symbols 0 and 2 of every lane
                                15.5 degrees ahead of the others, so that ring 5 symbols
                                there lie at the edge of the middle point's region in each
                                rotation in turn (section 3.4)
\            ring_edge_odd      as ring_edge_even, with symbols 1 and 3 ahead
\            rotated_grid       loop disabled, uniform 64-QAM without noise at a constant
                                phase of 45 degrees, which puts the corner points on the
                                axes at 79 LSB. Every dm symbol must be decided right.
\            overload           loop disabled, noise bursts of 100 LSB over 4 beats at beats
                                20, 60 and 100, which drive the input to its rails, so that
                                magnitudes from 299 to the clamp at 511 reach the Cartesian
                                conversion and the dm port
slips        slips              nonzero starting quadrant, injected slips, opposite slips in
                                consecutive intervals, competing candidates of opposite sign,
                                a slip in lane 1 of a pilot beat, 48-beat pilot spacing, a
                                genuine step into lane 0 before a slip in its interval, a
                                slip followed by a genuine step into lane 7 of a beat whose
                                transitions all have u >= 0, and a half turn whose two
                                candidates tie in rank in one beat
\            poor_fit           a genuine step of +40 degrees across a one-cycle gap in
                                eq_valid, read with an ambiguity of 64 and a good fit, and
                                ten beats later in the same interval a slip of -56 degrees
                                in a noise burst over lanes 4 to 6, read with an ambiguity
                                of 128 and a poor fit. Both steps have u >= 0. The rank
                                finds the slip, where the ambiguity alone takes the
                                genuine step (section 5.4).
dsp_reset                       dsp_rst_n alone in mid-traffic for one cycle and for many,
                                each while a beat leaves in every cycle, so that dm_valid
                                must fall after the edge that samples it low (cycles 640,
                                1100 and 1420), with PILOT_SYMBOL not at its default, an eq
                                beat in the first cycle after release and slip repair at the
                                following pilots, a slip in the beat of the first pilot after
                                a reset, a one-cycle reset while an accepted pilot is being
                                decided (section 3.3), and a lane driven alone through two
                                resets
relock                          every configuration register away from its default, with
                                ACQ_GAIN written last and alone. A lock threshold near the
                                tracking error loses and regains lock often.
lock_loss                       slips that lose lock at a pilot's own beat and one beat
                                after another pilot, with lock regained between and after
                                them (section 3.1)
ahb_reset                       hresetn alone in mid-traffic, registers read after the reset,
                                writes at the first and second edge after release read back,
                                one-edge hresetn pulses with PILOT_COUNT read just after each
registers                       every register, defaults, read-only writes, unmapped
                                addresses, write then read of one register, writes during a
                                configuration transfer, status reads during slip decisions
===========  =================  ===============================================================

3.1 Loss of lock
----------------

An accepted pilot is a first pilot when the loop has lost lock since the
previous accepted pilot, counted by the beat whose stage A update left lock
(Kemmerer-CPR carrier frequency and phase recovery, section 6.2). The relock
run loses lock 12 times, but never where a pilot sees a slip, so its vectors
stay the same when the model drops the rule. The slips, dsp_reset and
registers runs never lose lock (LOCK_THRESHOLD 0xFFFF).

The lock_loss run makes the rule visible. Its loop is damped (KP_ACQ 6,
KI_ACQ 21, KP_TRK 6, KI_TRK 22), so that tracking keeps the magnitude of E
well below a LOCK_THRESHOLD of 0x0600. A slip of +56 degrees into lane 0
holds E above the threshold from its own beat on, so lock is lost exactly
LOCK_COUNT - 1 beats later (LOCK_COUNT 6). Pilots come every 48 beats, and
the loop locks again about 160 beats after each slip. The following table
lists the two events.

==========  ==========  =================  ============================================
Slip beat   Lock lost   Pilot              Decision the rule requires
==========  ==========  =================  ============================================
139         144         144                first pilot, Qc set from (144, lane 0), no
                                           slip counted, so beats 139 to 143 leave a
                                           quadrant off
428         433         432, then 480      432 is a slip (E = 1) repaired from its
                                           candidate (427, lane 7). 480 is a first
                                           pilot.
==========  ==========  =================  ============================================

The slips are placed in beats from LOCK_COUNT, not in cycles. With any of
the model's stage constants moved by -1 or +2 cycles, lock is still lost at
beats 144 and 433 and the pilots decide as above. A rule that ignores the
loss, counts it one beat early or late, or never clears it after an accepted
pilot changes 5 beats of dm_data and the SLIP_COUNT read at the end of the
run. The model tests
``test_lock_is_lost_at_one_pilot_and_just_after_another`` and
``test_lock_loss_shows_only_with_the_rule`` hold the events and the
difference.

3.2 Half turn with one candidate
--------------------------------

For E = 2 the change starts at the candidate of lesser rank, and at the pilot
only when both candidates are missing (Kemmerer-CPR carrier frequency and
phase recovery, section 6.2). A half turn leaves the window sums unchanged,
so only the pilot sees it, and the candidates are those of the residual.

A rising residual of 0.2 degrees per symbol with the loop disabled reads no
transition with u < 0 in most intervals. The rising_half_turn phase turns the
phase by 180 degrees at beat 100, lane 3, and the pilot of beat 128 must
start the change at the only candidate, (126, lane 1).

A transition whose estimate does not move reads u = 0, which counts as
u >= 0, so an interval without any u >= 0 needs every lane's estimate to fall.
At -2 degrees per symbol about one beat in five still holds such a
transition. Pilots every 16 beats keep the interval short, and the
falling_half_turn phase takes the seed (1723) and the interval (the pilot of
beat 128) in which none falls, with the half turn at beat 120, lane 3. The
change must start at (122, lane 2), the only candidate. Since this rests on
one draw of the noise, ``test_half_turn_after_a_falling_residual_starts_at_the_only_candidate``
fails if a change to the channel or the model loses it.

3.3 Stimulus from the latencies
-------------------------------

Stimulus that meets a pipeline at one moment is placed from the named
latencies of the specification, so that it still tests its rule after a
timing change. The dsp_reset run holds dsp_rst_n low for one cycle while an
accepted pilot is being decided. The reset is sampled this many cycles after
the pilot mark enters the eq port register::

    offset = (S_scan + S_out) / 2 - D_reset = (20 + 28) / 2 - 3 = 21

S_scan is the stage of the record scan (record write at stage 19, scan one
cycle later), S_out the stage of the lane output register (lane cycle 26
plus the two top stages before the lane), and D_reset the delay of the reset
copy that clears every register from stage 3 on. The flush then meets the
pilot's beat midway between its acceptance and the lane output that its
decision waits for.

The heavy_noise run depends on no latency. Its loop is disabled, and it has
no reset and no register read after the opening ones, so its decisions and
lock changes are the same with any of the model's stage constants moved by
two cycles. Its seed stays as it is.

3.4 Edge of the middle region
-----------------------------

Ring 5 alone has a middle point, at 512, with its other points 419 LSB to
either side (Kemmerer-CPR carrier frequency and phase recovery, section 3.3).
In the score of rotation b (section 3.5 there), the middle point is the
nearest while u = theta' - 512 - rot_b lies between -209 and 209. The lane's
inner test reads that region in bands of 64 LSB up to u = 174, and the last
35 LSB, from 175 to 209, by a compare of its own. That compare stands once
for each symbol of the lane and each of the 16 rotations, and it shows at the
output only where the rotation whose score it sets is about to win a window.

The ring_edge_even and ring_edge_odd phases reach all 64 of those compares.
Their loop is disabled, the points are uniform 64-QAM and the noise is 0.25
LSB per dimension. The phase starts 0.5 degrees past rotation 0 and climbs by
one rotation, 5.625 degrees, every 48 beats. Each rotation b in turn fits the
unshifted symbols, and the window sums of b and b + 1 lie close together.
The shifted symbols sit 16 degrees past b, at u near 182, where the outer
point lies about 55 LSB further off than the middle one. Without the last
band's compare, a symbol sent at the middle point there takes the outer
point's distance. That raises the sum of b by about 14, which moves some
windows to b + 1 and so changes dm_data.

ring_edge_even shifts symbols 0 and 2, and ring_edge_odd shifts symbols 1
and 3. In the model, holding the compare at 0 in every lane for any one
symbol and rotation changes at least 4 cycles of the dm output of its phase.
``test_ring_edge_sweep_shows_the_middle_region_edge_at_dm`` holds all 64, and
``test_ring_edge_sweep_puts_middle_ring_symbols_at_the_region_edge`` holds
the shifted symbols at the edge of the rotation that each window selects.

A compare held at 0 in one lane alone moves fewer windows, and in the model
the two sweeps reach 331 of the 512 compares of the eight lanes. ring_edge
therefore stays as it was. It reaches lane 3's compare of symbol 0 and
rotation 15, which the top's draw holds as mutant 34 (section 5.4), and a
run of that draw with ring_edge replaced by an even sweep of another seed
lost it.

4 Rank weight
=============

The shift of the metric in the slip rank (Kemmerer-CPR carrier frequency
and phase recovery, section 6.1) was chosen with the model of commit
6c8bd14, run on all fourteen runs of that commit with each shift in turn at
the former input grid of unit 16 (heavy_noise and poor_fit are now phases of
the heavy_noise and slips runs). Only heavy_noise and poor_fit decide
differently between the shifts. The following table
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

5.1 Input grid of unit 8 at commit 6138154
------------------------------------------

The model and vectors of commit 6138154 follow the RTL of f1c14b1, which takes
the polar magnitude as x >>> 3 and gates dm_valid by dsp_rst_n at its port.
The following table lists the checks run on that commit, each with its
folder under ``build/``. Every signoff run used ``-j 4``. The four-state run
took the lane's synthesized netlist and the top's, synthesized against the
lane's placed abstract (``make place-lane synth-top``).

==================================  ============  ==========================================
Check                               Run           Result
==================================  ============  ==========================================
``pytest -q tests/test_model.py``                 26 passed
``gen_cases.py --check``                          12 runs match tests/cases
Top: lock, design, bench,           bench_top     bench 17 of 17 items, lines 100% (959 of
coverage                                          959), branches 98.9% (277 of 280)
Lane: lock, design, bench,          bench_lane    bench 15 of 15 items, lines 100% (451 of
coverage                                          451), branches 99.1% (114 of 115)
``tests/run_lane_records.sh``       lane_records  4,216 records of alternate, 0 errors
``tests/run_four_state.sh``         four          FOUR STATE PASS, dm_valid known from
                                                  clk_dsp edge 3, 0 unknown samples
Top: lock, design, bench,           mutants_top   mutants 30 of 30 over all modules and 17
coverage, mutants                                 of 20 in control logic, with survivors
                                                  92, 101 and 108 (section 5.5)
==================================  ============  ==========================================

The new phases and the reset check were each seen to fail on a wrong model
or design. A wrong model is a copy with the grid at 16 and the magnitude
x >> 4, judged by the model test. A wrong design is a copy of the RTL under
``build/proofs``, run in the bench as sign-off builds it against the
committed vectors unless noted. The following table lists the results.

================  ==========================================  ===========  ==================================
Case              Wrong model or design                       Run          Result
================  ==========================================  ===========  ==================================
rotated_grid      grid of unit 16, magnitude x >> 4           model test   608 of 9,344 dm symbols wrong,
                                                                           every one of the 593 corners
rotated_sweep     grid of unit 16, magnitude x >> 4           model test   453 of 12,544 wrong
reset check       cpr_egress and cpr_top before f1c14b1,      dsp_reset    BENCH FAIL, 3 errors at cycles
                  against vectors of a model with the late                 640, 1100 and 1420, from the
                  gate                                                     check alone
reset check and   cpr_egress and cpr_top before f1c14b1       dsp_reset    BENCH FAIL, 6 errors, and the
expect.hex                                                                 acquire, ramp, heavy_noise and
                                                                           slips runs fail at the first edge
                                                                           of their later phases
overload          lane_cartesian with start and x, y widths   heavy_noise  BENCH FAIL, 12 errors, the first
                  of 11 and 13 bits                                        at cycle 3228
overload          lane_polar without the clamp (bits 11:3)    heavy_noise  BENCH FAIL, 96 errors
poor_fit          cpr_slip of 947040e (rank by ambiguity      slips        BENCH FAIL, 11 errors, the first
                  alone)                                                   at cycle 2679
heavy_noise       cpr_slip of 947040e                         heavy_noise  BENCH FAIL, 96 errors
================  ==========================================  ===========  ==================================

The other runs pass on each wrong design, so only the named phase tells it
apart. With the noise halved, every case keeps its SNR, and the directed
cases were checked again on the model. Two of them were retuned:

* slips: the genuine steps of equal rank at beat 880 are now +32.0 and -33.5
  degrees (ranks 85 and 85). The former +33.5 and -33.0 read ranks 77 and 79.
* falling_half_turn: the seed is now 1723, the first from 1700 on that leaves
  the pilot of beat 128 a single candidate.

The other properties hold unchanged. poor_fit reads the genuine step with
ambiguity 64 and the slip with 128, ring_edge catches the top's mutant 34 in
the heavy_noise run (first error at cycle 1972, cycle 772 of the phase),
lock_loss keeps its losses at beats 144 and 433
with any stage constant moved by -1 or +2 cycles, and each wrong loss rule
changes 5 beats and the SLIP_COUNT read. heavy_noise decides the same with any
stage constant moved by two cycles. relock now loses lock 12 times, never where
a pilot sees a slip. The heavy_noise phase now shows 8,503 wrong dm symbols of
25,344, against 6,701 at the grid of unit 16, with 17 slips found against 22.

5.2 Function at commit 2a60d2c
------------------------------

The following table lists the functional checks as CI runs them, each with
the folder under ``build/`` that holds its run. Every signoff run used
``-j 6``. All mutants now come from the design's own bench, which is what a
release counts.

==================================  ===========================  ==========================================
Check                               Run                          Result
==================================  ===========================  ==========================================
``pytest -q tests/test_model.py``                                22 passed
``gen_cases.py --check``                                         12 runs match tests/cases
Top: lock, design, bench,           signoff_mutants_top_joined   bench 17 of 17 items, lines 100% (958 of
coverage, mutants                                                958), branches 98.9% (275 of 278),
                                                                 mutants 30 of 30 over all modules and 17
                                                                 of 20 in control logic
Lane: lock, design, bench,          signoff_bench_lane_joined    bench 15 of 15 items, lines 100% (450 of
coverage                                                         450), branches 99.1% (112 of 113)
Lane: mutants                       signoff_mutants_lane_joined  30 of 30 over all modules, 13 of 15 in
                                                                 control logic (86.7%), repeated in
                                                                 signoff_mutants_lane_joined_2
``tests/run_lane_records.sh``       lane_records_joined          4,216 records of alternate, 0 errors
==================================  ===========================  ==========================================

At commit 6c8bd14 the top's design bench alone caught 29 of 30 mutants, since
ring_edge stood in the second bench. The lane caught the same 13 control
mutants of 14: its mutant 120 was set aside then, when the proof that it
changes no output finished in 11.1 s of its 14 s limit. On this machine,
shared with physical-design runs at a load of about 20 on 15 cores, the proof
was cut off in both runs, and 120 counts as a survivor (section 5.5). No run
fails at 2a60d2c, so no miss is listed.

5.3 Failing proofs of the cases of 2a60d2c
------------------------------------------

Each proof ran in a build folder under ``build/proofs``, with the bench built
as sign-off builds it. A wrong model rule regenerates the vectors of one run
against the design's RTL, and a wrong design replaces ``cpr_slip.sv`` against
the committed vectors. The following table lists the results.

======================  ====================================  ===========  =========================
Case                    Wrong rule or design                  Run          Result
======================  ====================================  ===========  =========================
lock_loss               model ignores the loss of lock        lock_loss    BENCH FAIL, 6 errors
lock_loss               model counts the loss one beat early  lock_loss    BENCH FAIL, 6 errors
lock_loss               model counts the loss one beat late   lock_loss    BENCH FAIL, 6 errors
lock_loss               model never clears the loss           lock_loss    BENCH FAIL, 6 errors
lock_loss               cpr_slip without the loss in first    lock_loss    BENCH FAIL, 6 errors
lock_loss               cpr_slip taps the loss one cycle      lock_loss    BENCH FAIL, 6 errors
                        early
lock_loss               cpr_slip with a fourth loss stage     lock_loss    BENCH FAIL, 6 errors
lock_loss               cpr_slip keeps the loss after an      lock_loss    BENCH FAIL, 6 errors
                        accepted pilot
rising_half_turn,       model starts E = 2 at the pilot when  ramp         BENCH FAIL, 18 errors
falling_half_turn       either candidate is missing
rising_half_turn,       cpr_slip needs both candidates for    ramp         BENCH FAIL, 18 errors
falling_half_turn       E = 2
======================  ====================================  ===========  =========================

The errors of lock_loss are 5 beats of dm_data and the SLIP_COUNT read. The
design that needs both candidates passes the slips run, whose half turn has
both, so only the new phases catch it. A ``cpr_slip`` that chooses between
the closed candidates by rank alone, without their present bits, passes the
ramp run. A missing candidate there carries the rank of a transition of the
other sign, which never lies below the least rank of that sign, so the two
designs differ only on a tie that neither phase holds.

5.4 Folded cases
----------------

The cases moved into joined runs keep their proofs. The following table lists
them, with the design of commit 947040e standing in for the slip rank
(``cpr_slip.sv`` of that commit, folder ``proofs/rtl_old_rule``), and the top's
mutant 34 (band_fine of lane 3's symbol 0 stuck at 0 in the region compare of
rotation 15, ``lane_bps_score``) from signoff_mutants_top_joined.

===========  ======================  ===========  ====================================================
Case         Wrong design            Run          Result
===========  ======================  ===========  ====================================================
poor_fit     slip rank by the        slips        BENCH FAIL, 11 errors, the first at cycle 2679
             ambiguity alone                      (cycle 479 of the phase, as in its own run), where
                                                  the beats from the genuine step on are read out a
                                                  quadrant off
heavy_noise  slip rank by the        heavy_noise  BENCH FAIL, 75 errors, since its expected output
             ambiguity alone                      follows the rank
slips        slip rank by the        slips        the slips phase has no error, since its decisions
             ambiguity alone                      are the same under both rules
ring_edge    mutant 34               heavy_noise  BENCH FAIL, 5 errors, the first at cycle 1745
                                                  (cycle 545 of the phase)
===========  ======================  ===========  ====================================================

In the model, ``test_poor_fit_is_missed_on_ambiguity_alone`` repeats the
failure with the metric shifted out of the rank.

5.5 Surviving mutants
---------------------

The following table lists the mutants that survive at 2a60d2c. No test can
tell them apart from the design, for the reason given.

=======  ==================================  ==========================================
Mutant   Change                              Reason
=======  ==================================  ==========================================
top 92   config_start stuck at 1 in the      The bundle is reloaded and the request
         hclk end of the configuration       toggled at every hclk edge. The clk_dsp
         crossing (cpr_regs_host)            copy still ends equal to the last values
                                             written, and only the time at which a
                                             write arrives changes. It stays within
                                             the bounds that the specification gives
                                             (Kemmerer-CPR carrier frequency and phase
                                             recovery, section 8.4), and the model
                                             does not time it.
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
lane     the reset term of stage 8's clock   As for 122 outside reset. In reset stage
120      gate enable inverted (cpr_lane)     8 keeps its contents instead of clearing
                                             them, but stage 9 is cleared by its own
                                             reset and next loads from stage 8 at the
                                             edge after a valid beat has reached it.
=======  ==================================  ==========================================

5.6 Four-state simulation
-------------------------

``tests/run_four_state.sh`` takes the netlists of both levels as
LANE_NETLIST and TOP_NETLIST, which ``make signoff`` sets to the final
netlists with their scan chains, and otherwise the synthesized ones that CI
has. It checks dm_valid, dm_pilot, the AHB outputs and scan_out for unknown
values after reset, with scan_mode and scan_en at 0. The following table
lists the runs made at 2a60d2c.

==================================  ======================  ==========================================
Netlists                            Folder                  Result
==================================  ======================  ==========================================
lane final (4,184 scan flops), top  four_state_lane_final   FOUR STATE PASS, scan_out known from
synthesized                                                 clk_dsp edge 2
the same, one lane chain's last     four_state_bad          FOUR STATE FAIL, 292 unknown samples
flop output forced unknown
==================================  ======================  ==========================================

The top's final netlist did not exist during this work, so the run on both
final netlists was not made.

5.7 Middle region edge
----------------------

The lane's draw over all modules on the RTL of 1b7cb00 holds mutant 23, the
compare of the last band of ring 5's middle region (section 3.4) held at 0
for symbol 1 and rotation 4. ring_edge reaches that compare only for symbol 0
and rotation 15, so 23 survived and the draw caught 29 of 30. The
ring_edge_even and ring_edge_odd phases now follow ring_edge in the
heavy_noise run, which grows from 3,360 to 5,760 cycles. No other run
changes its vectors.

The following table lists the checks run on these vectors, each with its
folder under ``build/``. Every signoff run used ``-j 4``.

==================================  ================  ==========================================
Check                               Run               Result
==================================  ================  ==========================================
``pytest -q tests/test_model.py``                     30 passed
``gen_cases.py --check``                              12 runs match tests/cases
Top: lock, design, bench,           bench_top         bench 17 of 17 items, lines 100% (959 of
coverage                                              959), branches 98.9% (277 of 280)
Lane: lock, design, bench,          mutants_lane      bench 15 of 15 items, lines 100% (451 of
coverage, mutants                                     451), branches 99.1% (114 of 115),
                                                      mutants 30 of 30 over all modules, 23
                                                      caught in heavy_noise, and 13 of 13 in
                                                      control logic
Top: lock, design, bench,           mutants_top_edge  mutants 30 of 30 over all modules, 34
coverage, mutants                                     caught in heavy_noise, and 17 of 20 in
                                                      control logic, with survivors 92, 101
                                                      and 108 (section 5.5)
==================================  ================  ==========================================

Both lane draws name the same mutants as the run before the change, which
also caught 13 of 13 in control logic. The control draw holds only 13
mutants that are not equivalent. The two sweeps decide the same in the model
with any stage constant moved by -2 or +2 cycles, so the heavy_noise run
still depends on no latency (section 3.3). The top's twelve runs take 2.0 s
of simulation together. ``tests/run_lane_records.sh``,
``tests/run_four_state.sh`` and gate-level simulation were not run. The
alternate run, whose records ``run_lane_records.sh`` compares, keeps its
vectors.
