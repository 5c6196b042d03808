=================================
Seventh ECO, first run, cut off
=================================

Run
===

The seventh ECO stage (``flow/scripts/top_eco7.tcl``, target ``eco7-top``,
commit 43505f6) ran through ``make final-top`` on the sixth ECO's database
of ``top_chain_final.rst``, on that page's machine and build folder, with
eleven threads. That machine stopped while the stage's detailed route was in
its third pass, and its build folder and logs were lost with it. The figures
below were read from the stage's log while it ran; nothing after the third
pass was written, so the stage has no result, no fill, no final top and no
signoff run. ``make_signoff.rst`` is the rebuild that followed on a new
machine.

The stage
=========

The stage reads the sixth ECO's routed database with its own extraction
(``5_11_extract``) at SS and FF. Its constraints are the func SDC without
the two false paths between hclk and clk_dsp for hold, with ``scan_en``
freed at a 30 ps minimum input delay, so that one session checks the func
and the shift hold paths. It repairs slew and capacitance at a 10% margin,
sizes up by one step every driver still over its limit, repairs setup where
slack is under 0 ps and hold to a 4 ps margin, places the new cells,
removes the wires of the changed nets and of the nets of the cells beside
them (with the sixth ECO's guard for long pin bars), and routes them in
detail.

Figures from the log
====================

==========================  ================================================
Step                        Figures
==========================  ================================================
On arrival                  setup +2.6 ps (SS), hold -10.0 ps (FF); 38
                            endpoints under the 4 ps margin; the worst at
                            FF were the signoff run's: ``u_egress``
                            ``dm_data[175]`` -10.0 ps, ``[233]`` -2.6 ps,
                            ``[19]`` -2.2 ps, ``[150]`` (its scan input)
                            -1.9 ps, ``[147]`` -1.3 ps
Slew and capacitance        18 nets over the 10% margin, 2 buffers
                            inserted; ``u_ingress/_3160_/Y`` (INVx1 into a
                            lane's ``beat_data[472]``, 321.03 ps) still
                            over its limit and sized up to INVx2; setup
                            then +21.1 ps, on new nets without parasitics
Hold                        39 hold buffers, 2.84 um2; hold +4.0 ps
Placement                   41 cells added, 1 resized
Wires removed               1,020 nets and 46 changed nets already without
                            wires; the pin bar guard removed 246 nets with
                            3,496 vias
Detailed route              first pass about 57 minutes, 3,580 violations;
                            second pass 754; third pass 201 at 70% when the
                            machine stopped; about 27 GB of memory
==========================  ================================================

What it shows
=============

The session's own timing agrees with the final reports and the signoff run
of ``top_chain_final.rst`` on the hold miss at FF and on the slew pin, so the
extraction of the sixth ECO's wires is what the sixth ECO's own session
lacked. Whether the repair holds after the route was not seen.
