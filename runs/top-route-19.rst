Top to sign-off: runs top-route-12 to top-route-21
===================================================

These runs took ``anycast_resolver`` from -223.6 ps of setup (top-route-11) to a whole
sign-off run. Each is ``make top-final`` with 4 threads, as CI builds it, unless marked; runs
15 to 18 ran in folders of their own beside the checkout and were not signed off. Timing and
power rest on the typical-only fakeram views inside the lanes and on the sensor's data-sheet
views, and are estimates. The flow's figures are its own estimate on global-route parasitics
(``make top-timing``); sign-off's come from its extraction of the routed layout.

================ ============================================= ==================================
Run              Change                                        Result
================ ============================================= ==================================
top-route-12     crosstalk cures off, area priced at 20% per   GRT +7.3 ps; sign-off setup
                 1% of period, chains start at their lanes     +0.7 ps, hold +9.4 ps; equiv and
                                                               rtl pass; 100 scan enable pins
                                                               over the slew limit, 2 ports
                                                               without a buffer
top-route-13     M8 and M9 2 um at 6.2 um, M7 strap pairs      router 2 shorts (south pins beside
(own folder)     over the lane middles, set in the grid script the new straps)
top-route-14     the pairs set in the floorplan, kept clear by final +3.8 ps; router 0; whole
                 the pins; port buffers kept; scan enable      sign-off: setup +8.4 ps, hold
                 repaired with 25% of the slew limit in hand   +9.5 ps, drop 1.65% and 1.50%;
                                                               fails crossings, electrical and
                                                               levels (below)
top-route-15     lane outline for 12.5% growth (62.4%)         final -21.2 ps
top-route-16     lane of top-route-14, slew margin 40%,        final -8.7 ps
                 repairs aim 10 ps past the clock
top-route-17, 18 lane of top-route-15 with the settings of 16  final +11.5 ps, hold +3.2 ps
                 (3 and 4 threads)
top-route-19     as 18, from the checkout                      final +7.5 ps, hold +16.5 ps;
                                                               router 0; sign-off setup -3.6 ps
top-route-20     a copy of 19, repaired after detailed routing routed +5.9 ps, hold +10.5 ps
(own folder)     on extracted parasitics
top-route-21     that repair in the flow, a buffer on each     GRT +4.1 ps; routed -20.3 ps,
                 scan output port                              repaired +5.6 ps, hold +10.9 ps;
                                                               final +5.3 ps; router 0; whole
                                                               sign-off below
================ ============================================= ==================================

Setup: the crosstalk cures
--------------------------

The worst paths of top-route-11 were the long wires between the lanes and the shared slot, at
about 115 ps per 100 um. At global route the layout tool's design repair reported 12,958 nets
into or over blocks that it held to need sharper edges against switching neighbours (the log
lines are kept with the tools' log excerpts). Those are the tool's cures against crosstalk, which put a repeater about every 25 um (BUFx2
and BUFx3 at 30 to 40 ps each) on every net into or over a lane. Neither the specification
nor sign-off's timing, which reads extracted parasitics without coupling, asks for them. Three
trials from the same netlist to global route judged the fix: with the cures off and area
priced at 20% per 1% of period (the top's rows are four fifths empty) the estimate went from
-262.0 ps to +10.0 ps; restricting the lane nets to M4 to M7 on top of that ended at -16.0 ps,
and wider spacing for long late nets at -21.7 ps, so only the first went in
(a hook of the layout tool, sourced after the floorplan). The integration notes say that crosstalk is not
analysed.

Drop
----

Sign-off read 4.32% of VDD at lane 7 in top-route-11 and could not compute VSS, whose first
feed point lay left of the first VSS strap (the grid script draws straps from the offset on).
The same solver as sign-off's, on the floorplan's grid with each lane at its sign-off power
(46.3 mW) and sign-off's layer resistances, reproduced 4.28%. Taking single layers as ideal
split the drop: M8 and M9 about 1.2%, the lanes' M6 pins about 1.1%, since the analysis feeds
a hardened block at the middle of its supply pins and the current ran sideways along the
0.288 um M6 pins to the nearest M7 strap. The grid now has M8 and M9 straps of 2 um (the
deck's widest) every 6.2 um, each mesh starting at its first pair inside the die, and a VDD
and a VSS M7 strap 0.35 um either side of each lane column's middle. The estimate went to
1.65% and 1.54%, and sign-off of top-route-14 read 1.65% VDD and 1.50% VSS. The first try
(top-route-13) set the middle straps in the grid script alone, and two south edge pins routed
into lane 4 beside them on M6; the straps are now part of the floorplan, which keeps the pins
clear of them.

Sign-off of top-route-14
------------------------

Whole run (top-full-3, recorded with ``--record``) on the lane of lane-signoff-02::

    FAIL  electrical   fail slew/func/SS: 4 pins over; worst rebuffer1351/A 0.3546 ns (at most 0.32)
    FAIL  crossings    fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_lane7.scan_in[1] (core_clk)
    FAIL  levels       fail resolver_lane: build/signoff/lane-full4/report.json says PASS, but changed since: rtl/lane/resolver_lane.sv
    SIGNOFF FAIL anycast_resolver (not signed off): 26 passed; failed: crossings, electrical, levels

The four pins are on the ``test_mode`` tree, which the repair after the tree had kept at three
quarters of the slew limit on estimated wires; it now keeps 40% in hand. The crossings are the
scan inputs, which now drive the lanes' chains directly and which the functional mode leaves
asynchronous; they are listed with their reason. ``levels`` failed because the lane's RTL had
gained the assertions' qualifier after its sign-off, so the lane was signed off again
(lane-signoff-03). Every other check passed, among them slack, clocks, equiv, rtl, gatesim,
ir, DRC and LVS.

Sign-off of top-route-19
------------------------

Top-route-19 is ``make top-final`` at commit ``b732d9e`` on the lane of lane-signoff-03. A whole
sign-off run (top-full-4) was stopped after its first checks, because two had failed::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[9]
    FAIL  slack        fail setup/func/SS: -0.00355 ns (at least 0), u_register_port.operation_code[2]$_DFFE_PP_/QN to u_update_broadcast.concerned[2]$_DFFE_PP_/D; 1 of 13153 endpoints miss

The stitch had joined each scan output port to the net of its chain's last flop, which also
drives that flop's loads, and repair had buffered all but one of them; each port now has a
buffer of its own. The setup miss is a reg_clk to core_clk path of the register port that
hold repair padded with seven buffers (about 250 ps). The flow's estimate on global routes had
7.5 ps in hand there, and the layout tool's extraction of the routed layout read it 27.3 ps
short. So the routed layout is now repaired once more on extracted parasitics
(``flow/anycast_resolver/post_detail_route.tcl``, with the layout tool's own repair of routed
timing in a hook of the tools), as a stage of the flow: on a copy of top-route-19 (top-route-20) two rounds took it to +5.9 ps of
setup and +10.5 ps of hold with no router violation.

Flat timing of top-route-19 on the flow's SPEF read that path at -27.4 ps and on sign-off's
extraction at -3.8 ps, so ``make flat-timing`` now reads sign-off's parasitics.

The flow's estimates in the table above, up to top-route-19, read the constraints before the
parasitics, so their port budgets counted from a mean clock arrival on ideal wires; on
top-route-21 that order read -12.4 ps at global route where the corrected one reads +4.1 ps.

Sign-off of top-route-21
------------------------

Top-route-21 is ``make top-final`` at commit ``ffa9bed``'s flow (the repair after detailed
routing and the scan output buffers) on the lane of lane-signoff-03. The sign-off command ran
every check on it with ``--record`` (top-full-5; configuration with the scan inputs' crossing
listed). The result is SIGNOFF PASS, and ``runs/signoff.csv`` holds its figures::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS anycast_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ===================== =====================
Figure                           top-route-11          top-route-21
================================ ===================== =====================
Setup slack, SS (func)           -223.6 ps             +9.7 ps
Hold slack, worst corner         met                   +10.6 ps (FF)
Port register skew, core_clk SS  73.8 ps               16.6 ps
Clock slew at TT                 98.8 ps               32.8 ps
Static drop VDD, VSS             4.32%, not computed   1.86%, 1.82%
Sensor pins VDD, VSS             not read              0.07%, 0.08%
Power, workload                  --                    386.9 mW
Router violations, DRC, LVS      0, --, --             0, pass, pass
Cells placed                     --                    42,602
SLVT share                       20.3%                 12.9%
Mutants caught (all, control)    --                    97%, 90%
Coverage (lines, branches)       --                    97.3%, 95.3%
================================ ===================== =====================

The worst setup path now runs from the broadcast's data register into lane 0's broadcast
input (+9.7 ps), and the worst drop lies at hold buffers in the band under the notch, where
the notch cuts the mesh. The sensor's pins, read by ``tests/flow/check_sensor_drop.py`` from
the run's voltage files, are far within their 1.5%. The scan shift simulation passes all 16
chains of the routed netlist.

Flat timing (``make flat-timing`` on sign-off's parasitics of both levels) meets every path
between registers, and misses at the ports: setup by 7.9 ps at SS at the request inputs and
hold by 4.7 ps at FF at the result outputs, in both modes. The port budgets count from the
mean clock arrival over all registers, and in the flat run the lanes' 60,816 registers are
clocked 29.6 ps later on average than the top's 6,095 (656.5 against 626.9 ps at SS): the top's
tree reaches each lane's clock pin early enough for a shorter insertion than the lane's own
(270.7 ps at SS in lane-signoff-03, with an ideal clock at its pin). The
top-level sign-off, which sees the lanes as their views, counts from the top's registers
alone and passes. This stays open in ``signoff/pending``; the fix lies in the top's clock
tree, which would have to reach the lane pins about 30 ps earlier.
