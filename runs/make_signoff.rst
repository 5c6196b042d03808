=====================================
First run of make signoff, cut short
=====================================

Run
===

The build folder of the earlier runs was lost with its machine
(``top_eco7.rst``). On a new machine of the same kind, ``make signoff`` ran
as one command from an empty build folder at commit 43505f6: the lane to its
views, the lane's signoff run (four jobs) beside the top's build, then the
top through every stage of ``make final-top`` to its GDS. The run was stopped
in the top's signoff run, before the project's own checks, at the session's end;
this page gives what it had reached. The stage times are the flow's own
("done in"), with the threads that each stage pins (eight for the lane's
stages, four to fourteen for the top's).

This machine is much faster than the earlier ones: the top's first detailed
route took 2,044 s against 6,137 s in ``top_chain_final.rst`` and 6,613 s in
``top_rebuild.rst``, on the same thread count.

Lane
====

``make views-lane`` took 1,802 s: synthesis 94 s, global placement 65 s, the
tree 73 s, global route 18 s, detailed route 1,095 s (0 violations after the
seventh pass, 146,506 um of wire, 370,911 vias), the views 69 s.

Its signoff run, ``signoff run signoff/cpr_lane.toml -j 4 --record``, took
about 17 minutes beside the top's build::

    SIGNOFF PASS cpr_lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

=====================  ===============  ===============  ===============
Figure                 This run         ``lane_final``,  Difference
                                        ``top_rebuild``
=====================  ===============  ===============  ===============
Synthesized cells      38,057           38,057           none
Tree, SS (stage)       +18.0 ps setup,  +18.0 ps,        none
                       220.3 ps mean    220.3 ps
Global route wire      201,744 um       201,742 um       +2 um
Global route, SS       +3.6 / +9.7 ps   +3.6 / +9.9 ps   hold -0.2 ps
setup / hold
Routed wire (signoff)  146,507 um       146,509 um       -2 um
Setup slack, SS        +4.3 ps          +4.8 ps          -0.5 ps
Hold slack, FF         +2.5 ps          +3.3 ps          -0.8 ps
Power                  30.464 mW        30.463 mW        +0.001 mW
=====================  ===============  ===============  ===============

The lane's figures agree with the earlier two builds up to the tree's
figures and differ from the global route on, by a few ps and um. The
earlier rebuild (``top_rebuild.rst``) had matched ``lane_final.rst`` to the
last digit with the same scripts and thread counts; the cause of this
difference was not traced. Tool versions on this machine: OpenROAD 26Q2,
Yosys 0.69, signoff 1.6d; the earlier machines' versions were not recorded.
``runs/signoff.csv`` holds this run's lane figures.

Top
===

Stage times and figures of the top's build, from the stage logs. Timing is
the stage session's own: SS setup and FF hold in func, except the sixth ECO,
which reads shift mode.

=======================  ========  ===============================================
Stage                    Time      Figures
=======================  ========  ===============================================
``1_synth`` to           528 s     synthesis 44 s, power grid 264 s, global
``3_3_detail_place``               placement 165 s
``4_1_scan_stitch``,     163 s
``4_2_cts``
``5_1_global_route``     338 s     overflow 0, 839,987 um; setup -135.2 ps at SS,
                                   hold +1.0 ps at SS and -12.1 ps at FF; clk_dsp
                                   skew 163.1 ps at SS
``5_2_eco``              163 s     hold -369.0 ps before the hclk delay, +10.0 ps
                                   after; 1,052 cells added, 28 resized
``5_3_eco2``             129 s     setup -139.5 ps to +20.2 ps after the enable
                                   gates were fed; hold +5.0 ps; 302 added
``5_4_eco3``             78 s      setup +20.3 ps, hold +8.0 ps; 59 added
``5_5_eco4``             121 s     14 leaf nets split by 38 buffers, 23 port
                                   registers delayed; 56 hold buffers removed and
                                   112 added (8.16 um2); setup +10.9 ps, hold
                                   +8.0 ps
``5_6_detail_route``     2,044 s   7,950, 876, 492 and 5 violations after the
                                   first four passes, none after the fifth;
                                   778,749 um, 351,188 vias
``5_8_eco5``             63 s      on the extraction setup -11.1 ps and hold
                                   -22.4 ps; setup +17.0 ps after slew and setup
                                   repair; hold +5.1 ps after 221 hold buffers
                                   (16.11 um2); 231 added, 8 resized
``5_10_eco6``            2,208 s   shift hold -1.6 ps on arrival, -5.6 ps after 219
                                   port registers were put behind delay buffers
                                   and one late pair moved onto a tap; +3.0 ps
                                   after 49 hold buffers (3.57 um2); 282 added;
                                   wires of 7,414 nets removed, 756 changed nets
                                   without wires; the pin bar guard 133 nets with
                                   1,949 vias; 7,393, 731, 626 and 6 violations
                                   after the first four passes, none after the
                                   fifth
``5_11_extract``         18 s
``5_12_eco7``            2,600 s   on the extraction setup +16.6 ps at SS and hold
                                   -7.8 ps at FF, 37 endpoints under the 4 ps
                                   margin; the worst again ``u_egress``
                                   ``dm_data[175]`` (-7.8 ps), ``[233]`` (-3.0
                                   ps), ``[19]`` (-2.7 ps); no slew or
                                   capacitance miss; hold +4.1 ps after 36 hold
                                   buffers (2.62 um2); wires of 1,086 nets
                                   removed (698 cells with their neighbours), 77
                                   changed nets without wires, the pin bar guard
                                   236 nets with 3,338 vias; 2,404, 619, 588 and
                                   2 violations after the first four passes,
                                   none after the fifth
``5_13_fill``,           344 s     fill 34 s, final 65 s, GDS 40 s, reports 205 s
``6_final``, ``6_gds``,
``6_final_reports``
=======================  ========  ===============================================

Final top, the flow's reports
=============================

The flow's corner reports of the final top (``6_final_reports``, func
constraints, the final extraction), after 9,011 s of the top's build:

=======================  ==============  ==============
Figure                   SS              FF
=======================  ==============  ==============
Setup slack, TNS         +17.0 ps, 0     +174.0 ps, 0
Hold slack               +14.8 ps        +2.4 ps
Latest top flop clock    655.5 ps        475.6 ps
Latest lane flop clock   684.6 ps        509.1 ps
clk_dsp skew             164.9 ps        140.8 ps
=======================  ==============  ==============

Hold at FF is met in the flow's func report, where ``top_chain_final.rst``
read -10.0 ps; shift mode and the signoff run's own timing were not read
on this top. The clock insertion (684.6 ps) and skew (164.9 ps) miss their
limits by more than on the earlier final top (666.2 and 154.3 ps in the
flat check there; the figures here are the flow report's, not the flat
check's).

Not run
=======

The top's signoff run had just started when the run was stopped at the end
of the working session, so none of these ran: the top's signoff run, and the
project's own checks (flat timing, hold buffers, SLVT share, outline and
channels, loop latency, scan shift of both final netlists, four-state
simulation, the top's own IR drop). The pending rows stay those of the
final top of commit b14473a (``top_chain_final.rst``).

The seventh ECO's session read the same hold miss at FF on the same
``u_egress/dm_data`` registers as ``top_eco7.rst`` (-7.8 ps against -10.0
ps there, on this rebuild's own routes), which supports its cause: the sixth
ECO's clock delay buffers, timed in its session without their wires.
