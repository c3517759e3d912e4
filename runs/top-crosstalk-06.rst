Crosstalk bound: port clock sizing, run top-crosstalk-06
========================================================

The release sign-off of run top-crosstalk-05 failed the port register skew: four request-stage
registers behind the BUFx2 leaf buffer ``clkbuf_leaf_233_core_clk`` were clocked 35.3 ps after
the port registers' mean at SS, against 33.35 ps (5% of the period). Commit 31c90f7 sized up,
after the rounds under the bound and before the slew sizing, the clock driver of each register
on a data-port path clocked more than 80% of that limit after the mean. It found 757 such
registers and sized six leaf buffers one step up, ``clkbuf_leaf_233`` from BUFx2 to BUFx3 and
``clkbuf_leaf_184``, ``228``, ``229``, ``232`` and ``234`` as well. The rest of the flow repeats
run top-crosstalk-05. A clean clone of 31c90f7 rebuilt the layout byte for byte (DEF
``c76121f5335429a7``).

The sign-off checks of the recorded figures and ``clocks`` then gave::

    FAIL  clocks       18 of 19 items passed, 748 s
            fail port_skew/func/SS/core_clk: 0.040719 ns (at most 0.03335),
            u_request_stage.lane_label[95]$_DFF_P_/CLK at 0.6336, mean 0.5929; 10 of 648 port registers over

The skew rose from 35.3 to 40.7 ps, with ten registers over in place of four. Each leaf buffer
sized up loads its parent more and delays the other leaves on that parent, here
``u_request_stage.lane_label[95]`` behind ``clknet_13_1__f_core_clk``. The step does not judge
what it moves, and commit fd36c4d took it back. ``make crosstalk`` on this layout read -12.5 ps
at the top and -42.4 ps flat, each 1.6 to 2 ps worse than run top-crosstalk-05, because the
registers clocked earlier take their data from the request ports. The pictures are those of run
top-crosstalk-05 (``top-crosstalk-06.png`` and ``-congestion.png`` show this layout).

Not checked
-----------

The remaining sign-off checks of this layout, the drop among them, did not finish before the
step was taken back.
