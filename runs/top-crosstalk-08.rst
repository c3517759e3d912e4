Rounds under the bound after the last changes, run top-crosstalk-08
===================================================================

Run top-crosstalk-07 mended the port register skew and the notch rail, but the clock buffers
that it took out cost the request ports' paths 13 ps under the crosstalk bound, since the rounds
under the bound had run before. Commit 7d9c972 makes the end of the top's flow after detailed
routing:

1. the layout tool's repair of the routed layout, the rounds under the bound and the slew
   sizing, as in run top-crosstalk-05;
2. the last changes of run top-crosstalk-07 (port register repair, notch rail), legalized and
   routed, and the layout tool's repair once more;
3. the rounds under the bound again, from the changed layout, and the slew sizing;
4. the port register repair once more, where the rounds moved the registers out of its aim.

Steps 1 and 2 repeat run top-crosstalk-07 exactly. The flow's log of steps 3 and 4::

    bound repair: round 0, 864 clock nets, setup -33.9 ps with coupling doubled, hold 5.3 ps without it
    bound repair: round 1, 864 clock nets, setup -8.2 ps with coupling doubled, hold 8.6 ps without it
    bound repair: round 2, 864 clock nets, setup -26.5 ps with coupling doubled, hold 8.6 ps without it
    bound repair: round 2 taken back, setup -8.2 ps and hold 8.6 ps stay
    bound repair: round 3, 864 clock nets, setup -43.9 ps with coupling doubled, hold 6.3 ps without it
    bound repair: round 3 taken back, setup -8.2 ps and hold 8.6 ps stay
    bound repair: ended with setup -8.2 ps and hold 8.6 ps under the bound
    slew sizing: rebuffer833 BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R, 331.7 ps of slew at its loads
    slew sizing: rebuffer995 BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R, 335.5 ps of slew at its loads
    port skew: core_clk, 5517 registers, 650 on port paths, mean 633.4 ps, from -18.0 to +20.6 ps (window 33.35 ps, aim 20.01 ps)
    port skew: u_request_stage.lane_neighbor[41]$_DFF_P_/CLK +20.6 ps kept, taking out clkbuf_7_3_0_core_clk (30.6 ps) would bring its branch to -33.8 ps
    last changes: pass 2, 0 changes

The second pass changed nothing. The layout's DEF is ``0bfde87b669775bd`` and its GDS
``44aae031d49e453c`` (first 16 digits of sha256), on the lane of lane-signoff-05 (DEF
``e1d07da0e3910cfc``). ``top-crosstalk-08.png`` is the final layout; global routing and its
congestion map are those of run top-crosstalk-05 (``top-crosstalk-05-congestion.png``: three
gcell edges one track over capacity).

The crosstalk bound
-------------------

``make crosstalk`` on this layout, against run top-crosstalk-05 (before the last changes) and
-07:

========================= ========= ========= ========= ========= =========
Figure, ps                Lane      Top       Flat      Top -05   Flat -05
========================= ========= ========= ========= ========= =========
``func`` setup, x2        +16.8     -1.4      -39.9     -10.9     -40.4
``func`` hold, x0         +10.9     +8.5      +5.6      +5.8      +5.6
``shift`` setup, x2       +5601.8   +4324.8   +4324.8   +4343.1   +4343.1
``shift`` hold, x0        +4.6      +8.5      +5.6      +5.8      +5.6
``func`` setup, plain     +24.9     +4.0                +4.9
========================= ========= ========= ========= ========= =========

::

    crosstalk_top_func_setup           -1.4 ps  open  with scan endpoints -8.3 ps
    crosstalk_flat_func_setup         -39.9 ps  open  with scan endpoints -39.9 ps
    crosstalk: OPEN, 12 figures of the bound, 2 open in the pending list

The top's one failing endpoint is the output to a lane pin,
``u_core_registers.slot_window[0]`` to ``u_lane7/slot_window[0]`` (-1.4 ps); the scan inputs of
two request registers read -8.3 ps, outside the verdict since ``scan_en`` holds them unused in
``func``. With clock nets doubled as well the top reads -0.5 ps, with them removed -12.3 ps
(-49.8 ps with scan endpoints). The flat run misses at 35 result outputs, worst
``u_result_stage.res_label[106]`` to ``res_label[106]`` (-39.9 ps), which meets by +2.4 ps at the
top alone: the flat run takes the port budgets' reference from the mean clock arrival over the
registers of both levels, the top alone over its own. The worst path across a lane boundary is
``u_update_broadcast.update_addr[7]`` to ``u_lane5/start_addr[7]`` (-9.8 ps).

Table per bus of the top (worst slack over the bus's nets, ps):

================ ======= ======== ======== ======== ======== ==========
Bus              Nets    Setup x1 Setup x2 Hold x1  Hold x0  Shift H x0
================ ======= ======== ======== ======== ======== ==========
requests         573     +85.8    +35.8    +67.0    +64.2    +43.5
request ports    3,076   +4.0     +2.8     +26.4    +8.5     +8.5
winners          1,813   +89.5    +31.5    +62.0    +50.8    +50.8
broadcast        2,988   +63.9    -1.4     +64.6    +59.0    +50.6
read-back        597     +86.2    +22.3    +54.8    +49.3    +49.3
results          627     +36.2    +2.4     +38.2    +26.6    +26.6
register port    374     +131.1   +0.3     +27.0    +19.9    +19.9
scan             2,514   --       --       --       --       +17.6
top logic        32,047  +12.5    -1.4     +21.6    +19.9    +9.0
================ ======= ======== ======== ======== ======== ==========

Against run top-crosstalk-05, the request ports went from -3.0 to +2.8 ps and the register
port from -10.9 to +0.3 ps with coupling doubled. The lane's figures are unchanged (same lane).

Sign-off
--------

A run of the checks that give the recorded figures, with ``--record``, and of ``clocks`` and
``ir`` passed all 15: setup +14.2 ps (``req_hash[45]`` into the request stage), hold +8.7 ps,
388.4 mW, 44,448 cells as placed (44,365 in run top-crosstalk-05), SLVT 30.0% (13,331 cells,
``tests/flow/check_slvt.py``)::

    PASS  clocks       19 of 19 items passed, 754 s
            port_skew/func/SS/core_clk: 0.026666 ns (at most 0.03335),
            u_request_stage.lane_neighbor[41]$_DFF_P_/CLK at 0.6202, mean 0.5936; 0 of 648 port registers over
            port_skew/func/FF/core_clk: 0.024732 ns; port_skew/func/TT/core_clk: 0.022252 ns
    PASS  ir           2 of 2 items passed, 865 s
            drop/VDD: 1.5857 % (at most 2), 11.1 mV at u_lane7 (240.948, 48.243)
            drop/VSS: 1.5059 % (at most 2), 10.5 mV at u_lane7 (240.948, 48.627)

The whole sign-off of this layout is the release run (run record *release-1.2*).
