Clock balance between the levels: runs top-clock-01 to top-clock-10
=====================================================================

Flat timing of top-route-21 on sign-off's extraction missed setup at the request inputs by
7.9 ps (SS) and hold at the result outputs by 4.7 ps (FF). The port budgets count from the mean
clock arrival over every register, and in the flat run the lanes' 60,816 registers were clocked
29.6 ps later on average than the top's 6,095 at SS (656.5 against 626.9 ps). These runs found
the causes and balanced the two levels. Each is ``make top-final`` from the netlist of the
current lane views in a folder of its own, with 4 to 8 threads. The figures in the table are
flat timing of the routed top and eight lane netlists on the flow's own extraction of the top
and sign-off's extraction of the lane (``flow/anycast_resolver/report_clocks.tcl`` and the
flat timing script), so they are comparable with each other but not with sign-off's figures.
They rest on the typical-only fakeram views and are estimates.

Causes
------

Two causes lay behind the 30 ps, and both showed in flat timing of top-route-21:

- The lanes did not take the same time from their pin to their registers. Lanes 1 to 3 read
  316, 313 and 296 ps of insertion at SS, the others 272 to 278 ps. Their pins were driven by
  small leaf cells (a CKINVDCx5p33 for lane 1), whose nets the tree builder had given its rule
  of double width and spacing. Held to that rule and to M5 to M7, the router took the hop from
  the leaf beside lane 1's pin up to M7 and 42 um back through the centre channel. The pin then
  saw 74 ps of slew, and the lane's own 55 um clock wire to its root buffer slowed it further.
- The tree builder balanced each lane pin by the lane's timing view, and the balance it reached
  matched the view's earliest clock path (210 to 215 ps at SS), which lies 60 ps ahead of the
  lane's registers (the view's longest path, 268 to 276 ps, stands within 8 ps of the lanes'
  mean insertion in flat timing). With no limit on skew it also spent some of it on timing.

Fix
---

After the tree is built (``flow/anycast_resolver/lane_clock_balance.tcl``, sourced by the top's
post-CTS step):

1. The cell that drives each lane pin becomes a strong one of the same function (BUFx16f or
   CKINVDCx16), its net loses the rule and is routed as a plain net, and both are kept from
   later repairs. Every lane then read 267 to 268 ps of insertion at SS and 145 to 146 ps at FF.
2. Each branch of the tree that holds no lane gets one buffer at its start, sized by trial
   over the whole set, until the top's registers lie 26 ps before the lanes by the views in
   the placed estimate. The offset is what the view's longest path and the routed wires add
   against the placed estimate: 22.6 ps in top-clock-03 and 26.1 ps in top-clock-10. At this
   top the branches without a lane start at five nets near the root, so five buffers suffice.

Moving each lane's feed up its own branch instead, and padding lanes that came out early, was
tried in top-clock-09. It met flat timing on average but left the lanes 90 ps apart once
routed, since the placed estimate of a long clock wire to a moved feed is poor. A latency on
the lane pins that the tree builder builds as skew (top-clock-06 to 08) delayed the whole top
tree by 65 to 100 ps and raised the hold buffers to 9,500, and a tree with no skew on purpose
(top-clock-05) raised them to 4,900 without balancing the lanes.

Results
-------

Mean clock arrival of each level in flat timing (ps); the gap is the lanes' mean less the
top's core_clk registers, and slack is flat timing's worst setup at SS and worst hold at FF.
Hold buffers count the top's cells that hold repair added.

============== =================================== ========== ========== ======= ====== ======
Run            Change                              Gap SS     Gap FF     Setup   Hold   Hold
                                                                                        buffers
============== =================================== ========== ========== ======= ====== ======
top-route-21   as signed off                       +20.3      +10.2      -9.0    +2.3   8,424
top-clock-01   own driver before the tree, at pin  +40.9      +23.2      -25.6   -1.8   5,040
top-clock-03   leaf driver sized up, plain hop     +30.7      +13.3      -28.8   -3.7   3,587
top-clock-05   03, tree with no skew on purpose    +35.8      +20.1      -22.8   -12.2  4,864
top-clock-06   05, lane pin latency -40 ps built   +2.3       +5.4       +8.8    +7.1   6,123
               as skew, lanes padded
top-clock-07   03, lane pin latency -20 ps built   -29.0      -13.3      -9.3    -7.7   9,510
               as skew
top-clock-09   03, lanes moved up their branches   -20.4      -11.8      +13.2   +7.1   4,261
               and padded (lanes 92 ps apart)
top-clock-10   03, branches without a lane         -9.2       -4.9       +16.4   +7.1   3,769
               delayed (offset 20 ps)
============== =================================== ========== ========== ======= ====== ======

Runs top-clock-02, 04 and 08 were stopped or repeated another (08 equals 07 with the skew
limit set, and gave the same layout). Every run routed with no router violation.

The offset was then set to 26 ps (top-clock-11, the flow of the checkout at 4 threads). On
sign-off's extraction its lanes' registers still came 7.9 ps after the top's at SS, and flat
timing missed setup by 6.6 ps at one request input, ``req_hash[65]``. Hold repair had turned
that port's buffer into a delay cell (``HB1xp67``), which drove the 100 um wire to the request
register with 233 ps of slew. Run top-route-22 aims the top 18 ps before the lanes, holds the
request ports' buffers from repairs so that hold padding goes beside the registers, and routes
the winners and requests with double spacing (run top-crosstalk-01). Flat timing of
top-route-22 on sign-off's extraction of both levels (``make flat-timing``):

======================== ============== ============== ============== ==============
Figure                   top-route-21   top-clock-11   top-route-22   top-route-22
                         SS             SS             SS             FF
======================== ============== ============== ============== ==============
mean, top core_clk       626.9 ps       560.2 ps       571.5 ps       326.8 ps
mean, lanes              656.5 ps       568.1 ps       565.8 ps       324.0 ps
gap, lanes less top      +29.6 ps       +7.9 ps        -5.7 ps        -2.8 ps
worst setup (func)       -7.9 ps        -6.6 ps        +18.1 ps       --
worst hold (func)        --             +20.1 ps       +12.7 ps       +7.1 ps
======================== ============== ============== ============== ==============

Every one of the six runs (``func`` and ``shift``, setup at SS, hold at SS and FF) passes, and
no path across a lane boundary is among the 20 worst of any run. The worst path through each
interface group of the lanes, in ``func``:

============ ========== ========= =========
Group        Setup SS   Hold SS   Hold FF
============ ========== ========= =========
requests     +79.1 ps   +130.2 ps +42.2 ps
winners      +48.7 ps   +102.2 ps +37.2 ps
broadcast    +60.5 ps   +103.1 ps +39.6 ps
read-back    +75.4 ps   +99.4 ps  +53.5 ps
scan         +246.5 ps  +104.8 ps +64.1 ps
reset        +174.0 ps  +176.7 ps +76.5 ps
============ ========== ========= =========

The top's hold buffers fell from 8,424 in top-route-21 to 3,370 in top-route-22.

The tree of ``reg_clk`` is delayed at its root to the mean of ``core_clk`` as before
(``flow/common/top_post_cts.tcl``). Its delay cells are buffers without wire, which scale from
SS to FF more than the long trunks of ``core_clk`` do, so the gap between the two clocks'
registers changes sign between the corners when the chain ends at the mean: in top-clock-10
the mean of ``reg_clk`` lay 13.7 ps after that of ``core_clk`` at SS and 7.6 ps before it at FF.
The chain now stops one buffer short of the mean. ``make top-clock-report`` (the top's
registers alone, midway between early and late, on the flow's extraction) reads:

================================== ================= =================
Figure                             top-route-21      top-route-22
================================== ================= =================
reg_clk before core_clk, SS        16.1 ps           13.5 ps
reg_clk before core_clk, FF        30.1 ps           21.3 ps
hold buffers, reg_clk to core_clk  926, 76.7 um2     633, 49.1 um2
hold buffers, core_clk to reg_clk  27, 1.6 um2       272, 21.5 um2
worst setup reg_clk to core_clk    +5.3 ps           +48.5 ps
worst setup core_clk to reg_clk    +56.8 ps          +68.9 ps
worst hold reg_clk to core_clk FF  +62.5 ps          +22.1 ps
worst hold core_clk to reg_clk FF  +39.5 ps          +48.0 ps
================================== ================= =================

The hold buffers counted are those on any path between the two clocks, so a buffer that a path
to another register needed is counted too. In top-route-22 the worst path each way has at
least 22 ps in hand. The gap of 13 to 21 ps that stays is that of one
chain buffer and of the corners' different scaling; a delay built from wire as well as cells
would close it and was not tried.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``9beb74d`` (build folder
empty, 74 minutes) rebuilt both levels, and their DEF and GDS equal those of the checkout's
build byte for byte (top DEF sha256 ``de4ff5c2...``, lane DEF ``6481f787...``). Sign-off:

=================================== =================== ===================
Figure                              lane-signoff-04     top-route-22
=================================== =================== ===================
verdict                             SIGNOFF PASS (28)   SIGNOFF PASS (29)
setup at SS                         +18.9 ps            +12.1 ps
hold, all modes and corners         +7.1 ps             +9.6 ps
port register skew                  22.6 ps             27.3 ps
static drop, worst rail             0.68%               1.62%
power                               46.2 mW             386.4 mW
mutants, all and control            97%, 95%            97%, 90%
=================================== =================== ===================

The own checks that followed all passed: scan shift of 2 lane and 16 top chains, the
four-state run, flat timing (6 of 6 runs), SLVT share (17.4% and 16.1%), channels, the top
floorplan check (40 checks), sensor supply drop (0.07% and 0.08%) and the lane floorplan check.
The first attempt had passed ``--release`` and ``--record`` together, which the command refuses.
The ``--release`` runs and ``make handoff`` of this commit were not made. Timing, power and drop
rest on the abstract SRAM models and are estimates.
