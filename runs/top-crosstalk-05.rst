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
before that step repeats run top-crosstalk-04's ``a`` exactly, rounds included. This is the
layout of release 1.2 (DEF ``a6b6218dd3fe5ae7``, GDS ``2095938723831e2d``, first 16 digits of
sha256), on the lane of lane-signoff-05 (DEF ``e1d07da0e3910cfc``).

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

The top holds 44,374 cells as placed against 38,066 in eco-01 (fill and taps left out):
5,121 more repeaters of the repairs, 1,139 more hold buffers, 111 more wire buffers, 89 more
clock leaf buffers and 60 more slew buffers. By bus, the broadcast gained the most nets (1,660
in the first rebuild, 2,988 here), then the scan chains (1,435 to 2,514), the request ports
(2,752 to 3,076), the winners (1,323 to 1,728) and the read-back (515 to 597). The SLVT share
rose from 16.2% to 30.0% (limit 35%). The lane holds 39,897 cells (38,122 in release 1.1).

Layout and congestion
---------------------

``top-crosstalk-05.png`` is the final layout and ``top-crosstalk-05-congestion.png`` its
global-route congestion map, equal to run top-crosstalk-04's: three gcell edges one track over
capacity. Sign-off of this layout is the release's (run record *release-1.2*).
