Crosstalk bound: second and third attempts, run top-crosstalk-04
================================================================

Run top-crosstalk-03 left the top 69.7 ps short on a held weak port buffer, its repair rounds
undoing one another, the flat run short on the winners and the broadcast, and ``core_rst_n``
short of removal in shift. The second attempt (commit 6813c75) put every fix that these paths
justify into one run:

- The request ports' buffers become BUFx6f before the flow holds them.
- A round of the bound repair is kept only if it brings both figures nearer their margins, and
  is otherwise taken back, wires and all, and tried once more aiming twice as far. A route that
  a round leaves with shorts is routed again, and the round is taken back if it stays faulty.
  The top gets six rounds.
- The lane writes views under the bound beside its plain ones, and the top's layout times the
  lanes on them: setup at SS with the lane's data coupling doubled, so that the top's repairs
  see what a path across the lane boundary meets in the flat run. Sign-off and the hand-off keep
  the plain views.
- A held hold buffer before the reset pin of each of the six reset synchronizer flops, which
  gives the shift-only removal checks their delay. In func the synchronizers retime the release.

A first trial also timed hold on a lane view at FF with the lane's coupling removed. It started
the rounds at -180.0 ps, and its first round, 5,034 buffers and 6,090 resized cells, left 938
violations in the route and stopped the extraction (no layout; the route retry above came from
it). The hold view was then left out. Two layouts followed from the same commit, at 4 threads:
with the SS view under the bound (``a``, the flow as committed) and, for comparison, with the
plain views (``b``). Run ``b`` started its rounds at -101.7 ps, and both of its rounds came out
worse (-194.2 and -257.3 ps) and were taken back, so it kept -101.7 ps. Run ``a`` went from
-145.7/-29.3 ps (setup and hold under the bound, on the flow's corners) to -56.6/-0.7,
-56.4/+0.3 and -7.7/+5.3 ps, and its next two rounds (-10.2 and -20.2 ps) were taken back.

Results
-------

``make crosstalk`` of commit 7c206bb on run ``a``, the layout of release 1.2, in ps:

========================= ================ ================ ================
Figure                    top-crosstalk-03 -04, run a       -04, run b
========================= ================ ================ ================
lane func setup, x2       +9.8             +16.8            +16.8
lane func hold, x0        +11.5            +10.9            +10.9
lane shift hold, x0       +8.0             +4.6             +4.6
top func setup, x2        -69.7            -10.9            -101.8
top func hold, x0         +3.0             +5.8             -1.1
top shift hold, x0        -5.5             +5.8             -1.1
flat func setup, x2       -60.2            -40.4            -143.7
flat func hold, x0        +3.0             +5.6             -9.1
flat shift hold, x0       +0.0             +5.6             -9.1
top func setup, plain     -4.9             +4.9
========================= ================ ================ ================

Both shift setups pass with more than 4 ns. In run ``a`` the top misses at five endpoints::

    -10.9  reg_wdata[23] -> u_register_port.write_data[23]$_DFFE_PP_/D
     -4.2  reg_wdata[7] -> u_register_port.write_data[7]$_DFFE_PP_/D
     -3.0  req_label[156] -> u_request_stage.lane_label[156]$_DFF_P_/D

The flat run misses at 36 endpoints, all result outputs, first ``res_label[106]`` at -40.4 ps.
The same paths meet by +15.5 ps in the top's own run. Each port's budget counts from the mean
clock arrival at the registers, which the constraints compute in each session: over the
registers of both levels in the flat run, over what the top's run sees as registers, with each
lane a view, in the other. The same output path therefore reads 55.9 ps apart in the two runs. The paths across the lane boundary meet within 8.2 ps: the
worst, -8.2 ps, runs from ``u_update_broadcast.readback_select[1]`` into lane 0, and through
the lanes' pins the requests read +26.8, the winners +9.7, the broadcast -1.4 and the read-back
-8.2 ps (-46.5 and -31.5 ps for winners and broadcast in run top-crosstalk-03).

Per bus at the top, setup x2 and hold x0 in func:

============== ======== ======== ======== ========
Bus            -03      -04      -03      -04
               setup    setup    hold     hold
============== ======== ======== ======== ========
requests       +53.5    +37.1    +47.1    +64.2
request ports  -69.7    -3.0     +3.0     +5.8
winners        +9.6     +28.9    +53.6    +51.3
broadcast      -16.0    +1.2     +46.2    +59.1
read-back      -5.0     +1.2     +54.0    +49.5
results        +2.5     +15.5    +17.0    +27.0
register port  +43.5    -10.9    +18.8    +19.9
top logic      -16.0    -10.9    +17.0    +19.9
============== ======== ======== ======== ========

In the lane, the worst bus is the rest at +16.7 ps of setup and +10.9 ps of hold.

The layout has 45,430 nets at the top (41,807 in the first rebuild), 57.5 pF of its 126.9 pF of
wire capacitance in coupling. 2,350 nets carry the double-spacing rule (1,842 assigned before
global route). Global route ended with three edges over capacity, one track each, as in
release 1.0. Detailed routing with the rounds took 1,116 s. ``top-crosstalk-04.png`` is the
layout, ``top-crosstalk-04-congestion.png`` its congestion map.

Open after three attempts
-------------------------

``tb/pending`` carries the two figures that stay negative, with their paths: the top's func
setup at -10.9 ps and the flat run's func setup at -40.4 ps. What limits them:

- The register port and request inputs have fixed input budgets (600 of 1,334 ps, 235 of
  667 ps) and long wires from their pins at the die's edge, and each round of the repair, once
  routed, moved the whole top by 10 to 50 ps, so the rounds stopped 7.7 ps short on the flow's
  own view.
- The result outputs meet at the top but not in the flat run, whose budget reference differs.
  Closing them there needs the top's repair to time against the flat reference, which its
  session does not have.

Sign-off of run a
-----------------

A whole sign-off of run ``a`` with ``--record`` was stopped after its first twelve checks,
since ``electrical`` failed on slew at 12 pins in both modes at SS, the worst ``rebuffer1070/A``
at 0.3272 ns against the limit of 0.32 ns. Lock, placement, size, structure, design, grid,
crossings, parasitics, slack (42 of 42) and corners had passed. The rounds under the bound
repair timing only, and the route of their last kept round left these slews. The top's flow
therefore repairs limits and timing once more after the rounds (commits f9d05f9 and a2c6988),
and that layout is run top-crosstalk-05.

Not checked
-----------

Run ``b`` was not signed off.
