===================================
Register Vt swaps on the routed top
===================================

Change
======

The top of ``relayout`` missed setup at SS by 4.9 ps on one endpoint,
``u_spine/frequency[1]`` to ``u_spine/base_angle[158]``, through 24 SLVT
cells of the NCO's base angle adder. Its launch and capture registers were
SDFHx1 in LVT. Each ECO round had read its repairs too high, because a net
whose pins a repair changes has no extracted wire in the ECO's session.

A flip-flop's LVT, RVT and SLVT masters differ only in their Vt layers (the
kit's LEF of SDFHx1 in LVT and SLVT match line for line apart from
``LVTN``/``SLVTN`` and ``LVTP``/``SLVTP``), so a swap moves no wire and the
extraction of the routed database stays exact. The new stage ``5_11_vt``
(``flow/scripts/top_eco_vt.tcl`` and ``top_eco_vt.sh``, target ``vt-top``,
flow commit edd4dbc) runs on the extraction of the filled database
(``5_10_extract``):

- at SS in func, the launch and capture flip-flops of every path under
  8 ps go to SLVT, round by round until no path under 8 ps has one left;
- at SS and FF, in func and in shift, four sessions side by side send back
  a swap after which a path into or out of the register holds under the
  smaller of 4 ps and its slack before the swap;
- selection repeats without the registers sent back, until a round sends
  none back; the last session writes the database.

Everything up to ``5_9_fill`` is the database of ``relayout`` (flow commit
1dadfb9). The flow's later commits changed only comments in
``top_eco.tcl`` and ``top_backend.mk``; a restart of ``make final-top``
began the first ECO round again for that reason and was stopped after its
shift hold pass had overwritten ``5_5_eco.odb``. ``5_10_extract`` onwards
ran with ``make -o eco-top -o final-lane final-top``. The comments of the
two new scripts were shortened after the run, which changes no command.

Result
======

The stage's log (314 s)::

    before   slow   func  setup    -4.87 ps, hold    16.76 ps
    round 1: 24 paths under 8 ps, 7 registers swapped
    round 2: 5 paths under 8 ps, 1 registers swapped
    u_spine/base_angle[158]$_SDFF_PN0_ back to SDFHx1_ASAP7_75t_L: hold 3.26 ps under 4.00 ps
    round 1: 8 candidates, 1 sent back
    round 2: 7 candidates, 0 sent back
    7 candidates, 1 sent back earlier, 7 swapped
    applied  slow   func  setup    10.13 ps, hold    16.76 ps

The swapped registers are ``u_spine/frequency[0]``, ``[1]``, ``[6]`` and
``[9]``, ``u_spine/base_angle[79]`` and ``[99]`` and ``u_spine/phase[5]``,
all from SDFHx1 in LVT to SDFHx1 in SLVT. ``base_angle[158]`` went back
because its own output's hold path fell from 9.2 to 3.3 ps at FF; its
setup is met through the faster launch registers.

=============================  ============  ============
Figure                         relayout      vt_swap
=============================  ============  ============
Setup WNS at SS, func (ps)     -4.865        +10.134
Setup WNS at TT, func (ps)     +116.5        +116.5
Hold WNS at FF, func (ps)      +5.259        +5.259
Hold WNS at SS, shift (ps)     +6.187        +6.187
Failing endpoints              1             0
Power on the workload (mW)     408.556       408.558
Top SLVT share                 18.8%         18.9%
=============================  ============  ============

``signoff run signoff/cpr_top.toml -j 11 --record`` on the final top, with
the setup row taken out of ``signoff/pending`` (1 h 52 min)::

    SIGNOFF OPEN cpr_top (not signed off): 28 passed; open: ir;
      not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VDD: 2.2051 % (at most 2), 15.4 mV at u_lane_7 (55.02, 84.264)
    fail drop/VSS: 2.1411 % (at most 2), 15 mV at u_lane_6 (138.396, 84.264)
    setup_slack_ns=0.010134 hold_slack_ns=0.005259 power_mw=408.558
    cell_area_um2=5316.3 drc_violations=0

The IR row is the tool's limitation of ``relayout``: signoff 1.6d draws each
lane's current from one node at its centre, and the same solution reads
VDD 1.135% and VSS 0.772% at the top's own cells (``ir_top_cells``).

The project's checks on the final databases of both levels:

- flat_timing fails only on clock groups: setup is met in every session
  (+10.1 ps in func at SS), hold too (+5.3 ps in func and +1.0 ps in shift
  at FF); the arrivals equal those of ``relayout``, so the SRAM clock pins
  (-27.2 to +23.8 ps against +/-20 ps at SS), insertion in shift (658.9 ps
  against 600 ps at SS) and the hclk registers in shift (-62.4 to -42.6 ps
  against +/-50 ps at FF) still miss;
- hold_buffers (top 4.21%), slvt_share (lane 17.2%, top 18.9%, placed
  design 17.3%), outline (channels 11.856 to 11.904 um), loop_latency
  (20 cycles) and ir_top_cells pass;
- scan shift passes on all 8 lane and 72 top chains, and four-state
  simulation finds no unknown output sample in 300 clk_dsp cycles.

The layout picture drawn from this GDS with ``--layers "M4 M5 M6 M7"`` is
byte for byte that of ``relayout`` (``cpr_top_relayout_routed.png``), so it
was not added.

Probes left as findings
=======================

Two of the three SRAM clock pins outside their tolerance could be mended
the same way. In a probe on this database, the two taps of
``u_symbol_sram_0`` (BUFx4 in SLVT) in LVT move its rclk and wclk pins from
489.4 and 495.0 ps to 503.2 and 509.7 ps at SS (335.7 and 340.4 ps at FF),
inside the window. The late pin, rclk of ``u_record_sram_1`` at 540.4 ps,
already has SLVT from its macro pad to its tap, whose 73 ps are mostly
wire, so it needs a stronger tap and a route. The hclk delay chain is
twelve BUFx2 in RVT, the slowest flavour the flow uses, so the hclk group's
early arrival in shift at FF cannot be taken up by swaps either. Neither
change was made.

Hand-off views
==============

``make views`` on the final databases of both levels passed (about
20 minutes at four threads, beside the CI run). The lane's netlist,
abstract and three Liberty models agree on 755 signal pins, and a model
with ``rec_valid`` renamed is rejected. Both levels time the same under the
standalone and the committed constraints in each mode at SS and FF, with
no port more than 0.1 ps apart, and a copy with one input delay 1 ps later
is rejected::

    cpr_top   func   slow  setup +10.134 / +10.134 ps, hold +14.408 / +14.408 ps (committed / standalone), 1253 ports, 0 over 0.1 ps
    cpr_top   func   fast  setup +156.693 / +156.693 ps, hold +5.259 / +5.259 ps (committed / standalone), 1253 ports, 0 over 0.1 ps
    cpr_top   shift  slow  setup +3496.957 / +3496.958 ps, hold +6.187 / +6.188 ps (committed / standalone), 1253 ports, 0 over 0.1 ps
    cpr_lane  func   fast  setup +97.036 / +97.036 ps, hold +10.136 / +10.136 ps (committed / standalone), 757 ports, 0 over 0.1 ps

Not run
=======

The stage was not run from a clean build: its input is the ``relayout``
database, and the build's ``5_5_eco.odb`` is no longer the first ECO
round's, so a ``make final-top`` there would run the top's ECO stages
again.
