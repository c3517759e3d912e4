Port budgets
============

Both levels are timed against the same clocks: ``core_clk`` at 667 ps, ``reg_clk`` at 1334 ps
with its rising edges on every second ``core_clk`` edge, and ``sensor_ref_clk`` at 20 ns,
asynchronous to both. At the top the port budgets are the specification's. Inside, every port
of ``resolver_lane`` faces a register of the top, so the lane's budgets follow from the wires
that the top's floorplan gives those paths.

Every budget counts from the mean clock arrival at the registers of its clock
(``at_mean_arrival`` in the constraints), so a port delay does not move when the clock tree
grows. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF,
at both levels.

Top budgets
-----------

In ``func``:

===================================================== ========== ======== ======== ========
Ports                                                 Clock      Input    Output   Minimum
===================================================== ========== ======== ======== ========
``req_*``                                             core_clk   235 ps            0
``res_*``                                             core_clk            330 ps   0
AXI4-Lite ports ``reg_*``, ``overtemp_alarm``         reg_clk    600 ps   600 ps   0
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` core_clk   333.5 ps 333.5 ps 0
===================================================== ========== ======== ======== ========

In ``shift`` every clock port runs at 10 ns from the tester and every other port has 4 ns
each way, on ``core_clk`` or, for the register port, ``reg_rst_n`` and the alarm, on
``reg_clk``.

``core_rst_n`` and ``reg_rst_n`` have no input delay in ``func``. They clear the first two flops
of their reset synchronizers asynchronously, and the path is bounded instead (see
*Asynchronous paths*).

Lane budgets
------------

A lane input is launched by a scan flop of the top, runs through the top's buffered wire and
enters the lane. A lane output leaves from the lane's S12 register and runs to a scan flop of
the top. The top's share of each path is the lane's port delay:

- input delay = 1.05 x (clock-to-QN of the top's flop + wire),
- output delay = 1.05 x (wire + setup of the top's flop).

The factor 1.05 is the late derate. The figures at SS (0.63 V, 100 C) are these:

=============================================== ============ ==========================================
Item                                            Value        Source
=============================================== ============ ==========================================
clock-to-QN of a scan flop (SDFHx1)             105 ps       *Lane pipeline* of the specification
setup of a scan flop                            35 ps        *Lane pipeline* of the specification
buffered wire                                   45 ps/100 um assumption, not yet measured on this kit
setup uncertainty                               20 ps        limits
=============================================== ============ ==========================================

The wire lengths are Manhattan distances in the planned top floorplan (*Top floorplan*), before
lanes 5 to 7 were turned to face east, with the lane pins placed as the lane's pin script places
them. The budgets were derived from these lengths and kept for the final layout:

=================== ================================================== ========
Path                Worst case, from and to (um)                       Length
=================== ================================================== ========
request             lane 7, band register (296, 283) to pins (156, 4)  420 um
winner              lane 0, pins (144, 538) to SRGB arrival (55, 245)  380 um
update, read-back   lane 0, broadcast (140, 245) to pins (115, 491)    275 um
reset, window, scan lane 0, shared slot to pins                        340 um
=================== ================================================== ========

Every input of the lane is therefore covered by the request path and every output by the
winner path:

=============================== ================================ ========== ===========
Budget                          Top's share                      Derived    Set
=============================== ================================ ========== ===========
input delay, every input        1.05 x (105 + 0.45 x 420)        309 ps     320 ps
output delay, every output      1.05 x (0.45 x 380 + 35)         216 ps     240 ps
=============================== ================================ ========== ===========

This leaves the lane 667 - 20 - 320 = 327 ps from an input pin to the S0 register, including
its setup, and 667 - 20 - 240 = 407 ps from the S12 register's clock to an output pin. Both
registers stand at the pins, so these paths need about 90 ps and 140 ps, and the lane's slack
on them can cover a top that misses its share. If the wire proves to be 50 ps/100 um, the
top's share of the request path becomes 331 ps, 11 ps over the budget. The request register
of lane 7 then has to stand about 25 um further west in the band, which shortens its path to
the lane by as much.

The load of 5 fF at a lane output stands for the first segment of the top's wire, which
requires a repeater of the top within about 20 um of every lane pin. In ``shift`` the lane has
10 ns and 4 ns each way, as the top.

The lane's budgets count from the mean arrival of ``core_clk`` at its own registers. The top's
clock tree must bring that arrival level with the top's own registers, using the insertion
delay that the lane's timing views give. A difference between them adds to the budgets above,
so only flat timing across both levels shows whether the split holds.

Lane budgets as signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane was signed off with these budgets on every port (run lane-signoff-04). Each input is
driven by ``BUFx4_ASAP7_75t_R`` and each output is loaded with 5 fF. The flat columns give the
worst slack over the group's ports, setup at SS and hold at FF in each mode, when both levels
are timed flat on sign-off's extraction (``make flat-timing``, run top-route-22). They rest on
the abstract SRAM models and are estimates.

============ ============================================= ======= ======= ============== ============== ============== ==============
Group        Lane ports                                    Input   Output  func setup SS  func hold FF   shift setup SS shift hold FF
============ ============================================= ======= ======= ============== ============== ============== ==============
requests     ``req_valid``, ``req_label``, ``req_hash``,   320 ps          +79.1 ps       +42.2 ps       +9412.1 ps     +42.2 ps
             ``req_neighbor``
winners      ``winner_valid``, ``winner_drop``,                    240 ps  +48.7 ps       +37.2 ps       +9381.7 ps     +37.2 ps
             ``winner_adjacency``, ``winner_neighbor``,
             ``winner_index``
broadcast    ``update_*``, ``slot_window`` in, and         320 ps  240 ps  +60.5 ps       +39.6 ps       +9393.5 ps     +39.6 ps
             ``update_done``, ``update_error``,
             ``forced_slot`` out
read-back    ``readback_select`` in, ``readback_data`` out 320 ps  240 ps  +75.4 ps       +53.5 ps       +9408.4 ps     +53.5 ps
scan         ``scan_en``, ``test_mode``, ``scan_in`` in,   320 ps  240 ps  +246.5 ps      +64.1 ps       +5146.7 ps     +64.1 ps
             and ``scan_out`` out
reset        ``core_rst_n``                                320 ps          +174.0 ps      +76.5 ps       +9507.0 ps     +76.5 ps
============ ============================================= ======= ======= ============== ============== ============== ==============

The minimum delay is 0 at every lane port in both modes.

Lane inputs timed alone
~~~~~~~~~~~~~~~~~~~~~~~

The minimum delay of 0 at a lane input counts from the lane's mean ``core_clk`` arrival, and
it holds only behind the driving cell that sign-off assumes. The lane's Liberty views are written
without that cell, so that it is not counted into every arc. The session that writes them
times the lane with ideal edges at its inputs and reports hold misses of 5.8 ps at SS and
3.7 ps at FF (run lane-signoff-03, on the layout tool's own extraction). Run lane-signoff-04
signed off the same layout. On sign-off's extraction, timed in ``func`` with the lane's
constraints, that layout gives these worst hold slacks at the inputs (run lane-signoff-03),
which rest on the abstract SRAM models and are estimates:

=============================================== =========== ===========
Condition at every lane input                   SS          FF
=============================================== =========== ===========
no driving cell, ideal edge                     -3.8 ps     -2.6 ps
no driving cell, 25 ps transition               +4.7 ps     +4.0 ps
``BUFx4_ASAP7_75t_R`` driving, as at sign-off   +20.2 ps    +7.9 ps
=============================================== =========== ===========

The worst input is ``req_label[12]`` in every row but the last at SS, where it is
``update_data[56]`` (``req_label[12]`` has +22.2 ps there). The driving cell adds about 6 ps of
delay at the port and slows the edge at the lane's input buffer, and the slower edge alone
turns the miss into a pass.

When you time a lane, or place it anywhere, assume at each input what sign-off assumed:

- a minimum input delay of 0 ps, counted from the lane's mean ``core_clk`` arrival, which the
  clock tree paths of its Liberty views bracket, never from an ideal clock at its pin,
- a driver no stronger than ``BUFx4_ASAP7_75t_R``, with the wire that the top gives the pin,
- the transition that such a driver gives into the pin, never an ideal edge.

A stronger driver, or an ideal edge, can miss hold by the figures in the first row. The top
itself meets these conditions. Its timing through the lanes' views, with its own drivers and
wires, gives +9.6 ps of hold at FF (run top-route-22), an estimate on the abstract SRAM
models.

Asynchronous paths
------------------

Paths that cross between asynchronous clocks, and the asynchronous reset inputs, are bounded by
a maximum delay that ignores clock latency, and they have no hold check:

============================================== ========== ===================================
Path                                           Bound      Reason
============================================== ========== ===================================
``core_rst_n`` to its synchronizer             667 ps     both flops clear in one core_clk
                                                          cycle
``reg_rst_n`` to its two synchronizers         1334 ps    both flops clear in one reg_clk
                                                          cycle
``sensor_ref_clk`` to ``reg_clk``              1334 ps    the held code settles one reg_clk
                                                          cycle before the synchronized
                                                          request lets it be taken
``reg_clk`` to ``sensor_ref_clk``              1334 ps    short routes for the enable and the
                                                          acknowledge into their
                                                          synchronizers
============================================== ========== ===================================

In ``shift`` all three clocks come from the tester at 10 ns and are timed together, and
``test_mode`` bypasses the reset synchronizers, so the resets are ordinary inputs there.

Constraint files
----------------

``constraints/anycast_resolver.sdc`` and ``constraints/resolver_lane.sdc`` serve both modes.
You choose the mode with the Tcl or environment variable ``SDC_MODE`` (``func``, the default,
or ``shift``). The files are sourced again after clock-tree synthesis with
``clock_tree_built`` set to 1, which propagates the clocks and makes every port delay count
from the register nearest the mean arrival. Set ``timing_views`` to 1 when you write a block's
timing views, so that the driving cell is left out of the arcs.

Both files source the sign-off command's helper for the budget reference, which the
integrator does not have. ``make handoff`` therefore hands off the constraints as the timer
resolves them from the final layout and sign-off's parasitics, one file for each mode and
corner, because the reference pin and its latency differ between corners.

The SRAM views are typical only, so their delays and their setup and hold checks take a 10%
derate in place of the 5% that every other cell and net takes. The sensor's views give the
data sheet's figures at every corner, so the sensor takes the same 10% at the top.
