lane-route-01: memory clocks, registered inputs, route and views
==================================================================

This run takes ``resolver_lane`` from synthesis to the final DEF and GDS and its abstract
views, with the RTL that registers every table-operation input at the pins and reads back
16-bit slices (``readback_data[15:0]``, ``readback_select[3:0]``). The pin script found the new
ports by their names, and the check script passed at placement and on the final DEF.

Memory clocks
-------------

After the tree of lane-place-02 the member banks' read data launched about 280 ps late. The
memories had been hung on one leaf of the register tree after the tree was built, and four of
the five shared ``clknet_leaf_20_core_clk``, whose long wire gave their clock pins a 425 ps
slew. Each memory now gets a buffer of its own, of the leaf cell, fed from the net above a
leaf within 30 um whose flops see the median arrival, and placed beside the memory's clock
pin. The memories are then clocked like one more leaf.

On the first-pass placement, before the RTL change, this alone gave:

===================================== ================ ==================
Figure at SS after the tree           lane-place-02    memory buffers
===================================== ================ ==================
Memory clock arrival                  274 to 454 ps    221 to 230 ps
Memory clock slew                     142 to 425 ps    27 to 32 ps
Flop clock arrival                    168 to 204 ps    199 to 229 ps
Worst setup slack                     -90.5 ps         -10.2 ps
Setup TNS                             -24,684 ps       -48 ps
Hold buffers                          3,149            1,417
===================================== ================ ==================

The remaining -10 ps were the ``slot_window`` input paths, which the RTL change removes.

Stages
------

Every figure is from ``make lane-synth lane-final lane-views`` on 8 threads, which took about
two minutes in all. Slack is at SS
with 5% OCV and the lane's constraints, in ps.

========== ======== ======== ======== ======== =========================================
Stage      Cells    Util.    WNS      TNS      Hold
========== ======== ======== ======== ======== =========================================
Synthesis  31,348   --       (+4)     --       --
Placement  33,509   63.9%    -60.0    -2,345   +20.6
CTS        36,226   66.1%    +5.2     0        +16.3 (SS), +10.0 (flow, both corners)
Global     37,787   67.1%    +3.6     0        +20.0
Final      37,787   67.1%    +6.0     0        +14.5 SS, +12.0 TT, +5.6 FF
========== ======== ======== ======== ======== =========================================

Cells exclude 1,171 taps, 30,970 fill cells and the five memories. Synthesis slack is its own
layout estimate. Placement is timed with ideal clocks and before any timing repair. Its worst
path runs from ``g_bank[0]`` read data through an ``INVx1`` driving a long wire (292 ps slew)
into the staging word, and the repair after the tree closes it. CTS and global-route slack are
from ``make lane-timing`` on placement and global-route estimates, and the final slack is from
the views' sessions on the extracted routed wires.

From the logs::

    Clock net "core_clk" has 7522 sinks; created 496 clock buffers
    Latency 269.4 - 283.8 ps, skew 14.4 ps, largest slew at a register 37.7 ps
    macro clocks: flops 282.7 to 307.4 ps
    macro clocks: g_bank[2].u_bank.u_ram/clk arrival 312.3 ps, slew 45.3 ps
    Inserted 536 buffers; inserted 2012 hold buffers
    shift mode: worst slack min 10.02
    [global route] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [detailed route] Number of violations = 3459, 624, 161, 42, 16, 0

After routing, with extracted wires, the memories' clock pins sit 3 to 11 ps after the latest
flop at SS (flops 232 to 263 ps, memories 266 to 274 ps, slew 38 to 46 ps), and likewise at TT
(flops 162 to 187 ps, memories 188 to 193 ps) and FF (flops 122 to 144 ps, memories 142 to
148 ps). The worst hold into a memory pin is +98.8 ps at SS, +46.8 ps at TT and +16.6 ps at FF,
after its own hold requirement.

The global route ends with three gcell edges one track over the capacity that the 25% layer
adjustment leaves, with none short of real tracks. The router stops its congestion rounds
there, also when given 100 rounds, and the detailed router finished with no violation.

Scan-enable slew
----------------

The first routed run failed the sign-off slew check on one net of the scan-enable buffer tree
(``rebuffer601/Y``, an ``INVx1`` driving ten inverters)::

    fail slew/func/SS: 11 pins over; worst rebuffer3206/A 0.4256 ns (at most 0.32)

Case analysis makes ``scan_en`` and ``test_mode`` constants, so the flow's repairs never saw
their nets. A script after global route now lifts the case analysis for one ``repair_design``
with 20% slew and load margins, which resized 7 cells and added 4 buffers, and then reads the
functional constraints back. The figures above are from the run with that script.

Sign-off
--------

``signoff run signoff/resolver_lane.toml --only slack,electrical --out build/signoff/lane-slack``
does not run on the lane's configuration::

    OPEN  slack        0 of 1 items passed, 0 s
            error run: macro thermal_sensor: there is no file (no lef given)
    OPEN  electrical   0 of 1 items passed, 0 s
            error run: macro thermal_sensor: there is no file (no lef given)

The configuration lists the sensor for the top's bench with its model only, and these checks
want a LEF for every macro. The same run on a copy of the configuration under ``build/`` that
adds the sensor's LEF and Liberty views gave::

    FAIL  electrical   13 of 14 items passed, 92 s
            fail pending/*: nothing fails under the pending row resolver_lane:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 92 s
            fail pending/*: nothing fails under the pending row resolver_lane:slack: remove the row
    figures: period_ns=0.667 setup_slack_ns=0.01516 hold_slack_ns=0.00766

Every timing and electrical item passed there, and only the open-item rows for the two checks
are now stale. The early run on the placement (``--early build/resolver_lane/place.def``)
passed all five of its checks (lock, placement, exceptions, constrained, sdc).

Scan shift
----------

The functional mode holds ``scan_en`` at 0, so the flops' scan inputs are timed in shift mode
only. The script after the tree now repairs hold with the shift-mode constraints too, before
the functional constraints are read back. Shift-mode hold on the final database, from
``make lane-timing LANE_STAGE=6_final LANE_MODE=shift`` (global-route estimates), is +20.0 ps at
SS and +10.1 ps at FF. Sign-off's shift mode (the configuration copy above) found the worst
hold on scan paths from a flop's output into the next scan input: +15.6 ps at SS, +12.8 ps at
TT and +7.7 ps at FF (``index_stage1[9]`` into ``g_entry[19].last[8]``). Global-route repair
runs in the functional mode alone, so shift hold is not repaired again after the tree.

Views
-----

``make lane-views`` writes ``resolver_lane.lef``, ``resolver_lane.gds`` and
``resolver_lane_SS.lib``, ``_TT.lib`` and ``_FF.lib`` under ``build/resolver_lane/views``. Each
corner is written in a session of its own from the extracted wires, with the constraints'
``timing_views`` switch, so that no port carries the driving cell into the arcs.

Repeatability
-------------

The same targets run again from a clean clone of the repository (``make lane-synth``, 3 s,
``make lane-final``, 95 s, ``make lane-views``, 10 s) gave the same netlist and the same clock
tree, but the timing repair after the tree differed: worst setup +18.9 ps after the tree
(+5.2 ps above), 1,930 and 790 hold buffers (2,012 and 849 above), eight gcell edges one track
over the adjusted capacity (three above), and no router violation. Its final slack from the
views' sessions was +6.5 ps setup at SS, and hold +2.9 ps at SS and +0.5 ps at TT and FF. The
worst hold there runs from ``req_label[4]`` into ``label_stage0[4]``, which the views' sessions
time without the ports' driving cell. Two repeats of the clone's tree stage agreed exactly, so
the repair differs between checkouts for a reason not yet found, and the figures in this
record can move by some ps from one checkout to another.

.. image:: lane-route-01.png

Not checked here: DRC and LVS of the GDS, equivalence of the routed netlist, the views against
the layout (only their own sessions' slack was read), and IR drop. The memory timing rests on
the abstract SRAM models, so every slack figure here is an estimate. Hold repair took 2,861
buffers in all for 7,522 flops, which has not been broken down by path kind.
