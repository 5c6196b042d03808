==========================================================
Kemmerer-CPR carrier frequency and phase recovery
==========================================================

1 Overview
==========

Kemmerer-CPR recovers carrier frequency and phase for one subcarrier and
polarization of a 1.2T coherent receiver. It accepts 32 PCS-64QAM symbols per
clk_dsp cycle (a beat) from the equalizer, removes the frequency offset with a
decision-directed loop, removes laser phase noise with a blind phase search
(BPS) and linear phase interpolation, repairs cycle slips at pilots, and
delivers 32 corrected symbols per beat to the soft demapper. There is no
backpressure in either direction.

The block is built in ASAP7 for 1,125 MHz (0.88889 ns). It has two levels. The
lane partition ``cpr_lane`` is hardened once and placed eight times. The top
``cpr_top`` holds the lanes, the frequency loop, the cycle-slip corrector, ten
SRAM macros and the AHB-Lite register port.

The following table lists the main figures.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Throughput                     32 symbols per clk_dsp cycle
clk_dsp                        1,125 MHz
hclk                           250 MHz, asynchronous to clk_dsp
scan_clk                       100 MHz, scan shift only
Latency, eq to dm              152 cycles plus 120 beats (section 5.5)
Frequency loop latency         20 cycles (limit 32)
Acquisition, default gains     up to 0.0004 rad per symbol either way,
                               from any carrier phase (2.3 MHz at 36 GBd,
                               section 4.1)
Test rotations B               16 (``TEST_ROTATIONS`` in ``cpr_pkg``)
Symbol window                  128 beats, read 120 beats after write
Cells, planned                 about 38,000 a lane, 27,000 of the top's
                               own, 356,000 placed
=============================  ==========================================

The first estimate of about 26,000 cells a lane, 16,000 of the top's own and
224,000 placed was made at 24 test rotations. Trial synthesis gave 45,488
lane cells at B = 24 and 38,057 at B = 16, the smallest number the design
allows, so B is 16 and the planned size is the measured one, with no function
cut. The following table gives the planned size by part, from the lane at
B = 16 (``runs/lane_est_index.rst``) and the last routed top
(``runs/make_signoff_resumed.rst``). Placed counts include taps, clock
buffers and repair cells.

===============================  ============  ==========
Part                             Synthesized   Placed
===============================  ============  ==========
Lane                             38,057        39,842
Top's own cells                  26,880        37,373
Whole block, eight lanes         331,336       356,109
===============================  ============  ==========

Most of a lane is in the score units (``lane_bps_score``, 32% of the gates of
a generic synthesis of the first RTL), the output and input CORDICs
(``lane_cartesian`` 24%, ``lane_polar`` 19%) and the window and selection
(``lane_bps_select``, 13%), as ``runs/lane_synth.rst`` records.

2 Formats
=========

2.1 Symbols
-----------

A symbol is 16 bits, with I in bits 15:8 and Q in bits 7:0, both two's
complement. Symbol s of a beat occupies bus bits 16s+15 down to 16s. Symbol 0
is the earliest in time. Lane k owns symbols 4k to 4k+3, and its symbol i is
beat symbol 4k+i.

The equalizer must deliver the nominal constellation at grid unit 8, with the
coordinates -56, -40, -24, -8, 8, 24, 40 and 56. The corner points then have
a radius of 79.2, so every point fits the 8-bit input at any carrier phase
with about 48 LSB left for noise. Its nine rings have squared radii of 2, 10,
18, 26, 34, 50, 58, 74 and 98 grid units, numbered 0 to 8. The output
carries the derotated constellation at twice the input scale (grid unit 16,
coordinates -112 to 112).

2.2 Angles
----------

An angle is 12 bits, with 4096 units to the full circle (one unit is 0.0879
degrees, 90 degrees is 1024 units). Angles are taken modulo 4096 unless a
range is given. ``wrap1024(x)`` is ``((x + 512) mod 1024) - 512``, in
[-512, 512). ``wrap4096(x)`` is ``((x + 2048) mod 4096) - 2048``. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity.

The NCO phase is 32 bits, with 2^32 units to the full circle.

3 Lane data path
================

Every lane performs the same steps on its four symbols. The cycle numbers in
this section count clk_dsp edges from the lane input register (cycle 0), so a
value said to be registered at cycle n is loaded at the n-th edge after the
symbol is loaded into the input register.

3.1 Polar conversion (lane_polar, cycles 1 to 6)
------------------------------------------------

Each symbol is converted by a vectoring CORDIC of ten iterations with 14-bit
signed x and y and four fraction bits.

1. If I is negative, x = -16 I, y = -16 Q and z = 2048. Otherwise x = 16 I,
   y = 16 Q and z = 0.
2. For i = 0 to 9: if y >= 0, then x' = x + (y >>> i), y' = y - (x >>> i),
   z' = z + A_i. Otherwise x' = x - (y >>> i), y' = y + (x >>> i),
   z' = z - A_i. All three use the old x and y.
3. The angle theta is z modulo 4096. The magnitude m is ``min(x >>> 3, 511)``
   (9 bits).

The iteration angles are as follows, each ``floor(atan(2^-i) * 4096 / 2pi +
0.5)``.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
i      0    1    2    3    4    5    6    7    8    9
A_i    512  302  160  81   41   20   10   5    3    1
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The CORDIC gain K is 1.64676, so m is about 2K = 3.29 times the radius in
input LSB (26.35 per grid unit), and the thresholds of section 3.2 fall
midway between the rings. Cycle 1
holds the fold and iterations 0 and 1, cycles 2 to 5 two iterations each, and
cycle 6 registers theta and m.

3.2 Derotation and ring decision (lane_derotate, cycle 7)
---------------------------------------------------------

The lane receives a 20-bit base angle ``nco_base`` and a 20-bit signed
frequency ``nco_freq`` from the spine, registered in the lane NCO input
register. Symbol i takes the NCO angle::

    phi_i = bits 19:8 of ((nco_base + i * nco_freq) mod 2^20)

and its derotated angle is theta' = (theta - phi_i) mod 4096. The ring index r
is the number of thresholds below that m reaches (m >= T_j).

=====  ===  ===  ===  ===  ===  ===  ===  ===
j      0    1    2    3    4    5    6    7
T_j    60   98   123  144  170  193  214  244
=====  ===  ===  ===  ===  ===  ===  ===  ===

3.3 Ring points
---------------

Each ring has one to three point angles alpha_j within a quadrant, taken
modulo 1024. Rings with fewer than three points repeat their last one.

=====  ============  ==================
Ring   Squared r     alpha_0, alpha_1, alpha_2
=====  ============  ==================
0      2             512, 512, 512
1      10            210, 814, 814
2      18            512, 512, 512
3      26            129, 895, 895
4      34            352, 672, 672
5      50            93, 512, 931
6      58            264, 760, 760
7      74            404, 620, 620
8      98            512, 512, 512
=====  ============  ==================

3.4 Phase detector (lane_phase_detect, cycles 8 to 11)
------------------------------------------------------

For each symbol, e_j = wrap1024(theta' - alpha_j) for j = 0 to 2 (cycle 8).
The symbol's phase error is the e_j of least magnitude, the lowest j on a tie
(cycle 9). Pair sums are registered at cycle 10, and the lane sum ``pd_sum``
(13 bits, signed) in the lane output register at cycle 11. ``pd_sum`` is 0 for
a beat that is not valid.

3.5 Blind phase search scores (lane_bps_score, cycles 9 and 10)
---------------------------------------------------------------

The B test rotations are ``rot_b = -512 + floor(1024 b / B)`` for b = 0 to
B-1, in [-512, 512). For each symbol and rotation::

    d_b = min over j of |wrap1024(e_j - rot_b)|
    s_b = min(d_b >> 2, 63)

(6 bits, cycle 9). The lane's four-symbol sum ``S_b`` (8 bits) is registered at
cycle 10 in the lane output register that drives ``sum_left_out`` and
``sum_right_out``. It is 0 for every b when the beat is not valid.

3.6 Window and selection (lane_bps_select, cycles 11 to 15)
-----------------------------------------------------------

The ring hops (section 5.2) deliver the left neighbour's sums to the lane
input register at cycle 11 and the right neighbour's at cycle 12. At cycle 13
the window sum ``W_b = L_b + S_b + R_b`` (10 bits) is registered. A two-cycle
minimum tree registers at cycle 15 the index ``best`` of the least W_b (the
lowest b on a tie) and the metric ``W_best``. The raw estimate is
``est = rot_best`` (12 bits signed, in [-512, 512)).

The estimate travels between lanes as its index. At cycle 15 the lane
registers ``best`` with a valid bit in the output register that drives
``est_left_out`` and ``est_right_out``. The index has
``EST_INDEX_WIDTH = $clog2(B)`` bits (4 at B = 16), a constant of ``cpr_pkg``.
On the same edge the lane registers its record ``{best[4:0], W_best[10:0]}``
(16 bits) with ``rec_valid``.

A missing neighbour contributes zero sums, so the window of a beat next to a
gap covers eight symbols (section 7).

3.7 Unwrap step (cycle 17)
--------------------------

The step function of a difference d in [-1023, 1023] is S(d) = +1 for
d >= 512, -1 for d < -512, and 0 otherwise.

The neighbours' estimate indices reach the lane input registers at cycle 16
(left) and 17 (right). An estimate whose valid bit is 0 is replaced by the
lane's own estimate. The lane converts each index b, its own included, to the
angle rot_b, so the own estimate is c = rot_best. With c_l the left estimate,
the lane registers ``quad_step = S(c - c_l)`` (2 bits, two's complement) at
cycle 17. It is 0 for a beat that is not valid.

3.8 Interpolation (lane_interp, cycles 17 and 18)
-------------------------------------------------

With c_r the right estimate, the unwrapped differences are::

    u_l = (c_l - c) + 1024 S(c - c_l)      in (-512, 512]
    u_r = (c_r - c) - 1024 S(c_r - c)      in [-512, 512)

and the fine phases, registered at cycle 18, are::

    psi_0 = c + ((3 u_l + 4) >>> 3)
    psi_1 = c + ((u_l + 4) >>> 3)
    psi_2 = c + ((u_r + 4) >>> 3)
    psi_3 = c + ((3 u_r + 4) >>> 3)

This is the linear phase interpolation of Zhong et al., "Improved Carrier
Phase Estimation Algorithm Based on Linear Phase Interpolation", section 2,
with the lane centre between symbols 1 and 2 and weights of 3/8, 1/8, 1/8 and
3/8 toward the nearer neighbour centre.

3.9 Quadrant and output phase (cycles 19 and 20)
------------------------------------------------

The spine returns the lane quadrant q (2 bits) to the lane input register at
cycle 19. The output angle, registered at cycle 20, is::

    theta_out_i = (theta'_i - psi_i - 1024 q) mod 4096

3.10 Cartesian conversion (lane_cartesian, cycles 20 to 26)
-----------------------------------------------------------

The start vector is ``x = (m * 1510) >> 8``, y = 0, which removes the gain of
both CORDICs (16 / K^2 = 5.900) and leaves the output at twice the input
scale (section 2.1). With z = wrap4096(theta_out), the fold
negates x and sets z = wrap4096(z - 2048) when z >= 1024 or z < -1024 (cycle
20). Ten rotation iterations follow, two per cycle at cycles 21 to 25: if
z >= 0, then x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A_i; otherwise
x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A_i. At cycle 26 the lane
output register takes I = clamp((x + 8) >>> 4, -127, 127) and Q = clamp((y +
8) >>> 4, -127, 127), with ``out_valid``.

3.11 Lane latency
-----------------

The following table summarizes the lane pipeline.

=====================================  ========
Register                               Cycle
=====================================  ========
Input register (in_data, in_valid)     0
Polar form                             6
Derotated angle, ring                  7
Sum outputs (sum_left_out, ...)        10
Phase detector output (pd_sum)         11
Window sums                            13
Estimate and record outputs            15
Quadrant step output                   17
Fine phases                            18
Quadrant input register                19
Output angle                           20
Output register (out_data)             26
=====================================  ========

4 Frequency loop (cpr_spine)
============================

4.1 Error sum and loop filter
-----------------------------

Cycle numbers in this section count from the lane input register of the beat
that produced the error. The spine registers the eight ``pd_sum`` values at
cycle 12, four pair sums at cycle 13 and the beat error E (16 bits, signed)
at cycle 14.

Loop filter stage A (cycle 15) computes, with the gains of the current loop
state::

    p = (E * 2^15) >>> KP       i = (E * 2^15) >>> KI

as 32-bit signed values, both 0 when LOOP_ENABLE is 0. The gains are KP_ACQ
and KI_ACQ while the loop is acquiring and KP_TRK and KI_TRK once it is
locked. Stage B (cycle 16) updates the frequency word ``f <= f + i`` (32 bits,
signed, wrapping) and registers ``p``.

With the default gains the loop acquires and locks at every frequency offset
up to 0.0004 rad per symbol in either direction (2.3 MHz at 36 GBd), from
any starting carrier phase, in the reference model with and without noise.
Beyond it the loop can settle on a false frequency word and stay acquiring,
depending on the starting phase.

4.2 NCO
-------

The NCO phase P (32 bits) and the proportional term close in one cycle::

    P <= P + (adv ? 32 f : 0) + p

where ``adv`` is the valid bit of the beat whose derotation will use the
current P, that is the beat that was in the lane input register three cycles
earlier. The NCO advances once per valid beat, so a gap in eq_valid leaves the
phase of the symbol stream continuous. The error of a beat reaches P at cycle
17.

4.3 Base angles
---------------

At the next edge the spine registers, for each lane k, ``nco_base_k = bits
31:12 of (P + 4k f)`` and ``nco_freq = bits 31:12 of f``. A top pipeline
register follows, and the lane NCO input register takes them at cycle 20.

The frequency loop latency, from a symbol in the lane input register to the
corrected angle in the lane NCO input registers of all eight lanes, is
therefore 20 cycles, against the limit of 32. The following table gives the
allocation.

=============================================  ======
Stage                                          Cycles
=============================================  ======
Lane input register to polar form              6
Derotation                                     1
Phase detector and lane sum                    3
Lane output register and top pipeline          2
Eight-lane sum                                 2
Loop filter                                    2
NCO                                            1
Base angles and top pipeline to the lanes      2
Lane NCO input register                        1
Total                                          20
=============================================  ======

4.4 Lock detector
-----------------

The lock detector runs at stage A on valid beats, whatever the value of
LOOP_ENABLE. It counts consecutive beats that disagree with its state:
a magnitude of E below LOCK_THRESHOLD while acquiring, or one at or above
LOCK_THRESHOLD while locked. A
beat that agrees clears the count. When the count reaches or passes
LOCK_COUNT (a count of 0 or 1 acts at the first disagreeing beat), the state changes and the count
is cleared. The new state applies to the gains from the next beat. Leaving
lock is a loss of lock (section 6.2).


4.5 Quadrant prefix
-------------------

The spine registers each lane's quadrant at cycle 18 of its beat::

    q_k = (carry - sum of step_j for j = 0 to k) mod 4

and updates ``carry <= q_7`` on the same edge. Since a beat that is not valid
has all steps 0, the carry holds across gaps. The lane takes q at cycle 19.
This is the unwrap of Zhang and Qiu, "High-Precision Fourth Power Carrier
Phase Recovery Algorithm", section 2, equation 5, so that est_k + 90 q_k
stays within 45 degrees of its left neighbour.

5 Top data path
===============

5.1 Ingress
-----------

Top stages count from the eq port register (stage 0). The eq port registers
at the west edge load ``eq_valid & dsp_rst_n``, ``eq_pilot`` and
``eq_data``. An ingress register (stage 1) follows, and the lane input
registers are stage 2. Lane cycle n is therefore top stage n + 2.

5.2 Ring hops
-------------

Each lane drives its sums and estimate to both neighbours. Lane 0's left
neighbour is lane 7 of the previous cycle's beat, and lane 7's right
neighbour is lane 0 of the next cycle's beat. The top equalizes the hops with
registers as follows, so that every lane sees its left, own and right values
of one beat after the same internal delay.

=================================  =================================  ==============
Hop                                Carries                            Top registers
=================================  =================================  ==============
lane k to lane k+1, k = 0 to 6     left input of lane k+1             0
lane 7 to lane 0 (wrap)            left input of lane 0               1
lane k+1 to lane k, k = 0 to 6     right input of lane k              1
lane 0 to lane 7 (wrap)            right input of lane 7              0
=================================  =================================  ==============

The same table applies to the sums and to the estimate indices with their
valid bits (``EST_INDEX_WIDTH + 1`` bits a hop). Top ring registers load every
cycle, so a gap passes as zero sums and an invalid estimate.

5.3 Symbol window (cpr_window)
------------------------------

Beats are numbered from 0 after the clk_dsp reset, counting valid beats only.
Beat n has the window address n mod 128. SRAM k (``u_symbol_sram_k``) holds
lane k's 64 output bits of each beat. The write registers at the SRAM pins
load the lane outputs at stage 29, and the array is written at the next edge.
Writing beat n also reads beat n - 120, once at least 120 beats have been
written since the reset. The read data is registered by the SRAM at stage 30.

Two record SRAMs (``u_record_sram_0`` for lanes 0 to 3, ``u_record_sram_1`` for
lanes 4 to 7) hold each lane's 16-bit record, lane k at bits 16(k mod 4)+15 to
16(k mod 4). A record beat is written at address n mod 128 at stage 19 and read
back at the next cycle for the slip scan (section 6.1).

The pilot mark of every beat is kept beside the symbols and leaves with the
beat as dm_pilot.

5.4 Egress
----------

Each read-out symbol is rotated by -90 Qc degrees, Qc being the correction in
force at its beat and lane (section 6.3): Qc = 1 maps (I, Q) to (Q, -I), 2 to
(-I, -Q) and 3 to (-Q, I). The rotation register is stage 31 and the dm port
register stage 32. ``dm_valid`` is 1 for each beat read out. It is 0 in the
cycle that follows an edge at which dsp_rst_n is sampled low, and stays 0
until 120 beats have been written after release. The dm port register takes
dsp_rst_n from its port for this.

5.5 Latency
-----------

Beat n leaves the dm port register 32 cycles after beat n + 120 enters the eq
port register. With continuous input this is 152 cycles.

6 Cycle slips (cpr_slip)
========================

6.1 Record scan
---------------

The scan takes each record beat one cycle after it is written and examines
the eight transitions into its lanes, in lane order. The transition into lane
k of beat n runs from the previous position (lane k-1 of beat n, or lane 7 of
the previously scanned beat for k = 0). With a and b the previous and the
current record's rotation angles ``rot_best``, and W the metric ``W_best`` of
the current record (lane k of beat n)::

    d = b - a
    u = d - 1024 S(d)                 in [-512, 512)
    ambiguity = 512 - |u|             in [0, 512]
    rank = ambiguity - (W >> 2)       in [-511, 512]

The rank is 11 bits, two's complement. A small ambiguity marks a position
where the unwrap step was nearly 45 degrees, and a large W marks a window
that fits its best rotation poorly. A wrong step is likely at either, so the
least rank marks the likeliest start of a slip. The shift of 2 is the largest
at which the metric can outweigh one step of ambiguity (64 at B = 16), here
for a fit poorer by more than 256, because at a shift of 3 that would take
more than 512 and W stays below 460 in every verification run.

A wrong step read with u >= 0 leaves the output 90 degrees low, which the
next pilot sees as E = 3, and one read with u < 0 leaves it 90 degrees high
(E = 1). The scan therefore keeps two candidates per interval, the position
of least rank among transitions with u >= 0 and the one among transitions
with u < 0, the earlier one on a tie. After a reset the previous lane 7 is
taken as index B/2.

6.2 Pilots
----------

eq_pilot marks a beat whose symbol 0 is a pilot. Every pilot is the outer-ring
QPSK point of the quadrant set in PILOT_SYMBOL (0: +56 +56j, 1: -56 +56j,
2: -56 -56j, 3: +56 -56j, at the input scale). A pilot is accepted when SLIP_ENABLE is 1 and
at least 16 scanned beats have passed since the previous accepted pilot. Beats
are compared by number, so a pilot at beat p lies p - p' beats after one at
beat p'. Other pilot marks are passed to dm_pilot and otherwise ignored. An
accepted pilot is a first pilot when it is the first since the clk_dsp reset,
when more than 64 beats have passed since the previous accepted pilot, or when
the frequency loop has lost lock since the previous accepted pilot. A loss of
lock counts for a pilot when the beat whose stage A update left lock is
numbered after the previous accepted pilot and not after this one.


The interval of a pilot at beat p holds the transitions from (previous pilot
beat, lane 1) to (p, lane 0). When the scan reaches an accepted pilot beat it
adds the transition into lane 0, closes the interval with its two candidates,
and opens the next one with the transition into lane 1.

The received quadrant Qr of a pilot is taken from lane 0's output symbol 0
(before egress) by its signs: Qr = {Q < 0, (I < 0) xor (Q < 0)}. The pilot
error is::

    E = (Qr - PILOT_SYMBOL - Qc) mod 4

with Qc the latest decided correction. A first pilot sets Qc to
(Qr - PILOT_SYMBOL) mod 4 from (p, lane 0) on, without a search. Otherwise a
nonzero E is a slip, Qc changes by E, and the change starts at the candidate
for E = 1 or E = 3, or for E = 2 at the candidate of lesser rank of the two
(the earlier one on a tie). If that candidate does not exist, the change
starts at (p, lane 0); for E = 2 this holds only when both are missing. Each
slip increments SLIP_COUNT.

6.3 Correction in force
-----------------------

Each decision that changes Qc queues its start position and new value. The
egress applies a queued value from its start position on, so every symbol read
out from that beat and lane carries the new Qc. Before the first decision
after a reset, Qc is 0. Qc, QC_VALID, SLIP_COUNT and PILOT_COUNT take a
pilot's decision at the edge at which the pilot beat reaches top stage 30,
well before the earliest start position (at most 64 beats before the pilot)
is read out.


7 Gaps in eq_valid
==================

The block works in beats. A cycle with eq_valid at 0 carries no beat, and the
pipeline carries the missing beat as an invalid slot. Across a gap:

- the NCO does not advance for the missing beat (section 4.2),
- the loop filter and lock detector do not act on it,
- a lane whose ring neighbour is missing sees zero sums (a window of eight
  symbols) and takes its own estimate in place of the neighbour's, so the
  step across the gap is 0 and the interpolation toward that side is flat,
- the quadrant carry holds,
- the window, scan and pilot counts advance only on valid beats.

A model that numbers beats and knows which cycles carry them reproduces the
output exactly.

8 Clocks, resets and test
=========================

8.1 Clocks
----------

The following table lists the clocks.

===========  ==========  ============================================
Clock        Period      Use
===========  ==========  ============================================
clk_dsp      0.88889 ns  data path, loop, window, slip, egress
hclk         4.0 ns      AHB-Lite and registers
scan_clk     10.0 ns     scan shift only
===========  ==========  ============================================

``cpr_clock_mux`` selects scan_clk into both the clk_dsp and the hclk trees
when scan_mode is 1. Clock gates (``cpr_clock_gate``, test enable on scan_en)
gate pipeline register groups by beat valid and the register file by write
enable. Every gate enable is ORed with its domain's reset.

8.2 clk_dsp reset
-----------------

dsp_rst_n is synchronous to clk_dsp and active low. It is registered at the
port and distributed in two more register levels, and the dm port register
also takes it from the port (section 5.4). A register is reset by the
copy whose delay does not exceed its pipeline stage, and every register from
stage 3 on, all loop and slip state included, by the copy of delay 3. All
beats in flight are therefore flushed at once, the loop state starts afresh,
and the first beat after release is accepted and meets a fully reset
pipeline.

- A beat sampled with dsp_rst_n low is discarded.
- dm_valid follows section 5.4.
- The configuration copy in the clk_dsp domain and both crossings are not
  reset by dsp_rst_n, so the programmed configuration applies after a
  clk_dsp reset alone.
- The status values (lock, Qc, slip and pilot counts, frequency word) return
  to their reset values and reach the hclk registers at the next status
  transfer.

8.3 hclk reset
--------------

hresetn is synchronous to hclk and active low, as AHB-Lite defines it. The
register file, the status register and the hclk end of both crossings take
it directly. A registered copy feeds the two-stage synchronizer into clk_dsp.

- A transfer whose address phase is sampled with hresetn low is ignored. The
  first transfer after release is accepted.
- The register file returns to its defaults.
- The configuration copy in the clk_dsp domain is reset to the same defaults
  by hresetn passed through a two-stage synchronizer into clk_dsp, so it
  agrees with the registers. The data path and loop state are not reset.

8.4 Crossings
-------------

Configuration crosses from hclk to clk_dsp as one bundle under a toggle
request and acknowledge, each through a two-stage synchronizer. A write to a
configuration register marks the bundle for transfer. While a transfer is in
flight the bundle is held, and a later write is sent by the next transfer, so
the clk_dsp copy always ends equal to the last values written. A write
reaches the clk_dsp copy within 1 hclk plus 4 clk_dsp cycles after the end of
its data phase when no transfer is in flight, and within 4 hclk plus 8
clk_dsp cycles when it just misses one. Status crosses back the same way, as
one snapshot per transfer, repeated continuously. These bounds, and the age
of a status read in the interface description (section 5), include one cycle
at each synchronizer passed, for a sample taken as its input changes.

The synchronizer stages (``cpr_sync``) carry no reset. They settle within two
cycles of their input, which comes from reset registers.

8.5 Scan
--------

Every flop is a scan flop in the netlist, with a synchronous reset, since no
ASAP7 scan flop has an asynchronous one. The shift mode (scan_mode = 1,
scan_en = 1) shifts through 8 chains in each lane and 8 chains of the top's
own flops. The top's scan_in[8k+7:8k] and scan_out[8k+7:8k] serve lane k, and
scan_in[71:64] and scan_out[71:64] the top's own chains. Chain 71 holds the
hclk flops and no others, so that every chain stays within one clock domain
in the functional mode. In the RTL the scan outputs are tied low, and the
chains are stitched after placement.

9 Floorplan
===========

9.1 Lane partition
------------------

The lane is a 1:2 rectangle sized for 58% starting utilization of its scan
netlist. At B = 16 it measures 71.280 by 142.560 um, with the core 2.16 um
inside the die, and routes on M1 to M5. The supply grid has M1 and M2 rails
joined to M5 straps (0.12 um wide at a 5.4 um pitch), which are also the
lane's VDD and VSS pins.

The pins are grouped by interface as the following table shows, for the lane
in orientation N. The ring pins fill the south quarter of the side edges, so
that the hops at the ends of the rows cross the spine band near its ends.

=======  ==========================================================
Edge     Ports
=======  ==========================================================
South    nco_*, pd_*, quad_*, clk_dsp, rst_n, scan_*
West     sum_left_*, est_left_*
East     sum_right_*, est_right_*
North    in_*, out_*, rec_*
=======  ==========================================================

9.2 Top level
-------------

The top's height is set by two lane rows, the spine band between them and
12.96 um margins, and its width is twice its height: 645.84 by 322.92 um,
routing M1 to M7. The north row holds lanes 0 to 3 from west to east in
orientation N, and the south row lanes 7 to 4 rotated by 180 degrees, so
both rows turn their south edges to the spine band. The channels between
lanes and the spine band are 11.88 um wide.

The ten SRAMs stand in two columns of five east of the lanes, with their pins
facing a 24 um channel between the columns that holds the window's SRAM
registers. The symbol SRAMs of the north lanes sit in the north part of the
columns, those of the south lanes in the south part, and the record SRAMs at
the height of the spine. The 237 um east of the columns hold the slip
corrector and the egress, and leave most of their area empty, since the 2:1
outline with 1:2 lanes is wider than the logic needs.

Stripes of M7 obstruction 3.6 um wide at a 10.8 um pitch take a third of the
M7 tracks for the chip's buses. The top's M6 and M7 straps run between them,
and its supply pins are on M7.

The following table lists the top's pins by edge. dsp_rst_n stands on the
west edge beside eq_valid, because it gates and resets the 514 eq port
registers there directly.

=======  ==========================================================
Edge     Ports
=======  ==========================================================
West     eq_data, eq_valid, eq_pilot, dsp_rst_n
East     dm_data, dm_valid, dm_pilot
North    hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata,
         hready, hrdata, hreadyout, hresp
South    clk_dsp, scan_clk, scan_mode, scan_en, scan_in, scan_out
=======  ==========================================================

10 Registers
==============

The register map, the AHB-Lite behaviour and the outcome of colliding
requests are given in the interface description. The configuration fields
used in this specification are LOOP_ENABLE, SLIP_ENABLE, PILOT_SYMBOL, KP_ACQ,
KI_ACQ, KP_TRK, KI_TRK, LOCK_THRESHOLD and LOCK_COUNT.
