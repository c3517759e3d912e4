Crosstalk bound: release layout, run top-crosstalk-05
=====================================================

Sign-off of run top-crosstalk-04 failed ``electrical`` at 12 pins of the scan enable tree, up
to 0.327 ns of slew against the kit's 0.32 ns. The flow repairs that tree with its case analysis
lifted once, after the clock tree, and the rounds under the bound route it again unseen. A
second repair by the layout tool after the rounds (commit a2c6988) took all three of its rounds
back, since its 10% margin raised the count of pins near a limit from 78 to 90, and left the
layout byte for byte as it was. Commit 376a8f8 replaces it with a sizing step
(``flow/common/slew_sizing.tcl``): with the case analysis of ``scan_en`` and ``test_mode``
lifted, it sizes up the driver of each net whose loads reach 90% of the slew limit at the slow
corner, legalizes and routes. Here it sized two buffers of the scan enable tree::

    slew sizing: rebuffer833 BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R, 331.7 ps of slew at its loads
    slew sizing: rebuffer995 BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R, 335.5 ps of slew at its loads

and listed the lanes' own output pins near the limit, which have no stronger cell. Everything
before that step repeats run top-crosstalk-04's ``a`` exactly, rounds included. Its DEF is
``a6b6218dd3fe5ae7`` and its GDS ``2095938723831e2d`` (first 16 digits of sha256), on the lane
of lane-signoff-05 (DEF ``e1d07da0e3910cfc``).

The crosstalk bound
-------------------

``make crosstalk`` gives exactly the figures of run top-crosstalk-04's ``a``, since the two
buffers lie on a net that is constant in both modes' data paths:

========================= ========= ========= =========
Figure, ps                Lane      Top       Flat
========================= ========= ========= =========
``func`` setup, x2        +16.8     -10.9     -40.4
``func`` hold, x0         +10.9     +5.8      +5.6
``shift`` setup, x2       +5601.8   +4343.1   +4343.1
``shift`` hold, x0        +4.6      +5.8      +5.6
``func`` setup, plain     +24.9     +4.9
========================= ========= ========= =========

::

    crosstalk_top_func_setup          -10.9 ps  open  with scan endpoints -10.9 ps
    crosstalk_flat_func_setup         -40.4 ps  open  with scan endpoints -40.4 ps
    crosstalk: OPEN, 12 figures of the bound, 2 open in the pending list

The worst flat path is ``u_result_stage.res_label[106]`` to the port ``res_label[106]``
(-40.4 ps), and the worst path across a lane boundary runs from
``u_update_broadcast.readback_select[1]`` to ``u_lane0/select[1]`` (-8.2 ps). The table per bus
and the paths are those of run top-crosstalk-04.

Cells
-----

The top holds 44,365 cells as placed against 38,057 in eco-01, as sign-off counts them:
5,121 more repeaters of the repairs, 1,139 more hold buffers, 111 more wire buffers, 89 more
clock leaf buffers and 60 more slew buffers. By bus, the broadcast gained the most nets (1,660
in the first rebuild, 2,988 here), then the scan chains (1,435 to 2,514), the request ports
(2,752 to 3,076), the winners (1,323 to 1,728) and the read-back (515 to 597). The SLVT share
rose from 16.2% to 30.0% (limit 35%). The lane holds 39,897 cells (38,122 in release 1.1).

Layout and congestion
---------------------

``top-crosstalk-05.png`` is the final layout and ``top-crosstalk-05-congestion.png`` its
global-route congestion map, equal to run top-crosstalk-04's: three gcell edges one track over
capacity.

Sign-off
--------

A run of the checks that give the recorded figures, with ``--record`` (lock, design, bench,
placement, size, routing, slack, power, sdc, exceptions, constrained, electrical, parasitics),
passed them all: setup +10.1 ps, hold +9.2 ps, 388.4 mW, 44,365 cells, ``electrical`` 13 of 13.
The ``--release`` run of commit 668467d from a clean checkout (run record *release-1.2*) then
passed the lane with 29 checks and 28 checks of the top, and failed two of the top's::

    FAIL  ir           1 of 2 items passed, 982 s
            fail drop/VSS: 2.5086 % (at most 2), 17.6 mV at rebuffer18180 (327.456, 313.2)
    FAIL  clocks       18 of 19 items passed, 997 s
            fail port_skew/func/SS/core_clk: 0.035326 ns (at most 0.03335),
            u_request_stage.lane_label[81]$_DFF_P_/CLK at 0.6282, mean 0.5929; 4 of 648 port registers over

The drop lies on the VSS rail at y = 313.2 um, the upper rail of the highest row that the flow
keeps under the notch, at its east end by the die's edge. The two rows above it are cut because
the notch's blockage keeps the M5 straps short of its edge (release 1.0), and the repairs under
the bound put repeaters at this rail's east end (``rebuffer18180`` and ``rebuffer18181``). The
drop there is 17.6 mV, against 11.3 mV at release 1.1's worst place. The grid around it was
not analysed further. The four late port
registers, ``u_request_stage.lane_label[81]``, ``[82]``, ``[94]`` and ``[99]``, share the BUFx2
leaf buffer ``clkbuf_leaf_233_core_clk``. Sizing that leaf and five others up (run
top-crosstalk-06) made the skew worse, and was taken back. Neither failure was mended in this
release.
