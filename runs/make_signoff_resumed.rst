=========================================
Second run of make signoff, to its end
=========================================

Run
===

``make signoff`` ran again on the build folder of ``make_signoff_rerun.rst``
(an empty folder at commit e8b1eb8, stopped in the top's seventh ECO stage),
on the same machine, at commit 3602532. The two commits differ only in
records and in ``flow/trials/top_cts_groups.patch``, which the flow does not
read, so every stage key was unchanged. The command checked each stamped
stage, reran nothing up to ``5_11_extract``, started at ``5_12_eco7`` and
this time ran to its end: the rest of the top, the lane's and the top's
signoff runs and the project's own checks. Together with the first part it
is the first run of the command to its end, from an empty build folder, in
two sittings on one build folder.

Steps
=====

The command's own summary (``build/signoff_logs``); a step's time is its
wall time in this sitting:

=================  ======  ========  =============================================
Step               Result  Time      Verdict or figures
=================  ======  ========  =============================================
build_lane         PASS    222 s     every lane stage kept by its stamp
build              PASS    5,666 s   ``5_12_eco7`` 4,813 s (its detailed route
                                     73 minutes, no violations), fill 69 s,
                                     final 105 s, GDS 81 s, final reports 308 s
signoff_lane       PASS    (beside   SIGNOFF PASS cpr_lane: 26 passed, in about
                           build)    34 minutes
signoff_top        FAIL    10,980 s  SIGNOFF FAIL cpr_top: 26 passed; failed:
                                     slack, electrical; open: ir
checks             FAIL    2,782 s   flat timing and the top cells' IR drop
                                     missed (below); the other four pass
``scan_shift``     PASS    298 s     8 lane chains shifted and checked at
(lane)                               scan_out; the broken copy fails
``scan_shift``     PASS    3,502 s   72 top chains (5,546 top scan flops and the
(top)                                lanes' chains through them) in 967 scan_clk
                                     cycles; the broken copy fails
four_state         PASS    130 s     no unknown output sample in 300 clk_dsp and
                                     67 hclk cycles after reset
=================  ======  ========  =============================================

The top's two failed groups failed only on their pending rows. Every item
of slack and electrical passed, and signoff asked for the rows of the final
top of b14473a to be removed (``nothing fails under the pending row``).

Lane
====

The lane's run repeats ``make_signoff_rerun.rst`` and ``lane_final.rst`` to
the last digit: setup +4.8 ps at SS, hold +3.3 ps at FF, 146,509 um of
wire, 30.463 mW, 21,736 timed endpoints.

Top
===

The seventh ECO stage gave the figures of ``make_signoff_rerun.rst`` up to
its detailed route (39 hold buffers, 2.84 um2; the slew pin
``u_ingress/_3160_/Y`` sized up to INVx2; 1,066 nets rerouted, 246 of them
by the pin bar guard), and its detailed route ended with no violation.

The top's signoff run, ``signoff run signoff/cpr_top.toml -j 8 --record``
(signoff 1.6d), on the final top:

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, func, SS / TT / FF       +20.6 / +144.2 / +193.3 ps
Hold, func, SS / TT / FF        +17.7 / +13.4 / +3.4 ps
Setup, shift, SS                +3,362.5 ps
Hold, shift, SS / TT / FF       +3.9 / +8.3 / +2.6 ps
Timed endpoints                 37,068 (242 excepted, 7 exceptions)
Port skew                       79.5 ps
Clock slew at registers (TT)    44.3 ps
Clock skew, latency (top's own  156.4 ps, 648.9 ps (hclk at SS)
registers, signoff's figures)
Routing, DRC                    0 router violations, 0 DRC violations
                                (125,889 markers of the stock deck's
                                classes)
Wire                            778,515 um, 355,870 vias
Cells placed, area              37,373, 5,245.1 um2, 43.5% utilization
Power                           398.47 mW, of which 355.86 mW in the
                                eight lanes and ten SRAMs (signoff's
                                ``macro_power_mw``)
IR drop (the 'tool:' row)       VDD 3.5033% at ``u_lane_6``, VSS 2.841% at
                                ``u_lane_4``, as on every run since
                                ``top_eco4.rst``
Time                            10,980 s; the routing check, which
                                ran beside the others, ended last, at
                                10,946 s
==============================  ==========================================

Against the final top of b14473a (``top_chain_final.rst``), the seventh
ECO turned hold at FF from -10.0 to +3.4 ps in func and to +2.6 ps in
shift, and the slew pin from 321 ps to under its limit, and setup at SS
rose from +2.6 to +20.6 ps. Every other group passed as it did there, and
the routing check, which had no verdict there, passed its 5 items.

Pending list
============

The two rows that the run found stale, ``cpr_top:slack:hold/*/FF`` and
``cpr_top:electrical:slew/*/SS``, are removed from ``signoff/pending``.
The slack and electrical groups then ran again with the renewed list,
``signoff run signoff/cpr_top.toml --only slack,electrical -j 4 --out
build/signoff_renew``, on the same layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2508 s
   PASS  slack        36 of 36 items passed, 2509 s
   SIGNOFF PARTIAL cpr_top (not signed off): 2 passed; not run: ...

With that list, the full run's only failure left is the IR drop of its
'tool:' row, which is open, so the same run would end SIGNOFF OPEN. That
was not run whole.

The project's rows are renewed from this run's checks: ``placed_cells``
(356,109), ``clock_insertion`` (666.4 ps), ``clock_skew`` (153.7 and
141.0 ps), ``flat_timing`` (hold -4.4 ps) and ``ir_top_cells`` (VSS
2.116%). The 'tool:' row ``cpr_top:ir:drop/*`` stays, with this run named
among its tries.

Project checks
==============

``checks/run_all.sh`` (2,782 s) on the final lane and top, with signoff's
netlists and extracted parasitics for the flat timing:

=====================  ======  ==============================================
Check                  Result  Figures
=====================  ======  ==============================================
flat_timing            FAIL    setup +10.1 ps at SS (worst in a lane; top
                               +20.6 ps); hold +11.1 ps at SS and -4.4 ps at
                               FF in func, from ``u_lane_7``
                               ``u_bps_score.score_sum[8]`` into ``u_ring``
                               ``sum_right_in[776]`` (TNS -9.5 ps); in shift
                               -4.4 ps at SS from ``hwdata[4]`` into
                               ``u_regs/u_host`` ``lock_config[4]`` (TNS
                               -19.8 ps) and -4.4 ps at FF on the lane path;
                               insertion 666.4 ps at SS and 501.0 ps at FF
                               (limit 600); skew 153.7 ps at SS and 141.0 ps
                               at FF (limit 100)
hold_buffers           PASS    lane 2.32%, top 7.86% (5,657 buffers, 412.4
                               um2 of 5,245.1 um2), placed design 2.92%;
                               limit 8%
slvt_share             PASS    lane 17.3%, top 16.0%, placed design 17.1%
                               of 356,109 cells; limit 32%
outline                PASS    channels 11.856 to 11.904 um (at most 12);
                               core utilization 43.2%; layers within M7
loop_latency           PASS    20 cycles (limit 32)
ir_top_cells           FAIL    VSS 2.116% and VDD 1.839% at the top's own
                               cells against 2%, worst at
                               ``clkbuf_4_11_0_dsp_clock_regs`` (363.96,
                               143.64 um) beside SRAM 0
=====================  ======  ==============================================

Clock arrival from the clk_dsp port in func, from the flat check (ps):

=======  ============  ======  ======  ======  ======
Corner   Sinks         Count   Min     Mean    Max
=======  ============  ======  ======  ======  ======
SS       top flops     5,363   512.7   592.1   648.4
SS       lane flops    33,472  542.3   590.0   666.4
SS       SRAM pins     20      482.6   491.3   503.3
FF       top flops     5,363   360.0   417.6   462.3
FF       lane flops    33,472  375.3   419.8   501.0
FF       SRAM pins     20      333.4   340.9   348.6
=======  ============  ======  ======  ======  ======

Against the final top of b14473a the figures moved by a few tenths of a ps
(insertion 666.2 to 666.4 ps, skew 154.3 to 153.7 ps at SS), and the flat
FF hold miss on the ``u_egress`` output registers (-10.0 ps) is gone with
the seventh ECO. The lane-to-top path into ``u_ring`` (-4.6 to -4.4 ps)
and the shift path from ``hwdata`` (-4.8 to -4.4 ps) remain. The first is
timed inside signoff's top run against the lane's timing view and passes
there (hold +3.4 ps at FF), so it shows only in the flat check with the
lane's own parasitics; the second comes from the flat check's own input
reference (``top_chain_final.rst``).

Simulations
===========

``tests/run_scan_shift.sh`` on the final netlists shifts the lane's 8
chains in 723 scan_clk cycles and the top's 72 chains in 967, and checks
every bit at scan_out; the broken copy of each (one flop taken off a chain)
fails on that chain, as it must. ``tests/run_four_state.sh`` on the final
lane and top netlists finds no unknown output sample: ``dm_valid`` and
``dm_pilot`` are known from clk_dsp edge 3, and the AHB outputs from hclk
edge 0.

The command's last line::

    make signoff: 2 of 8 steps failed; logs in build/signoff_logs

The two failed steps are the top's signoff run (the stale rows above) and
the project's checks (flat timing and the top cells' IR drop).

Not run
=======

- The run did not start from an empty folder in one sitting: its first
  part ran in the session of ``make_signoff_rerun.rst`` and stopped in the
  seventh ECO stage; this sitting resumed it on the same folder.
- The top's full signoff run was not repeated with the renewed pending
  list; only its slack and electrical groups were (above).
