Top crosstalk: run top-crosstalk-01
===================================

Sign-off times ``anycast_resolver`` on an extraction that counts every coupling capacitance
as grounded, and the top's layout runs with the layout tool's crosstalk repairs off (see
*Setup: the crosstalk cures* in the record of runs top-route-12 to 21). This run measures how
much of the top's wire capacitance is coupling to other signal nets, times the worst case of
that coupling, and tries a routing rule with wider spacing on the long lane buses. Timing
rests on the abstract SRAM models inside the lanes' views and on the sensor's data-sheet views,
so every slack here is an estimate.

Extraction
----------

The final database of top-route-21 was extracted by the layout tool with the kit's
``rcx_patterns.rules``, neighbours searched 10 tracks wide and every coupling of 0.01 fF or
more kept::

    extract_parasitics -ext_model_file rcx_patterns.rules -cc_model 10 -coupling_threshold 0.01

Of 123.8 pF of wire capacitance on 43,658 nets, 60.6 pF (49%) is coupling between signal nets.
Timing on this SPEF, read before the constraints (``::clock_tree_built`` set and
``SDC_MODE=func``), gives +5.3 ps of setup at SS and +10.9 ps of hold at FF, the flow's own
final figures for top-route-21. The share below is coupling over the net's wire capacitance
(pin loads are not counted), and ``tests/flow/coupling_share.py`` computes it from the SPEF,
takes lengths and layers from the DEF of the same database and the worst slack at each net's
driver from the timing runs. It sorts each net into a bus by the lane pin or port that it
reaches, and follows repeaters, so that each buffered piece of a long wire stays in its bus.

Nets of 20 um or more with the largest share (top-route-21):

========== =========== ====== ======= ============ ================================ ====== ======
Net        Bus         Share  Length  Layers       Driver to receiver               Setup  Hold
========== =========== ====== ======= ============ ================================ ====== ======
_06338_    winners     84.8%  33.8 um M3           u_lane5/winner_index[8] to       +145.6 +126.3
                                                   INVx2
_07007_    requests    84.6%  44.0 um M5           INVx1 to BUFx2                   +146.9 +148.8
net15204   winners     84.6%  44.5 um M3           BUFx3 to INVx2                   +89.8  +182.6
_06926_    requests    83.7%  66.7 um M5 93%, M3   INVx2 to u_lane5/req_neighbor[1] +188.4 +118.5
net2677    broadcast   83.4%  29.3 um M3           INVx3 to INVx3                   +58.2  +131.1
net3791    read-back   83.2%  62.5 um M3           INVx3 to INVx4                   +160.6 +111.5
net1870    requests    82.1%  63.9 um M3 86%, M5   INVx2 to u_lane3/req_hash[10]    +144.4 +138.9
========== =========== ====== ======= ============ ================================ ====== ======

The top of the list is all repeater segments of 30 to 70 um on M3 and M5, and 96 to 99% of
the coupling of each of the nets above is to other bits of its own bus, which switch on the
same clock edge. Per bus (slack in ps, worst at any driver of the bus, setup at SS and hold
at FF):

============== ===== ====== ====== ======== ====== =====
Bus            Nets  Median Worst  Longest  Setup  Hold
============== ===== ====== ====== ======== ====== =====
requests       632   47.2%  84.6%  139.4 um +79.3  +29.7
request ports  2691  24.8%  82.9%  150.6 um +7.5   +31.9
winners        1273  52.5%  84.8%  158.4 um +9.9   +60.9
broadcast      1832  50.1%  83.4%  169.8 um +10.7  +36.5
read-back      496   48.3%  83.2%  178.1 um +62.4  +52.2
results        608   13.1%  68.9%  91.4 um  +37.2  +39.1
register port  352   20.6%  80.3%  319.0 um +116.7 +25.0
scan           1883  32.6%  82.2%  173.0 um +56.8  +16.7
clocks         729   22.6%  69.2%  219.9 um
top logic      33129 37.3%  82.3%  193.3 um +5.3   +10.9
============== ===== ====== ====== ======== ====== =====

Requests are the nets at the lanes' request pins and the repeaters before them, request ports
the nets from the request pins at the notch to the top's request registers, with their hold
buffers. Clock nets show no slack, since the slack at a clock driver is that of the paths its
registers launch.

Timing exposure
---------------

The first estimate is a worst-case Miller factor: the coupling of each net counts twice for
setup at SS, as if every neighbour switched the other way, and not at all for hold at FF
(``read_spef -coupling_reduction_factor 2`` and ``0``). Applied to one bus at a time, the
others as extracted, it gives (top-route-21):

============== ======== ===================== =====================
Bus            Coupling Setup                 Hold
============== ======== ===================== =====================
requests       2633 fF  +79.3 to -67.9 ps     +29.7 to +29.4 ps
request ports  1898 fF  +7.5 to -74.6 ps      +31.9 to -12.3 ps
winners        7180 fF  +9.9 to -100.2 ps     +60.9 to +32.3 ps
broadcast      8886 fF  +10.7 to -113.0 ps    +36.5 to +33.9 ps
read-back      2576 fF  +62.4 to -76.8 ps     +52.2 to +40.4 ps
results        439 fF   +37.2 to +22.1 ps     +39.1 to +34.3 ps
register port  1300 fF  +116.7 to -53.7 ps    +25.0 to +19.3 ps
============== ======== ===================== =====================

On every data net at once (clock nets as extracted) the top misses setup by 120.3 ps, on the
broadcast from ``u_update_broadcast.update_data[46]`` to lane 0, a chain of ten repeaters
with loads of up to 25.8 fF, and hold by 12.3 ps, from the request ports to
``u_request_stage.lane_label``. With the clock nets doubled and dropped as well the figures
are -143.9 ps and -9.0 ps.

The second estimate is the layout tool's own timing mode that counts coupling, which weighs
each net's coupling by the timing windows of its neighbours. It was run with only its
crosstalk terms on, and a control run with those off reproduced +5.3 ps and +10.9 ps. It
reads -455.9 ps of setup, on the broadcast from ``update_op[1]`` to lane 0, and -27.8 ps of
hold. Its terms are described by the tool only in outline, and no sign-off of this project
counts crosstalk, so this figure is an upper estimate that nothing here confirms.

Both estimates say the same thing. The long buses between the lanes and the shared slot hold
about half their capacitance in coupling, mostly between their own bits, and a worst-case
pattern on them costs 80 to 150 ps of setup. Hold is exposed only at the request ports,
whose hold margin rests partly on coupling capacitance that a quiet or same-direction
neighbour would not load.

Wider spacing for the buses
---------------------------

``flow/anycast_resolver/bus_spacing.tcl`` creates a non-default rule with double spacing on
M3 to M7 and assigns it, before global routing, to every net of a chosen bus with a pin span
of 25 um or more. It finds the nets by walking from the lane pins through the repeater
chains. The layout tool has no command for shield wires, so spacing is the only cure tried.
The script is not part of the flow. To try it, source it at the end of
``flow/anycast_resolver/pre_global_route.tcl``; ``BUS_SPACING_BUSES`` names the buses
(default ``winners requests``). Three runs of ``make top-final`` with 4 threads at commit
``aff632c``, in a folder of their own on the lane of lane-signoff-03, compare it:

- top-crosstalk-01a, the flow as it is,
- top-crosstalk-01b, the rule on the winners, the broadcast and the requests,
- top-crosstalk-01c, the rule on the winners and the requests.

The script reported in 01b::

    bus_spacing: winners    1155 nets,    76944 um of pin span
    bus_spacing: broadcast  1434 nets,    92479 um of pin span
    bus_spacing: requests    550 nets,    32478 um of pin span
    bus_spacing: bus_double_space on 3139 nets of 25.0 um span or more

and in 01c the same without the broadcast, 1705 nets in all. Each final database was
extracted and timed as above.

===================================== ============== ============== ==============
Figure                                01a            01b            01c
===================================== ============== ============== ==============
Buses with the rule                   none           winners,       winners,
                                                     broadcast,     requests
                                                     requests
Coupling of all wire capacitance      49.2%          43.3%          44.7%
Median share: requests                48.2%          28.1%          26.5%
Median share: winners                 54.3%          34.1%          31.4%
Median share: broadcast               56.9%          39.0%          52.9%
Setup at SS, extracted                +2.9 ps        -1.3 ps        +7.1 ps
Hold at FF, extracted                 +11.7 ps       +10.6 ps       +10.9 ps
Sign-off slack check, setup and hold  +4.3, +11.8    +4.9, +10.6    +4.7, +10.2
Miller on requests alone              -16.9 ps       +72.6 ps       -33.8 ps
Miller on winners alone               -73.7 ps       -49.6 ps       -32.1 ps
Miller on broadcast alone             -43.0 ps       -146.9 ps      -2.3 ps
Miller on all data nets, setup        -73.7 ps       -154.1 ps      -56.0 ps (a)
Miller on all data nets, hold         +3.4 ps        -6.9 ps        -1.9 ps
Tool's coupling mode, setup and hold  -373.5, -25.1  -477.6, -38.8  -411.9, -33.0
Global route overflow                 4 tracks on    24 tracks      none
                                      3 edges
Nets that gave up the rule in global  none           1,963 of       551 of 1,705
route                                                3,139
Routed wire                           681,400 um     694,011 um     697,670 um
Setup at detailed route, before the   -0.2 ps        -28.4 ps       -28.0 ps
repair on extracted parasitics
Detailed route time                   17 s           228 s          152 s
Router violations                     0              0              0
===================================== ============== ============== ==============

(a) Without the scan paths. In 01c the worst path under the Miller factor is -134.1 ps, from
the lockup latch ``scan_lockup_0_3`` to a scan input of the request stage, a check that only
matters in the shift mode at 10 ns.

The rule cuts the coupling of the buses that it covers by 30 to 60%. With all three buses
(01b) the top missed setup by 1.3 ps on the layout tool's extraction (sign-off's slack check
read +4.9 ps), global route overflowed on 24 tracks and gave up the rule on most of its nets,
and the repair had left weak inverters (INVx1 on 22.8 fF) in the broadcast chain to lane 6, so
the broadcast lost more under the Miller factor than it gained. With the winners and requests
alone (01c) setup and hold are met, the route is clean, global route ends without overflow,
and the worst Miller figure outside the scan paths goes from -73.7 to -56.0 ps. With the rule
the layout arrives at detailed routing about 28 ps short (0.2 ps without it), which the repair
on extracted parasitics recovers, and detailed routing takes 9 to 13 times as long.

The rule of 01c can go into the flow, since its slack allows it and its route is clean. It
nearly halves the coupling share of the winners and requests but leaves the design about 56 ps
short of a worst-case aggressor, so it reduces the exposure rather than closing it. Note that
global route in 01c ended without overflow and therefore wrote no ``congestion.rpt``, and the
congestion map of ``make top-grt`` stopped on the missing file. The run went on with an empty
report in its place, so the map step must accept a run without overflow before the rule is
sourced.

Not checked
-----------

- Coupling to the lanes' own wires. The lanes are abstracts, and the top's extraction sees
  their metal as obstructions, so a top wire over a lane on M7 couples to nothing inside it.
- Noise: glitches on quiet nets, and in particular on the scan enable, the resets and the
  clocks, were not analysed.
- Timing windows in the Miller estimate, which assumes that every neighbour switches the
  other way at the same moment.
- The spread between runs. Each configuration ran once, and top-route-21 and 01a, both the
  flow as it is, differ by 2.4 ps of setup and by 47 ps under the Miller factor, because
  the repairs leave different drivers on the long wires.
- Sign-off of the layouts with the rule beyond the slack check (DRC, LVS, electrical).
- The shift mode.
