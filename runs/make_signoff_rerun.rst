======================================
Second run of make signoff, cut short
======================================

Run
===

The build folder of ``make_signoff.rst`` was lost with its machine. On a
new machine of the kind that built ``top_rebuild.rst`` and
``top_chain_final.rst``, ``make signoff`` ran again as one command from an
empty build folder at commit e8b1eb8, whose flow is that of 43505f6. It
was stopped in the top's seventh ECO stage, in its detailed route, to land
within the working session, so neither the top's signoff run nor the
project's own checks ran. This page gives what it reached.

This machine takes about twice as long as the one of ``make_signoff.rst``
(synthesis of the lane 221 s against 94 s, the top's first detailed route
4,169 s against 2,044 s on the same fourteen threads). At that speed the
whole command needs about nine hours, more than one working session. Its
stages are stamped by the content of their inputs, so a later run of the
command on the same build folder starts at the stage that was cut off.

Lane
====

``make views-lane`` took 3,563 s, of which the detailed route took 2,135 s
(no violations after the last pass). The lane's signoff run,
``signoff run signoff/cpr_lane.toml -j 4 --record``, took 35 minutes beside
the top's build::

    SIGNOFF PASS cpr_lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The following table compares its figures with the earlier builds. They are
those of ``lane_final.rst`` and ``top_rebuild.rst`` to the last digit, and
differ from ``make_signoff.rst`` from the global route on.

=====================  ===============  ===============  ===============
Figure                 This run         ``lane_final``,  ``make_signoff``
                                        ``top_rebuild``
=====================  ===============  ===============  ===============
Synthesized cells      38,057           38,057           38,057
Global route wire      201,742 um       201,742 um       201,744 um
Routed wire (signoff)  146,509 um       146,509 um       146,507 um
Setup slack, SS        +4.8 ps          +4.8 ps          +4.3 ps
Hold slack, FF         +3.3 ps          +3.3 ps          +2.5 ps
Power                  30.4632 mW       30.463 mW        30.4644 mW
=====================  ===============  ===============  ===============

The same scripts and thread counts thus give one result on this kind of
machine and another on the faster one, with the same tool versions
(OpenROAD 26Q2, Yosys 0.69, signoff 1.6d). The difference follows the
machine, not the run, and its cause was not traced.
``runs/signoff.csv`` holds this run's lane figures.

Top
===

The top's stages, from the stage logs. Timing is the stage session's own,
at SS for setup and FF for hold, in func except the sixth ECO, which reads
shift mode. Every figure that ``top_rebuild.rst``,
``top_chain_final.rst`` and ``top_eco7.rst`` give for the same stages
recurs here to the last digit.

=======================  ========  ===============================================
Stage                    Time      Figures
=======================  ========  ===============================================
``1_synth`` to           1,280 s   synthesis 96 s, power grid 596 s, global
``3_3_detail_place``               placement 432 s
``4_1_scan_stitch``,     242 s     72 top chains; setup -43.7 ps at SS, hold
``4_2_cts``                        +9.5 ps at FF, clk_dsp skew 160.2 ps at SS
``5_1_global_route``     616 s     overflow 0, 839,176 um; setup -166.8 ps at SS,
                                   hold +8.5 ps at SS and -7.5 ps at FF
``5_2_eco`` to           1,192 s   hold -371.2 ps before the hclk delay; setup
``5_5_eco4``                       +20.1 ps after the enable gates were fed
``5_6_detail_route``     4,169 s   11,862, 1,209, 638, 12, 4 and 4 violations
                                   after the first six passes, none after the
                                   seventh; 778,541 um
``5_8_eco5``             143 s     on the extraction setup -22.7 ps and hold
                                   -25.2 ps; 18 slew misses; setup +8.7 ps and
                                   hold +5.0 ps after 230 hold buffers (16.77
                                   um2)
``5_10_eco6``            4,536 s   shift hold -37.3 ps on arrival; 211 port
                                   registers delayed; +3.1 ps after 61 hold
                                   buffers (4.45 um2); 8,908, 1,015, 747 and 18
                                   violations after the first four passes, none
                                   after the fifth
``5_11_extract``         39 s
``5_12_eco7``            cut off   on the extraction setup +2.6 ps and hold
                                   -10.0 ps; setup +21.1 ps after slew and setup
                                   repair; hold +4.0 ps after 39 hold buffers
                                   (2.84 um2); wires of 1,020 nets removed, the
                                   pin bar guard 246 nets with 3,496 vias; its
                                   detailed route was in its first pass when
                                   the run was stopped
=======================  ========  ===============================================

Not run
=======

The run was stopped in the seventh ECO stage, so these did not run: the
seventh ECO's route, fill, the final top and its GDS, the top's signoff
run, and the project's own checks (flat timing, hold buffers, SLVT share,
outline and channels, loop latency, the top's own IR drop, the scan shift
of both final netlists, the four-state simulation). The pending rows stay
those of the final top of commit b14473a (``top_chain_final.rst``).
