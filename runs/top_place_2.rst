Top placement trial 2
=====================

The top was taken from synthesis to global routing at 667 ps with the project's constraints
in the functional mode (``constraints/anycast_resolver.sdc``, 5% derates, port budgets from
the mean clock arrival), with scan flops stitched into the sixteen chains and with the lane's
own routed abstract and SS Liberty in place of the stand-in::

    make top-synth top-floorplan top-place top-cts top-grt \
      TOP_RTL_ROOT=<RTL snapshot> LANE_VIEWS=<copy of build/resolver_lane/views>

Every run used a copy of the lane's views taken when they were written, because the lane
was being rerouted at the same time. The lane abstract is 148.82 x 91.80 um, and its Liberty
gives a clock insertion of 205 to 324 ps at SS. The member bank positions came from the
lane's routed DEF, which put the sensor 6.4 um from the bank centroid.

=========== ======================================= =========================================
Run         RTL                                     Lane views
=========== ======================================= =========================================
top-2a      lane with 16-bit read-back, top before  routed lane, first views
            its read-back change (16 of 64 bits
            wired, ``readback_select`` open)
top-2b      both levels with 16-bit read-back,      routed lane, second views
            registered ready outputs, two-stage
            register read
top-2c      as top-2b                               as top-2b, with reg_clk delayed at its
                                                    root after the tree
top-2d      as top-2c, scan and test pins under     as top-2b
            lane 4 (``TOP_TEST_PINS=lane4``)
top-2e      as top-2c, with the hanging scan        as top-2b
            buffers removed
=========== ======================================= =========================================

Scan
----

``scan_swap.tcl`` swaps every plain flop for its scan twin after the floorplan (5,448 in
top-2b; the six reset synchronizer flops keep their asynchronous clear).
``top_scan_stitch.tcl`` runs after the final global placement. It shares the flops of each
clock among the chains by their distance to the way from the chain's ports to its lane,
moves the chain's first and last flop beside its ports and the lane entry and exit flops
beside the lane's scan pins, and lets detailed placement make them legal. reg_clk (422
flops) and sensor_ref_clk (23) sit at the end of each chain, the sensor's between two
halves of reg_clk so that the chain only crosses between synchronous clocks or along the
bounded sensor handshake. Every change of clock has a lockup latch (56 in all). No chain
starts or ends on a synchronizer's first stage. The scan ports moved to the foot of the
centre channel, beside the end flops.

``make top-scan-check`` (``flow/floorplan/top_scan_check.py``) follows each chain through
buffers on the placed DEF of top-2e. After legalization the first flops lie 13 to 33 um
(Manhattan) from their ``scan_in`` pins, the last 10 to 33 um from their ``scan_out`` pins,
and the flops before and after a lane 3 to 29 um from its outline. It fails above 40 um, and
was seen to fail with a limit of 10 um (chain 15, head 32.6 um away).

The scan port paths, at -460.7 ps in trial 1, were met at placement in every run. After the
tree, top-2a still had -48.0 ps from ``u_srgb_lookup.arrival_index[65]`` to ``scan_out[0]``.

Timing
------

Slack at SS in ps, functional mode:

======================== ========== =========== =========== ========== ========== ========== ==========
Figure                   Trial 1    2a placed   2b placed   2b CTS     2b global  2c CTS     2c global
                         repaired   repaired    repaired    repaired   route      repaired   route
======================== ========== =========== =========== ========== ========== ========== ==========
WNS                      -460.7     -28.8       -0.9        -115.5     -236.6     -97.6      -119.0
TNS                      -4,435     -374.3      -5.2        -21,964    -28,609    -8,727     -30,851
Hold WNS                 --         +0.9        +1.9        +1.2       +6.1       +3.0       +3.8
reg_clk WNS              --         +135.7      +113.5      -115.5     -236.6     +68.0      -71.6
Scan port paths          -460.7     met         met         met        met        met        -37.5
======================== ========== =========== =========== ========== ========== ========== ==========

Placement is near closure: the two endpoints left at top-2b run from
``u_lane0/update_error`` into the broadcast's control, 0.9 ps short. The clock tree then
costs about 100 ps. The tree builder reported these latencies:

============== ==================== ========
Clock          Latency              Skew
============== ==================== ========
core_clk       282.7 to 546.7 ps    264.0 ps
reg_clk        322.2 to 326.8 ps    4.6 ps
sensor_ref_clk 228.6 to 230.7 ps    2.1 ps
============== ==================== ========

The core tree is balanced against the lanes' insertion, which puts the top's own core_clk
flops about 200 ps later than those of reg_clk. reg_clk is divided from core_clk and timed as
synchronous, so every path between the two loses that difference. At global route the
worst paths are all such crossings::

    slack(ps) stages   start -> end
      -236.6     9   u_update_broadcast.readback_words[254]$_DFFE_PP_/QN -> u_register_port.gen_operation_data[7].word[30]$_DFFE_PP_/D
      -172.0    16   u_core_reset_sync.hold_stage[1]$_DFF_P_/QN -> u_register_port.reg_bvalid$_DFFE_PP_/D
      -163.3    16   u_register_port.reg_rdata[8]$_DFFE_PP_/QN -> reg_rdata[8]
      -104.5    15   u_lane0/update_done -> u_update_broadcast.state[2]$_DFFE_PP_/D

The scan paths between clocks add to the list. In the functional mode ``scan_en`` is held at
0, but the scan input check of the flop is still timed, so a lockup latch on reg_clk into a
core_clk flop shows up to -218 ps in top-2a. These paths carry no functional data.

For top-2c, ``top_post_cts.tcl`` measures the mean arrival of both clocks after the tree and
puts buffers at the reg_clk root until the gap is under 15 ps::

    reg_clk delay: core_clk arrives 200.7 ps after reg_clk
    reg_clk delay: 5 buffers, gap 43.5 ps
    reg_clk delay: 6 buffers, gap 12.0 ps

After the tree reg_clk then meets with 68 ps to spare, the total falls from -21,964 ps to
-8,727 ps, and no scan path through a lockup latch fails. What is left at global route is
the lanes' completions into the broadcast's control, the core reset to the lanes and
read-back capture::

    slack(ps) stages   start -> end
      -119.0    16   u_lane7/update_error -> u_update_broadcast.slice_count[0]$_DFFE_PP_/D
      -100.7    18   u_core_reset_sync.hold_stage[1]$_DFF_P_/QN -> u_lane0/core_rst_n
       -94.4    16   u_lane0/update_done -> u_update_broadcast.state[2]$_DFFE_PP_/D
       -86.9    16   u_lane4/readback_data[13] -> u_update_broadcast.readback_words[45]$_DFFE_PP_/D
       -37.5     7   u_request_stage.lane_hash[76]$_DFF_P_/QN -> scan_out[11]

The completions need a register at their arrival before they reach the control, and the
core reset to the lanes needs a register near each lane. The scan output path of chain 11
comes from a tail flop whose other loads hold it away from the port.

Congestion
----------

Global routing used 17.7% of M2 to M7 in top-2b and left 15 gcell edges over capacity, with an overflow of 3,759 tracks, all but 6 of the 1,222 overflowing gcells in the
centre channel between y 90 and y 191. top-2c left 16 edges, 2,629 tracks and 893 of its 895
overflowing gcells in the channel. The map below is that of top-2e. The tightest area is the channel's mouth under the
shared slot, at 118% of what detailed routing can fill. Trial 1 had 11 edges there. The
read-back bus is now 16 bits, so the floorplan counts 406 signals for the 729 usable tracks
of the channel (56%), yet the router still overflows at the mouth, where every signal for
lanes 3, 4, 6 and 7 and the scan chains turns out of the shared slot. The review's
condition for the centre channel, no overflow, is not met.

.. image:: top_grt_congestion_2.png

The scan chains add about 40 wires to the channel, two for each chain between its end flops
at the foot and the shared slot, and those of the lanes beside it. top-2d put the scan and
test pins on the south edge under lane 4, beside the register port, so that their wires
rise over lanes 4 and 3 on M7. The overflow fell from 2,629 to 1,477 tracks (727 gcells, 15
edges, all in the channel), but the chain ends then lie about 190 um from their ports, and
the scan port paths failed by up to -323.6 ps at global route (``scan_out[1]``), with hold at
-30.9 ps. The default stays at the channel's foot, and the channel needs a fix of its own:
the winners of lanes 3 and 4 are planned over lane 3 on M7 but take the channel, and the
lanes' pins along the channel add their escapes to the through traffic of lanes 4 and 7.

Hanging buffers
---------------

Timing-driven global placement buffers the long nets from the scan ports to the lanes before
the chains are stitched. In top-2a to top-2d the stitch left those buffers behind, with no
load on the scan input side and no driver on the scan output side. From top-2e on, the
stitch removes them (134 cells). top-2e reached:

======================== ========== ========== ==========
Figure                   Placed     CTS        Global
                         repaired   repaired   route
======================== ========== ========== ==========
WNS                      -6.2       -108.1     -185.4
TNS                      -24.9      -7,961     -37,564
Hold WNS                 +0.8       +1.1       +11.6
======================== ========== ========== ==========

Its global route overflowed by 2,531 tracks in 945 gcells, all in the centre channel. A first
try of the same run stopped on the router's capacity check, which gives the size of the
problem: 1,072 nets had to cross the edge of the area from (148.2, 98.6) to (160.7, 189.8) um,
against 1,036 tracks that the router counted across it at its settings.

That is more than twice the 406 signals that the floorplan counts for the channel, so the
count itself must be redone with the placed netlist before the channel is resized or the
pins are moved. Global routing now keeps going past congestion
(``GLOBAL_ROUTE_ARGS`` with ``-allow_congestion``), so that each trial leaves its map. At
global route the worst paths of top-2e are the completions of lane 7 into the broadcast
(-181.1 ps), a register write from ``reg_wdata[16]`` (-185.4 ps, 23 stages, detoured round
the channel) and ``scan_out[1]`` (-51.1 ps).

Early sign-off
--------------

``signoff run signoff/anycast_resolver.toml --early build/anycast_resolver/place.def`` on
top-2a passed lock, placement (taps), sdc and exceptions and failed constrained: the 32
``readback_select`` pins of the lanes were unconstrained because that RTL left them open.
On top-2b, and again on the placed DEF of top-2e, every check of the early run passed::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL anycast_resolver (not signed off): 5 passed

Not done
--------

No detailed routing, no fast corner, no drop analysis and no flat timing were run. Nothing was
checked in the shift mode. Figures resting on the SRAM models inside the lane are
estimates.
