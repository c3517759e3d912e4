Port register skew and the notch rail, run top-crosstalk-07
===========================================================

The release run of run top-crosstalk-05's layout (run record *release-1.2*) failed two of the
top's sign-off checks: the port register skew, 35.3 ps against 33.35 ps at SS, and the static
drop on VSS, 2.51% against 2%. Commit 764d5f4 adds two last changes to the top's flow after
every repair of the routed layout (``flow/anycast_resolver/post_detail_route.tcl``), legalized
and routed together. Everything before them repeats run top-crosstalk-05 exactly: the bound
repair's rounds print the same figures, round for round.

What limited the two figures
----------------------------

A session of the layout tool on top-crosstalk-05's final database and sign-off's SS
parasitics traced the four late registers' clock path. Their leaf ``clkbuf_leaf_233_core_clk``
hangs below two more BUFx2 in series (``clkbuf_12_13_0`` and ``clkbuf_13_1__f``), each
driving one or two cells over a few microns, and its input arrived 30 to 50 ps after the other
request leaves' inputs. Sizing the leaf up (run top-crosstalk-06) loaded that chain more.

The drop lay on the VSS rail at y = 313.2 um. Under the notch the M5 straps stop short of the
notch blockage, the VDD straps at y = 312.953 um and the VSS straps at y = 312.683 um (DEF of
top-crosstalk-05, strap pair at x = 324.3 and 324.492 um). The rail at 313.2 um therefore has no
via east of the notch's west edge (x = 164.592 um) and is fed along M1 and M2 from the west, 165
um away; the rows above it were already cut (release 1.0). The row below it, ``ROW_1159``, held
156 cells east of x = 164.592 um (85 um of the row's 164.6 um) in the final layout.

The changes
-----------

- ``flow/common/top_port_skew.tcl`` times the routed layout on the flow's extraction, takes
  the mean late clock arrival at SS over every register of the clock, and finds the registers
  on port paths (fanout of the data inputs, asynchronous pins left out, and fanin of the
  outputs; 650 registers of core_clk, where sign-off counts 648). For each port register more
  than 60% of the window (20.0 ps) after the mean, it takes out the nearest single-load buffer
  above it where the branch's port registers stay within 20.0 ps on the early side, by that
  buffer's own delay. For each one more than 20.0 ps before the mean, it puts a BUFx2 in front
  of its leaf buffer, counted at 40 ps, where the branch stays within 20.0 ps on the late side.
  The aim of 60% leaves room for the two extractions: on top-crosstalk-05's layout the flow's
  read -26.1 to +29.5 ps (late arrivals) where sign-off's read -18.7 to +35.2 ps (midway).
- ``flow/anycast_resolver/notch_rail.tcl`` blocks ``ROW_1159`` east of x = 164.592 um for
  placement, in pieces between its taps and edge cells, and moves its cells one row down for the
  legalizer.
- Both are legalized, routed in one incremental session, and the layout tool's repair of the
  routed layout runs once more.

A trial with the port register repair ahead of the repairs, on a layout with a third row cut in
the floorplan instead, showed why it stands last: it left the request registers within +20 ps,
and after the rounds under the bound their leaf ``clkbuf_leaf_245_core_clk`` stood at +36 ps,
with none of the clock buffers moved or resized. That trial's rounds also ended 23 ps worse
under the bound than run top-crosstalk-05's, and it was not taken further.

The flow's log of the changes::

    port skew: core_clk, 5517 registers, 650 on port paths, mean 632.9 ps, from -26.1 to +29.5 ps (window 33.35 ps, aim 20.01 ps)
    port skew: u_request_stage.lane_label[81]$_DFF_P_/CLK +29.5 ps, taking out clkbuf_12_13_0_core_clk (BUFx2_ASAP7_75t_R, 39.1 ps), its branch then from -12.3 ps
    port skew: u_request_stage.lane_label[83]$_DFF_P_/CLK +23.5 ps, taking out clkbuf_13_0__f_core_clk (BUFx2_ASAP7_75t_R, 28.0 ps), its branch then from -4.7 ps
    port skew: u_request_stage.lane_neighbor[46]$_DFF_P_/CLK +22.2 ps, taking out clkbuf_12_20__f_core_clk (BUFx2_ASAP7_75t_R, 27.6 ps), its branch then from -6.1 ps
    port skew: u_request_stage.lane_neighbor[41]$_DFF_P_/CLK +20.9 ps kept, taking out clkbuf_7_3_0_core_clk (30.8 ps) would bring its branch to -24.7 ps
    port skew: u_request_stage.lane_label[127]$_DFF_P_/CLK -26.1 ps, delaying clkbuf_leaf_155_core_clk, its branch then up to +14.5 ps
    port skew: 3 buffers taken out, 1 leaves delayed
    notch rail: row ROW_1159 blocked from x 164.592 um, 157 cells moved off it
    port skew: core_clk, 5517 registers, 650 on port paths, mean 632.9 ps, from -18.0 to +21.0 ps (window 33.35 ps, aim 3335.00 ps)

The layout's DEF is ``6a7159394582e136`` and its GDS ``cf96522f95483607`` (first 16 digits of
sha256), on the lane of lane-signoff-05; a clean clone of 764d5f4 rebuilt both byte for byte.
``top-crosstalk-07.png`` is the final layout. Global routing is that of run top-crosstalk-05,
and so is its congestion map (``top-crosstalk-05-congestion.png``).

Sign-off
--------

A run of the checks that give the recorded figures, with ``--record``, and of ``clocks`` and
``ir``, passed all 15 (commit 8cb2bc3 holds its figures)::

    PASS  clocks       19 of 19 items passed, 855 s
            port_skew/func/SS/core_clk: 0.026358 ns (at most 0.03335),
            u_request_stage.lane_neighbor[41]$_DFF_P_/CLK at 0.6192, mean 0.5928; 0 of 648 port registers over
    PASS  ir           2 of 2 items passed, 933 s
            drop/VDD: 1.5857 % (at most 2), 11.1 mV at u_lane7 (240.948, 48.243)
            drop/VSS: 1.5059 % (at most 2), 10.5 mV at u_lane7 (240.948, 48.627)

Setup +10.8 ps, hold +9.2 ps, 388.4 mW. The worst VSS drop moved from the notch rail to lane 7,
where VDD's worst already lay.

The crosstalk bound
-------------------

``make crosstalk`` on this layout:

========================= ========= ========= =========
Figure, ps                Lane      Top       Flat
========================= ========= ========= =========
``func`` setup, x2        +16.8     -24.1     -40.7
``func`` hold, x0         +10.9     +5.5      +8.9
``shift`` setup, x2       +5601.8   +4321.8   +4321.8
``shift`` hold, x0        +4.6      +5.5      +8.5
========================= ========= ========= =========

The top lost 13.2 ps against run top-crosstalk-05, at the request ports (table per bus:
``request ports`` setup x2 -24.1 ps, against -3.0 ps; worst ``req_label[156]`` and
``req_label[82]``). The buffers taken out clock their branches' registers 28 to 39 ps earlier,
so the paths from the request ports into them have that much less time, and the rounds under
the bound had run before. The worst path across a lane boundary fell to -30.3 ps
(``u_lane5`` winner into ``u_srgb_lookup.transit_neighbor[30]``, a register of the branch
below ``clkbuf_12_20__f``). Run top-crosstalk-08 runs the rounds again after these changes.
