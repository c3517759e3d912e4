Integration notes
=================

Stockerau-ILM is handed to chip integration as one hardened block, ``anycast_resolver``, in
ASAP7 at 1.5 GHz. It contains eight placements of the hardened partition ``resolver_lane``
(``u_lane0`` to ``u_lane7``) and the thermal sensor black box ``thermal_sensor`` (``u_sensor``).
It takes the eight requests from the abutting parser at the notch, returns the eight results on
the west edge toward egress rewrite, and has the register port, the clocks, the resets, the
sensor reference and the alarm on the south edge. The *Interface specification* gives every
port and register, and the *Floorplan* gives the outline and the pin positions.

Every figure below names the run that made it.

Hand-off views
--------------

``make handoff`` builds the lane and the top of a clean checkout (the current layouts at commit
``8152670``, run top-skew-01, and release 1.3's at its commit ``bc40e82``) and collects their
views under ``build/handoff/``, one folder for each level and one for the sensor. In the file
names below, NAME is the level, MODE the mode and CORNER the corner. The parasitics are those
that sign-off extracted, so the sign-off runs of ``signoff/resolver_lane.toml`` and
``signoff/anycast_resolver.toml`` must have been made on the same layouts (``make signoff``),
and the target stops if either has not finished. It checks each layout's DEF and GDS, each
level's constraints, and the lane views that the top was judged with, against the checksums that
the sign-off runs recorded, and stops on a difference. The views of release 1.0's top carry the
same names and are not part of this hand-off. You rebuild them from release 1.0's commit
``ed40b53``.

================ ======================================== =============================================
View             Files in ``resolver_lane/`` and          Notes
                 ``anycast_resolver/``
================ ======================================== =============================================
GDS              ``NAME.gds``                             memories as empty cells of their names, the
                                                          sensor as a black box without layout
LEF              ``NAME.lef``                             abstract with pins. The lane's obstructions
                                                          cover M1 to M6, the top's M1 to M9
Liberty          ``NAME_SS.lib``, ``NAME_TT.lib``,        one corner written in each session, without
                 ``NAME_FF.lib``                          the ports' driving cell
netlist          ``NAME.v``                               routed, with the scan chains stitched
parasitics       ``NAME_SS.spef``, ``NAME_TT.spef``,      sign-off's extraction of the routed layout
                 ``NAME_FF.spef``
constraints      ``NAME_MODE_CORNER.sdc``, for ``func``   resolved, see below
                 and ``shift`` at SS, TT and FF
================ ======================================== =============================================

``thermal_sensor/`` holds the sensor's LEF, its Liberty views at SS, TT and FF and its
behavioural model, whose package ``thermal_sensor_stimulus.sv`` must be compiled ahead of
``thermal_sensor.sv``. The views are written by hand from the data sheet and have not been
reviewed by the sensor's designers (see *Thermal sensor views*, section *Review by the analog
team*).

The project's constraints count the port budgets from the mean clock arrival at the registers,
through a helper of the sign-off command that you do not have. The hand-off constraints are
therefore written by the timer from the final layout with its clock tree and sign-off's
parasitics of the corner, with every budget bound to a register's clock pin (``-reference_pin``).
That pin and its latency differ between corners, so you must read the file of the corner you
time. Each file is read back into a fresh session before it is handed off, and its worst setup
and hold slack must equal those of the session that wrote it.

``make handoff-check`` reads the views into a fresh timing run, as you will: the top with the
lanes' and the sensor's Liberty views, and both levels flat from the two netlists with the
lane's parasitics read once for each lane. It fails on a missing view, a cell that no library
gives, or a loaded net without parasitics. On the views of the layouts that are handed off (the
lane of run lane-spares-01, which is release 1.3's, and the top of run top-skew-01), in
``func``, it read:

=========================================== =========== =========== =========== ===========
Run                                         Setup SS    Hold SS     Setup FF    Hold FF
=========================================== =========== =========== =========== ===========
top by the lanes' views                     +7.8 ps     +26.3 ps    +103.5 ps   +12.9 ps
both levels flat                            +7.8 ps     +23.8 ps    +103.5 ps   +9.0 ps
=========================================== =========== =========== =========== ===========

Both runs count the port budgets from the top's own reference pins, as the hand-off
constraints give them. The project's flat timing (``make flat-timing``) does the same and read
the same figures on sign-off's extraction (setup +7.8 ps at SS in ``func``, hold +9.0 ps at FF
in both modes). Sign-off's own figures for the top alone are setup +7.9 ps and hold +12.9 ps,
from its constraints, whose budgets count from the mean arrival at the registers. Release 1.3's
views read +7.6 ps and +9.2 ps (top) and +9.0 ps of hold flat.

Clocks and insertion delay
--------------------------

=================== ============ ===========================================================
Input               Frequency    What the chip must provide
=================== ============ ===========================================================
``core_clk``        1.5 GHz      from the clock block
``reg_clk``         750 MHz      ``core_clk`` divided by two in the clock block. Every rising
                                 edge must coincide with a rising edge of ``core_clk`` at the
                                 block's pins, because the two are timed as related clocks
``sensor_ref_clk``  50 MHz       from the clock block, asynchronous to everything else
every clock port    100 MHz      from the tester in ``shift``
=================== ============ ===========================================================

The block's port budgets count from the mean arrival of each clock at the top's own registers.
Your clock tree must bring the launching and capturing registers outside the block level with
that arrival. The top's Liberty views give the spread of insertion delays as their clock tree
paths:

=================== ============================= ======================= =======================
Clock               Mean arrival, top registers   Views, SS, min to max   Views, FF, min to max
                    SS / TT / FF (top-skew-01)    (top-skew-01)           (top-skew-01)
=================== ============================= ======================= =======================
``core_clk``        601.8 / 446.4 / 354.7 ps      498.4 to 619.1 ps       288.6 to 371.5 ps
``reg_clk``         600.2 / 422.8 / 321.6 ps      558.7 to 599.8 ps       303.6 to 325.0 ps
``sensor_ref_clk``  206.9 / 155.4 / 125.1 ps      180.1 to 193.3 ps       109.0 to 119.3 ps
=================== ============================= ======================= =======================

Inside the block each lane expects ``core_clk`` at its pin early by its own insertion delay,
so that its registers are clocked with the top's. The lane's mean arrival from its pin is
273.8 ps at SS, 191.4 ps at TT and 145.8 ps at FF behind a ``BUFx4_ASAP7_75t_R`` driver, and its
views give 223.0 to 282.8 ps at SS and 117.6 to 157.5 ps at FF for an ideal edge
(lane-spares-01). The mean arrivals are those that sign-off reports, for the lane in release run
release-1.3 and for the top in run top-skew-01 (``sensor_ref_clk`` from ``shift``, the only mode
in which sign-off reports it). The views' figures are their clock tree paths for a rising edge
at the smallest input transition.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in
each domain. They may be asserted at any time, and each must be held for its minimum length
while every clock runs:

============== ============================== ==================================================
Reset          Minimum length                 Domains
============== ============================== ==================================================
``core_rst_n`` 16 ``core_clk`` cycles         core
``reg_rst_n``  8 ``sensor_ref_clk`` cycles    register and sensor
               (160 ns)
============== ============================== ==================================================

At power-up, start all three clocks, hold ``scan_en`` and ``test_mode`` at 0, assert both resets
and hold each for at least its minimum length, then release them in either order. A domain
leaves reset at the fourth edge of its clock after the first edge that samples its reset high,
and that edge is the first at which its ports take a transfer. ``core_rst_n`` and ``reg_rst_n``
may come from different sources, because the block works correctly when only one of them is
asserted. The *Interface specification*, section *Resets*, gives what each reset clears. In
``shift``, ``test_mode`` bypasses the synchronizers and the tester drives both resets on its
clock.

Port budgets
------------

In ``func`` the top's ports are budgeted against the mean clock arrival at the top's registers:

======================================= ============== ===================================
Ports                                   Clock          Budget outside the block
======================================= ============== ===================================
``req_*``                               ``core_clk``   input delay 235 ps
``res_*``                               ``core_clk``   output delay 330 ps
``reg_*``                               ``reg_clk``    600 ps each way
``overtemp_alarm``                      ``reg_clk``    output delay 600 ps
every other port                        (any)          half the period each way
every port in ``shift``                 10 ns          4 ns each way
======================================= ============== ===================================

Every minimum delay is 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every port is
loaded with 5 fF. The requests take only 235 ps because the parser abuts the notch. The
*Port budgets* give the lane's own budgets and the conditions at the lane's inputs.

Pins
----

Every pin is 0.6 um long and lies on a routing track. Pins at the notch lie inside the bounding
box against the notch edges.

=========================== ================ ================================= ==========
Top ports                   Edge             Span (um)                         Layers
=========================== ================ ================================= ==========
requests of lanes 0 to 2    notch west       the lane's height, 4 um in        M4, M6
requests of lanes 3 to 7    notch south      one fifth each, lane 3 westmost   M5, M7
results                     west             shared slot, 3 um in              M4, M6
register port, alarm        south            x 4 to 140, under lane 4          M7
clocks and resets           south            centre channel                    M5
scan and test               south            x 160 to 296, under lane 7        M7
=========================== ================ ================================= ==========

The lane's pins are placed for the top's floorplan and stay where they are in every copy:

========================================================= ====== ======
Lane ports                                                Edge   Layer
========================================================= ====== ======
``req_*``, ``winner_*``, ``core_clk``, ``core_rst_n``,    east   M4
``scan_*``, ``test_mode``
``update_*``, ``readback_*``, ``slot_window``,            south  M5
``forced_slot``
``VDD``, ``VSS`` (18 stripes each)                        over   M6
========================================================= ====== ======

Power and IR drop
-----------------

The static IR limit of 3% per rail is shared between the levels, because their drops add:

=============================== ======= ==================== ==================== ===============
Share                           Limit   VDD                  VSS                  Run
=============================== ======= ==================== ==================== ===============
inside a lane, from its pins    1%      0.65%                0.68%                lane-signoff-04
top, from the bumps             2%      1.58%                1.62%                top-route-22
sensor's supply pins            1.5%    0.07%                0.08%                top-route-22
=============================== ======= ==================== ==================== ===============

In top-route-22 the worst VDD drop lies in lane 7 at (240.9, 48.2) um, and the worst VSS drop
at a request input buffer at (323.1, 313.2) um, against the notch's south edge at the die's
east side.

The drop analysis assumes flip-chip bumps of 16 um on a 40 um grid, VDD and VSS alternating
in both directions, the first at (24.592, 13.740) um, and none whose pad would reach into the
notch, which leaves 48 bumps a rail. Each bump feeds the M9 straps of its net under its pad at
three points along each strap, and points within 12 um of the die's edges or of the notch are
left out. These 368 VDD and 345 VSS feed points are listed in
``flow/anycast_resolver/power_sources.toml``. If your bumps differ, the drop must be run again.

The block's mesh is M8 and M9, 2.0 um straps at a 6.2 um pitch, with signals on M1 to M7 only.
The LEF shows the supply only where rails and straps meet the outline's east and west edges (on
M1, M2, M6 and M8), and covers M9 as an obstruction. The M9 straps under the bumps are in the GDS.

The block draws 386.4 mW at the workload's activity, of which 370.5 mW is in the lanes and the
sensor (top-route-22). The power counts 4 mW for each ``fakeram_256x64``, 2.5 mW for each
``fakeram7_256x32`` and 0.5 mW for the sensor.

Crosstalk
---------

Sign-off counts the extracted coupling capacitance as grounded. From release 1.2 on, both levels
also meet the crosstalk bound of the *Stockerau-ILM specification*: setup at SS with the
coupling of every data net doubled and hold at FF with it removed, in both modes, on the lane,
on the top with the lanes' views and on both levels flat. On the top's long buses about half of
each net's capacitance is coupling to its own neighbours, so a pattern such as 0101 to 1010 on
a bus is the case that the doubled figure stands for.

Release 1.2 meets most of the bound by four means. After detailed routing each level is
repaired in rounds on its own extraction with coupling doubled and removed, which sizes up or
buffers the drivers of long wires. The winners, requests and read-back run with double spacing
on M3 to M7. The request ports' buffers are strong cells that repair leaves alone, and the top's
layout times the lanes for setup on a view of the lane with its own coupling doubled.

On the layouts that are handed off (runs lane-spares-01 and top-skew-01) the bound gives, in ps:

============================== ========= ========= =========
Figure                         Lane      Top       Flat
============================== ========= ========= =========
``func`` setup, x2             +9.7      -17.5     -20.9
``func`` hold, x0              +14.1     +4.6      +4.6
``shift`` setup, x2            +5626.8   +4311.1   +4311.1
``shift`` hold, x0             +6.5      +4.6      +4.6
============================== ========= ========= =========

Two figures stay open. At the top, 52 paths miss by up to 17.5 ps: request inputs of lane 7
(``req_label[145]`` first) and outputs of the update broadcast into the lane pins of lane 7
(``update_data[16]``, ``update_data[14]``, ``update_data[2]``) against the lane view's own
setup there. In the flat run the worst paths run from the update broadcast into the registers
of lanes 7 and 0, by up to 20.9 ps. The flat runs count every port budget from the top's own
reference pins, which the hand-off constraints carry, so they time the ports as you do. Release
1.3's layouts read -32.0 ps at the top and -45.4 ps flat. Where your drivers at the request
ports of lane 7 leave margin against their budget, that margin covers part of the top's misses.

The layout tool's own crosstalk cures stay off at the top, since they buffered every lane bus
at about 25 um and cost the top 262 ps at global route (run top-route-11). The lane keeps them. The bound leaves out
noise on quiet nets (glitches on the scan enable, the resets and the clocks), coupling between
the top's wires and the lanes' own wires, since the lanes are abstracts in the top's extraction,
timing windows, and other corners than SS for setup and FF for hold. These figures rest on the
abstract SRAM models and are estimates.

Release 1.1
-----------

Release 1.1 adds hysteresis to the over-temperature alarm as an ECO on the routed top of release
1.0. At the ports nothing changes. The ports, pins, pin order, outline, clocks, resets and port
budgets are those of release 1.0. At the registers HYSTERESIS at 0x0084 is new, and the alarm
follows the hysteresis rule of the *Interface specification*, section *Sensor and alarm*. With
HYSTERESIS at 0, its reset value, the alarm is exactly that of release 1.0, so software that does
not write HYSTERESIS sees no difference.

The lane is not changed, and its views are those of release 1.0. The top of release 1.0 holds
no spare cells, so the ECO adds, removes and places cells in free sites of the shared slot. It
therefore changes base layers as well as metal, and you receive a new GDS of the top rather than
a metal-only mask change, with the top's other views written again from the new layout. The
figures in these notes are those of release 1.0. Those of the top after the ECO come from the
ECO's own runs.

Release 1.2
-----------

Release 1.2 (commit ``2a0d5c5``) is signed off at both levels and its hand-off is built and
read back (run record *release-1.2*). It is a full rebuild of both levels with the same
function, ports, pins, pin order, outlines, clocks, resets and port budgets as release 1.1.
HYSTERESIS is part of the RTL now, and the register map is that of release 1.1. It comes as a
new GDS and new views of both levels, since every layer changes. The comparison of the DEFs in the run record *release-1.2* shows the
outlines, every pin's layer, shape and place, and the pin order equal to release 1.1's.

Release 1.3
-----------

Release 1.3 is a full rebuild of both levels with the spare cells below, the same function,
ports, signal pins, pin order, outlines, clocks, resets and port budgets as release 1.2, and a
new GDS and new views of both levels. The comparison of the final DEFs in the run record
*release-1.3* shows the outlines, every signal pin's layer, shape and place and the pin order
equal to release 1.2's. The top's VDD pin has two more shapes, 18 nm square on M1 and M2, at the die's
east edge (x = 329.166 um, y = 313.461 um), where the VDD rail of the row that release 1.3
gives back under the notch (``ROW_1160``) ends.

Spare cells
-----------

From release 1.3 both levels carry spare cell groups in their base layers, so that a later
change can be wired in metal alone. Every group holds the same mix, tied off at a tie cell pair
of its own:

============================== =========================================================
Slot                           Cell
============================== =========================================================
``inv1``, ``inv4``             ``INVx1``, ``INVx4``
``buf2``, ``buf8``             ``BUFx2``, ``BUFx8`` (the strong one can repeat a new wire)
``nand2``, ``nand3``           ``NAND2x1``, ``NAND3x1``
``nor2``, ``nor3``             ``NOR2x1``, ``NOR3x1``
``aoi21``, ``oai21``           ``AOI21x1``, ``OAI21x1``
``xor2``, ``xnor2``            ``XOR2x1``, ``XNOR2x1``
``flop0``, ``flop1``           ``SDFHx1``, scan flops on the chains of the group's clock
``tiehi``, ``tielo``           ``TIEHIx1``, ``TIELOx1``
============================== =========================================================

All cells are RVT. A group's cells are named ``spare_<region>_<NN>_<slot>`` and its tie nets
``spare_<region>_<NN>_hi`` and ``_lo``. The inputs of NAND, AOI and XNOR gates are on the high
net and all other inputs on the low net, the gates' outputs are open, and each flop has D on
the low net, SE on the scan enable and its clock from an ungated leaf of ``core_clk``, or of
``reg_clk`` in the groups beside the register port (region ``port``). The gates are fixed where
they were first legalized. The *Stockerau-ILM specification*, section *Spare cells*, gives the
regions, counts and the changes that they are sized for.

A change uses a spare gate by cutting its inputs from the tie nets and wiring them to the new
signals, and wiring its output to the new loads. A spare flop used as a register keeps its
place in the scan chain. It has only QN, no reset and a free-running clock, so the change builds
a hold multiplexer and a reset from spare gates in front of its D input, about three gates a
bit, and takes the register's value from QN inverted. Such a change touches only V1 and the metal above it, up to the level's
top signal layer (M6 in the lane, M7 at the top). The front-end layers and M1, which hold the
cells, stay as they are, and so do the supply straps on M8 and M9 of the top. Equivalence and
sign-off need no entry for unused spares, whose gates drive nothing and whose flops drive only
their chain.

Estimates
---------

These figures rest on the abstract SRAM models and are estimates until the memories of the
target process replace them:

- all timing to and from the SRAMs, at every corner and in the flat run, because their views
  are typical only and take a 10% derate in their place;
- the SRAMs' power and everything that follows from it, namely the block's power, the IR drop
  of both levels and the drop at the sensor's pins;
- the lane's area and utilization, which use the SRAMs' LEF outlines.

The GDS holds ``fakeram7_256x32`` and ``fakeram_256x64`` as empty cells of those names, and DRC
and LVS take them as black boxes. You must replace them with the memories of the target
process before tape-out.

These rest on the sensor's views, which have not been reviewed: the timing of the sensor
interface, the sensor's 0.5 mW in the power and drop figures, the routing over and around the
sensor, and the landing of the top's grid on its supply stripes.

Not analysed
------------

- Crosstalk noise, and crosstalk delay beyond the bound under *Crosstalk*.
- Dynamic IR drop and electromigration. The drop figures are static, at the workload's average
  power.
- The sensor's own layout, which does not exist, and any analog behaviour of the sensor.
- On-chip variation beyond the flat 5% derate (10% on the SRAMs and the sensor).
