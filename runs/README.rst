====================
Implementation runs
====================

Each row is a run that decided something, with its own page beside this
one. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on
cells and nets and 25 ps of setup uncertainty. Up to placement the clocks are
ideal and the wires estimated from the placement, and hold, read at the same
corner, only shows that no path is short by construction. From the clock
tree on the clocks are propagated, and the hold column gives the slow
corner's figure (the fast corner's is in each run's page); ``lane_route``
takes its parasitics from global routing, and the detailed-route rows their
extracted parasitics. The DRC column counts placement violations from
``check_placement`` up to global route and the router's violations after
detailed routing, and up to placement the overflow is the global placer's
routing overflow. The WNS
column shows 0.0 where no endpoint fails; the runs' pages give the positive
slack.

========================  ================  ========  ========  ========  ========  =====  ==========
Run                       Stage             WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
                                                                (ps)
========================  ================  ========  ========  ========  ========  =====  ==========
``lane_synth``            synthesis         -         -         -         -         -      4,955.8
``lane_place``            global placement  -9.1      -434.3    -         0.0000    -      -
``lane_place``            detailed          -15.3     -419.8    +40.9     0.0000    0      5,255.2
                          placement
``lane_rst_north``        detailed          -29.4     -35.3     +41.0     0.0000    0      5,256.6
                          placement
``lane_rst_budget``       detailed          -21.5     -21.5     +40.9     0.0000    0      5,253.3
                          placement
``lane_est_index``        detailed          0.0       0.0       +40.8     0.0000    0      5,122.0
                          placement
``top_rst_west``          global placement  -161.2    -15,941   -         -         -      -
``top_regions``           global placement  -339.9    -23,354   -         -         -      -
                          (with regions)
``top_place``             global placement  +21.2     0         -         -         -      -
``top_place``             detailed          -1.6      -1.6      +26.3     -         0      4,273.5
                          placement
``lane_scan``             scan stitching    0.0       0.0       +40.3     -         0      5,179.1
``lane_cts``              clock tree        0.0       0.0       +11.4     -         0      5,475.0
``lane_route``            global route      0.0       0.0       +9.9      0         -      5,475.0
``top_scan``              scan stitching    0.0       0.0       +32.8     -         0      4,383.5
``top_cts``               clock tree        0.0       0.0       +8.1      -         0      5,325.2
``top_route``             global route      -70.3     -1,410.4  -72.6     0         -      5,325.2
``lane_final``            detailed route,   0.0       0.0       +14.5     0         0      5,431.2
                          signoff
``top_cts_clones``        clock tree        -43.7     -204.2    +14.1     -         0      4,977.5
``top_final``             global route      -38.0     -186.9    -8.6      0         -      4,994.3
                          (repaired)
``top_final``             detailed route,   -15.9     -55.2     -48.4     0         0      4,994.3
                          signoff
``top_eco``               ECO, detailed     -22.2     -52.2     +0.9      0         0      5,088.0
                          route, signoff
``top_eco2``              second ECO,       -19.7     -36.2     +9.6      0         0      5,110.7
                          detailed route
``top_eco2``              third ECO,        +16.2     0.0       +17.3     0         0      5,123.1
                          detailed route,
                          signoff
``top_eco4``              fourth ECO,       +15.7     0.0       -84.2     0         0      5,132.5
                          detailed route
``top_eco4``              fifth ECO,        +15.5     0.0       +6.8      0         0      5,137.4
                          detailed route,
                          signoff
``top_rebuild``           global route      -166.8    -2,904.6  +8.5      0         -      4,996.0
                          (repaired)
``top_rebuild``           four ECOs on the  -3.1      -3.1      +8.0      -         0      5,250.8
                          global routes
``top_rebuild``           detailed route    -42.8     -42.8     -3.3      0         0      5,250.8
``top_eco6``              fifth ECO         +23.3     0.0       +5.0      -         -      -
                          (session)
``top_eco6``              sixth ECO, route  -         -         -         -         -      -
                          stopped
``top_chain_final``       fifth ECO         +8.7      0.0       +5.0      -         -      -
                          (session)
``top_chain_final``       sixth ECO,        +2.6      0.0       +7.4      0         0      5,241.8
                          detailed route,
                          signoff
``top_eco7``              seventh ECO       +21.1     0.0       +4.0      -         -      -
                          (session), route
                          cut off
``make_signoff``          lane detailed     0.0       0.0       +14.3     0         0      5,431.2
                          route, signoff
``make_signoff``          top global route  -135.2    -1,539.8  +1.0      0         -      4,997.7
``make_signoff``          fifth ECO         +17.0     0.0       +5.1      -         -      -
                          (session)
``make_signoff``          seventh ECO       +16.6     0.0       +4.1      -         -      -
                          (session)
``make_signoff``          seventh ECO,      +17.0     0.0       +14.8     0         0      -
                          detailed route,
                          final reports
``make_signoff_rerun``    lane detailed     0.0       0.0       +14.5     0         0      5,431.2
                          route, signoff
``make_signoff_rerun``    top global route  -166.8    -2,904.6  +8.5      0         -      4,996.0
``make_signoff_rerun``    seventh ECO       +21.1     0.0       +4.0      -         -      -
                          (session), route
                          cut off
``top_cts_trunk``         clock tree        -175.0    -12,773   +12.2     -         0      4,928.4
                          (trial, leaf
                          groups)
``top_cts_trunk``         fourth ECO on     +19.1     0.0       +12.7     0         -      4,983.4
                          global routes
                          (trial, last
                          version)
``top_cts_trunk``         fourth ECO on     +7.2      0.0       +15.0     0         -      4,976.3
                          global routes
                          (trial, ICGx5
                          clones)
``make_signoff_resumed``  lane detailed     0.0       0.0       +14.5     0         0      5,431.2
                          route, signoff
``make_signoff_resumed``  seventh ECO,      +20.6     0.0       +17.7     0         0      5,245.1
                          detailed route,
                          signoff
``top_stages``            lane detailed     0.0       0.0       +14.3     0         0      5,431.2
                          route, signoff
``top_stages``            clock tree        -19.4     -153.6    +11.3     -         0      5,114.4
``top_stages``            global route      -51.2     -1,633.0  +7.2      0         -      5,114.4
``top_stages``            repair on global  -39.2     -888.5    +15.5     0         -      5,243.6
                          routes
``top_stages``            ECO on the        +3.4      0.0       +4.0      -         0      -
                          extraction (its
                          own reading)
``top_stages``            final, detailed   -11.6     -67.3     +5.8      -         0      5,266.3
                          route
``input_scale``           lane detailed     0.0       0.0       +28.2     0         0      5,877.8
                          route, signoff
``input_scale``           clock tree        -13.0     -37.2     +17.0     -         0      5,106.8
``input_scale``           repair on global  -13.5     -47.2     +21.9     0         -      5,297.2
                          routes, shift
                          hold
``input_scale``           ECO on the        +3.5      0.0       +18.0     0         1      5,305.6
                          extraction,
                          final
``relayout``              lane ECO, final,  0.0       0.0       +28.7     0         0      5,878.3
                          signoff
``relayout``              clock tree        -13.0     -37.2     +17.0     -         0      5,101.9
``relayout``              repair on global  -32.6     -317.2    +25.4     0         -      5,294.7
                          routes, shift
                          hold
``relayout``              first ECO round,  -3.9      -7.7      +16.3     0         1      5,313.1
                          final
``relayout``              second ECO        -4.9      -4.9      +16.8     0         0      5,316.3
                          round, spacing
                          stage, final
``vt_swap``               register Vt       0.0       0.0       +16.8     0         0      5,316.3
                          swaps, final,
                          signoff
========================  ================  ========  ========  ========  ========  =====  ==========

The synthesized lane has 38,057 cells (26,000 estimated) in
``lane_est_index``; placed, without its 1,502 taps, it has 37,283. Areas
after placement count the taps.

The top's rows count its own cells only; ``top_place`` has 29,246 of them
(4,273.5 um2, 3.6% of the core outside the macros), beside eight lanes and
ten SRAMs. ``top_rst_west`` ran with a stand-in lane view and decided the
reset pin's edge; ``top_regions`` decided against placement regions.
``top_cts`` is the first clock tree of the top and misses its targets:
insertion up to 756 ps at SS against 600 ps, 180 ps of skew against 100 ps,
and hold buffers at 13.6% of the cell area against 8%, and ``top_route``
fails setup at SS (-70.3 ps) and hold at both corners. Their pages give the
causes and the next steps. ``top_cts_clones`` clones the clock gates, which
takes the hold buffers to 5.7% and the spread of the top flops from 180 to
107 ps, and ``top_final`` takes the top through detailed routing, GDS and
signoff with setup and hold still missed. ``top_eco`` is the first ECO on the
routed top: it delays the hclk tree for shift mode and repairs slew, setup
and hold, which takes shift hold from -362.9 to -0.15 ps at SS; the top's
first whole signoff run then fails slack, clocks and IR drop, and its FF hold
is -22.7 ps. ``top_eco2`` holds the second and third ECO rounds: the
rails on the lanes' halo edges joined to the grid, the port register groups'
clock gates moved towards the mean arrival, and the ingress gates'
launching register clocked earlier. Its signoff run passes every timing
item (hold at FF by 0.025 ps) and leaves slew, clock slew, one port
register's skew and the lane nodes' IR drop open. ``top_eco4`` holds the
fourth and fifth rounds: long clock leaf nets split by copies of their
drivers, five early port registers delayed, hold buffers removed ahead of
the split leaves' registers, the clock muxes' select driver sized up, and
then hold repaired on the routed wires. Its signoff run passes clock slew
and electrical slew, and misses shift hold at FF by 3.0 ps and the port
skew of four registers. The detailed-route rows of both levels leave filler
out of the area.

``top_rebuild`` rebuilds both levels on a new machine from the committed
files: the lane comes out the same and passes its signoff run again, and
the top runs the new stage chain that routes once, with the four first ECO
stages on the global routes (their row gives the last stage's own estimate).
Its detailed route is clean; the fifth ECO, which repairs the routed misses,
was stopped in its route. ``top_eco6`` continues it: the fifth ECO's
session figures on the extraction, then the sixth ECO, which feeds the
reset port register's enable paths and moves it to the mean, but whose
detailed route of both stages' changes stopped twice with DRT-1231 on one
register's scan enable pin. It also holds the trial of the enable feed in
the second ECO on the global routes, now part of the flow, and a reading of
where the clock insertion goes. ``top_chain_final`` takes the new chain
to a final top: the sixth ECO first removes the wires of nets that meet a
long M2 pin bar away from its access point, and its detailed route ends
clean without DRT-1231. Its signoff run passes port skew and setup, and
misses hold at FF by 10.0 ps on egress output registers that the sixth ECO
put behind clock delay buffers.

``make_signoff_rerun``  is the second run of ``make signoff`` from an empty
build folder, on a machine of the earlier kind. It repeats the lane of
``lane_final`` and the top of ``top_rebuild``, ``top_chain_final`` and
``top_eco7`` to the last digit, where ``make_signoff`` on a faster machine
differed from the global route on, and was stopped in the seventh ECO's
detailed route.

``make_signoff_resumed`` resumes that run on its build folder from the
seventh ECO stage and takes it to its end: the final top, both signoff runs
and the project's checks. The lane passes signoff as before. The top's
signoff run fails only on two stale pending rows, since the seventh ECO met
hold (+3.4 ps at FF in func, +2.6 ps in shift) and the slew pin; with the
rows removed its slack and electrical groups pass, and the IR 'tool:' row
stays open. The project's checks still miss insertion (666.4 ps), skew
(153.7 ps), flat hold (-4.4 ps) and the top cells' IR drop (2.116%).

``top_stages`` records the top's flow folded into its stages on the new
netlist of the slip unit, with one repair on the global routes, one
detailed route and one ECO on the extraction, built to the
final top: the clock stays inside its limits in the flow's reports, and the
final top misses setup by 11.6 ps on the ingress port gate's enables, which
come straight from the ports, and hold by 2.9 ps at FF into an SRAM whose
clock tap the ECO sized; its picture is ``cpr_top_stages_routed.png``.
``top_grid`` compares grid variants under the
lanes' current, from which the grid gained M6 every 2.7 um and a second M7
strap in each bus gap.

``input_scale`` records both levels built again on the RTL with the input at
grid unit 8 and the dm_valid gate from dsp_rst_n's port. The lane rows are
its second build, with the hold margin at 20 ps. The top meets setup and
hold in the flow's final reports and in every session of the flat check,
and misses clock groups, its grid and LVS at one clock mux buffer, and one
M2 spacing at a lane edge; its picture is ``cpr_top_input_scale_routed.png``.

``relayout`` records the lane with an ECO for its sync reset's slew, signed
off, and the top built again from its clock tree on the lane's new views,
with a second ECO round and a stage that routes a spacing violation
against a lane again: the top has no routing violation and no slew miss,
and misses setup by 4.9 ps at SS on one NCO adder endpoint; its picture
is ``cpr_top_relayout_routed.png``.

``vt_swap`` takes the top of ``relayout`` from 5_9_fill through a stage
that swaps seven launch and capture flip-flops of the NCO's paths to SLVT,
which moves no wire: setup at SS goes from -4.9 to +10.1 ps with hold
unchanged, and signoff leaves only the IR row of the tool open (28 passed).

``top_cts_trunk`` traces the 15 delay buffers on the top's clock trunk to
the tree builder's macro tree for the clones and its balancing to the latest
clone, and tries the clones and groups of free registers as equal sinks of
one tree, with the lanes and SRAMs tapped through feed buffers on the
tree's own pins and the clock mux buffers held in place. With the clones in
ICGx5 SLVT and the leaf buffers in BUFx4f SLVT, it reads at the end of the
fourth ECO on the global routes a latest flop of 566.8 ps against the main
run's 726.4 ps, 55.1 ps of skew over the flops (80.9 ps with the SRAM
pins) against 136.8 ps and a worst leaf slew of 62.1 ps at SS, with setup
and hold met there. That version is now the flow's; it has not been routed
in detail or signed off.

``cpr_lane_placed.png`` shows the placed lane of ``lane_est_index``: scan flops
red, clock gates yellow, buffers blue, taps green, other logic grey, and the
pins brown along the die's edges. ``cpr_top_placed.png`` shows the placed
top of ``top_place``, with the lanes and SRAMs as labelled boxes and the
units' cells in their own colours. ``cpr_lane_routed.png`` (M2 to M5) and
``cpr_top_routed.png`` (M4 to M7, with the power grid) are drawn from the
streamed GDS of ``lane_final`` and ``make_signoff`` (the seventh ECO's
final top, drawn with ``--layers "M4 M5 M6 M7"``) by
``flow/scripts/gds_picture.py``, ``cpr_top_rebuild_routed.png`` from a
stream of ``top_rebuild``'s detailed route, and ``cpr_top_rerun_routed.png``
from the final top's GDS of ``make_signoff_resumed`` in the same way, as
are ``cpr_top_input_scale_routed.png`` and ``cpr_top_relayout_routed.png``
from the final tops of ``input_scale`` and ``relayout``.
