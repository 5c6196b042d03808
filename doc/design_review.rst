===============================
Kemmerer-CPR design review
===============================

1 Findings
==========

The plan was reviewed before design work, and a second reading of the plan
against the requirements followed. Each finding below names its failing
case, the fix in the specification, and the test or run that covers it. Run
names are the testbench runs of the verification plan, and ``test_model`` is
the model's unit test file. A finding marked open is covered by a run that
has not been made yet.

1.1 First review
----------------

The following table lists the findings of the first review.

=====  ====================================================  ========  ==============================================  ==================================================
ID     Failing case                                          Severity  Fix                                             Covered by
=====  ====================================================  ========  ==============================================  ==================================================
DR-1   Lane 7's window took lane 0's sums of the same or an  high      Hop registers as in specification section 5.2,  alternate run (lane 7 compared every beat),
       older beat, and symbols 30 and 31 interpolated                  window and interpolation two cycles after the   lane record test on the alternate run (every
       toward a centre 32 symbols in the past.                         lane's own values.                              lane's best index), ramp run (lanes 7 and 0).
DR-2   Interpolation toward lane k-1 had the wrong sign, so  high      Weights 3/8, 1/8, 1/8, 3/8 toward the nearer    test_model ramp check at all 32 positions,
       a ramp came out bent and noise grew.                            centre (section 3.8).                           phase_noise run variance by position.
DR-3   The quadrant prefix unwrapped the wrong way, giving   high      q_k = q_k-1 - step_k (section 4.5), with the    ramp run (loop disabled, crossings of 45
       180 degree errors at each 45 degree crossing.                   same steps in the interpolation.                degrees), test_model prefix check.
DR-4   Synchronous reset never reached clock-gated           high      Every gate enable ORed with its domain's reset  dsp_reset and ahb_reset runs (registers and
       registers, so they kept power-up values.                        (section 8.1).                                  outputs against the model after each reset).
                                                                                                                       Open: gate-level simulation from random starts.
DR-5   The first AHB transfer after hresetn release was      high      Resets registered at the port and distributed   ahb_reset run (writes at the first and second
       dropped by a reset synchronizer.                                with the data (sections 8.2, 8.3).              edge after release), dsp_reset run (beat in
                                                                                                                       the first cycle after release).
DR-6   The slip rule ignored the correction in force, so     high      E = Qr - expected - Qc, first pilot sets Qc     slips run (starting quadrant of 90 degrees,
       one offset counted as a slip at every pilot.                    without a search (section 6.2).                 opposite slips in consecutive intervals).
DR-7   Pilots from a free-running sequence never aligned     high      Every pilot is the same point, PILOT_SYMBOL.    dsp_reset run (repair at the pilots after
       after a clk_dsp reset alone.                                                                                    each reset).
DR-8   The slip search missed the previous pilot beat and    medium    Forward scan one beat per cycle over the        slips run (48-beat spacing, slip in lane 1 of
       ran slower than the pilots.                                     interval (section 6.1).                         a pilot beat, slips in consecutive intervals).
DR-9   The lane outline held too few cells.                  high      Outline set from the first synthesis.           First synthesis counts in runs/, CI floorplan
                                                                                                                       check of utilization and fit.
DR-10  Ring end hops were long at the pins.                  medium    Ring pins clustered at the band end of the      CI pin-side check. top_final run: flat setup
                                                                       west and east edges.                            between lanes +426 ps at SS, hold -5.5 ps at FF,
                                                                                                                       open with the top's hold.
DR-11  SRAM hold buffers exceeded 8% of cell area.           medium    SRAM clocks early, registers at the SRAM pins,  top_final run: hold buffers 5.89% of the top,
                                                                       wmask tied in the wrapper.                      2.32% of the lane, 2.69% of the placed design.
DR-12  No room for clock offsets at the lanes.               medium    Insertion split 260 ps top, 250 ps lane,        lane_final run (lane: 214 ps mean, skew 31 ps).
                                                                       offsets only early, on top registers.           Open: flat insertion 664 ps and skew 191 ps at
                                                                                                                       SS (top_final run).
=====  ====================================================  ========  ==============================================  ==================================================

1.2 Second reading
------------------

The following table lists the cases of the second reading. Each held for the
plan and was settled in the specification before the RTL was written.

=====  ====================================================  ========  ==============================================  ==================================================
ID     Failing case                                          Severity  Fix                                             Covered by
=====  ====================================================  ========  ==============================================  ==================================================
DR-13  A clk_dsp reset alone returned the configuration      high      The clk_dsp configuration copy and both         dsp_reset run with PILOT_SYMBOL not at its
       copy to defaults while the register kept the                    crossings are reset only by hresetn through a   default.
       programmed PILOT_SYMBOL, so the output stayed                   synchronizer (section 8.2).
       rotated.
DR-14  At a gap in eq_valid lane 7 took lane 0's held        medium    Ring registers load every cycle, a missing      gaps phase of the acquire run.
       values of the same beat as its right neighbour.                 neighbour gives zero sums and the lane's own
                                                                       estimate; the NCO advances per beat
                                                                       (section 7).
DR-15  The slip scan kept one candidate before the sign of   medium    One candidate for each sign of E, chosen at     slips run (competing candidates of opposite
       E was known, so a genuine large step could win over             the pilot (section 6.1).                        sign in one interval).
       the slip.
DR-16  A reset travelling with the data left old NCO angles  high      All beats in flight flushed at one delay, loop  dsp_reset run (one-cycle reset in locked
       for the first new beats and dm_valid high.                      state reset at the same edge, dm_valid gated    traffic).
                                                                       from the port (section 8.2).
=====  ====================================================  ========  ==============================================  ==================================================

1.3 Later findings
------------------

The following table lists the findings made after the RTL was written. Each
was settled in the specification and the model before the RTL changed.

=====  ====================================================  ========  ==============================================  ==================================================
ID     Failing case                                          Severity  Fix                                             Covered by
=====  ====================================================  ========  ==============================================  ==================================================
DR-17  The record metric reached no decision. The slip scan  medium    A position is ranked by its ambiguity less its  poor_fit phase of the slips run (a slip of
       ranked positions by the ambiguity of the rotation               record's W_best shifted right by 2, the least   poor fit against a genuine step of lesser
       index alone, so W_best was stored in the record                 rank winning, also for E = 2 (section 6.1).     ambiguity and the same sign, failing on the
       SRAMs for every beat and read by no output.                                                                     earlier rule), test_model poor_fit checks.
=====  ====================================================  ========  ==============================================  ==================================================
