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
slew. Each memory now gets a ``BUFx12f`` of its own beside its clock pin. It is fed from the
net above the nearest leaf of the free-running tree (no clock gate between it and
``core_clk``) whose output is at least 40 ps before the median flop, and further buffers are
added in series until the memory is within 20 ps of that median. Most free-running leaves
drive the RTL's clock gates and are early by the gates' delay, which the series buffers make
up. In all, 25 buffers clock the five memories.

A first version chose the leaf by distance and arrival alone and fed memories from below
clock gates, which the equivalence check after the tree reported. A second one, limited to
free-running leaves but without series buffers, left two banks 85 ps early and three up to
45 ps late with 77 ps of slew. Neither is in the figures below.

=================================== ================ ================
Figure at SS after the tree         lane-place-02    lane-route-01
=================================== ================ ================
Memory clock arrival                274 to 454 ps    276 to 288 ps
Memory clock slew                   142 to 425 ps    32 to 34 ps
Flop clock arrival                  168 to 204 ps    283 to 308 ps
Worst setup slack                   -90.5 ps         +5.8 ps
Setup TNS                           -24,684 ps       0
Hold buffers after the tree         3,149            1,850
=================================== ================ ================

The lane-route-01 column also has the registered inputs, which removed the ``slot_window``
paths of lane-place-02.

Stages
------

Every figure is from ``make lane-synth lane-final lane-views`` on 8 threads, which took about
two minutes in all. Slack is at SS with 5% OCV and the lane's constraints, in ps.

========== ======== ======== ======== ======== =========================================
Stage      Cells    Util.    WNS      TNS      Hold
========== ======== ======== ======== ======== =========================================
Synthesis  31,348   --       (+4)     --       --
Placement  33,509   63.9%    -60.0    -2,345   +20.6
CTS        36,502   66.3%    +5.8     0        +16.2 (SS), +10.0 (flow, both corners)
Global     37,499   66.9%    +7.3     0        +18.2
Final      37,499   66.9%    +4.3     0        +7.9 SS, +5.4 TT, +2.9 FF
========== ======== ======== ======== ======== =========================================

Cells exclude 1,171 taps, 31,152 fill cells and the five memories. Synthesis slack is its own
layout estimate. Placement is timed with ideal clocks and before any timing repair. Its worst
path runs from ``g_bank[0]`` read data through an ``INVx1`` driving a long wire (292 ps slew)
into the staging word, and the repair after the tree closes it. CTS and global-route slack are
from ``make lane-timing`` on placement and global-route estimates, and the final slack is from
the views' sessions on the extracted routed wires, which time the ports without their driving
cell.

From the logs::

    Clock net "core_clk" has 7522 sinks; created 496 clock buffers
    Latency 269.4 - 283.8 ps, skew 14.4 ps, largest slew at a register 37.7 ps
    macro clocks: flops 282.7 to 308.1 ps
    macro clocks: g_bank[0].u_bank.u_ram/clk arrival 287.9 ps, slew 32.4 ps
    macro clocks: u_header.u_ram/clk arrival 276.2 ps, slew 33.6 ps
    Inserted 783 buffers; inserted 1796 and 54 hold buffers
    shift mode: worst slack min 10.04
    [global route] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    [detailed route] Number of violations = 0

After routing, with extracted wires, the memories' clock pins sit inside the flops' range at
every corner:

====== =================== =================== ============ ===================
Corner Flops (ps)          Memories (ps)       Slew (ps)    Worst memory hold
====== =================== =================== ============ ===================
SS     233 to 267          236 to 245          32 to 33     +111.0 ps
TT     163 to 189          171 to 177          22 to 24     +51.3 ps
FF     123 to 147          133 to 140          17 to 19     +17.2 ps
====== =================== =================== ============ ===================

The memory hold slack is after each memory's own hold requirement.

The global route ends with six gcell edges one track over the capacity that the 25% layer
adjustment leaves, with none short of real tracks. The router stops its congestion rounds
there, also when given 100 rounds, and the detailed router finished with no violation.

Scan-enable slew
----------------

The first routed run failed the sign-off slew check on one net of the scan-enable buffer tree
(``rebuffer601/Y``, an ``INVx1`` driving ten inverters)::

    fail slew/func/SS: 11 pins over; worst rebuffer3206/A 0.4256 ns (at most 0.32)

Case analysis makes ``scan_en`` and ``test_mode`` constants, so the flow's repairs never saw
their nets. A script after global route now lifts the case analysis for one ``repair_design``
with 20% slew and load margins, which resized 5 cells and added 1 buffer, and then reads the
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

    FAIL  electrical   13 of 14 items passed, 109 s
            fail pending/*: nothing fails under the pending row resolver_lane:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 109 s
            fail pending/*: nothing fails under the pending row resolver_lane:slack: remove the row
    figures: period_ns=0.667 setup_slack_ns=0.012117 hold_slack_ns=0.007534

Every timing and electrical item passed there, and only the open-item rows for the two checks
are now stale. The early run on the placement (``--early build/resolver_lane/place.def``)
passed all five of its checks (lock, placement, exceptions, constrained, sdc).

Scan shift
----------

The functional mode holds ``scan_en`` at 0, so the flops' scan inputs are timed in shift mode
only. The script after the tree now repairs hold with the shift-mode constraints too, before
the functional constraints are read back. Shift-mode hold on the final database, from
``make lane-timing LANE_STAGE=6_final LANE_MODE=shift`` (global-route estimates), is +18.2 ps at
SS and +11.1 ps at FF. Sign-off's shift mode (the configuration copy above) found the worst
hold at +11.9 ps at SS and +10.1 ps at TT, on a scan path from a flop's output into the next
scan input (``pair_key[237]`` into ``g_entry[17].start[6]``), and +7.5 ps at FF on an input
(``update_data[55]`` into ``load_data[55]``). Global-route repair runs in the functional mode
alone, so shift hold is not repaired again after the tree.

Views
-----

``make lane-views`` writes ``resolver_lane.lef``, ``resolver_lane.gds`` and
``resolver_lane_SS.lib``, ``_TT.lib`` and ``_FF.lib`` under ``build/resolver_lane/views``. Each
corner is written in a session of its own from the extracted wires, with the constraints'
``timing_views`` switch, so that no port carries the driving cell into the arcs.

Clean checkout
--------------

The same targets from a clean clone of the repository took 3 s (``make lane-synth``), 92 s
(``make lane-final``) and 8 s (``make lane-views``), and gave the same final placement and the
same slack at every corner as the run recorded here.

.. image:: lane-route-01.png

Not checked here: DRC and LVS of the GDS, equivalence of the routed netlist, the views against
the layout (only their own sessions' slack was read), and IR drop. The memory timing rests on
the abstract SRAM models, so every slack figure here is an estimate. Hold repair took 2,688
buffers in all for 7,522 flops, which has not been broken down by path kind.
